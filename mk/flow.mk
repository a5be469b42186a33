FLOW_HOME ?= /opt/orfs/flow
KIT_DIR ?= build/kit
FLOW_VARIANT ?= base
# the level built: mvr by default, and the two-lane part through the targets of mk/flow_2lane.mk
FLOW_LEVEL ?= mvr
FLOW_CONFIG ?= flow/config.mk
# one thread count for every build of the layout, since the placer and router give a different
# layout for another count
override FLOW_CORES := 8
FLOW_WORK := $(abspath build/flow)
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(FLOW_LEVEL)/$(FLOW_VARIANT)
FLOW_NETLIST ?= build/synth/mvr.v
FLOW_SDC ?= constraints/mvr_func.sdc
PLATFORM_COPY := build/platform/ihp-sg13g2
FLOW_IMAGE_NAME ?= mvr_placed
FLOW_CHAINS ?= $(FLOW_WORK)/$(if $(filter base,$(FLOW_VARIANT)),chains.txt,chains_$(FLOW_VARIANT).txt)

include tools/flow.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_CORES) \
	SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) \
	MVR_CHAINS=$(abspath $(FLOW_CHAINS)) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# run-time platform holding the restricted cell views under the stock names
$(PLATFORM_COPY).stamp: $(KIT_LIBS) $(KIT_LEF)
	rm -rf $(PLATFORM_COPY)
	mkdir -p $(dir $(PLATFORM_COPY))
	cp -rs $(FLOW_HOME)/platforms/ihp-sg13g2 $(PLATFORM_COPY)
	rm -f $(PLATFORM_COPY)/lib/sg13g2_stdcell_*.lib $(PLATFORM_COPY)/lef/sg13g2_stdcell.lef
	ln -s $(abspath $(KIT_LIBS)) $(PLATFORM_COPY)/lib/
	ln -s $(abspath $(KIT_LEF)) $(PLATFORM_COPY)/lef/
	date > $@

# netlist from synthesis, taken as the flow's first stage; the sub-make is told
# not to remake it, so a new netlist clears the first database by hand
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	mkdir -p $(dir $@)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(dir $@)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

FLOW_INPUTS = $(PLATFORM_COPY).stamp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: platform floorplan place cts route final flow-clean flow-check flow-image
platform: $(PLATFORM_COPY).stamp

FLOW_DEFS_floorplan = 2_floorplan
FLOW_DEFS_place = $(FLOW_DEFS_floorplan) 3_place
FLOW_DEFS_cts = $(FLOW_DEFS_place) 4_cts
FLOW_DEFS_route = $(FLOW_DEFS_cts) 5_route

# each stage also leaves a DEF, which the checks, the picture and the early sign-off read
write_defs = for stage in $(1); do \
		if [ $(FLOW_RESULTS)/$$stage.odb -nt $(FLOW_RESULTS)/$$stage.def ]; then \
			ODB_FILE=$(FLOW_RESULTS)/$$stage.odb DEF_FILE=$(FLOW_RESULTS)/$$stage.def \
				$(OPENROAD_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl || exit 1; \
		fi; \
	done

floorplan place cts route: $(FLOW_INPUTS)
	$(ORFS) $@
	$(call write_defs,$(FLOW_DEFS_$@))

# The routed block goes through the electrical ECO into a variant of its own, which then gets the
# final report and the stream file; that variant is what sign-off and the hand-off read. The
# stream is written beside the final DEF, since the layer file finds the LEF views from the DEF's
# folder. Its dates are fixed, so that two builds of one commit give the same file.
ECO_VARIANT := $(FLOW_VARIANT)_eco
ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(FLOW_LEVEL)/$(ECO_VARIANT)
ECO_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/$(FLOW_LEVEL)/$(ECO_VARIANT)
ECO_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# sign-off scales the slow corner's wire capacitance by 1.12; 1.25 leaves a tenth more. On a path
# that misses setup, a cell whose output edge takes over 0.5 ns is upsized. One round only: every
# incremental route of the packer's south nets comes out differently, and a second round of
# upsizing there left setup 0.45 ns worse, and undoing it 0.84 ns worse, than the first.
ECO_CAP_SCALE := 1.25
ECO_SLOW_EDGE := 0.5
ECO_BUFFER := sg13g2_buf_4
ECO_ROUNDS := 1
ECO_SETUP_MARGIN := 0.0
flow_setting = $(shell sed -n 's/^export $(1) = //p' flow/config.mk)
ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(FLOW_CORES) \
	SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) \
	MVR_CHAINS=$(abspath $(FLOW_CHAINS))

