# Partition views for the top

source flow/lib/libraries.tcl

set partition $::env(PARTITION)
set out $::env(VIEW_DIR)
set view $::env(VIEW)
file mkdir $out

# read the partition as its own flow left it
read_db $::env(PARTITION_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $partition} {
  error "$::env(PARTITION_ODB) holds [$block getName], not $partition"
}

# Write the abstract alone, or one corner's timing model. Each corner has
# a session of its own, because with several corners loaded every model
# takes the slow corner's clock to output.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/$partition.lef
  puts "Abstract written to $out/$partition.lef"
  exit
}

source $platform_dir/liberty_suppressions.tcl
foreach file [standard_liberty $view] {
  read_liberty $file
}
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $masters} {
    lappend masters [$master getName]
    read_liberty [macro_liberty [$master getName]]
  }
}
read_sdc flow/l2p_top/partition_view.sdc

# A routed database is timed with the SPEF that its final stage
# extracted, a placed one with wire estimates. A built tree is timed as it
# stands, and its insertion delay goes into every arc.
source $platform_dir/setRC.tcl
set spef [file rootname $::env(PARTITION_ODB)].spef
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    set placed 1
    break
  }
}
if {[file exists $spef]} {
  read_spef $spef
  puts "Parasitics read from $spef"
} elseif {$placed} {
  estimate_parasitics -placement
}
if {$::env(CLOCK_TREE_BUILT)} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set file $out/${partition}_$view.lib
write_timing_model -library_name ${partition}_$view -cell_name $partition $file

# Outputs that the partition ties off get no arc in the model, so the top
# would take their ports for unconstrained endpoints. Mark each one as a
# constant, as the kit's tie cells are.
set constants [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && [string match TIE* [$master getName]]} {
      dict set constants [$bterm getName] [expr {[string match TIEHI* [$master getName]] ? 1 : 0}]
    }
  }
}
set channel [open $file]
set text [read $channel]
close $channel
dict for {pin value} $constants {
  set header "pin(\"$pin\") \{\n      direction : output;"
  set index [string first $header $text]
  if {$index < 0} {
    error "$pin is missing from the model"
  }
  set end [expr {$index + [string length $header]}]
  set text [string cat [string range $text 0 [expr {$end - 1}]] \
    "\n      function : \"$value\";" [string range $text $end end]]
}

# The model gives its input pins no slew limit, so the top's repair left
# wires from the top's cells to the partitions' pins with edges of up to
# 897 ps at the pin, which the model's scalar constraints do not see and
# flat timing does (a scan input into the merger at -344.1 ps, run
# top-14). Each input pin takes the cells' own limit, 320 ps.
set limited [regsub -all {(\n\s*)direction : input;} $text "\\1direction : input;\\1max_transition : 320;" text]
if {!$limited} {
  error "no input pin found in $file"
}

set channel [open $file w]
puts -nonewline $channel $text
close $channel
puts "Timing model written to $file, [dict size $constants] tied outputs marked as constants, $limited input pins limited to 320 ps"
