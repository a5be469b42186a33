# The residual ECO. The checkout's own sources stay those of the release: the patches in eco/ go
# onto a copy under build/eco/src, which is synthesized as the reference of the change, and the
# metal-only stage edits the released database into a variant of its own.
ECO_SOURCE := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model tests doc design.json
ECO_DESIGN := build/eco/design.json
ECO_SOURCE_FILES := $(shell git ls-files $(ECO_COPIED) 2>/dev/null)

$(ECO_SOURCE).stamp: $(ECO_PATCHES) $(ECO_SOURCE_FILES) scripts/eco_design.py
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
		patch -p1 -F0 -s --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py --source $(ECO_SOURCE) --out $(ECO_DESIGN)
	date > $@

.PHONY: eco-source eco-unit eco-bench
eco-source: $(ECO_SOURCE).stamp

# the patched model's tests with its golden cases, and the lane datapath's bench on the patched
# RTL and vectors; the other unit tests read nothing that the patches change
eco-unit: $(ECO_SOURCE).stamp
	cd $(ECO_SOURCE) && python3 -m pytest -q tests/test_model.py
	cd $(ECO_SOURCE) && $(MAKE) --no-print-directory -f $(CURDIR)/mk/units.mk unit-datapath \
		UNIT_DIR=$(abspath build/eco/unit)

# lock, design description and the bench's runs on the patched copy
eco-bench: $(ECO_SOURCE).stamp
	$(SIGNOFF_RESIDUAL) --only lock,design,bench --out build/signoff/eco-bench

# Metal-only stage on the released database, into a variant of its own that then gets the final
# report and the stream file, as the released layout did.
RESIDUAL_VARIANT := $(FLOW_VARIANT)_residual
RESIDUAL_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/mvr/$(RESIDUAL_VARIANT)
RESIDUAL_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/mvr/$(RESIDUAL_VARIANT)
RESIDUAL_DIR := build/eco/final
RESIDUAL_REGISTERS := 64
# the fanout limit of the cell library, which sign-off holds every driver to
RESIDUAL_MAX_FANOUT := 8
ORFS_RESIDUAL = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(RESIDUAL_VARIANT) NUM_CORES=$(FLOW_CORES) \
	SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) \
	MVR_CHAINS=$(abspath $(FLOW_CHAINS))

.PHONY: residual-eco
residual-eco: $(FINAL_DIR)/mvr.odb
	rm -rf $(RESIDUAL_RESULTS) $(RESIDUAL_REPORTS) $(RESIDUAL_DIR)
	mkdir -p $(RESIDUAL_RESULTS) $(RESIDUAL_REPORTS)
	PLATFORM_DIR=$(abspath $(PLATFORM_COPY)) MVR_ROOT=$(CURDIR) ECO_THREADS=$(FLOW_CORES) \
	ECO_INPUT_DB=$(FINAL_DIR)/mvr.odb ECO_OUTPUT_DB=$(RESIDUAL_RESULTS)/6_1_fill.odb \
	ECO_REPORTS=$(RESIDUAL_REPORTS) ECO_REGISTERS=$(RESIDUAL_REGISTERS) ECO_MAX_FANOUT=$(RESIDUAL_MAX_FANOUT) \
	MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) \
		$(OPENROAD_EXE) -exit flow/eco_residual.tcl > $(RESIDUAL_REPORTS)/eco.log 2>&1 \
		|| { tail -20 $(RESIDUAL_REPORTS)/eco.log; exit 1; }
	tail -1 $(RESIDUAL_REPORTS)/eco_residual.rpt
	cp $(FINAL_DIR)/mvr.sdc $(RESIDUAL_RESULTS)/6_1_fill.sdc
	cp $(FINAL_DIR)/mvr.sdc $(RESIDUAL_RESULTS)/6_final.sdc
	$(ORFS_RESIDUAL) do-6_report do-gds
	$(call copy_final,$(RESIDUAL_RESULTS),$(RESIDUAL_DIR),$(FINAL_DIR)/chains.txt)

# the project's own checks of the ECO layout, as for the released one
RESIDUAL_CHECK_VARS = ECO_RESULTS=$(RESIDUAL_RESULTS) ECO_REPORTS=$(RESIDUAL_REPORTS)

