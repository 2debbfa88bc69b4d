# Floorplan procedures

# return the area in um2 of the standard cells, or of the macros
proc instance_area {kind} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {($kind eq "macro") != [$master isBlock]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# return the macros of one master, in name order
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# round down to a multiple of step, in um
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# return the x or y spans (um) that supply wires on a layer occupy
proc strap_spans {layer axis} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spans {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        if {$axis eq "x"} {
          lappend spans [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
        } else {
          lappend spans [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
      }
    }
  }
  return [lsort -unique $spans]
}

# Place ports in order along one die edge, on every second routing track
# of the layer from start (um), stepping over the given spans so that no
# pin lies in line with a supply strap. Returns the coordinate after the
# last pin.
proc place_port_row {ports edge layer start {keepout {}} {clearance 0.1}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set width [expr {double([$tech_layer getWidth]) / $dbu}]
  set length 0.2

  if {$edge in {north south}} {
    set tracks [$grid getGridX]
    set size [list $width $length]
  } else {
    set tracks [$grid getGridY]
    set size [list $length $width]
  }
  set fixed(south) [expr {double([$die yMin]) / $dbu + $length / 2}]
  set fixed(north) [expr {double([$die yMax]) / $dbu - $length / 2}]
  set fixed(west) [expr {double([$die xMin]) / $dbu + $length / 2}]
  set fixed(east) [expr {double([$die xMax]) / $dbu - $length / 2}]

  set queue $ports
  set skip 0
  set last $start
  foreach track $tracks {
    if {![llength $queue]} {
      break
    }
    set position [expr {double($track) / $dbu}]
    if {$position < $start} {
      continue
    }
    if {$skip} {
      set skip 0
      continue
    }
    set blocked 0
    foreach span $keepout {
      if {$position > [lindex $span 0] - $clearance && $position < [lindex $span 1] + $clearance} {
        set blocked 1
      }
    }
    if {$blocked} {
      continue
    }
    set port [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$edge in {north south}} {
      set location [list $position $fixed($edge)]
    } else {
      set location [list $fixed($edge) $position]
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set skip 1
    set last $position
  }
  if {[llength $queue]} {
    error "[llength $queue] ports did not fit on the $edge edge from $start"
  }
  return [expr {$last + 2 * double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
}

# Return the port names that match a pattern, bits in ascending order. A
# pattern without wildcards also names every bit of that bus.
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    regsub {\[[0-9]+\]$} $name {} bus
    if {[string match $pattern $name] || $bus eq $pattern} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

# return the ports that match a list of patterns, in pattern order, each
# port once, where a later pattern would match it again
proc ports_in_order {patterns} {
  set found [dict create]
  foreach pattern $patterns {
    foreach name [ports_matching $pattern] {
      dict set found $name 1
    }
  }
  return [dict keys $found]
}
