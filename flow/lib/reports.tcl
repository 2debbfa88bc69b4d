# Stage reports

# write the figures of the floorplan: core, areas, utilization, macros
proc report_floorplan {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set width [expr {double([$core dx]) / $dbu}]
  set height [expr {double([$core dy]) / $dbu}]
  set cells [instance_area standard]
  set macros [instance_area macro]
  file mkdir [file dirname $file]
  set channel [open $file w]
  puts $channel [format "core_um %.3f %.3f" $width $height]
  puts $channel [format "cell_area_um2 %.1f" $cells]
  puts $channel [format "macro_area_um2 %.1f" $macros]
  puts $channel [format "utilization %.4f" [expr {($cells + $macros) / ($width * $height)}]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $channel [format "macro %s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
    }
  }
  close $channel
  puts "Floorplan figures written to $file"
}

# return the count of standard cells by Vt flavour and in all
proc count_cells {} {
  set counts [dict create all 0 R 0 L 0 SL 0 flops 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    dict incr counts all
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
    if {[$master isSequential]} {
      dict incr counts flops
    }
  }
  return $counts
}

# write the worst paths, slacks, areas and cell counts of a stage
proc report_stage {stage} {
  global out
  set dir $out/reports
  file mkdir $dir
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $dir/${stage}_setup_paths.txt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $dir/${stage}_hold_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/${stage}_electrical.txt

  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set counts [count_cells]
  set all [dict get $counts all]
  set channel [open $dir/${stage}_figures.txt w]
  puts $channel [format "setup_wns_ps %.1f" $setup]
  puts $channel [format "setup_tns_ps %.1f" $tns]
  puts $channel [format "hold_wns_ps %.1f" $hold]
  puts $channel [format "cell_area_um2 %.1f" [instance_area standard]]
  puts $channel "cells $all"
  puts $channel "flops [dict get $counts flops]"
  foreach vt {R L SL} {
    puts $channel [format "cells_%svt %d %.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / max($all, 1)}]]
  }
  close $channel
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d cells" $stage $setup $tns $hold $all]
}

# save a picture of the layout: macros, cells and pins, without the
# supply grid, taps and rows that would hide them
proc save_layout_image {file} {
  set ::env(QT_QPA_PLATFORM) offscreen
  save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/* false} \
    $file
  puts "Layout picture written to $file"
}

# write every signal pin with its edge, layer and centre, in edge order,
# which the top uses as the level's pin order
proc report_pins {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || ![llength [$bterm getBPins]]} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] <= [$die xMin]} {
      lappend rows [list west $y [$bterm getName] $layer $x $y]
    } elseif {[$box xMax] >= [$die xMax]} {
      lappend rows [list east $y [$bterm getName] $layer $x $y]
    } elseif {[$box yMin] <= [$die yMin]} {
      lappend rows [list south $x [$bterm getName] $layer $x $y]
    } else {
      lappend rows [list north $x [$bterm getName] $layer $x $y]
    }
  }
  set channel [open $file w]
  puts $channel [format "die_um %.3f %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
  foreach row [lsort -index 0 [lsort -integer -index 1 $rows]] {
    lassign $row edge position name layer x y
    puts $channel [format "%s %s %s %.3f %.3f" $edge $name $layer [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  close $channel
  puts "Pin order written to $file"
}
