include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# The low-power part takes mvr's outline, tiles, sram places, regions, corridor, grid and pins as
# they are. Its instances carry the wrapper's prefix (u_mvr.), which every name match of the
# floorplan, regions, tree and scan scripts accepts.
export DESIGN_NAME = mvr_lp
export DESIGN_NICKNAME = mvr_lp
export SYNTH_NETLIST_FILES = $(MVR_ROOT)/build/mvr_lp/synth/mvr_lp.v
export MVR_CHAINS = $(MVR_ROOT)/build/mvr_lp/flow/chains.txt

# spare gates, as a share of cell area
export MVR_SPARE_SHARE = 0.01
export MVR_SPARE_CLUSTER = sg13g2_inv_2 sg13g2_inv_2 sg13g2_buf_2 sg13g2_nand2_2 sg13g2_nor2_2 \
                           sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_a21oi_1

# Scan hops from an ungated flop into a gated one see the gate's later clock and may need hold
# buffers, so each chain takes the flops behind one clock gate in a row.
export MVR_SCAN_GATE_GROUPS = 1

# The routed leads of the srams' clock branches came out 0.05 ns short of the aim on average
# (0.300 to 0.400 ns at an aim of 0.40, the line store's lowest), where mvr's centre on it. The
# aim is raised by that much, so that the routed leads centre on 0.40 ns.
export MVR_SRAM_CLOCK_LEAD = 0.45
