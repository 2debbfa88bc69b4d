# Placed netlist and wire estimates

source flow/lib/libraries.tcl
set_thread_count $::env(THREADS)
set level $::env(LEVEL)
set out $::env(VIEW_OUT)

# read the placed database and the slow Liberty of what it holds
read_db $::env(DB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "$::env(DB) holds [$block getName], not $level"
}
source $platform_dir/liberty_suppressions.tcl
foreach file [standard_liberty SS] {
  read_liberty $file
}
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $blocks} {
    lappend blocks [$master getName]
  }
}
foreach master $blocks {
  if {[string match l2p_* $master]} {
    read_liberty $::env(PARTITION_VIEWS)/${master}_SS.lib
  } else {
    read_liberty [macro_liberty $master]
  }
}

# Estimate every net from placement. ASAP7 has one set of layer values,
# so the slow and fast files are the same estimate.
source $platform_dir/setRC.tcl
if {$level eq "l2p_top"} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_routing_layers -signal M2-M7 -clock M4-M7
} else {
  set_routing_layers -signal M2-M5 -clock M4-M5
}
file mkdir $out/layout $out/parasitics
estimate_parasitics -placement -spef_file $out/parasitics/SS.spef
file copy -force $out/parasitics/SS.spef $out/parasitics/FF.spef

# leave out the cells without a signal pin, as the routed netlist does
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $physical} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $out/layout/final.v
puts "$level: netlist and estimated parasitics written to $out, [llength $physical] physical masters left out"
