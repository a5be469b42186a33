set platform $::env(PLATFORM_DIR)
set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$::env(HANDOFF_SRAM_CORNER).lib
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_DIR)/${design}_$corner.spef

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODEL_SDC)
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(HANDOFF_DIR)/${design}_$corner.lib
