.PHONY: handoff handoff-check

# views for the chip, from the final database and the parasitics of the sign-off run that timed it
HANDOFF_DIR ?= build/handoff
HANDOFF_FINAL ?= build/flow/final
HANDOFF_DB ?= $(HANDOFF_FINAL)/mvr.odb
HANDOFF_DEF ?= $(HANDOFF_FINAL)/mvr.def
HANDOFF_GDS ?= $(HANDOFF_FINAL)/mvr.gds
HANDOFF_PARASITICS ?= build/signoff/mvr/parasitics
HANDOFF_SIGNOFF_REPORT ?= $(patsubst %/parasitics,%,$(HANDOFF_PARASITICS:/=))/report.json
HANDOFF_CORNERS := slow_1p08V_125C:slow_1p08V_125C typ_1p20V_25C:typ_1p20V_25C fast_1p32V_m40C:fast_1p32V_m55C
HANDOFF_CORNER_NAMES := $(foreach pair,$(HANDOFF_CORNERS),$(firstword $(subst :, ,$(pair))))
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
HANDOFF_TECH_LEF = $(PLATFORM_COPY)/lef/sg13g2_tech.lef
OPEN_EXE ?= openroad
STA_EXE ?= sta
handoff_libs = $(PLATFORM_COPY)/lib/sg13g2_stdcell_$(1).lib $(PLATFORM_COPY)/lib/$(HANDOFF_SRAM)_$(2).lib

# One session of the layout program. Its log stays in the work folder, and a warning in it
# stops the build, because a name that the parasitics or constraints miss shows only there.
handoff_session = PLATFORM_DIR=$(PLATFORM_COPY) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(HANDOFF_DIR)/mvr.odb \
	HANDOFF_DEF=$(HANDOFF_DIR)/mvr.def $(2) $(OPENROAD_EXE) -exit -no_init -no_splash -threads 8 $(1)
logged = $(2) > $(1) 2>&1 || { tail -20 $(1); echo "FAIL $(1)"; exit 1; }; \
	if grep -E '^\[?(WARNING|ERROR)|^(Warning|Error)' $(1); then echo "FAIL $(1): warnings above"; exit 1; fi

