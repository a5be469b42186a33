# The three released levels synthesized from this tree, each in a folder of its own, against the
# netlists of release 1.3. Every run synthesizes afresh, so that no netlist left from an earlier
# tree can pass.
RELEASED_DIR ?= build/released
RELEASED_TABLE ?= runs/netlists_release13.sha256

.PHONY: released-netlists
released-netlists: build/eco/src.stamp
	rm -rf $(RELEASED_DIR)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(RELEASED_DIR)/mvr
	$(MAKE) --no-print-directory eco-synth ECO_SYNTH_DIR=$(RELEASED_DIR)/mvr_residual
	$(MAKE) --no-print-directory synth-2lane LANE2_SYNTH_DIR=$(RELEASED_DIR)/mvr_2lane
	python3 scripts/netlist_sums.py check --table $(RELEASED_TABLE) mvr=$(RELEASED_DIR)/mvr/mvr.v \
		mvr_residual=$(RELEASED_DIR)/mvr_residual/mvr.v mvr_2lane=$(RELEASED_DIR)/mvr_2lane/mvr_2lane.v
