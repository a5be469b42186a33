# testbench runs and the four-state reset check in the simulator
BENCH_SIM_DIR ?= build/tb/sim
XCHECK_DIR ?= build/tb/xcheck

# checks bound into the design, which the sign-off bench may not hold
BENCH_CHECKS ?= tb/mvr_inrange_check.sv

.PHONY: bench-sim xcheck
bench-sim:
	SIM=$(SIM) BENCH_CHECKS="$(BENCH_CHECKS)" tools/bench_sim.sh $(BENCH_SIM_DIR)

xcheck:
	SIM=$(SIM) tools/xcheck.sh $(XCHECK_DIR)

# scan shift through every chain of the routed netlist
SCAN_DIR ?= build/tb2/scan

.PHONY: scan-shift
scan-shift:
	SIM=$(SIM) tools/scan_shift.sh $(SCAN_DIR)

# the same checks on the two-lane part: its RTL from its design file, its routed netlist and chains
.PHONY: xcheck-2lane scan-shift-2lane bench-sim-2lane
xcheck-2lane: build/eco/src.stamp
	DESIGN_JSON=designs/mvr_2lane.json XCHECK_TOP=mvr_2lane SIM=$(SIM) tools/xcheck.sh build/mvr_2lane/xcheck

scan-shift-2lane:
	SCAN_TOP=mvr_2lane SCAN_NETLIST=build/mvr_2lane/final/mvr_2lane.v SCAN_CHAINS=build/mvr_2lane/final/chains.txt \
		SIM=$(SIM) tools/scan_shift.sh build/mvr_2lane/scan

bench-sim-2lane: build/eco/src.stamp
	DESIGN_JSON=designs/mvr_2lane.json SIM=$(SIM) BENCH_CHECKS="$(BENCH_CHECKS)" tools/bench_sim.sh build/mvr_2lane/sim

# the same checks on the low-power part
.PHONY: xcheck-lp scan-shift-lp bench-sim-lp
xcheck-lp: build/eco/src.stamp
	DESIGN_JSON=designs/mvr_lp.json XCHECK_TOP=mvr_lp SIM=$(SIM) tools/xcheck.sh build/mvr_lp/xcheck

scan-shift-lp:
	SCAN_TOP=mvr_lp SCAN_NETLIST=build/mvr_lp/final/mvr_lp.v SCAN_CHAINS=build/mvr_lp/final/chains.txt \
		SIM=$(SIM) tools/scan_shift.sh build/mvr_lp/scan

bench-sim-lp: build/eco/src.stamp
	DESIGN_JSON=designs/mvr_lp.json SIM=$(SIM) BENCH_CHECKS="$(BENCH_CHECKS)" tools/bench_sim.sh build/mvr_lp/sim
