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
