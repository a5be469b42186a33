VERILATOR ?= verilator
UNIT_DIR ?= build/datapath/unit
UNIT_SEED ?= 1
VERILATE := $(VERILATOR) --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -j 4
PDK_ROOT ?= /opt/pdk
CELL_MODELS := -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
               -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

DATAPATH_RTL := rtl/mvr_arith_pkg.sv rtl/mvr_tree_reduce.sv rtl/mvr_tree_rows.sv rtl/mvr_tree_dot.sv \
                rtl/mvr_lane_step.sv rtl/mvr_lane_datapath.sv
DATAPATH_VECTORS := tests/cases/datapath_vectors.hex
PACKER_RTL := rtl/mvr_clock_gate.sv rtl/mvr_packer_queue.sv rtl/mvr_packer.sv
PACKER_LANES := 4 3 2
PASS_RTL := rtl/mvr_pass_through.sv

.PHONY: unit-datapath unit-packer unit-pass-through unit-vectors

# lane datapath against the reference in its bench and the model's vectors
unit-datapath: $(UNIT_DIR)/datapath/tb
	$< +vectors=$(DATAPATH_VECTORS) +seed=$(UNIT_SEED)

$(UNIT_DIR)/datapath/tb: $(DATAPATH_RTL) tests/datapath/mvr_lane_datapath_tb.sv
	mkdir -p $(@D)
	$(VERILATE) --top-module mvr_lane_datapath_tb -Mdir $(@D) -o tb $^ > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }

# output packer at each number of lanes
unit-packer: $(foreach lanes,$(PACKER_LANES),$(UNIT_DIR)/packer_$(lanes)/tb)
	$(foreach lanes,$(PACKER_LANES),$(UNIT_DIR)/packer_$(lanes)/tb +seed=$(UNIT_SEED) &&) true

$(UNIT_DIR)/packer_%/tb: $(PACKER_RTL) tests/packer/mvr_packer_tb.sv
	mkdir -p $(@D)
	$(VERILATE) -GLANES=$* --top-module mvr_packer_tb -Mdir $(@D) -o tb $^ $(CELL_MODELS) > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }

# pass-through latency, both directions
unit-pass-through: $(UNIT_DIR)/pass_through/tb
	$< +seed=$(UNIT_SEED)

$(UNIT_DIR)/pass_through/tb: $(PASS_RTL) tests/pass_through/mvr_pass_through_tb.sv
	mkdir -p $(@D)
	$(VERILATE) --top-module mvr_pass_through_tb -Mdir $(@D) -o tb $^ > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }

# vectors written by the reference model
unit-vectors:
	python3 tests/datapath/make_vectors.py --out $(DATAPATH_VECTORS)
