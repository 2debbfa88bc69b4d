# ECO procedures

# return the master of every instance, by instance name
proc instance_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# return the instances that are new or have another master than before
proc changed_instances {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Set every placed standard cell that kept its master LOCKED, and return
# them, so that detailed placement moves only new and resized cells.
proc lock_unchanged {before} {
  set changed [dict create]
  foreach inst [changed_instances $before] {
    dict set changed [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $changed [$inst getName]]} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  puts "ECO placement: [dict size $changed] cells free, [llength $locked] locked"
  return $locked
}

proc unlock_instances {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Destroy the wires of every signal net on a new or resized cell, so that
# the incremental global and detailed routes take them again, and return
# the count.
proc unroute_changed {before} {
  set nets [dict create]
  foreach inst [changed_instances $before] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO routing: wires of [dict size $nets] nets destroyed"
  return [dict size $nets]
}