.PHONY: residual-checks
residual-checks:
	status=0; \
	$(MAKE) --no-print-directory flow-reports $(RESIDUAL_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory flow-route-checks $(RESIDUAL_CHECK_VARS) || status=1; \
	python3 scripts/check_cells.py --kit $(KIT_DIR) $(RESIDUAL_DIR)/mvr.v $(RESIDUAL_DIR)/mvr.def \
		$(RESIDUAL_DIR)/mvr.gds || status=1; \
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_SYNTH_NETLIST) EQUIV_HINTS=$(ECO_SYNTH_DIR)/stages \
		EQUIV_SOURCES="$(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv))" EQUIV_DIR=build/equiv-eco-rtl || status=1; \
	$(MAKE) --no-print-directory equiv-netlist EQUIV_NETLIST=$(RESIDUAL_DIR)/mvr.v EQUIV_GOLDEN=$(ECO_SYNTH_NETLIST) \
		EQUIV_DIR=build/equiv-eco-routed || status=1; \
	$(MAKE) --no-print-directory equiv-eco || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_DIR=build/tb2/scan-eco SCAN_NETLIST=$(RESIDUAL_DIR)/mvr.v \
		SCAN_CHAINS=$(RESIDUAL_DIR)/chains.txt || status=1; \
	$(MAKE) --no-print-directory xcheck XCHECK_DIR=build/tb/xcheck-eco DESIGN_JSON=$(ECO_DESIGN) || status=1; \
	exit $$status

# Setup and hold slack of the residual registers' inputs on the ECO layout and on the released one,
# each with the parasitics of its own sign-off run, in every mode and at every corner
RESIDUAL_SLACK_DIR ?= build/residual_slack
RESIDUAL_SLACK_ECO ?= $(RESIDUAL_DIR)
RESIDUAL_SLACK_ECO_PARASITICS ?= build/signoff/mvr_residual/parasitics
RESIDUAL_SLACK_RELEASED ?= $(FINAL_DIR)
RESIDUAL_SLACK_RELEASED_PARASITICS ?= build/signoff/mvr/parasitics
RESIDUAL_SLACK_THREADS ?= 2
# cell corner and SRAM corner, as sign-off pairs them (the SRAM's fast view is the kit's -55 C one)
RESIDUAL_SLACK_CORNERS := slow_1p08V_125C:slow_1p08V_125C typ_1p20V_25C:typ_1p20V_25C fast_1p32V_m40C:fast_1p32V_m55C
RESIDUAL_SLACK_SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
RESIDUAL_SLACK_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(KIT_LEF) \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(RESIDUAL_SLACK_SRAM).lef

# One corner to a session, because a session that holds several can time a fast view with slow delays.
.PHONY: residual-slack
residual-slack:
	rm -rf $(RESIDUAL_SLACK_DIR)
	mkdir -p $(RESIDUAL_SLACK_DIR)
	status=0; \
	for layout in eco released; do \
		if [ $$layout = eco ]; then \
			final=$(RESIDUAL_SLACK_ECO); parasitics=$(RESIDUAL_SLACK_ECO_PARASITICS); \
		else \
			final=$(RESIDUAL_SLACK_RELEASED); parasitics=$(RESIDUAL_SLACK_RELEASED_PARASITICS); \
		fi; \
		for pair in $(RESIDUAL_SLACK_CORNERS); do \
			corner=$${pair%%:*}; \
			for mode in func shift; do \
				log=$(RESIDUAL_SLACK_DIR)/$${layout}_$${mode}_$$corner.log; \
				RESIDUAL_LEFS="$(RESIDUAL_SLACK_LEFS)" RESIDUAL_DEF=$$final/mvr.def \
				RESIDUAL_LIBS="$(KIT_DIR)/lib/sg13g2_stdcell_$$corner.lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(RESIDUAL_SLACK_SRAM)_$${pair##*:}.lib" \
				RESIDUAL_SPEF=$$parasitics/$$corner.spef RESIDUAL_SDC=constraints/mvr_$$mode.sdc \
				RESIDUAL_REGISTERS=$(RESIDUAL_REGISTERS) \
					$(OPEN_EXE) -exit -no_init -no_splash -threads $(RESIDUAL_SLACK_THREADS) scripts/residual_slack.tcl \
					> $$log 2>&1 || { tail -3 $$log; echo "FAIL $$log"; status=1; continue; }; \
				echo "$$layout $$mode $$corner $$(grep '^SLACK' $$log)"; \
			done; \
		done; \
	done; \
	exit $$status
