# lockstep of the current release's function (mvr, LOW_POWER=0) against the low-power part, both
# from the patched copy, on every run of the locked bench at four lanes and the lockstep's own
LOCKSTEP_DIR ?= build/lockstep
LOCKSTEP_SOURCE ?= build/eco/src
LOCKSTEP_RUN_LIST := designs/mvr_2lane.json
LOCKSTEP_EXTRA_RUNS := +test=pass_idle +test=upward
LOCKSTEP_ARGS ?= +test=workload
LOCKSTEP_MUTANTS := $(sort $(wildcard tests/cases/lockstep_*.patch))
LOCKSTEP_FAULTS := tests/cases/lockstep_faults.txt

# tests of mvr_lockstep_tb, and locked runs whose own checks hold at two lanes only
export LOCKSTEP_OWN_TESTS := passes_drop pass_idle upward
export LOCKSTEP_TWO_LANE_TESTS := passes_reset

# one line of plusargs per run
define lockstep_runs
	mkdir -p $(LOCKSTEP_DIR)
	python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
		$(LOCKSTEP_RUN_LIST) | sed 's|build/eco/src/|$(LOCKSTEP_SOURCE)/|g' > $(LOCKSTEP_DIR)/runs.txt
	for run in $(LOCKSTEP_EXTRA_RUNS); do echo "$$run"; done >> $(LOCKSTEP_DIR)/runs.txt
endef

.PHONY: lockstep lockstep-one lockstep-mutants
lockstep: build/eco/src.stamp
	$(lockstep_runs)
	SIM=$(SIM) tools/lockstep.sh $(LOCKSTEP_DIR)/all $(LOCKSTEP_SOURCE) $(LOCKSTEP_DIR)/runs.txt

lockstep-one: build/eco/src.stamp
	mkdir -p $(LOCKSTEP_DIR)
	echo "$(LOCKSTEP_ARGS)" > $(LOCKSTEP_DIR)/one.txt
	SIM=$(SIM) tools/lockstep.sh $(LOCKSTEP_DIR)/one $(LOCKSTEP_SOURCE) $(LOCKSTEP_DIR)/one.txt

# every mutant, applied to a copy of the patched sources, and every injected fault must end in a
# lockstep mismatch
lockstep-mutants: build/eco/src.stamp
	$(lockstep_runs)
	SIM=$(SIM) tools/lockstep_mutants.sh $(LOCKSTEP_DIR)/mutants $(LOCKSTEP_SOURCE) $(LOCKSTEP_DIR)/runs.txt \
		$(LOCKSTEP_FAULTS) $(LOCKSTEP_MUTANTS)

# the tree hold check must report a first tree stage that a closed gate holds on another value
LOCKSTEP_HOLD_FAULT := tests/cases/tree_hold_digits_zero.patch

.PHONY: lockstep-hold-fault
lockstep-hold-fault: build/eco/src.stamp
	rm -rf $(LOCKSTEP_DIR)/hold_fault
	mkdir -p $(LOCKSTEP_DIR)/hold_fault/src
	cp -r $(LOCKSTEP_SOURCE)/rtl $(LOCKSTEP_SOURCE)/tb $(LOCKSTEP_DIR)/hold_fault/src/
	patch -p1 -F0 -s --no-backup-if-mismatch -d $(LOCKSTEP_DIR)/hold_fault/src < $(LOCKSTEP_HOLD_FAULT)
	echo "+test=short" > $(LOCKSTEP_DIR)/hold_fault/runs.txt
	if SIM=$(SIM) tools/lockstep.sh $(LOCKSTEP_DIR)/hold_fault/run $(LOCKSTEP_DIR)/hold_fault/src \
		$(LOCKSTEP_DIR)/hold_fault/runs.txt; then echo "the faulty tree passed"; exit 1; fi
	grep -m 1 'TREE HOLD FAIL .*partial would load' $(LOCKSTEP_DIR)/hold_fault/run/test=short.log
