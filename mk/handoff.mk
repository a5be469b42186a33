.PHONY: handoff handoff-check

# views for the chip, from the final database and the parasitics of the sign-off run that timed it;
# HANDOFF_LEVEL picks the layout: mvr, its residual ECO (mvr_residual), the two-lane part (mvr_2lane) or
# the low-power part (mvr_lp)
HANDOFF_LEVEL ?= mvr
HANDOFF_LEVELS := mvr mvr_residual mvr_2lane mvr_lp
handoff_design_mvr := mvr
handoff_design_mvr_residual := mvr
handoff_design_mvr_2lane := mvr_2lane
handoff_design_mvr_lp := mvr_lp
handoff_final_mvr := build/flow/final
handoff_final_mvr_residual := build/eco/final
handoff_final_mvr_2lane := build/mvr_2lane/final
handoff_final_mvr_lp := build/mvr_lp/final
handoff_dir_mvr := build/handoff
handoff_dir_mvr_residual := build/handoff-residual
handoff_dir_mvr_2lane := build/mvr_2lane/handoff
handoff_dir_mvr_lp := build/mvr_lp/handoff
handoff_srams_mvr := 15
handoff_srams_mvr_residual := 15
handoff_srams_mvr_2lane := 9
handoff_srams_mvr_lp := 15

# every file of the views takes the level's design name
HANDOFF_DESIGN := $(handoff_design_$(HANDOFF_LEVEL))
HANDOFF_DIR ?= $(handoff_dir_$(HANDOFF_LEVEL))
HANDOFF_FINAL ?= $(handoff_final_$(HANDOFF_LEVEL))
HANDOFF_DB ?= $(HANDOFF_FINAL)/$(HANDOFF_DESIGN).odb
HANDOFF_DEF ?= $(HANDOFF_FINAL)/$(HANDOFF_DESIGN).def
HANDOFF_GDS ?= $(HANDOFF_FINAL)/$(HANDOFF_DESIGN).gds
HANDOFF_PARASITICS ?= build/signoff/$(HANDOFF_LEVEL)/parasitics
HANDOFF_SIGNOFF_REPORT ?= $(patsubst %/parasitics,%,$(HANDOFF_PARASITICS:/=))/report.json
HANDOFF_SRAMS ?= $(handoff_srams_$(HANDOFF_LEVEL))
# every part's floorplan places the pass-through pins from this one file
HANDOFF_PIN_ORDER ?= flow/pass_pin_order.txt
HANDOFF_CORNERS := slow_1p08V_125C:slow_1p08V_125C typ_1p20V_25C:typ_1p20V_25C fast_1p32V_m40C:fast_1p32V_m55C
HANDOFF_CORNER_NAMES := $(foreach pair,$(HANDOFF_CORNERS),$(firstword $(subst :, ,$(pair))))
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
HANDOFF_TECH_LEF = $(PLATFORM_COPY)/lef/sg13g2_tech.lef
OPEN_EXE ?= openroad
STA_EXE ?= sta
handoff_libs = $(PLATFORM_COPY)/lib/sg13g2_stdcell_$(1).lib $(PLATFORM_COPY)/lib/$(HANDOFF_SRAM)_$(2).lib
handoff_view = $(HANDOFF_DIR)/$(HANDOFF_DESIGN)$(1)

# One session of the layout program. Its log stays in the work folder, and a warning in it
# stops the build, because a name that the parasitics or constraints miss shows only there.
handoff_session = PLATFORM_DIR=$(PLATFORM_COPY) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DESIGN=$(HANDOFF_DESIGN) \
	HANDOFF_DB=$(call handoff_view,.odb) HANDOFF_DEF=$(call handoff_view,.def) $(2) \
	$(OPENROAD_EXE) -exit -no_init -no_splash -threads 8 $(1)
logged = $(2) > $(1) 2>&1 || { tail -20 $(1); echo "FAIL $(1)"; exit 1; }; \
	if grep -E '^\[?(WARNING|ERROR)|^(Warning|Error)' $(1); then echo "FAIL $(1): warnings above"; exit 1; fi

