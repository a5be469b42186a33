# the residual ECO against the released routed netlist, residual next states left out
EQUIV_ECO_NETLIST ?= build/eco/final/mvr.v
EQUIV_ECO_GOLDEN ?= build/flow/final/mvr.v
EQUIV_ECO_DIR ?= build/equiv-eco
EQUIV_ECO_EXCEPT ?= *u_datapath.out_residual[*]
EQUIV_ECO_EXCEPT_COUNT ?= 64
KIT_DIR ?= build/kit
EQUIV_WALL_S ?= 3600

.PHONY: equiv-eco
equiv-eco: $(EQUIV_ECO_NETLIST) $(EQUIV_ECO_GOLDEN) $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
	python3 tools/eqcheck_job/run.py --netlist $(EQUIV_ECO_NETLIST) --golden-netlist $(EQUIV_ECO_GOLDEN) \
		--except '$(EQUIV_ECO_EXCEPT)' --except-count $(EQUIV_ECO_EXCEPT_COUNT) \
		--kit $(KIT_DIR) --work $(EQUIV_ECO_DIR) --wall $(EQUIV_WALL_S)
