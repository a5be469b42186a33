# the two-lane part on a 488 x 1024 frame, the shortest frame in which lane 1
# compares bit 10 of the reference line count; too long for the sign-off bench
LONG_FRAME_DIR ?= build/long_frame
LONG_FRAME_MUTANT ?= tests/cases/mutant22_ref_lines.patch

.PHONY: long-frame-2lane long-frame-2lane-mutant
long-frame-2lane: build/eco/src.stamp
	SIM=$(SIM) tools/long_frame.sh $(LONG_FRAME_DIR)/rtl pass

long-frame-2lane-mutant: build/eco/src.stamp
	SIM=$(SIM) tools/long_frame.sh $(LONG_FRAME_DIR)/mutant fail $(LONG_FRAME_MUTANT)
