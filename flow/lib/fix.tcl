# Fix procedures

# return 1 if a master may be placed, with the patterns in free exempt
# from the flow's dont-use list
proc usable_master {name free} {
  global dont_use_cells
  foreach pattern $free {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  foreach pattern $dont_use_cells {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# Return the masters that can stand in for one: the same cell in every
# drive strength and threshold flavour, with the same pins, and at most
# twice as wide.
proc size_choices {master free} {
  set pattern {^(.+?)x(p?[0-9]+[a-z]*)_ASAP7_75t_(R|L|SL)$}
  if {![regexp $pattern [$master getName] -> family]} {
    return {}
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set choices {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {$other eq $master || ![regexp $pattern $name -> other_family] || $other_family ne $family} {
        continue
      }
      if {![usable_master $name $free] || [$other getWidth] > 2 * [$master getWidth]} {
        continue
      }
      if {[lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins} {
        continue
      }
      lappend choices $name
    }
  }
  return $choices
}

# return endpoints with slack below a margin as {pin slack_ps} pairs
proc endpoints_below {min_max margin} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $min_max -slack_max $margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
    lappend found [list [[$path_end vertex] pin] [sta::time_sta_ui [$path_end slack]]]
  }
  return $found
}

# return the worst slack at one endpoint in ps, or INF
proc endpoint_slack {pin min_max} {
  set ends [find_timing_paths -to $pin -path_delay $min_max]
  if {![llength $ends]} {
    return INF
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# Return the instances that drive the data path of a path end, from the
# endpoint back to its launching register. Ports and the clock tree are
# left out.
proc data_path_cells {path_end} {
  set cells {}
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    if {[$pin is_top_level_port]} {
      break
    }
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    lappend cells $inst
    if {[[[sta::sta_to_db_inst $inst] getMaster] isSequential]} {
      break
    }
  }
  return $cells
}

# return the worst slack of the design in ps
proc worst_slack {min_max} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
}

# Size the cells on the worst path into an endpoint, one cell a round,
# taking the swap that gains the endpoint's setup (max) or hold (min)
# slack most. A swap may make neither the design's worst slack of the
# other kind worse, nor the endpoint's own slack of that kind worse than
# it was or below other_margin. Return the swaps as {instance old new}.
proc size_path {pin min_max margin other_margin free {rounds 6}} {
  set other [expr {$min_max eq "max" ? "min" : "max"}]
  set own_other [endpoint_slack $pin $other]
  if {$own_other ne "INF"} {
    set own_other [expr {min($own_other, $other_margin)}]
  }
  set swaps {}
  for {set round 1} {$round <= $rounds} {incr round} {
    # take what the path end holds at once, since further timing frees it
    set path_end [lindex [find_timing_paths -to $pin -path_delay $min_max] 0]
    set slack [sta::time_sta_ui [$path_end slack]]
    set cells [data_path_cells $path_end]
    if {$slack >= $margin} {
      break
    }
    set design_other [worst_slack $other]
    set best_slack [expr {$slack + 0.2}]
    set best {}
    foreach inst $cells {
      set master [[sta::sta_to_db_inst $inst] getMaster]
      set current [$master getName]
      foreach choice [size_choices $master $free] {
        if {![replace_cell $inst $choice]} {
          continue
        }
        set trial [endpoint_slack $pin $min_max]
        set trial_other [endpoint_slack $pin $other]
        if {$trial > $best_slack && [worst_slack $other] >= $design_other - 0.05
            && ($own_other eq "INF" || $trial_other >= $own_other)} {
          set best_slack $trial
          set best [list $inst $current $choice]
        }
      }
      replace_cell $inst $current
    }
    if {![llength $best]} {
      puts [format "Fix %s at %s: %.1f ps, no swap gains more" $min_max [get_full_name $pin] $slack]
      break
    }
    lassign $best inst current choice
    replace_cell $inst $choice
    lappend swaps [list [get_full_name $inst] $current $choice]
    puts [format "Fix %s at %s: %s %s to %s, %.1f to %.1f ps" $min_max [get_full_name $pin] \
      [get_full_name $inst] $current $choice $slack $best_slack]
  }
  return $swaps
}

# Return the shortest delay cell that covers a hold miss and that a setup
# slack takes at slow_factor times its fast delay, or an empty string.
proc delay_choice {hold setup margin cells slow_factor} {
  set choice ""
  foreach cell_entry $cells {
    lassign $cell_entry cell delay
    if {$setup ne "INF" && $slow_factor * $delay > $setup - 2} {
      break
    }
    set choice $cell
    if {$delay >= $margin - $hold} {
      break
    }
  }
  return $choice
}

# Return the input pins on the worst early path into a pin, nearest the
# endpoint first, up to the launching register or port.
proc early_path_inputs {pin} {
  set path_end [lindex [find_timing_paths -to $pin -path_delay min] 0]
  set inputs {}
  foreach path_pin [lrange [[$path_end path] pins] 1 end] {
    if {[$path_pin is_top_level_port]} {
      break
    }
    if {[get_property $path_pin direction] ne "input"} {
      continue
    }
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $path_pin]] getMaster] isSequential]} {
      break
    }
    lappend inputs $path_pin
  }
  return $inputs
}

