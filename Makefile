SHELL := /bin/bash
.DEFAULT_GOAL := all
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

include mk/kit.mk
include tools/tools.mk
include mk/flow.mk
include mk/picture.mk
include mk/units.mk
include mk/handoff.mk
include mk/eco.mk
include tools/bench.mk
include tools/lockstep.mk
include tools/frames.mk
include tools/lane_rate.mk
include mk/flow_2lane.mk
include mk/released.mk
include mk/flow_lp.mk

SIGNOFF := signoff run signoff/mvr.toml
SIGNOFF_RESIDUAL := signoff run signoff/mvr_residual.toml
SIGNOFF_2LANE := signoff run signoff/mvr_2lane.toml
SIGNOFF_LP := signoff run signoff/mvr_lp.toml

.PHONY: all unit bench
all: synth

# unit tests of the model and the cell-list check
unit:
	python3 -m pytest -q tests

# lock, design description and bench on the RTL
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

# continuous integration
.PHONY: ci-bench ci-flow ci-flow-check ci-equiv ci-early ci-eco ci-2lane ci-lp
ci-bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci-bench

ci-flow:
	$(MAKE) final

ci-flow-check:
	status=0; \
	$(MAKE) --no-print-directory flow-route-checks || status=1; \
	$(MAKE) --no-print-directory flow-reports || status=1; \
	python3 scripts/check_cells.py --kit $(KIT_DIR) $(SYNTH_NETLIST) $(FINAL_DIR)/mvr.v \
		$(FINAL_DIR)/mvr.def $(FINAL_DIR)/mvr.gds || status=1; \
	exit $$status

# the routed netlist reaches the RTL in two proofs: the synthesized netlist against the RTL, then
# the routed netlist against the synthesized one with registers paired by name
ci-equiv:
	$(MAKE) equiv
	$(MAKE) equiv-netlist EQUIV_NETLIST=$(FINAL_DIR)/mvr.v EQUIV_DIR=build/equiv-routed

ci-early:
	$(SIGNOFF) --early $(FLOW_RESULTS)/3_place.def --out build/signoff/ci-early

# the residual ECO: the patched copy's unit tests and bench, its synthesis, the metal-only stage on
# the released layout, and the proof that nothing but the residual registers' inputs moved
ci-eco:
	status=0; \
	$(MAKE) --no-print-directory eco-unit || status=1; \
	$(MAKE) --no-print-directory eco-bench || status=1; \
	$(MAKE) --no-print-directory eco-synth || status=1; \
	$(MAKE) --no-print-directory residual-eco || status=1; \
	$(MAKE) --no-print-directory equiv-eco || status=1; \
	exit $$status

# the two-lane part: its bench with coverage and mutants on the patched copy, its synthesis and
# proof, the reset check, and its layout with the cell-list check; only make signoff runs its
# sign-off on the layout
ci-2lane:
	status=0; \
	$(MAKE) --no-print-directory eco-source || status=1; \
	$(SIGNOFF_2LANE) --only lock,design,bench,coverage,mutants --out build/signoff/ci-2lane || status=1; \
	$(MAKE) --no-print-directory synth-2lane || status=1; \
	$(MAKE) --no-print-directory equiv-2lane || status=1; \
	$(MAKE) --no-print-directory xcheck-2lane || status=1; \
	$(MAKE) --no-print-directory final-2lane || status=1; \
	python3 scripts/check_cells.py --kit $(KIT_DIR) build/mvr_2lane/synth/mvr_2lane.v build/mvr_2lane/final/mvr_2lane.v \
		build/mvr_2lane/final/mvr_2lane.def build/mvr_2lane/final/mvr_2lane.gds || status=1; \
	exit $$status

