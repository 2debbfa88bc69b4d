# Netlist and scan chains of one level

set level $::env(LEVEL)
set db_file $::env(DB)
set out $::env(OUT)

if {![file exists $db_file]} {
  puts "write_netlist: FAIL $level: no database $db_file"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
file mkdir $out

# Return the chain successors reachable from a net through buffers and
# inverters, each as {kind object index inverters}. A kind is flop (an SI
# pin), block (a scan_in pin of a hardened partition) or port (scan_out).
proc scan_successors {net inverters depth} {
  if {$depth > 1000} {
    error "buffer tree deeper than 1000 at net [$net getName]"
  }
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"
        && [regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
      lappend found [list port $bterm $index $inverters]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master_name]} {
      if {$pin eq "SI"} {
        lappend found [list flop $inst 0 $inverters]
      }
      continue
    }
    if {[$master isBlock]} {
      if {[regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
        lappend found [list block $inst $index $inverters]
      }
      continue
    }
    set step -1
    if {[regexp {^(BUF|HB[0-9]|CKBUF)} $master_name]} {
      set step 0
    } elseif {[regexp {^(INV|CKINV)} $master_name]} {
      set step 1
    }
    if {$step < 0} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend found {*}[scan_successors [$output getNet] [expr {$inverters + $step}] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# apply a test case's edit, in this session only
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
  puts "write_netlist: $level edited by $::env(EDIT)"
  source $::env(EDIT)
}

# Rename every cell that shares its name with a net, in this session only.
# Verilator rejects such a netlist, and the flow's fanout trees name their
# buffers so.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename "${name}_cell"
    incr renamed
  }
}
puts "write_netlist: $renamed cells renamed apart from their nets"

# Rename every net that carries a port's name without being on that port.
# Repair leaves such nets, and write_verilog then drives the port from them.
set renamed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename "${name}_net"
    puts "write_netlist: net $name is not on port $name, renamed"
    incr renamed
  }
}
puts "write_netlist: $renamed nets renamed apart from the ports"

# write the netlist
write_verilog $out/$level.v
puts "write_netlist: $level netlist from $db_file in $out/$level.v"

# Give every physical-only master (taps, fill, decap) an empty model, so
# that the simulator links the netlist without a cell library entry.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    dict set physical [$master getName] 1
  }
}
set channel [open $out/$level.physical.v w]
puts $channel "// Physical-only cells of $level, written by sim/gate/write_netlist.tcl"
foreach name [lsort [dict keys $physical]] {
  puts $channel "module $name (); endmodule"
}
close $channel

# Write a wrapper that holds every other input low, so that the bench
# needs to know only the clock and the scan ports.
set scan_ports {clk scan_en test_mode scan_in scan_out}
set buses [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  regsub {\[[0-9]+\]$} $name {} base
  if {$base ni $scan_ports && [$bterm getSigType] ni {POWER GROUND}} {
    dict set buses $base [$bterm getIoType]
  }
}
set width 0
foreach bterm [$block getBTerms] {
  if {[string match "scan_in\\\[*" [$bterm getName]]} {
    incr width
  }
}
set channel [open $out/$level.dut.v w]
puts $channel "// Scan wrapper of $level, written by sim/gate/write_netlist.tcl"
puts $channel "module scan_dut (clk, scan_en, test_mode, scan_in, scan_out);"
puts $channel "  input clk;\n  input scan_en;\n  input test_mode;"
puts $channel "  input \[[expr {$width - 1}]:0\] scan_in;\n  output \[[expr {$width - 1}]:0\] scan_out;"
puts $channel "  $level u_dut ("
set connections {".clk(clk)" ".scan_en(scan_en)" ".test_mode(test_mode)" ".scan_in(scan_in)" ".scan_out(scan_out)"}
foreach base [lsort [dict keys $buses]] {
  if {[dict get $buses $base] eq "INPUT"} {
    lappend connections ".$base\('0)"
  } else {
    lappend connections ".$base\()"
  }
}
puts $channel "    [join $connections ",\n    "]"
puts $channel "  );\nendmodule"
close $channel

