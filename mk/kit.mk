PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

KIT_DIR ?= build/kit
KIT_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
KIT_LIBS := $(foreach corner,$(KIT_CORNERS),$(KIT_DIR)/lib/sg13g2_stdcell_$(corner).lib)
KIT_LEF := $(KIT_DIR)/lef/sg13g2_stdcell.lef
KIT_ALLOWED := $(KIT_DIR)/allowed_cells.txt
KIT_REMOVED := $(KIT_DIR)/removed.txt
KIT_SOURCES := $(foreach corner,$(KIT_CORNERS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$(corner).lib) \
               $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

.PHONY: kit
kit: $(KIT_LIBS) $(KIT_LEF) $(KIT_ALLOWED) $(KIT_REMOVED)

$(KIT_LIBS) $(KIT_LEF) $(KIT_ALLOWED) $(KIT_REMOVED) &: scripts/restrict_cells.py $(KIT_SOURCES)
	$(PYTHON) scripts/restrict_cells.py --pdk-root $(PDK_ROOT) --flow-home $(FLOW_HOME) --out $(KIT_DIR)
