# Scan insertion

# Replace every DFFHQN by the SDFH of the same drive and Vt, under the same
# name, with SE on the scan enable. ASAP7's SDFH has only QN, like DFFHQN,
# so the function is unchanged and the chains invert at every stage.
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]

  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
      continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      error "no scan twin for [$master getName]"
    }

    # keep the name and the nets
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    incr swapped
  }

  # hold every clock gate open while shifting
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net ne $enable} {
      if {$net ne "NULL"} {
        $pin disconnect
      }
      $pin connect $enable
      incr gates
    }
  }
  remove_unloaded_ties
  puts "Scan swap: $swapped flops, $gates clock gates moved onto $enable_port"
  return $swapped
}

# delete tie cells that drive nothing after rewiring
proc remove_unloaded_ties {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      odb::dbInst_destroy $inst
      continue
    }
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

# Return the scan flops in chain order: count stripes of equal length
# across the edge that holds the scan pins, in pin order, each running
# away from that edge along its first half and back along its second, so
# that both ends of every chain lie near the scan pins.
proc order_scan_flops {count {edge south}} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  if {$edge in {south north}} {
    set across 1
    set along 2
  } else {
    set across 2
    set along 1
  }
  set away [expr {$edge in {south west} ? "-increasing" : "-decreasing"}]
  set back [expr {$edge in {south west} ? "-decreasing" : "-increasing"}]
  set flops [lsort -integer -index $across $flops]
  set total [llength $flops]

  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set stripe [lrange $flops $first $last]
    set half [expr {[llength $stripe] / 2}]
    set out [lsort -integer $away -index $along [lrange $stripe 0 [expr {$half - 1}]]]
    set home [lsort -integer $back -index $along [lrange $stripe $half end]]
    set order {}
    foreach entry [concat $out $home] {
      lappend order [lindex $entry 0]
    }
    lappend chains $order
  }
  return $chains
}

# connect scan_in[i] -> SI ... QN -> SI ... QN -> scan_out[i] for every
# chain, the chains ordered from the edge that holds the scan pins
proc stitch_scan_chains {count in_port out_port {edge south}} {
  set block [ord::get_db_block]
  set chains [order_scan_flops $count $edge]

  # drop the previous stitching
  foreach chain $chains {
    foreach flop $chain {
      set si [$flop findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
    }
  }

  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set net [[$block findBTerm "$in_port\[$chain\]"] getNet]
    foreach flop [lindex $chains $chain] {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
    }

    # hang scan_out on the last QN, in place of its tie
    set port [$block findBTerm "$out_port\[$chain\]"]
    set old [$port getNet]
    if {$old ne $net} {
      $port disconnect
      $port connect $net
      if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    lappend lengths [llength [lindex $chains $chain]]
  }
  remove_unloaded_ties
  puts "Scan chains stitched: lengths $lengths"
  return $lengths
}
