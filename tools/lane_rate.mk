# lane rate: two full-width frames of different heights at every level, which
# fail when a line takes more than 1,920 cycles
LANE_RATE_DIR ?= build/lane_rate

.PHONY: lane-rate lane-rate-mvr lane-rate-2lane lane-rate-lp
lane-rate: build/eco/src.stamp
	status=0; \
	for level in mvr mvr_2lane mvr_lp; do \
		SIM=$(SIM) tools/lane_rate.sh $$level $(LANE_RATE_DIR)/$$level || status=1; \
	done; \
	exit $$status

lane-rate-mvr:
	SIM=$(SIM) tools/lane_rate.sh mvr $(LANE_RATE_DIR)/mvr

lane-rate-2lane: build/eco/src.stamp
	SIM=$(SIM) tools/lane_rate.sh mvr_2lane $(LANE_RATE_DIR)/mvr_2lane

lane-rate-lp: build/eco/src.stamp
	SIM=$(SIM) tools/lane_rate.sh mvr_lp $(LANE_RATE_DIR)/mvr_lp
