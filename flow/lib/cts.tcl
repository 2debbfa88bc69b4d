# Clock tree procedures

# Disconnect the clock pin of every macro and return the macro names with
# their nets. The tree builder would give the macros a tree of their own,
# clocked well ahead of the registers.
proc detach_macro_clocks {pin_name} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [$inst findITerm $pin_name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    lappend detached [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
  }
  puts "Clock pins of [llength $detached] macros disconnected"
  return $detached
}

# Return the tree buffers reachable from a net through buffers alone, so
# behind no clock gate, with the count of register loads on each output.
proc register_tree_leaves {net buffers} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] ni $buffers} {
        continue
      }
      set registers 0
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        lappend queue [$output getNet]
        foreach load [[$output getNet] getITerms] {
          set load_inst [$load getInst]
          if {[$load isInputSignal] && [[$load_inst getMaster] isSequential] && ![string match ICG* [[$load_inst getMaster] getName]]} {
            incr registers
          }
        }
      }
      if {$registers} {
        lappend leaves [list $inst $registers]
      }
    }
  }
  return $leaves
}

# Hang each detached macro clock pin on the register tree by a new buffer
# beside the pin, fed from the tree near the nearest leaf, so that the
# macro is clocked about when the registers are.
proc attach_macro_clocks {detached pin_name buffers halo_um} {
  set block [ord::get_db_block]
  set halo [expr {round($halo_um * [$block getDbUnitsPerMicron])}]
  set index 0
  foreach entry $detached {
    lassign $entry inst_name net_name
    set inst [$block findInst $inst_name]
    set pin [$inst findITerm $pin_name]
    set leaves [register_tree_leaves [$block findNet $net_name] $buffers]
    if {![llength $leaves]} {
      error "no register tree buffer found below $net_name for $inst_name"
    }

    # find the pin's centre and the nearest leaf
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    foreach leaf $leaves {
      set leaf_inst [lindex $leaf 0]
      lassign [$leaf_inst getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf_inst
        set best_distance $distance
      }
    }

    # Feed the macro's buffer from one level above the leaf's input, with
    # the strongest tree cell, since it drives a longer wire than a leaf.
    set parent ""
    foreach iterm [$best getITerms] {
      if {[$iterm isInputSignal]} {
        set parent [$iterm getNet]
      }
    }
    set driver [$parent getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $buffers} {
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          set parent [$iterm getNet]
        }
      }
    }
    set master [[ord::get_db] findMaster [lindex $buffers end]]
    set input ""
    set output ""
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        set input [$mterm getName]
      } else {
        set output [$mterm getName]
      }
    }
    set name macro_clock_buffer_$index
    set buffer [odb::dbInst_create $block $master $name]
    set macro_box [$inst getBBox]
    if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
      set buffer_x [expr {[$macro_box xMin] - $halo - [$master getWidth]}]
    } else {
      set buffer_x [expr {[$macro_box xMax] + $halo}]
    }
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm $input] connect $parent
    [$buffer findITerm $output] connect $net
    $pin connect $net
    puts [format "Macro %s clocked by %s (%s) beside leaf %s, %.1f um away" $inst_name $name \
      [$master getName] [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
    incr index
  }
}

# Return the buffers named prefix* that drive or are driven by another
# such buffer. Setup repair sometimes strings dozens of them into a delay
# line on one net, which only slows the path it meant to mend.
proc buffer_chain_cells {prefix} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $prefix* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [string match $prefix* [$neighbour getName]]} {
          lappend members [$inst getName]
          break
        }
      }
    }
  }
  return [lsort -unique $members]
}

# Mend the hold misses that repair_timing leaves, as it does on paths from
# input ports, by a delay cell at each failing data pin, sized to the miss
# at the fast corner. Cells are in order of delay, shortest first, with
# the delay at the fast corner in ps, and take slow_factor times that at
# the slow corner. A pin whose setup slack takes no cell is left and
# listed; one that takes a smaller cell than it needs gets that.
proc mend_hold {margin cells slow_factor parasitics {rounds 3}} {
  set inserted 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -$parasitics
    set pins [all_registers -data_pins]
    set failing {}
    set skipped {}
    foreach pin $pins {
      set hold [get_property $pin slack_min]
      if {$hold eq "" || $hold eq "INF" || $hold >= $margin} {
        continue
      }
      set need [expr {$margin - $hold}]
      set setup [get_property $pin slack_max]
      set choice ""
      foreach entry $cells {
        lassign $entry cell delay
        if {$setup ne "INF" && $slow_factor * $delay > $setup - 2} {
          break
        }
        set choice $cell
        if {$delay >= $need} {
          break
        }
      }
      if {$choice eq ""} {
        lappend skipped [format "%s hold %.1f setup %.1f" [get_full_name $pin] $hold $setup]
        continue
      }
      lappend failing [list $pin $choice]
    }
    if {![llength $failing]} {
      break
    }
    # name each cell, since insert_buffer crashes on a name of its own
    set index 0
    foreach entry $failing {
      lassign $entry pin cell
      insert_buffer -buffer_cell $cell -load_pins $pin \
        -buffer_name hold_${parasitics}_${round}_$index -net_name hold_${parasitics}_net_${round}_$index
      incr index
    }
    incr inserted [llength $failing]
    puts "Hold mend round $round: [llength $failing] delay cells, [llength $skipped] pins left for setup"
  }
  foreach line [lrange $skipped 0 19] {
    puts "Hold left: $line"
  }
  return $inserted
}

# Remove the first count buffers of the delay chain that the tree builder
# put between the clock port and its register tree, and return their names.
proc trim_delay_chain {port count} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set chain {}
  while {[llength $chain] < $count} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match delaybuf* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    lappend chain [$next getName]
    foreach iterm [$next getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  if {[llength $chain]} {
    remove_buffers {*}$chain
  }
  puts "Delay chain at $port trimmed by [llength $chain] buffers: $chain"
  return $chain
}