FINAL_DIR ?= build/flow/final

# a finished variant's database, DEF, stream, netlist, constraints and chain list, copied into
# one folder for sign-off and the hand-off
copy_final = mkdir -p $(2) && \
	for suffix in odb sdc def gds v; do cp $(1)/6_final.$$suffix $(2)/$(FLOW_LEVEL).$$suffix || exit 1; done && \
	python3 scripts/gds_fixed_dates.py $(2)/$(FLOW_LEVEL).gds && \
	cp $(3) $(2)/chains.txt
final: $(FLOW_INPUTS)
	$(ORFS) finish
	$(call write_defs,$(FLOW_DEFS_place))
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	PLATFORM_DIR=$(abspath $(PLATFORM_COPY)) MVR_ROOT=$(CURDIR) ECO_THREADS=$(FLOW_CORES) \
	ECO_INPUT_DB=$(FLOW_RESULTS)/6_final.odb ECO_SDC=$(FLOW_RESULTS)/6_final.sdc \
	ECO_OUTPUT_DB=$(ECO_RESULTS)/6_1_fill.odb ECO_REPORTS=$(ECO_REPORTS) \
	ECO_RULES=$(ECO_RULES) ECO_CAP_SCALE=$(ECO_CAP_SCALE) ECO_SLOW_EDGE=$(ECO_SLOW_EDGE) \
	ECO_BUFFER=$(ECO_BUFFER) ECO_ROUNDS=$(ECO_ROUNDS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	FILL_CELLS="$(call flow_setting,FILL_CELLS)" MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) \
	MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) \
		$(OPENROAD_EXE) -exit flow/eco.tcl > $(ECO_REPORTS)/eco.log 2>&1 || { tail -20 $(ECO_REPORTS)/eco.log; exit 1; }
	cat $(ECO_REPORTS)/eco.rpt
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS_ECO) do-6_report do-gds
	$(call copy_final,$(ECO_RESULTS),$(FINAL_DIR),$(FLOW_CHAINS))

FLOW_SRAMS ?= 15
FLOW_FLAT_SRAMS ?= 0
FLOW_CHECK = FLOW_PLATFORM=$(PLATFORM_COPY) FLOW_CHAINS=$(FLOW_CHAINS) FLOW_CONFIG=flow/config.mk \
	FLOW_SRAMS=$(FLOW_SRAMS) FLOW_FLAT_SRAMS=$(FLOW_FLAT_SRAMS) \
	openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# the floorplan and the placed design held to the floorplan and scan targets
flow-check:
	FLOW_STAGE=floorplan FLOW_DEF=$(FLOW_RESULTS)/2_floorplan.def $(FLOW_CHECK)
	FLOW_STAGE=place FLOW_DEF=$(FLOW_RESULTS)/3_place.def $(FLOW_CHECK)

# the flow's own measures of the finished layout, after the ECO: utilization, clocks at both corners, hold buffers
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/$(FLOW_LEVEL)/$(FLOW_VARIANT)
FLOW_SCRIPT = FLOW_PLATFORM=$(PLATFORM_COPY) openroad -exit -no_init -no_splash
FLOW_CORNERS := slow_1p08V_125C:slow_1p08V_125C fast_1p32V_m40C:fast_1p32V_m55C
corner_libs = $(PLATFORM_COPY)/lib/sg13g2_stdcell_$(1).lib $(PLATFORM_COPY)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$(2).lib

.PHONY: flow-reports flow-route-checks scan-hop-skew scan-enable-report
flow-reports:
	status=0; \
	FLOW_START_DEF=$(FLOW_RESULTS)/2_floorplan.def FLOW_DEF=$(ECO_RESULTS)/6_final.def \
		$(FLOW_SCRIPT) scripts/utilization.tcl || status=1; \
	FLOW_DEF=$(ECO_RESULTS)/6_final.def $(FLOW_SCRIPT) scripts/hold_buffers.tcl || status=1; \
	for pair in $(FLOW_CORNERS); do \
		CLOCK_CORNER=$${pair%%:*} CLOCK_LIBS="$(call corner_libs,$${pair%%:*},$${pair##*:})" \
		FLOW_DEF=$(ECO_RESULTS)/6_final.def FLOW_SPEF=$(ECO_RESULTS)/6_final.spef FLOW_SDC=$(FLOW_SDC) \
			$(FLOW_SCRIPT) scripts/clock_report.tcl || status=1; \
	done; \
	exit $$status

