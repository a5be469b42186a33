# The low-power part runs the same flow targets with its own configuration, netlist, work folder and
# final folder, on mvr's outline and pins. Its spare cells are set in flow/config_lp.mk.
#
# The routed ECO looks at every path within 0.3 ns of failing, over two rounds. On the first gated
# layout sign-off read the ingest's lane_retired[9] at -0.065 ns of setup where the ECO's own
# extraction read +0.183 ns, through an inv_1 and a buf_2 on long wires (output edges of 1.0 and
# 0.9 ns), which the ECO upsizes only on a path that it sees failing.
LP_FLOW = $(MAKE) --no-print-directory FLOW_LEVEL=mvr_lp FLOW_CONFIG=flow/config_lp.mk \
	FLOW_WORK=$(abspath build/mvr_lp/flow) FLOW_NETLIST=build/mvr_lp/synth/mvr_lp.v \
	FINAL_DIR=build/mvr_lp/final FLOW_SRAMS=15 FLOW_FLAT_SRAMS=0 ECO_ROUNDS=2 ECO_SETUP_MARGIN=0.3

LP_TARGETS := floorplan place cts route final flow-check flow-reports flow-route-checks scan-enable-report \
	scan-hop-skew lane-report flow-clean
.PHONY: $(addsuffix -lp,$(LP_TARGETS)) flow-image-lp unit-image-lp

$(addsuffix -lp,$(LP_TARGETS)):
	$(LP_FLOW) $(@:-lp=)

# the placed part by unit, and the routed part as the router left it
LP_PLACED_DEF := build/mvr_lp/flow/results/ihp-sg13g2/mvr_lp/base/3_place.def
unit-image-lp:
	mkdir -p runs
	python3 scripts/unit_image.py --def $(LP_PLACED_DEF) $(addprefix --lef ,$(UNIT_IMAGE_LEF)) \
		--corridor-height $(call flow_setting,MVR_CORRIDOR_HEIGHT) --width $(UNIT_IMAGE_WIDTH) \
		--output runs/mvr_lp_units.png

flow-image-lp:
	$(LP_FLOW) flow-image FLOW_IMAGE_DEF=$(abspath build/mvr_lp/final)/mvr_lp.def FLOW_IMAGE_NAME=mvr_lp_routed

# every pin at the released layout's place, layer, size and order, on the same die
LP_PIN_REFERENCE ?= build/flow/final/mvr.def
.PHONY: pin-check-lp
pin-check-lp:
	python3 scripts/check_pins.py --reference $(LP_PIN_REFERENCE) build/mvr_lp/final/mvr_lp.def
