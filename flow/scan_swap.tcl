set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# every flop of the kit has a scan twin of the same drive, named with a leading s
set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^sg13g2_df} $master_name] } {
    continue
  }
  set twin [$db findMaster [regsub {^sg13g2_} $master_name sg13g2_s]]
  if { $twin == "NULL" } {
    utl::error FLW 801 "flop [$inst getName] ($master_name) has no scan twin"
  }

  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  dict incr swapped "$master_name -> [$twin getName]"
}

dict for {pair count} $swapped {
  puts "scan swap: $count x $pair"
}
