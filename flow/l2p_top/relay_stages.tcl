# Merge relay placement

# The west banks' rows are registered once in the centre column and run
# east over the east banks on M6, the only horizontal layer there. Global
# placement pulled the relay registers next to the merger instead, so each
# bank's 256 row bits left its 26 um pin span straight onto M6 and overflowed
# it over the east banks' west edge (2,166 overflows, run top-9). Each relay
# register is moved to the column's east side, level with the merger pin
# that it drives or that drives it, and detailed placement then legalizes
# it. The rows then fan out on the column's vertical layers and cross the
# east banks as straight M6 wires.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set merger [$block findInst u_merger]
set right [expr {double([[[$block findInst u_bank1] getBBox] xMin]) / $dbu - $macro_halo}]

# Return the merger pin on a net, or on the net beyond one inverter or
# buffer on it, or an empty string.
proc merger_pin {net merger {depth 0}} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $merger} {
      return $iterm
    }
  }
  if {$depth > 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [llength [$inst getITerms]] > 4} {
      continue
    }
    foreach other [$inst getITerms] {
      if {$other ne $iterm && [$other isOutputSignal] == ![$iterm isOutputSignal]} {
        set pin [merger_pin [$other getNet] $merger 1]
        if {$pin ne ""} {
          return [list $pin $inst]
        }
      }
    }
  }
  return ""
}

# find each relay register's merger pin, and the inverter between them
set registers {}
foreach inst [$block getInsts] {
  if {![string match relay* [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set found ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {D Q QN}} {
      set found [merger_pin [$iterm getNet] $merger]
      if {$found ne ""} {
        break
      }
    }
  }
  if {$found eq ""} {
    error "relay register [$inst getName] reaches no merger pin"
  }
  set pin_box [[lindex $found 0] getBBox]
  lappend registers [list [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}] $inst [lindex $found 1]]
}
set registers [lsort -real -index 0 $registers]

# Stagger the registers over the column's east 10 um, each level with its
# pin, with its inverter beside it.
set columns 6
set rank 0
foreach entry $registers {
  lassign $entry pin_y inst inverter
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set x [expr {$right - 1.6 * $width * (1 + $rank % $columns)}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($pin_y * $dbu)}]
  if {$inverter ne ""} {
    $inverter setLocation [expr {round(($x + $width) * $dbu)}] [expr {round($pin_y * $dbu)}]
  }
  incr rank
}
puts [format "Merge relays: %d registers placed level with their merger pins, y %.1f to %.1f um" \
  [llength $registers] [lindex $registers 0 0] [lindex $registers end 0]]
