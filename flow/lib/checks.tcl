# Stage checks

# read an SDC and stop on any name that matches nothing
proc read_constraints {file} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $file} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error "reading $file: $message"
  }
  set missing [regexp -all -inline -line {^.*not found.*$} $log]
  if {[llength $missing]} {
    error "$file names objects that do not exist:\n[join $missing \n]"
  }
  puts "Constraints $file read, every name matched"
}

# Stop on unclocked registers, missing port delays, loops and, unless told
# otherwise, unconstrained endpoints.
proc check_constraints {{endpoints 1}} {
  set checks {-no_clock -multiple_clock -no_input_delay -loops -generated_clocks}
  if {$endpoints} {
    lappend checks -unconstrained_endpoints
  }
  sta::redirect_string_begin
  check_setup -verbose {*}$checks
  set log [sta::redirect_string_end]
  if {[string trim $log] ne ""} {
    puts $log
    error "check_setup is not clean"
  }
  puts "check_setup clean"
}

# stop on a macro that overlaps another, lies outside the core or off the grids
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set origin_x [$core xMin]
  set origin_y [[$row getBBox] yMin]

  set macros {}
  set problems {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend problems "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend problems "$name is off the manufacturing grid"
    }
    if {([$box xMin] - $origin_x) % $site_width || ([$box yMin] - $origin_y) % $row_height} {
      lappend problems "$name is off the placement site grid"
    }
  }

  # compare every pair
  set count [llength $macros]
  for {set i 0} {$i < $count} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }

  if {[llength $problems]} {
    error "illegal macros:\n[join $problems \n]"
  }
  puts "Macros legal: $count inside the core, on grid, apart"
}

# Stop on a supply pin that has no net, and once the cells are legal, on
# one that does not reach the grid in metal.
proc check_supply {{physical 1}} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins have no net, for example [lrange $open 0 9]"
  }

  if {!$physical} {
    puts "Supply pins connected"
    return
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      error "$net grid: $message"
    }
  }
  puts "Supply pins connected, grid whole"
}

# stop on a signal port that has no placed pin
proc check_pins {} {
  set loose {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
      lappend loose [$bterm getName]
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] ports have no placed pin: [lrange $loose 0 9]"
  }
  puts "Pins placed: every signal port"
}
