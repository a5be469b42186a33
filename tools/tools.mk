# programs
SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# synthesis
KIT_DIR ?= build/kit
SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/mvr.v
SYNTH_INPUTS := $(sort $(wildcard rtl/*.sv)) constraints/mvr_func.sdc tools/synth.tcl \
                $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT_DIR)/lef/sg13g2_stdcell.lef \
                $(KIT_DIR)/removed.txt

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(SYNTH_INPUTS)
	mkdir -p $(SYNTH_DIR)
	KIT_DIR=$(KIT_DIR) SYNTH_DIR=$(SYNTH_DIR) $(SYNTH_EXE) --run-record $(SYNTH_DIR)/run.json \
		tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^Note: \[(FLOW-040|PROOF-001)\]' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/summary.txt

# equivalence of a netlist with the RTL
EQUIV_DIR ?= build/equiv
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_HINTS ?= $(SYNTH_DIR)/stages
EQUIV_WALL_S ?= 3600
# set to 1 to pair registers one to one
EQUIV_PAIRED ?=

.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	python3 tools/eqcheck_job/run.py --netlist $(EQUIV_NETLIST) --hints $(EQUIV_HINTS) \
		--kit $(KIT_DIR) --work $(EQUIV_DIR) --wall $(EQUIV_WALL_S) $(if $(EQUIV_PAIRED),--paired) \
		$(if $(EQUIV_SOURCES),--sources $(EQUIV_SOURCES))

# a later netlist of the flow against the synthesized one, register by register;
# with the proof above it carries the routed netlist back to the RTL
EQUIV_GOLDEN ?= $(SYNTH_NETLIST)

.PHONY: equiv-netlist
equiv-netlist: $(EQUIV_NETLIST) $(EQUIV_GOLDEN)
	python3 tools/eqcheck_job/run.py --netlist $(EQUIV_NETLIST) --golden-netlist $(EQUIV_GOLDEN) \
		--kit $(KIT_DIR) --work $(EQUIV_DIR) --wall $(EQUIV_WALL_S)

# synthesis of the patched copy of the RTL that the residual ECO follows
ECO_SYNTH_DIR ?= build/eco/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/mvr.v

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): build/eco/src.stamp $(filter-out rtl/%,$(SYNTH_INPUTS))
	mkdir -p $(ECO_SYNTH_DIR)
	KIT_DIR=$(KIT_DIR) SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_RTL="$$(LC_ALL=C ls build/eco/src/rtl/*.sv)" \
		$(SYNTH_EXE) --run-record $(ECO_SYNTH_DIR)/run.json tools/synth.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^Note: \[(FLOW-040|PROOF-001)\]' $(ECO_SYNTH_DIR)/synth.log
	cat $(ECO_SYNTH_DIR)/summary.txt

include tools/eco_equiv.mk

# synthesis of the two-lane part, from the same patched copy as the residual ECO
LANE2_SYNTH_DIR ?= build/mvr_2lane/synth
LANE2_SYNTH_NETLIST := $(LANE2_SYNTH_DIR)/mvr_2lane.v

.PHONY: synth-2lane
synth-2lane: $(LANE2_SYNTH_NETLIST)

$(LANE2_SYNTH_NETLIST): build/eco/src.stamp $(filter-out rtl/%,$(SYNTH_INPUTS))
	mkdir -p $(LANE2_SYNTH_DIR)
	KIT_DIR=$(KIT_DIR) SYNTH_DIR=$(LANE2_SYNTH_DIR) SYNTH_TOP=mvr_2lane \
		SYNTH_RTL="$$(LC_ALL=C ls build/eco/src/rtl/*.sv)" \
		$(SYNTH_EXE) --run-record $(LANE2_SYNTH_DIR)/run.json tools/synth.tcl > $(LANE2_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -30 $(LANE2_SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^Note: \[(FLOW-040|PROOF-001)\]' $(LANE2_SYNTH_DIR)/synth.log
	cat $(LANE2_SYNTH_DIR)/summary.txt

# the two-lane netlist against its RTL, then a later netlist of its flow against the synthesized one
LANE2_SOURCES = $(sort $(wildcard build/eco/src/rtl/*.sv))

.PHONY: equiv-2lane equiv-netlist-2lane
equiv-2lane: $(LANE2_SYNTH_NETLIST)
	python3 tools/eqcheck_job/run.py --top mvr_2lane --netlist $(LANE2_SYNTH_NETLIST) \
		--hints $(LANE2_SYNTH_DIR)/stages --kit $(KIT_DIR) --work build/mvr_2lane/equiv \
		--wall $(EQUIV_WALL_S) --sources $(LANE2_SOURCES)

LANE2_EQUIV_NETLIST ?= build/mvr_2lane/final/mvr_2lane.v
equiv-netlist-2lane: $(LANE2_SYNTH_NETLIST)
	python3 tools/eqcheck_job/run.py --top mvr_2lane --netlist $(LANE2_EQUIV_NETLIST) \
		--golden-netlist $(LANE2_SYNTH_NETLIST) --kit $(KIT_DIR) --work build/mvr_2lane/equiv-routed \
		--wall $(EQUIV_WALL_S)

# synthesis of the low-power part, from the same patched copy as the two-lane part
LP_SYNTH_DIR ?= build/mvr_lp/synth
LP_SYNTH_NETLIST := $(LP_SYNTH_DIR)/mvr_lp.v

.PHONY: synth-lp
synth-lp: $(LP_SYNTH_NETLIST)

$(LP_SYNTH_NETLIST): build/eco/src.stamp $(filter-out rtl/%,$(SYNTH_INPUTS))
	mkdir -p $(LP_SYNTH_DIR)
	KIT_DIR=$(KIT_DIR) SYNTH_DIR=$(LP_SYNTH_DIR) SYNTH_TOP=mvr_lp \
		SYNTH_RTL="$$(LC_ALL=C ls build/eco/src/rtl/*.sv)" \
		$(SYNTH_EXE) --run-record $(LP_SYNTH_DIR)/run.json tools/synth.tcl > $(LP_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -30 $(LP_SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^Note: \[(FLOW-040|PROOF-001)\]' $(LP_SYNTH_DIR)/synth.log
	cat $(LP_SYNTH_DIR)/summary.txt

# the low-power netlist against its RTL, then a later netlist of its flow against the synthesized one
LP_SOURCES = $(sort $(wildcard build/eco/src/rtl/*.sv))

.PHONY: equiv-lp equiv-netlist-lp
equiv-lp: $(LP_SYNTH_NETLIST)
	python3 tools/eqcheck_job/run.py --top mvr_lp --netlist $(LP_SYNTH_NETLIST) \
		--hints $(LP_SYNTH_DIR)/stages --kit $(KIT_DIR) --work build/mvr_lp/equiv \
		--wall $(EQUIV_WALL_S) --sources $(LP_SOURCES)

LP_EQUIV_NETLIST ?= build/mvr_lp/final/mvr_lp.v
equiv-netlist-lp: $(LP_SYNTH_NETLIST)
	python3 tools/eqcheck_job/run.py --top mvr_lp --netlist $(LP_EQUIV_NETLIST) \
		--golden-netlist $(LP_SYNTH_NETLIST) --kit $(KIT_DIR) --work build/mvr_lp/equiv-routed \
		--wall $(EQUIV_WALL_S)
