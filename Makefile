SHELL := /bin/bash
.DEFAULT_GOAL := all
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

include mk/kit.mk
include tools/tools.mk
include mk/flow.mk
include mk/units.mk
include tools/bench.mk

SIGNOFF := signoff run signoff/mvr.toml

.PHONY: all unit bench
all: synth

# unit tests of the model and the cell-list check
unit:
	python3 -m pytest -q tests

# lock, design description and bench on the RTL
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

# continuous integration
.PHONY: ci-bench ci-flow ci-flow-check ci-equiv ci-early
ci-bench:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/ci-bench

ci-flow: place

ci-flow-check: flow-check
	python3 scripts/check_cells.py --kit $(KIT_DIR) $(SYNTH_NETLIST) $(FLOW_RESULTS)/3_place.def

ci-equiv:
	$(MAKE) equiv EQUIV_NETLIST=$(SYNTH_NETLIST)

ci-early:
	$(SIGNOFF) --early $(FLOW_RESULTS)/3_place.def --out build/signoff/ci-early
