# Floorplan and scan target check

set level $::env(LEVEL)
set ::env(OUT_DIR) [file dirname $::env(DB)]
source flow/$level/setup.tcl
load_platform $ram_master
read_db $::env(DB)

# targets of the specification
set target(l2p_bank,utilization) 0.53
set target(l2p_merger,utilization) 0.54
set target(l2p_bank,chains) 8
set target(l2p_merger,chains) 12
set target(chain_length) 600
set target(top_layer) M5
set target(slvt_share) 0.28
set target(utilization_tolerance) 0.01

set failures 0
proc verdict {ok item detail} {
  global failures
  if {$ok} {
    puts "pass $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# flow settings against the targets
verdict [expr {$core_utilization == $target($level,utilization)}] settings/utilization \
  "flow uses $core_utilization, target $target($level,utilization)"
verdict [expr {$scan_chains == $target($level,chains)}] settings/chains \
  "flow stitches $scan_chains chains, target $target($level,chains)"

# routing layers: the setting stored with the design, supply wires, pins
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $target(top_layer)] getRoutingLevel]
set top_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
set top_layer [expr {$top_layer eq "NULL" ? "unset" : [$top_layer getName]}]
verdict [expr {$top_layer eq $target(top_layer)}] routing/signal "top routing layer $top_layer"
set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
set levels [lmap layer $supply_layers {[$tech findLayer $layer] getRoutingLevel}]
verdict [expr {[tcl::mathfunc::max {*}$levels] == $top_level}] routing/supply "supply wires on $supply_layers"
set pin_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_layers [[$box getTechLayer] getName]
    }
  }
}
set pin_layers [lsort -unique $pin_layers]
set levels [lmap layer $pin_layers {[$tech findLayer $layer] getRoutingLevel}]
verdict [expr {[tcl::mathfunc::max {*}$levels] <= $top_level}] routing/pins "signal pins on $pin_layers"

# Utilization: the netlist's cells, as the floorplan stage read them
# before placement added any, and the macros over the core.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set report [open $::env(OUT_DIR)/reports/2_floorplan.txt]
set cells [lindex [regexp -inline -line {^cell_area_um2 (\S+)$} [read $report]] 1]
close $report
set macro_area [instance_area macro]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cells + $macro_area) / $core_area}]
verdict [expr {abs($utilization - $target($level,utilization)) <= $target(utilization_tolerance)}] floorplan/utilization \
  [format "%.3f (cells %.0f um2 at floorplan, macros %.0f um2, core %.0f um2)" $utilization $cells $macro_area $core_area]
set placed [expr {([instance_area standard] + $macro_area) / $core_area}]
puts [format "note utilization with every placed cell, taps included: %.3f" $placed]

# Vt mix
set counts [count_cells]
set share [expr {double([dict get $counts SL]) / max([dict get $counts all], 1)}]
verdict [expr {$share <= $target(slvt_share)}] cells/slvt [format "%.1f%% SLVT of %d cells" [expr {100 * $share}] [dict get $counts all]]

# Macro orientation: every SRAM's pins (the LEF's west edge) face the
# logic, east in the bank's west column and west everywhere else.
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set facing [expr {$orient in {MY R180} ? "east" : "west"}]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set core_centre [expr {([$core xMin] + [$core xMax]) / 2}]
  set wanted west
  if {$level eq "l2p_bank" && $centre < $core_centre} {
    set wanted east
  }
  verdict [expr {$facing eq $wanted && $orient in {R0 MX MY R180}}] macros/[$inst getName] "orientation $orient, pins face $facing"
}

# Keep-out: no row reaches into an SRAM's halo, and once placement is
# legal, no cell does either. Global placement alone leaves cells there
# that legalization moves out, so those are not judged.
set margin [expr {round($macro_halo * $dbu) - 1}]
proc in_halo {box} {
  global macros margin
  foreach macro $macros {
    set halo [$macro getBBox]
    if {[$box xMax] > [$halo xMin] - $margin && [$box xMin] < [$halo xMax] + $margin && \
        [$box yMax] > [$halo yMin] - $margin && [$box yMin] < [$halo yMax] + $margin} {
      return 1
    }
  }
  return 0
}
set rows 0
foreach row [$block getRows] {
  incr rows [in_halo [$row getBBox]]
}
verdict [expr {$rows == 0}] floorplan/keepout_rows "$rows rows within $macro_halo um of an SRAM"
if {[catch {check_placement} message]} {
  puts "note cells not judged against the halos, placement is not legal yet"
} else {
  set intruders 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      incr intruders [in_halo [$inst getBBox]]
    }
  }
  verdict [expr {$intruders == 0}] floorplan/keepout_cells "$intruders cells within $macro_halo um of an SRAM"
}