# The parasitics must belong to this layout: either they were extracted after its DEF was written,
# or the sign-off report lists this very DEF by path and checksum. The second case holds after a
# whole sign-off run, because the residual ECO rebuilds the released final folder, byte for byte,
# after the released level was timed.
handoff: $(PLATFORM_COPY).stamp
	@test -n "$(HANDOFF_DESIGN)" -a -n "$(HANDOFF_DIR)" || { echo "FAIL handoff: HANDOFF_LEVEL $(HANDOFF_LEVEL)" \
		"is not one of $(HANDOFF_LEVELS)"; exit 1; }
	@for file in $(HANDOFF_DB) $(HANDOFF_DEF) $(HANDOFF_GDS); do \
		test -s $$file || { echo "FAIL handoff: no $$file (set HANDOFF_FINAL, or HANDOFF_DB, HANDOFF_DEF and HANDOFF_GDS)"; exit 1; }; \
	done
	@test -d $(HANDOFF_PARASITICS) || { echo "FAIL handoff: no sign-off parasitics in $(HANDOFF_PARASITICS);" \
		"run the sign-off timing checks on this layout, or name their folder with HANDOFF_PARASITICS"; exit 1; }
	@for corner in $(HANDOFF_CORNER_NAMES); do \
		spef=$(HANDOFF_PARASITICS)/$$corner.spef; \
		test -s $$spef || { echo "FAIL handoff: no $$spef"; exit 1; }; \
		test $$spef -nt $(HANDOFF_DEF) || python3 scripts/handoff_signed.py $(HANDOFF_SIGNOFF_REPORT) $(HANDOFF_DEF) \
			|| { echo "FAIL handoff: $$spef is older than $(HANDOFF_DEF)"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_WORK)

	# layout and pin order, copied first, since the sessions below read the copies
	cp $(HANDOFF_DB) $(call handoff_view,.odb)
	cp $(HANDOFF_DEF) $(call handoff_view,.def)
	cp $(HANDOFF_GDS) $(call handoff_view,.gds)
	cp $(HANDOFF_PIN_ORDER) $(HANDOFF_DIR)/pass_pin_order.txt
	-cp $(HANDOFF_SIGNOFF_REPORT) $(HANDOFF_WORK)/signoff_report.json
	echo "database $(HANDOFF_DB), parasitics $(HANDOFF_PARASITICS)" > $(HANDOFF_WORK)/sources.txt

	# parasitics
	for corner in $(HANDOFF_CORNER_NAMES); do \
		python3 scripts/handoff_spef.py $(HANDOFF_PARASITICS)/$$corner.spef $(call handoff_view,_$$corner.spef) || exit 1; \
	done

	# abstract and netlists
	$(call logged,$(HANDOFF_WORK)/views.log,$(call handoff_session,flow/handoff_views.tcl))
	grep '^NOTE' $(HANDOFF_WORK)/views.log
	python3 scripts/handoff_lef.py --tech $(HANDOFF_TECH_LEF) $(HANDOFF_WORK)/$(HANDOFF_DESIGN)_abstract.lef \
		$(call handoff_view,.lef)

	# The constraints are resolved in the sign-off timer on the layout read from its DEF, so that
	# each corner's port budgets refer to the same register as at sign-off. The layout program's
	# own timer picked another register at the fast corner, 6 ps apart on hold.
	$(call logged,$(HANDOFF_WORK)/open_db.log,PLATFORM_DIR=$(PLATFORM_COPY) HANDOFF_DEF=$(call handoff_view,.def) \
		HANDOFF_OPEN_DB=$(HANDOFF_WORK)/$(HANDOFF_DESIGN)_open.odb $(OPEN_EXE) -exit -no_init -no_splash flow/handoff_open_db.tcl)
	for pair in $(HANDOFF_CORNERS); do \
		corner=$${pair%%:*}; \
		for mode in func shift; do \
			( $(call logged,$(HANDOFF_WORK)/$(HANDOFF_DESIGN)_$${mode}_$$corner.references,PLATFORM_DIR=$(PLATFORM_COPY) \
				HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DESIGN=$(HANDOFF_DESIGN) HANDOFF_DB=$(HANDOFF_WORK)/$(HANDOFF_DESIGN)_open.odb \
				HANDOFF_CORNER=$$corner HANDOFF_SRAM_CORNER=$${pair##*:} HANDOFF_MODE_SDC=constraints/mvr_$$mode.sdc \
				HANDOFF_SDC=$(call handoff_view,_$${mode}_$$corner.sdc) \
				$(OPEN_EXE) -exit -no_init -no_splash -threads 4 flow/handoff_sdc.tcl) ) & \
		done; \
		status=0; wait -n || status=1; wait -n || status=1; test $$status = 0 || exit 1; \
		grep -h '^REFERENCE' $(HANDOFF_WORK)/$(HANDOFF_DESIGN)_*_$$corner.references; \
	done

	# timing models, one corner to a session
	grep -v '^set_driving_cell' constraints/mvr_func.sdc > $(HANDOFF_WORK)/$(HANDOFF_DESIGN)_func_model.sdc
	for pair in $(HANDOFF_CORNERS); do \
		corner=$${pair%%:*}; \
		$(call logged,$(HANDOFF_WORK)/model_$$corner.log,$(call handoff_session,flow/handoff_model.tcl, \
			HANDOFF_CORNER=$$corner HANDOFF_SRAM_CORNER=$${pair##*:} \
			HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/$(HANDOFF_DESIGN)_func_model.sdc)); \
	done

	# scan ports in shift mode, as sign-off times them
	for pair in $(HANDOFF_CORNERS); do \
		corner=$${pair%%:*}; \
		$(call logged,$(HANDOFF_WORK)/shift_$$corner.log,PORTS_DB=$(HANDOFF_WORK)/$(HANDOFF_DESIGN)_open.odb \
			PORTS_LIBS="$(call handoff_libs,$${pair%%:*},$${pair##*:})" PORTS_SPEF=$(call handoff_view,_$$corner.spef) \
			PORTS_SDC=$(call handoff_view,_shift_$$corner.sdc) PORTS_PATTERN="scan_in* scan_out*" \
			PORTS_OUT=$(HANDOFF_WORK)/shift_$$corner.ports \
			$(OPEN_EXE) -exit -no_init -no_splash -threads 8 scripts/handoff_ports.tcl); \
	done
	python3 scripts/handoff_check.py shift $(HANDOFF_DIR) --design $(HANDOFF_DESIGN) --corners $(HANDOFF_CORNER_NAMES)
	ls -l $(HANDOFF_DIR)

# The views read back as the chip reads them: the abstract and each corner's model under a small
# top, timed against the block's own database, and the netlist with each mode's SDC and each
# corner's SPEF in a timer that has no sign-off helper. Every view that holds instances then
# goes through the cell-list check.
HANDOFF_CHECK = $(HANDOFF_WORK)/check
HANDOFF_TOP_CASE := tests/cases/handoff
HANDOFF_TOLERANCE ?= 0.010

handoff-check:
	@test -n "$(HANDOFF_DESIGN)" -a -n "$(HANDOFF_DIR)" || { echo "FAIL handoff-check: HANDOFF_LEVEL $(HANDOFF_LEVEL)" \
		"is not one of $(HANDOFF_LEVELS)"; exit 1; }
	rm -rf $(HANDOFF_CHECK)
	mkdir -p $(HANDOFF_CHECK)
	status=0; \
	python3 scripts/handoff_check.py views $(HANDOFF_DIR) --design $(HANDOFF_DESIGN) --srams $(HANDOFF_SRAMS) \
		--corners $(HANDOFF_CORNER_NAMES) --tech $(HANDOFF_TECH_LEF) \
		--sram-gds $(PLATFORM_COPY)/gds/$(HANDOFF_SRAM).gds --pin-order $(HANDOFF_PIN_ORDER) || status=1; \
	for pair in $(HANDOFF_CORNERS); do \
		corner=$${pair%%:*}; \
		PORTS_DB=$(call handoff_view,.odb) PORTS_LIBS="$(call handoff_libs,$${pair%%:*},$${pair##*:})" \
			PORTS_SPEF=$(call handoff_view,_$$corner.spef) PORTS_SDC=$(HANDOFF_TOP_CASE)/boundary.sdc \
			PORTS_PATTERN="north_* south_* pass_*" PORTS_OUT=$(HANDOFF_CHECK)/block_$$corner.ports \
			$(OPENROAD_EXE) -exit -no_init -no_splash -threads 8 scripts/handoff_ports.tcl \
			> $(HANDOFF_CHECK)/block_$$corner.log 2>&1 || { tail -5 $(HANDOFF_CHECK)/block_$$corner.log; status=1; }; \
		PORTS_LEFS="$(HANDOFF_TECH_LEF) $(call handoff_view,.lef)" PORTS_LIBS=$(call handoff_view,_$$corner.lib) \
			PORTS_NETLIST=$(HANDOFF_TOP_CASE)/$(HANDOFF_DESIGN)_top.v PORTS_TOP=$(HANDOFF_DESIGN)_top \
			PORTS_SDC=$(HANDOFF_TOP_CASE)/boundary.sdc PORTS_PATTERN="north_* south_* pass_*" \
			PORTS_OUT=$(HANDOFF_CHECK)/top_$$corner.ports \
			$(OPEN_EXE) -exit -no_init -no_splash scripts/handoff_ports.tcl \
			> $(HANDOFF_CHECK)/top_$$corner.log 2>&1 || { tail -5 $(HANDOFF_CHECK)/top_$$corner.log; status=1; }; \
		for mode in func shift; do \
			FLAT_LIBS="$(call handoff_libs,$${pair%%:*},$${pair##*:})" FLAT_NETLIST=$(call handoff_view,.v) \
				FLAT_TOP=$(HANDOFF_DESIGN) FLAT_SDC=$(call handoff_view,_$${mode}_$$corner.sdc) \
				FLAT_SPEF=$(call handoff_view,_$$corner.spef) \
				$(STA_EXE) -no_init -exit scripts/handoff_flat.tcl \
				> $(HANDOFF_CHECK)/flat_$${mode}_$$corner.log 2>&1 || status=1; \
		done; \
	done; \
	python3 scripts/handoff_check.py timing $(HANDOFF_DIR) --design $(HANDOFF_DESIGN) --corners $(HANDOFF_CORNER_NAMES) \
		--signoff-report $(HANDOFF_WORK)/signoff_report.json --tolerance $(HANDOFF_TOLERANCE) || status=1; \
	python3 scripts/check_cells.py --kit $(KIT_DIR) $(call handoff_view,.v) $(call handoff_view,.pg.v) \
		$(call handoff_view,.def) $(call handoff_view,.gds) || status=1; \
	exit $$status
