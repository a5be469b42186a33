.PHONY: handoff

# views for the chip: abstract, timing model and parasitics for each corner, constraints and netlist.
# The timing models are written one corner to a session, from constraints without the driving
# cells, which would otherwise count into every arc.
HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := slow_1p08V_125C:slow_1p08V_125C typ_1p20V_25C:typ_1p20V_25C fast_1p32V_m40C:fast_1p32V_m55C
handoff:
	test -f $(FLOW_RESULTS)/6_final.odb
	mkdir -p $(HANDOFF_DIR)/work
	grep -v '^set_driving_cell' $(FLOW_SDC) > $(HANDOFF_DIR)/work/mvr_model.sdc
	for pair in $(HANDOFF_CORNERS); do \
		HANDOFF_CORNER=$${pair%%:*} HANDOFF_SRAM_CORNER=$${pair##*:} HANDOFF_DIR=$(HANDOFF_DIR) \
		HANDOFF_DB=$(FLOW_RESULTS)/6_final.odb HANDOFF_SDC=$(HANDOFF_DIR)/work/mvr_model.sdc \
		PLATFORM_DIR=$(PLATFORM_COPY) $(OPENROAD_EXE) -exit flow/handoff.tcl \
			> $(HANDOFF_DIR)/work/$${pair%%:*}.log 2>&1 || { tail -20 $(HANDOFF_DIR)/work/$${pair%%:*}.log; exit 1; }; \
	done
	cp constraints/mvr_func.sdc constraints/mvr_shift.sdc $(HANDOFF_DIR)/
	cp $(FLOW_RESULTS)/6_final.v $(HANDOFF_DIR)/mvr.v
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF_DIR)/mvr.gds
	ls -l $(HANDOFF_DIR)
