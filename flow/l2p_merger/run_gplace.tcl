# Merger global placement stage

source flow/l2p_merger/setup.tcl
load_platform $ram_master
read_db $out/2_floorplan.odb
read_constraints $func_sdc
load_parasitics_model
set_flow_dont_use

# Keep the placer's own repair off the nets of high fanout, which it
# strings into chains of buffers, and give them trees once placed.
set wide_nets [high_fanout_nets $tree_threshold]
set_dont_touch [get_nets $wide_nets]
global_placement -timing_driven -density $place_density
unset_dont_touch [get_nets $wide_nets]

# Port registers of the west banks' rows beside their pins. Those rows
# reach the merger at a six-track pitch (see the floorplan), so their pins
# spread over 82 um at each end of the west edge, far from the ring that
# reads them. Global placement pulled their registers toward the ring, up
# to 100 um from their pins, and the inputs then missed setup by up to
# 111 ps on the long wire (run merger-14, first trial). Each register that
# such a port drives alone is moved level with its pin, staggered over
# four columns beside the edge, and detailed placement legalizes it. The
# wire to the ring then lies behind the register, where the whole cycle
# is free. Moving every port register so (1,398) put two horizontal wires
# a pin beside the dense middle groups and left 45 overflows there at
# global route, with 43% more wire (run merger-14, second trial), so the
# other port registers stay where the placer puts them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_registers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![string match {bank[02]_*} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  set inst [$iterm getInst]
  if {![[$inst getMaster] isSequential] || [[$iterm getMTerm] getName] ne "D"} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin [$box yMin]
  set width [[$inst getMaster] getWidth]
  set step [expr {round(1.6 * $width)}]
  set x [expr {[$core xMin] + $step * ($port_registers % 4)}]
  $inst setLocation $x $pin
  incr port_registers
}
puts "Port registers of the west banks' rows: $port_registers placed level with their pins"

# chain the flops by where they landed
stitch_scan_chains $scan_chains scan_in scan_out $scan_edge

# buffer the wide nets
foreach net $wide_nets {
  buffer_fanout_tree $net $tree_fanout $tree_branches $tree_buffer
}
global_connect

# The hold buffer strips guide global placement only. The detailed placer
# takes any blockage as full, and the hold buffers will go there.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# check and save
check_supply 0
check_constraints
write_db $out/3_gplace.odb