# the low-power part, as the two-lane part; CI holds its pins to the released layout in a step of its own
ci-lp:
	status=0; \
	$(MAKE) --no-print-directory eco-source || status=1; \
	$(SIGNOFF_LP) --only lock,design,bench,coverage,mutants --out build/signoff/ci-lp || status=1; \
	$(MAKE) --no-print-directory synth-lp || status=1; \
	$(MAKE) --no-print-directory equiv-lp || status=1; \
	$(MAKE) --no-print-directory xcheck-lp || status=1; \
	$(MAKE) --no-print-directory final-lp || status=1; \
	python3 scripts/check_cells.py --kit $(KIT_DIR) build/mvr_lp/synth/mvr_lp.v build/mvr_lp/final/mvr_lp.v \
		build/mvr_lp/final/mvr_lp.def build/mvr_lp/final/mvr_lp.gds || status=1; \
	exit $$status

# sign-off of the whole block from a clean checkout: every stage, the command and the own checks,
# for the released layout, the residual ECO on it, the two-lane part and the low-power part; SIGNOFF_ARGS
# passes --record or --release to the command
SIGNOFF_ARGS ?=
.PHONY: signoff signoff-released signoff-residual signoff-2lane signoff-lp
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-released || status=1; \
	$(MAKE) --no-print-directory signoff-residual || status=1; \
	$(MAKE) --no-print-directory signoff-2lane || status=1; \
	$(MAKE) --no-print-directory signoff-lp || status=1; \
	exit $$status

signoff-released: final
	status=0; \
	$(MAKE) --no-print-directory flow-reports || status=1; \
	$(MAKE) --no-print-directory flow-route-checks || status=1; \
	python3 scripts/check_cells.py --kit $(KIT_DIR) $(FINAL_DIR)/mvr.v $(FINAL_DIR)/mvr.def \
		$(FINAL_DIR)/mvr.gds || status=1; \
	$(MAKE) --no-print-directory ci-equiv || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(SIGNOFF) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

signoff-residual: final
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory residual-eco
	status=0; \
	$(MAKE) --no-print-directory residual-checks || status=1; \
	$(SIGNOFF_RESIDUAL) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# the two-lane part from its own synthesis: layout, own checks and the command
signoff-2lane:
	$(MAKE) --no-print-directory synth-2lane
	$(MAKE) --no-print-directory final-2lane
	status=0; \
	$(MAKE) --no-print-directory flow-reports-2lane || status=1; \
	$(MAKE) --no-print-directory flow-route-checks-2lane || status=1; \
	python3 scripts/check_cells.py --kit $(KIT_DIR) build/mvr_2lane/final/mvr_2lane.v \
		build/mvr_2lane/final/mvr_2lane.def build/mvr_2lane/final/mvr_2lane.gds || status=1; \
	$(MAKE) --no-print-directory equiv-2lane || status=1; \
	$(MAKE) --no-print-directory equiv-netlist-2lane || status=1; \
	$(MAKE) --no-print-directory scan-shift-2lane || status=1; \
	$(MAKE) --no-print-directory xcheck-2lane || status=1; \
	$(MAKE) --no-print-directory scan-enable-report-2lane || status=1; \
	$(SIGNOFF_2LANE) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# the low-power part from its own synthesis: layout, own checks, its pins against the released
# layout's, and the command
signoff-lp:
	$(MAKE) --no-print-directory synth-lp
	$(MAKE) --no-print-directory final-lp
	status=0; \
	$(MAKE) --no-print-directory flow-reports-lp || status=1; \
	$(MAKE) --no-print-directory flow-route-checks-lp || status=1; \
	python3 scripts/check_cells.py --kit $(KIT_DIR) build/mvr_lp/final/mvr_lp.v \
		build/mvr_lp/final/mvr_lp.def build/mvr_lp/final/mvr_lp.gds || status=1; \
	$(MAKE) --no-print-directory pin-check-lp || status=1; \
	$(MAKE) --no-print-directory equiv-lp || status=1; \
	$(MAKE) --no-print-directory equiv-netlist-lp || status=1; \
	$(MAKE) --no-print-directory scan-shift-lp || status=1; \
	$(MAKE) --no-print-directory xcheck-lp || status=1; \
	$(MAKE) --no-print-directory scan-enable-report-lp || status=1; \
	$(SIGNOFF_LP) $(SIGNOFF_ARGS) || status=1; \
	exit $$status
