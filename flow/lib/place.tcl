# Placement procedures

# Return the signal nets with more loads than the threshold, clock nets
# aside, which the tree builder takes.
proc high_fanout_nets {threshold} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads 0
    set clock 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "CLOCK" || [string equal -nocase [$mterm getName] clk]} {
        set clock 1
      }
    }
    if {$loads > $threshold && !$clock} {
      lappend found [$net getName]
    }
  }
  return $found
}

# Split a list of {pin x y} entries into groups of at most size by
# halving along the wider side, so that every group is compact.
proc split_by_place {entries size} {
  if {[llength $entries] <= $size} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_by_place [lrange $sorted $half end] $size]]
}

# Build a buffer tree on a placed net of high fanout, level by level from
# the sinks, each buffer at the centre of the loads it drives: up to
# fanout sinks a leaf buffer, up to branches buffers above. The resizer
# alone strings such a net into a chain of buffers, one per group of loads.
# The tree is built in the database directly, which is much quicker than
# one insert_buffer for each group; detailed placement legalizes it.
proc buffer_fanout_tree {net_name fanout branches buffer} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      set input [$mterm getName]
    } else {
      set output [$mterm getName]
    }
  }

  set net [$block findNet $net_name]
  set level 0
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm $x $y]
      }
    }
    set limit [expr {$level == 0 ? $fanout : $branches}]
    if {[llength $loads] <= $limit} {
      break
    }

    set index 0
    foreach group [split_by_place $loads $limit] {
      set name ${net_name}_tree${level}_$index
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        incr sum_x [lindex $entry 1]
        incr sum_y [lindex $entry 2]
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $inst setPlacementStatus PLACED
      set branch [odb::dbNet_create $block $name]
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $branch
      }
      [$inst findITerm $input] connect $net
      [$inst findITerm $output] connect $branch
      incr index
    }
    puts "Fanout tree of $net_name: level $level, $index buffers for [llength $loads] loads"
    incr level
  }
}
