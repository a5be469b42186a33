foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_NETLIST)
link_design $::env(FLAT_TOP)
read_sdc $::env(FLAT_SDC)
read_spef $::env(FLAT_SPEF)
set_operating_conditions -analysis_type on_chip_variation

puts [format "SLACK setup %.6f" [worst_slack -max]]
puts [format "SLACK hold %.6f" [worst_slack -min]]