# Put a delay cell at each data pin with hold slack below the margin,
# the shortest that covers the miss and that the pin's setup slack takes
# at slow_factor times its fast delay. Where the endpoint's setup slack
# takes none, the cell goes on the first input pin of the early path
# whose own setup slack takes it, since the late path often joins the
# early one only at the last gate. Return {pin cell hold setup} entries
# for the cells placed and the pins left.
proc mend_early_endpoints {margin cells slow_factor} {
  set placed {}
  set left {}
  set index 0
  foreach entry [endpoints_below min $margin] {
    lassign $entry pin hold
    set setup [endpoint_slack $pin max]
    set choice ""
    set target $pin
    if {![$pin is_top_level_port]} {
      set choice [delay_choice $hold $setup $margin $cells $slow_factor]
      if {$choice eq ""} {
        foreach input [early_path_inputs $pin] {
          set through [lindex [find_timing_paths -through $input -path_delay max] 0]
          set through_setup [expr {$through eq "" ? "INF" : [sta::time_sta_ui [$through slack]]}]
          set choice [delay_choice $hold $through_setup $margin $cells $slow_factor]
          if {$choice ne ""} {
            set target $input
            set setup $through_setup
            break
          }
        }
      }
    }
    if {$choice eq ""} {
      lappend left [list $pin "" $hold $setup]
      continue
    }
    insert_buffer -buffer_cell $choice -load_pins $target \
      -buffer_name fix_hold_$index -net_name fix_hold_net_$index
    lappend placed [list $target $choice $hold $setup]
    incr index
  }
  return [list $placed $left]
}

# return the signal and clock nets on the pins of some instances
proc instance_nets {instances} {
  set nets [dict create]
  foreach inst $instances {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# destroy the wires of some nets, keeping their guides
proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# stop unless a detailed router's report holds no marker
proc require_clean_route {file} {
  set markers [count_drc_markers $file]
  if {$markers > 0} {
    error "detailed route left $markers markers, see $file"
  }
  puts "Detailed route clean, 0 markers in $file"
  return $markers
}

# Return the input pins whose slew at the slow corner is over a limit in
# ps, on clock nets or on signal nets, as {pin slew} pairs.
proc pins_over_slew {limit clock} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set type [$net getSigType]
    if {$clock ? $type ne "CLOCK" : $type ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [sta::find_pin [$iterm getName]]
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $limit} {
        lappend found [list $pin $slew]
      }
    }
  }
  return $found
}

# return the worst slew at the slow corner on a net's input pins, in ps
proc net_worst_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# return the least hold slack in ps on the data pins of the registers that
# a clock net reaches
proc clock_net_hold {net} {
  set least INF
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    foreach data [get_pins -quiet -of_objects $inst -filter "direction==input"] {
      if {[string match */CLK [get_full_name $data]]} {
        continue
      }
      set slack [endpoint_slack $data min]
      if {$slack ne "INF" && ($least eq "INF" || $slack < $least)} {
        set least $slack
      }
    }
  }
  return $least
}

# Size the driver of every net with an input pin over the slew limit, to
# the choice that lowers the net's worst slew most. A swap may make
# neither the design's worst setup nor its worst hold worse, and on a
# clock net neither the least hold slack of the registers it clocks.
# Return the swaps as {instance old new}.
proc size_slew_drivers {limit clock free} {
  set drivers [dict create]
  foreach entry [pins_over_slew $limit $clock] {
    set net [get_nets -of_objects [lindex $entry 0]]
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        set cell [get_cells -of_objects $pin]
        dict set drivers [get_full_name $cell] [list $cell $net]
      }
    }
  }
  set swaps {}
  dict for {name entry} $drivers {
    lassign $entry inst net
    set net_name [get_full_name $net]
    set master [[sta::sta_to_db_inst $inst] getMaster]
    set current [$master getName]
    set slew [net_worst_slew $net]
    set setup [worst_slack max]
    set hold [worst_slack min]
    set own_hold [expr {$clock ? [clock_net_hold $net] : "INF"}]
    set best_slew [expr {$slew - 1.0}]
    set best ""
    foreach choice [size_choices $master $free] {
      if {![replace_cell $inst $choice]} {
        continue
      }
      set trial [net_worst_slew $net]
      if {$trial < $best_slew && [worst_slack max] >= $setup - 0.05 && [worst_slack min] >= $hold - 0.05} {
        if {$own_hold eq "INF" || [clock_net_hold $net] >= min($own_hold, 0.0) - 0.05} {
          set best_slew $trial
          set best $choice
        }
      }
    }
    replace_cell $inst [expr {$best eq "" ? $current : $best}]
    if {$best eq ""} {
      puts [format "Fix slew at %s: %.1f ps, no swap lowers it" $net_name $slew]
      continue
    }
    lappend swaps [list $name $current $best]
    puts [format "Fix slew at %s: %s %s to %s, %.1f to %.1f ps" $net_name $name $current $best $slew $best_slew]
  }
  return $swaps
}

# Return the signal and clock nets on the pins of the instances that
# stand within a margin in um of a changed instance in its own row. A
# pin beside a moved or resized cell can lose its access point, which
# stops the detailed router (DRT-1231) on a net that was not touched.
proc neighbour_nets {changed margin} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set reach [expr {int($margin * $units)}]
  set bin [expr {10 * $units}]
  set grid [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      dict lappend grid "[$box yMin],$x" $inst
    }
  }
  set found [dict create]
  foreach inst $changed {
    set box [$inst getBBox]
    set low [expr {[$box xMin] - $reach}]
    set high [expr {[$box xMax] + $reach}]
    for {set x [expr {$low / $bin}]} {$x <= $high / $bin} {incr x} {
      if {![dict exists $grid "[$box yMin],$x"]} {
        continue
      }
      foreach other [dict get $grid "[$box yMin],$x"] {
        set other_box [$other getBBox]
        if {[$other_box xMax] >= $low && [$other_box xMin] <= $high} {
          dict set found [$other getName] $other
        }
      }
    }
  }
  return [instance_nets [dict values $found]]
}
