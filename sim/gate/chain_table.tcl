# Expected chain lengths and polarities

set level [lindex $argv 0]
set dir [lindex $argv 1]

# read one level's chain list into a dict of chain -> line
proc read_chains {dir level} {
  set file $dir/$level.chains
  if {![file exists $file]} {
    puts "chain_table: FAIL missing $file"
    exit 1
  }
  set channel [open $file]
  set chains [dict create]
  foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "chain"} {
      dict set chains [lindex $line 1] $line
    } elseif {[lindex $line 0] eq "level"} {
      set header $line
    }
  }
  close $channel
  dict set chains header $header
  return $chains
}

set chains [read_chains $dir $level]
set header [dict get $chains header]
set count [dict get $header chains]
set flops [dict get $header flops]
puts "chain_table: $level, [dict get $header database], $count chains"

# Each scan flop inverts, as do inverters between flops. A partition's
# chain takes the length and inversions of its own database.
set partitions [dict create]
set instances [dict create]
set copies [dict create]
set table {}
set total 0
for {set chain 0} {$chain < $count} {incr chain} {
  if {![dict exists $chains $chain]} {
    puts "chain_table: FAIL $level chain $chain was not traced"
    exit 1
  }
  set line [dict get $chains $chain]
  if {[dict exists $line partition]} {
    set master [dict get $line master]
    if {![dict exists $partitions $master]} {
      dict set partitions $master [read_chains $dir $master]
    }
    set inner [dict get $partitions $master [dict get $line index]]
    set length [dict get $inner length]
    set inverters [expr {[dict get $inner inverters] + [dict get $line inverters_in] + [dict get $line inverters_out]}]
    set where "[dict get $line partition] chain [dict get $line index]"
    dict lappend instances [dict get $line partition] [list $master [dict get $line index]]
  } else {
    set length [dict get $line length]
    set inverters [dict get $line inverters]
    set where "$level chain $chain"
  }
  set invert [expr {($length + $inverters) % 2}]
  incr total $length
  lappend table [format "%08x" $length] [format "%08x" $invert]
  puts "chain_table: scan_in\[$chain\] $where, $length flops, $inverters inverters, [expr {$invert ? "inverting" : "not inverting"}]"
}

# Hold the top's pins to the specified bits: 11:0 its own chains, 12 + 8 k
# to 19 + 8 k those of bank k, and 55:44 the merger's.
if {$level eq "l2p_top"} {
  if {$count != 56} {
    puts "chain_table: FAIL l2p_top has $count scan_in bits, not 56"
    exit 1
  }
  for {set chain 0} {$chain < $count} {incr chain} {
    set line [dict get $chains $chain]
    if {$chain < 12} {
      set wanted "own"
    } elseif {$chain < 44} {
      set wanted "u_bank[expr {($chain - 12) / 8}] [expr {($chain - 12) % 8}]"
    } else {
      set wanted "u_merger [expr {$chain - 44}]"
    }
    set found "own"
    if {[dict exists $line partition]} {
      set found "[dict get $line partition] [dict get $line index]"
    }
    if {$found ne $wanted} {
      puts "chain_table: FAIL scan_in\[$chain\] reaches $found, not $wanted"
      exit 1
    }
  }
  puts "chain_table: every scan_in bit reaches the chain that the interface assigns it"
}

# Each partition copy must bring out every chain of its own exactly once.
foreach instance [dict keys $instances] {
  set master [lindex [dict get $instances $instance] 0 0]
  set indices [lsort -integer [lmap entry [dict get $instances $instance] {lindex $entry 1}]]
  set own [dict get $partitions $master header chains]
  set wanted {}
  for {set index 0} {$index < $own} {incr index} {
    lappend wanted $index
  }
  if {$indices ne $wanted} {
    puts "chain_table: FAIL $instance brings out chains {$indices} of its $own"
    exit 1
  }
  dict incr copies $master
}

# count every partition copy's flops with the level's own
set expected_flops $flops
foreach master [dict keys $partitions] {
  set copies_of_master [dict get $copies $master]
  set inner [dict get $partitions $master header]
  puts "chain_table: $copies_of_master x $master, [dict get $inner flops] scan flops each, [dict get $inner database]"
  incr expected_flops [expr {$copies_of_master * [dict get $inner flops]}]
}
puts "chain_table: $total flops on the chains, $expected_flops scan flops in $level and its partitions"
if {$total != $expected_flops} {
  puts "chain_table: FAIL the chains hold $total of $expected_flops scan flops"
  exit 1
}

set channel [open $dir/$level.table w]
puts $channel [join $table \n]
close $channel
