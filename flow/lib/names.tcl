# Netlist names

# Give cells and nets names of their own. A cell named like a net stops
# some simulators, and a net that carries a port's name without being on
# that port is written as a second driver of the port.
proc separate_names {} {
  set block [ord::get_db_block]
  set cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
      $inst rename "${name}_cell"
      incr cells
    }
  }
  set nets 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$block findNet $name]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
      $net rename "${name}_net"
      incr nets
    }
  }
  puts "Renamed $cells cells and $nets nets that shared a name"
}
