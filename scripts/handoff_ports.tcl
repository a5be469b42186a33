# the block from its routed database, or a top that holds the block's views
if { [info exists ::env(PORTS_DB)] } {
  foreach lib $::env(PORTS_LIBS) {
    read_liberty $lib
  }
  read_db $::env(PORTS_DB)
} else {
  foreach lef $::env(PORTS_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(PORTS_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(PORTS_NETLIST)
  link_design $::env(PORTS_TOP)
}
if { [info exists ::env(PORTS_SPEF)] } {
  read_spef $::env(PORTS_SPEF)
}
read_sdc $::env(PORTS_SDC)
set_operating_conditions -analysis_type on_chip_variation

# worst setup and hold slack of every path through each port
set out [open $::env(PORTS_OUT) w]
set count 0
foreach port [get_ports $::env(PORTS_PATTERN)] {
  puts $out [format "PORT %s %s %s %s" [get_full_name $port] [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]]
  incr count
}
close $out
if { !$count } {
  error "no port matches $::env(PORTS_PATTERN)"
}
puts "NOTE ports: $count ports written to $::env(PORTS_OUT)"