# count the scan flops and any other sequential cell
set flop_total 0
set other_sequential {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    incr flop_total
  } elseif {[regexp {^(DFF|DHL|DLL|SDF|ASYNC)} $name]} {
    lappend other_sequential "[$inst getName] $name"
  }
}

# find the chains from their scan_in pins
set chain_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    set chain_count [expr {max($chain_count, $index + 1)}]
  }
}

# trace every chain
set errors 0
set seen [dict create]
set lines {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    puts "write_netlist: FAIL $level chain $chain: scan_in\[$chain\] is not connected"
    incr errors
    continue
  }
  set length 0
  set inverters 0
  set first ""
  set last ""
  while 1 {
    set next [scan_successors $net 0 0]
    if {[llength $next] != 1} {
      set where [expr {$last eq "" ? "scan_in\[$chain\]" : $last}]
      puts "write_netlist: FAIL $level chain $chain: [llength $next] successors after $where (net [$net getName])"
      incr errors
      set kind broken
      break
    }
    lassign [lindex $next 0] kind object index step
    incr inverters $step
    if {$kind ne "flop"} {
      break
    }
    set name [$object getName]
    if {[dict exists $seen $name]} {
      puts "write_netlist: FAIL $level chain $chain: flop $name is already on chain [dict get $seen $name]"
      incr errors
      set kind broken
      break
    }
    dict set seen $name $chain
    incr length
    if {$first eq ""} {
      set first $name
    }
    set last $name
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      puts "write_netlist: FAIL $level chain $chain: QN of $name drives nothing"
      incr errors
      set kind broken
      break
    }
  }

  # own chain, ending on its own scan_out bit
  if {$kind eq "port"} {
    if {$index != $chain} {
      puts "write_netlist: FAIL $level chain $chain: ends on scan_out\[$index\]"
      incr errors
    }
    lappend lines "chain $chain length $length inverters $inverters first {$first} last {$last}"
    continue
  }

  # chain of a hardened partition, followed again from its scan_out pin
  if {$kind eq "block"} {
    if {$length != 0} {
      puts "write_netlist: FAIL $level chain $chain: $length flops before partition [$object getName]"
      incr errors
    }
    set inner $index
    set partition [$object getName]
    set pin [$object findITerm "scan_out\[$inner\]"]
    set net [$pin getNet]
    set after {}
    if {$net ne "NULL"} {
      set after [scan_successors $net 0 0]
    }
    if {[llength $after] != 1 || [lindex $after 0 0] ne "port" || [lindex $after 0 2] != $chain} {
      puts "write_netlist: FAIL $level chain $chain: $partition scan_out\[$inner\] does not reach scan_out\[$chain\] alone"
      incr errors
      continue
    }
    set inverters_out [lindex $after 0 3]
    lappend lines "chain $chain partition $partition master [[$object getMaster] getName] index $inner inverters_in $inverters inverters_out $inverters_out"
  }
}

# every scan flop on exactly one chain
set on_chains [dict size $seen]
if {$on_chains != $flop_total} {
  puts "write_netlist: FAIL $level: $on_chains of $flop_total scan flops are on a chain"
  set shown 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]] && $shown < 10} {
      puts "write_netlist:   not on a chain: [$inst getName]"
      incr shown
    }
  }
  incr errors
}
if {[llength $other_sequential] > 0} {
  puts "write_netlist: FAIL $level: [llength $other_sequential] sequential cells without scan, first [lindex $other_sequential 0]"
  incr errors
}

# write the chain list
set channel [open $out/$level.chains w]
puts $channel "level $level database $db_file flops $flop_total on_chains $on_chains chains $chain_count"
foreach line $lines {
  puts $channel $line
}
close $channel
foreach line $lines {
  puts "write_netlist: $level $line"
}
puts "write_netlist: $level $flop_total scan flops, $on_chains on $chain_count chains, [llength $other_sequential] without scan"

if {$errors > 0} {
  puts "write_netlist: FAIL $level: $errors faults in the chains"
  exit 1
}
puts "write_netlist: $level chains traced"
