FLOW_HOME ?= /opt/orfs/flow
KIT_DIR ?= build/kit
FLOW_VARIANT ?= base
FLOW_CORES ?= 6
FLOW_WORK := $(abspath build/flow)
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/mvr/$(FLOW_VARIANT)
FLOW_NETLIST ?= build/synth/mvr.v
FLOW_SDC ?= constraints/mvr_func.sdc
PLATFORM_COPY := build/platform/ihp-sg13g2
FLOW_IMAGE_NAME ?= mvr_placed
FLOW_CHAINS ?= build/flow/chains.txt

include tools/flow.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) \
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

.PHONY: platform floorplan place cts route flow-clean flow-check flow-image
platform: $(PLATFORM_COPY).stamp

FLOW_DEFS_floorplan = 2_floorplan
FLOW_DEFS_place = $(FLOW_DEFS_floorplan) 3_place
FLOW_DEFS_cts = $(FLOW_DEFS_place) 4_cts
FLOW_DEFS_route = $(FLOW_DEFS_cts) 5_route

# each stage also leaves a DEF, which the check, the picture and the early sign-off read
floorplan place cts route: $(FLOW_INPUTS)
	$(ORFS) $@
	for stage in $(FLOW_DEFS_$@); do \
		if [ $(FLOW_RESULTS)/$$stage.odb -nt $(FLOW_RESULTS)/$$stage.def ]; then \
			ODB_FILE=$(FLOW_RESULTS)/$$stage.odb DEF_FILE=$(FLOW_RESULTS)/$$stage.def \
				$(OPENROAD_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl || exit 1; \
		fi; \
	done

FLOW_CHECK = FLOW_PLATFORM=$(PLATFORM_COPY) FLOW_CHAINS=$(FLOW_CHAINS) FLOW_CONFIG=flow/config.mk \
	openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# the floorplan and the placed design held to the floorplan and scan targets
flow-check:
	FLOW_STAGE=floorplan FLOW_DEF=$(FLOW_RESULTS)/2_floorplan.def $(FLOW_CHECK)
	FLOW_STAGE=place FLOW_DEF=$(FLOW_RESULTS)/3_place.def $(FLOW_CHECK)

flow-image:
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW_RESULTS)/3_place.def FLOW_PLATFORM=$(PLATFORM_COPY) \
		FLOW_IMAGE=runs/$(FLOW_IMAGE_NAME).png openroad -exit -no_splash flow/layout_image.tcl

flow-clean:
	rm -rf $(FLOW_WORK)/results/ihp-sg13g2/mvr/$(FLOW_VARIANT) $(FLOW_WORK)/logs/ihp-sg13g2/mvr/$(FLOW_VARIANT) \
		$(FLOW_WORK)/reports/ihp-sg13g2/mvr/$(FLOW_VARIANT) $(FLOW_WORK)/objects/ihp-sg13g2/mvr/$(FLOW_VARIANT)