handoff: $(PLATFORM_COPY).stamp
	@for file in $(HANDOFF_DB) $(HANDOFF_DEF) $(HANDOFF_GDS); do \
		test -s $$file || { echo "FAIL handoff: no $$file (set HANDOFF_FINAL, or HANDOFF_DB, HANDOFF_DEF and HANDOFF_GDS)"; exit 1; }; \
	done
	@test -d $(HANDOFF_PARASITICS) || { echo "FAIL handoff: no sign-off parasitics in $(HANDOFF_PARASITICS);" \
		"run the sign-off timing checks on this layout, or name their folder with HANDOFF_PARASITICS"; exit 1; }
	@for corner in $(HANDOFF_CORNER_NAMES); do \
		spef=$(HANDOFF_PARASITICS)/$$corner.spef; \
		test -s $$spef || { echo "FAIL handoff: no $$spef"; exit 1; }; \
		test $$spef -nt $(HANDOFF_DEF) || { echo "FAIL handoff: $$spef is older than $(HANDOFF_DEF)"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_WORK)

	# layout and pin order, copied first, since the sessions below read the copies
	cp $(HANDOFF_DB) $(HANDOFF_DIR)/mvr.odb
	cp $(HANDOFF_DEF) $(HANDOFF_DIR)/mvr.def
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/mvr.gds
	cp flow/pass_pin_order.txt $(HANDOFF_DIR)/
	-cp $(HANDOFF_SIGNOFF_REPORT) $(HANDOFF_WORK)/signoff_report.json
	echo "database $(HANDOFF_DB), parasitics $(HANDOFF_PARASITICS)" > $(HANDOFF_WORK)/sources.txt

	# parasitics
	for corner in $(HANDOFF_CORNER_NAMES); do \
		python3 scripts/handoff_spef.py $(HANDOFF_PARASITICS)/$$corner.spef $(HANDOFF_DIR)/mvr_$$corner.spef || exit 1; \
	done

	# abstract and netlists
	$(call logged,$(HANDOFF_WORK)/views.log,$(call handoff_session,flow/handoff_views.tcl))
	grep '^NOTE' $(HANDOFF_WORK)/views.log
	python3 scripts/handoff_lef.py --tech $(HANDOFF_TECH_LEF) $(HANDOFF_WORK)/mvr_abstract.lef $(HANDOFF_DIR)/mvr.lef

	# The constraints are resolved in the sign-off timer on the layout read from its DEF, so that
	# each corner's port budgets refer to the same register as at sign-off. The layout program's
	# own timer picked another register at the fast corner, 6 ps apart on hold.
	$(call logged,$(HANDOFF_WORK)/open_db.log,PLATFORM_DIR=$(PLATFORM_COPY) HANDOFF_DEF=$(HANDOFF_DIR)/mvr.def \
		HANDOFF_OPEN_DB=$(HANDOFF_WORK)/mvr_open.odb $(OPEN_EXE) -exit -no_init -no_splash flow/handoff_open_db.tcl)
	for pair in $(HANDOFF_CORNERS); do \
		corner=$${pair%%:*}; \
		for mode in func shift; do \
			( $(call logged,$(HANDOFF_WORK)/mvr_$${mode}_$$corner.references,PLATFORM_DIR=$(PLATFORM_COPY) \
				HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(HANDOFF_WORK)/mvr_open.odb HANDOFF_CORNER=$$corner \
				HANDOFF_SRAM_CORNER=$${pair##*:} HANDOFF_MODE_SDC=constraints/mvr_$$mode.sdc \
				HANDOFF_SDC=$(HANDOFF_DIR)/mvr_$${mode}_$$corner.sdc \
				$(OPEN_EXE) -exit -no_init -no_splash -threads 4 flow/handoff_sdc.tcl) ) & \
		done; \
		status=0; wait -n || status=1; wait -n || status=1; test $$status = 0 || exit 1; \
		grep -h '^REFERENCE' $(HANDOFF_WORK)/mvr_*_$$corner.references; \
	done

	# timing models, one corner to a session
	grep -v '^set_driving_cell' constraints/mvr_func.sdc > $(HANDOFF_WORK)/mvr_func_model.sdc
	for pair in $(HANDOFF_CORNERS); do \
		corner=$${pair%%:*}; \
		$(call logged,$(HANDOFF_WORK)/model_$$corner.log,$(call handoff_session,flow/handoff_model.tcl, \
			HANDOFF_CORNER=$$corner HANDOFF_SRAM_CORNER=$${pair##*:} HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/mvr_func_model.sdc)); \
	done

	# scan ports in shift mode, as sign-off times them
	for pair in $(HANDOFF_CORNERS); do \
		corner=$${pair%%:*}; \
		$(call logged,$(HANDOFF_WORK)/shift_$$corner.log,PORTS_DB=$(HANDOFF_WORK)/mvr_open.odb \
			PORTS_LIBS="$(call handoff_libs,$${pair%%:*},$${pair##*:})" PORTS_SPEF=$(HANDOFF_DIR)/mvr_$$corner.spef \
			PORTS_SDC=$(HANDOFF_DIR)/mvr_shift_$$corner.sdc PORTS_PATTERN="scan_in* scan_out*" \
			PORTS_OUT=$(HANDOFF_WORK)/shift_$$corner.ports \
			$(OPEN_EXE) -exit -no_init -no_splash -threads 8 scripts/handoff_ports.tcl); \
	done
	python3 scripts/handoff_check.py shift $(HANDOFF_DIR) --corners $(HANDOFF_CORNER_NAMES)
	ls -l $(HANDOFF_DIR)

# The views read back as the chip reads them: the abstract and each corner's model under a small
# top, timed against the block's own database, and the netlist with each mode's SDC and each
# corner's SPEF in a timer that has no sign-off helper.
HANDOFF_CHECK = $(HANDOFF_WORK)/check
HANDOFF_TOP_CASE := tests/cases/handoff
HANDOFF_TOLERANCE ?= 0.010

handoff-check:
	rm -rf $(HANDOFF_CHECK)
	mkdir -p $(HANDOFF_CHECK)
	status=0; \
	python3 scripts/handoff_check.py views $(HANDOFF_DIR) --corners $(HANDOFF_CORNER_NAMES) \
		--tech $(HANDOFF_TECH_LEF) --sram-gds $(PLATFORM_COPY)/gds/$(HANDOFF_SRAM).gds \
		--pin-order flow/pass_pin_order.txt || status=1; \
	for pair in $(HANDOFF_CORNERS); do \
		corner=$${pair%%:*}; \
		PORTS_DB=$(HANDOFF_DIR)/mvr.odb PORTS_LIBS="$(call handoff_libs,$${pair%%:*},$${pair##*:})" \
			PORTS_SPEF=$(HANDOFF_DIR)/mvr_$$corner.spef PORTS_SDC=$(HANDOFF_TOP_CASE)/boundary.sdc \
			PORTS_PATTERN="north_* south_* pass_*" PORTS_OUT=$(HANDOFF_CHECK)/block_$$corner.ports \
			$(OPENROAD_EXE) -exit -no_init -no_splash -threads 8 scripts/handoff_ports.tcl \
			> $(HANDOFF_CHECK)/block_$$corner.log 2>&1 || { tail -5 $(HANDOFF_CHECK)/block_$$corner.log; status=1; }; \
		PORTS_LEFS="$(HANDOFF_TECH_LEF) $(HANDOFF_DIR)/mvr.lef" PORTS_LIBS=$(HANDOFF_DIR)/mvr_$$corner.lib \
			PORTS_NETLIST=$(HANDOFF_TOP_CASE)/mvr_top.v PORTS_TOP=mvr_top PORTS_SDC=$(HANDOFF_TOP_CASE)/boundary.sdc \
			PORTS_PATTERN="north_* south_* pass_*" PORTS_OUT=$(HANDOFF_CHECK)/top_$$corner.ports \
			$(OPEN_EXE) -exit -no_init -no_splash scripts/handoff_ports.tcl \
			> $(HANDOFF_CHECK)/top_$$corner.log 2>&1 || { tail -5 $(HANDOFF_CHECK)/top_$$corner.log; status=1; }; \
		for mode in func shift; do \
			FLAT_LIBS="$(call handoff_libs,$${pair%%:*},$${pair##*:})" FLAT_NETLIST=$(HANDOFF_DIR)/mvr.v \
				FLAT_SDC=$(HANDOFF_DIR)/mvr_$${mode}_$$corner.sdc FLAT_SPEF=$(HANDOFF_DIR)/mvr_$$corner.spef \
				$(STA_EXE) -no_init -exit scripts/handoff_flat.tcl \
				> $(HANDOFF_CHECK)/flat_$${mode}_$$corner.log 2>&1 || status=1; \
		done; \
	done; \
	python3 scripts/handoff_check.py timing $(HANDOFF_DIR) --corners $(HANDOFF_CORNER_NAMES) \
		--signoff-report $(HANDOFF_WORK)/signoff_report.json --tolerance $(HANDOFF_TOLERANCE) || status=1; \
	exit $$status
