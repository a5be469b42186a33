UNIT_IMAGE_DEF ?= $(ECO_RESULTS)/6_final.def
UNIT_IMAGE_WIDTH ?= 1100
UNIT_IMAGE_LEF = $(addprefix $(PLATFORM_COPY)/lef/,sg13g2_stdcell.lef RM_IHPSG13_1P_512x64_c2_bm_bist.lef)

# placed cells by unit, SRAMs by owner and the pass-through corridor, for the README
.PHONY: unit-image
unit-image:
	mkdir -p runs
	python3 scripts/unit_image.py --def $(UNIT_IMAGE_DEF) $(addprefix --lef ,$(UNIT_IMAGE_LEF)) \
		--corridor-height $(call flow_setting,MVR_CORRIDOR_HEIGHT) --width $(UNIT_IMAGE_WIDTH) \
		--output runs/mvr_units.png
