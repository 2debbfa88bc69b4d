# Pass-through stage placement

# Nothing but wire lies between the pass-through pins and their two
# registers, so global placement may leave either stage anywhere along the
# centre column. Each stage is moved to its own end of the column, in the
# west-to-east order of its pins, and detailed placement then legalizes it.
# Placement regions held the stages in an earlier run, but global placement
# diverged with them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {double([[[$block findInst u_bank0] getBBox] xMax]) / $dbu + $macro_halo}]
set right [expr {double([[[$block findInst u_bank1] getBBox] xMin]) / $dbu - $macro_halo}]

foreach edge {north south} prefix {pt_in pt_out} {

  # find the register next to each pin
  set registers {}
  foreach port [ports_matching ${prefix}_*] {
    set bterm [$block findBTerm $port]
    set pin_x [expr {double([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2 / $dbu}]
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]

      # step back over the inverter behind a flop that has only QN
      if {![[$inst getMaster] isSequential]} {
        foreach driver [[[$inst findITerm A] getNet] getITerms] {
          if {[$driver isOutputSignal]} {
            set inst [$driver getInst]
          }
        }
      }
      if {![[$inst getMaster] isSequential]} {
        error "no register next to $port"
      }
      lappend registers [list $pin_x $inst]
    }
  }
  set registers [lsort -real -index 0 $registers]

  # Spread the stage over the column's width, in rows from the edge
  # inwards. Neighbouring bits go to neighbouring rows, so the stage keeps
  # the pins' order from west to east.
  set count [llength $registers]
  set flop_width [expr {double([[[lindex $registers 0 1] getMaster] getWidth]) / $dbu}]
  set per_row [expr {int(($right - $left) / ($flop_width * $stage_spacing))}]
  set rows [expr {($count + $per_row - 1) / $per_row}]
  set row_height 0.27
  set rank 0
  foreach entry $registers {
    set inst [lindex $entry 1]
    set x [expr {$left + ($right - $left - $flop_width) * $rank / max($count - 1, 1)}]
    set row [expr {$rank % $rows}]
    if {$edge eq "north"} {
      set y [expr {double([$core yMax]) / $dbu - ($row + 1) * $row_height}]
    } else {
      set y [expr {double([$core yMin]) / $dbu + $row * $row_height}]
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    incr rank
  }
  puts [format "Pass-through %s stage: %d registers in %d rows from the %s edge" $edge $count $rows $edge]
}
