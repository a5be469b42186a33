# The two-lane part runs the same flow targets with its own configuration, netlist, work folder and
# final folder. Its outline, tiles and spare cells are set in flow/config_2lane.mk.
#
# The routed ECO takes two rounds: after the first, an output port's buffer still drove 0.304 pF
# at the ECO's scaled capacitance, against the 0.3 pF limit.
LANE2_FLOW = $(MAKE) --no-print-directory FLOW_LEVEL=mvr_2lane FLOW_CONFIG=flow/config_2lane.mk \
	FLOW_WORK=$(abspath build/mvr_2lane/flow) FLOW_NETLIST=build/mvr_2lane/synth/mvr_2lane.v \
	FINAL_DIR=build/mvr_2lane/final FLOW_SRAMS=9 FLOW_FLAT_SRAMS=3 ECO_ROUNDS=2

LANE2_TARGETS := floorplan place cts route final flow-check flow-reports flow-route-checks scan-enable-report \
	scan-hop-skew lane-report flow-clean
.PHONY: $(addsuffix -2lane,$(LANE2_TARGETS)) flow-image-2lane unit-image-2lane

$(addsuffix -2lane,$(LANE2_TARGETS)):
	$(LANE2_FLOW) $(@:-2lane=)

# the placed part by unit, and the routed part as the router left it
LANE2_PLACED_DEF := build/mvr_2lane/flow/results/ihp-sg13g2/mvr_2lane/base/3_place.def
unit-image-2lane:
	mkdir -p runs
	python3 scripts/unit_image.py --def $(LANE2_PLACED_DEF) $(addprefix --lef ,$(UNIT_IMAGE_LEF)) \
		--corridor-height $(call flow_setting,MVR_CORRIDOR_HEIGHT) --width $(UNIT_IMAGE_WIDTH) \
		--output runs/mvr_2lane_units.png

flow-image-2lane:
	$(LANE2_FLOW) flow-image FLOW_IMAGE_DEF=$(abspath build/mvr_2lane/final)/mvr_2lane.def FLOW_IMAGE_NAME=mvr_2lane_routed