# pin sides
proc port_edge {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} {
    return west
  }
  if {[$box xMax] >= [$die xMax]} {
    return east
  }
  if {[$box yMin] <= [$die yMin]} {
    return south
  }
  if {[$box yMax] >= [$die yMax]} {
    return north
  }
  return inside
}
if {$level eq "l2p_bank"} {
  set sides {mg_* east * south}
} else {
  set sides {dram_* east * west}
}
set wrong {}
set unplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    incr unplaced
    continue
  }
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      if {[port_edge $bterm] ne $side} {
        lappend wrong "$name ([port_edge $bterm], wanted $side)"
      }
      break
    }
  }
}
verdict [expr {![llength $wrong] && !$unplaced}] pins/sides \
  "[llength $wrong] on a wrong edge [lrange $wrong 0 4], $unplaced unplaced"

# The SRAMs block M1 to M4, so no east-edge pin may lie beside an SRAM
# that reaches that edge.
set covered {}
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]] || [port_edge $bterm] ne "east"} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  foreach macro $macros {
    set halo [$macro getBBox]
    if {[$halo xMax] >= [$core xMax] - round($macro_halo * $dbu) && [$halo yMax] > [$box yMin] && [$halo yMin] < [$box yMax]} {
      lappend covered [$bterm getName]
    }
  }
}
verdict [expr {![llength $covered]}] pins/east_free "[llength $covered] east pins beside an SRAM [lrange $covered 0 4]"

# the bank's merge span
if {$level eq "l2p_bank"} {
  set low {}
  set high {}
  foreach bterm [$block getBTerms] {
    if {[string match mg_* [$bterm getName]]} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend low [$box yMin]
      lappend high [$box yMax]
    }
  }
  set bottom [tcl::mathfunc::min {*}$low]
  set top [tcl::mathfunc::max {*}$high]
  verdict [expr {[um [expr {$top - $bottom}]] <= $merge_span_max}] pins/merge_span \
    [format "%d pins over %.2f um (%.2f to %.2f)" [llength $low] [um [expr {$top - $bottom}]] [um $bottom] [um $top]]
}

# Return the next scan flop after a net, or the scan output port, looking
# through any buffers that placement put on the way.
proc next_in_chain {net port} {
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop [$iterm getInst]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return {none {}}
}

# scan chains, traced from each scan_in bit
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
# The scan ports are fixed, so when the flops exceed 600 a chain the
# chains grow evenly instead (the plan, section Scan).
set chains $target($level,chains)
set limit [expr {max($target(chain_length), ($flops + $chains - 1) / $chains)}]
set chained 0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    verdict 0 scan/chain$chain "no scan_in\[$chain\] port"
    continue
  }
  set net [$port getNet]
  set length 0
  set ended 0
  while {$length <= $flops} {
    lassign [next_in_chain $net "scan_out\[$chain\]"] kind object
    if {$kind ne "flop"} {
      set ended [expr {$kind eq "port"}]
      break
    }
    incr length
    set net [[$object findITerm QN] getNet]
  }
  incr chained $length
  lappend lengths $length
  verdict [expr {$ended && $length > 0 && $length <= $limit}] scan/chain$chain \
    "$length flops, [expr {$ended ? "ends at" : "does not reach"}] scan_out\[$chain\]"
}
verdict [expr {$chained == $flops}] scan/coverage "$chained of $flops scan flops on a chain, at most $limit a chain"
verdict [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] scan/balance "lengths $lengths"
verdict [expr {[$block findBTerm "scan_in\[$target($level,chains)\]"] eq "NULL"}] scan/ports "no scan port beyond the $target($level,chains) chains"

puts "check_floorplan $level: $failures failures"
if {$failures} {
  error "floorplan or scan targets missed"
}
