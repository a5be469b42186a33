set platform $::env(PLATFORM_DIR)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$::env(HANDOFF_SRAM_CORNER).lib
read_db $::env(HANDOFF_DB)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/mvr_$corner.spef
write_timing_model -library_name mvr_$corner $out/mvr_$corner.lib

if { $corner == "slow_1p08V_125C" } {
  write_abstract_lef -bloat_occupied_layers $out/mvr.lef
}
