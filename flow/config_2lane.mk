include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export DESIGN_NAME = mvr_2lane
export DESIGN_NICKNAME = mvr_2lane
export SYNTH_NETLIST_FILES = $(MVR_ROOT)/build/mvr_2lane/synth/mvr_2lane.v
export MVR_CHAINS = $(MVR_ROOT)/build/mvr_2lane/flow/chains.txt

# the residual registers stay where global placement puts them, as in the closed layout
export MVR_RESIDUAL_REACH =

# floorplan
export MVR_OUTLINE = $(MVR_ROOT)/flow/outline_2lane.txt
# tiles from west to east, each with its share of the width left over; every tile has two upright
# strips and one flat sram at its south or north end
export MVR_TILE_STYLE = end
export MVR_TILES = lane_0 south 1 line_store north 1 lane_1 south 1
export MVR_END_CHANNEL = 24

# spare gates, as a share of cell area
export MVR_SPARE_SHARE = 0.01
export MVR_SPARE_CLUSTER = sg13g2_inv_2 sg13g2_inv_2 sg13g2_buf_2 sg13g2_nand2_2 sg13g2_nor2_2 \
                           sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_a21oi_1

# Each end channel holds one row, where the ties of the pins under the strips sit, and every tie
# is placed by its pins. The line store's read captures sit at its flat sram's pin edge, the
# placer's stray buffers return to their cells, and the packer keeps to the pocket by the south pins.
export MVR_TIES_AT_PINS = 1
export MVR_CAPTURE_SRAMS = u_mvr.u_line_store.g_sram[2].u_sram.u_macro
export MVR_PULL_BUFFERS = 1
export MVR_PACKER_POCKET = 1

# scan enable tree
# The flat srams block north to south wiring over 784 um. The tree measures its wires round the
# macros, cuts its groups at them and keeps its buffers off them.
export MVR_SCAN_ENABLE_AVOID_MACROS = 1