# both modes hold scan_en constant, so its own network is timed here, released, at the slow corner:
# its arrival at every scan and test enable, and how long before a capture edge it must settle
scan-enable-report:
	status=0; \
	for sdc in constraints/mvr_shift.sdc constraints/mvr_func.sdc; do \
		SCAN_ENABLE_LIBS="$(call corner_libs,slow_1p08V_125C,slow_1p08V_125C)" \
		FLOW_DEF=$(ECO_RESULTS)/6_final.def FLOW_SPEF=$(ECO_RESULTS)/6_final.spef FLOW_SDC=$$sdc \
			$(FLOW_SCRIPT) scripts/scan_enable_arrival.tcl || status=1; \
	done; \
	exit $$status

# hold buffers on scan hops against the skew between the two flops of each hop, at the fast corner
scan-hop-skew:
	FLOW_DEF=$(ECO_RESULTS)/6_final.def FLOW_SPEF=$(ECO_RESULTS)/6_final.spef FLOW_SDC=$(FLOW_SDC) \
		$(FLOW_SCRIPT) scripts/scan_hop_skew.tcl

# the floorplan and placement held to their targets, then the finished layout after the ECO, with
# the ECO's routing report and the final extraction: every net routed, no router violation, legal
# placement, connected supplies, and no negative slack that the sign-off configuration does not
# list as open
flow-route-checks:
	$(MAKE) --no-print-directory flow-check
	status=0; \
	for pair in $(FLOW_CORNERS); do \
		CHECK_CORNER=$${pair%%:*} CHECK_LIBS="$(call corner_libs,$${pair%%:*},$${pair##*:})" \
		CHECK_SETUP=$$([ $${pair%%:*} = slow_1p08V_125C ] && echo 1 || echo 0) CHECK_PENDING=signoff/pending \
		FLOW_DEF=$(ECO_RESULTS)/6_final.def FLOW_DRC_REPORT=$(ECO_REPORTS)/eco_route_drc.rpt \
		FLOW_SPEF=$(ECO_RESULTS)/6_final.spef FLOW_SDC=$(FLOW_SDC) \
			$(FLOW_SCRIPT) scripts/check_route.tcl || status=1; \
	done; \
	exit $$status

# each lane at placement: density of its region, overflow of global routing there, and the wires of
# the row loop at the slow corner
.PHONY: lane-report
lane-report:
	FLOW_PLATFORM=$(PLATFORM_COPY) FLOW_DEF=$(FLOW_RESULTS)/3_place.def FLOW_SDC=$(FLOW_SDC) \
	MVR_CORRIDOR_HEIGHT=$(call flow_setting,MVR_CORRIDOR_HEIGHT) \
	$(if $(wildcard $(FLOW_REPORTS)/congestion.rpt),FLOW_CONGESTION=$(FLOW_REPORTS)/congestion.rpt) \
		openroad -exit -no_init -no_splash flow/lane_report.tcl

FLOW_IMAGE_DEF ?= $(FLOW_RESULTS)/3_place.def
FLOW_IMAGE_WIDTH ?= 1500
flow-image:
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW_IMAGE_DEF) FLOW_PLATFORM=$(PLATFORM_COPY) FLOW_IMAGE_WIDTH=$(FLOW_IMAGE_WIDTH) \
		FLOW_IMAGE=runs/$(FLOW_IMAGE_NAME).png openroad -exit -no_splash flow/layout_image.tcl

flow-clean:
	rm -rf $(FLOW_WORK)/results/ihp-sg13g2/$(FLOW_LEVEL)/$(FLOW_VARIANT) $(FLOW_WORK)/logs/ihp-sg13g2/$(FLOW_LEVEL)/$(FLOW_VARIANT) \
		$(FLOW_WORK)/reports/ihp-sg13g2/$(FLOW_LEVEL)/$(FLOW_VARIANT) $(FLOW_WORK)/objects/ihp-sg13g2/$(FLOW_LEVEL)/$(FLOW_VARIANT)
