# Read-only analysis of the merger's clock leaves: the mean clock arrival
# of the free, gated and port register groups, and each port leaf's offset
# from the mean of all registers at SS and FF, with histograms in 5 ps
# bins. Arrivals are as the timer reports them for setup (late derate).
#
#   DB=build/l2p_merger/6_final.odb SPEFDIR=DIR LEVEL=l2p_merger OUT_DIR=/tmp THREADS=1 \
#     openroad -no_init -exit scripts/clock_leaf_offsets.tcl
#
# SPEFDIR names a folder with SS.spef and FF.spef, such as the parasitics
# folder of a sign-off run; GRT=1 takes a global route's estimate instead,
# and neither the placement estimate. Writes nothing but its output.

source flow/l2p_merger/setup.tcl
source flow/lib/cts.tcl
load_platform $ram_master
read_db $::env(DB)
load_parasitics_model
if {[info exists ::env(SPEFDIR)]} {
  read_spef -corner slow $::env(SPEFDIR)/SS.spef
  read_spef -corner fast $::env(SPEFDIR)/FF.spef
} elseif {[info exists ::env(GRT)]} {
  source flow/l2p_merger/route.tcl
  foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_constraints $func_sdc
source flow/l2p_merger/clock.tcl

# groups: bank row and full input registers, registers behind a clock
# gate, and the rest of the free tree
proc behind_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set next "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return 0
}
lassign [::clock_arrival::measure clk] name pins means
set groups {}
dict for {pin corners} $pins {
  set iterm [sta::sta_to_db_pin $pin]
  set register [[$iterm getInst] getName]
  if {[string match load_data* $register] || [string match u_bucket.in_* $register]} {
    set group port
  } elseif {[behind_gate $iterm]} {
    set group gated
  } else {
    set group free
  }
  dict lappend groups $group [list [expr {[dict get $corners slow] * 1e12}] [expr {[dict get $corners fast] * 1e12}]]
}
proc average {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
dict for {group arrivals} $groups {
  puts [format "group %-5s %5d registers  mean SS %.1f ps  FF %.1f ps" $group [llength $arrivals] \
    [average [lmap arrival $arrivals {lindex $arrival 0}]] [average [lmap arrival $arrivals {lindex $arrival 1}]]]
}

# each port leaf against the mean of all registers
set port_leaves [bank_input_leaves]
lassign [clock_leaf_arrivals] leaves mean_slow mean_fast
puts [format "mean %.1f %.1f" $mean_slow $mean_fast]
set rows {}
dict for {leaf entry} $leaves {
  lassign $entry count slow fast
  set kind [expr {[dict exists $port_leaves $leaf] ? "port" : "core"}]
  set inst [[ord::get_db_block] findInst $leaf]
  lappend rows [list $kind $leaf [[$inst getMaster] getName] $count [expr {$slow - $mean_slow}] [expr {$fast - $mean_fast}]]
}
foreach row [lsort -real -index 5 $rows] {
  if {[lindex $row 0] eq "port"} {
    puts [format "%-5s %-32s %-20s %3d  dSS %6.1f  dFF %6.1f" {*}$row]
  }
}
foreach kind {port core} {
  foreach corner {SS FF} index {4 5} {
    set bins {}
    foreach row $rows {
      if {[lindex $row 0] eq $kind} {
        dict incr bins [expr {int(floor([lindex $row $index] / 5.0)) * 5}] [lindex $row 3]
      }
    }
    puts "$kind d$corner histogram (registers by 5 ps bin): [lsort -stride 2 -integer -index 0 $bins]"
  }
}
