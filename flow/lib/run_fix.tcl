# Partition fix stage

set stage_start [clock seconds]
set level $::env(LEVEL)
source flow/$level/setup.tcl
source flow/lib/route.tcl
source flow/lib/final.tcl
source flow/lib/eco.tcl
source flow/lib/fix.tcl
set source_db $::env(FIX_FROM_DB)

# Extract the source database in a session of its own. Extraction
# re-encodes the wires that it reads and drops the detailed router's
# patches, and this stage keeps every wire that it does not touch.
puts "Extracting $source_db"
set ::env(EXTRACT_DB) $source_db
set ::env(EXTRACT_SPEF) $out/5_5_fix_before.spef
exec openroad -no_init -exit flow/lib/run_extract.tcl > $out/logs/fix_extract.log 2>@1

# read the routed database with the extracted parasitics
load_platform $ram_master
read_db $source_db
load_parasitics_model
set_flow_dont_use
source flow/$level/clock.tcl
source flow/$level/route.tcl
source flow/$level/fix.tcl
read_constraints $func_sdc
foreach corner {slow fast} {
  read_spef -corner $corner $out/5_5_fix_before.spef
}
report_stage 5_5_fix_before
set slacks_before [report_corner_figures 5_5_fix_before $stage_start]
set late_before [endpoints_below max $fix_setup_margin]
set early_before [endpoints_below min $fix_hold_margin]
puts "Below the margins: [llength $late_before] setup and [llength $early_before] hold endpoints"

# record the masters and start the incremental global route
set masters [instance_masters]
global_route -start_incremental

# size the cells on the late paths
set swaps {}
foreach entry $late_before {
  lappend swaps {*}[size_path [lindex $entry 0] max $fix_setup_margin $fix_hold_margin $fix_free_masters]
}

# Size the drivers of nets whose pins are over their slew limits, where a
# level sets the limits at the slow corner in ps.
foreach {variable clock} {fix_slew_limit 0 fix_clock_slew_limit 1} {
  if {[info exists $variable]} {
    lappend swaps {*}[size_slew_drivers [set $variable] $clock $fix_free_masters]
  }
}

# Put delay cells at the early data pins. The HB cells are freed for
# this alone, because their weak drive suits nothing else.
unset_dont_use [get_lib_cells $hold_delay_cells]
lassign [mend_early_endpoints $fix_hold_margin $hold_mend_cells $hold_slow_factor] delays delays_left
set_dont_use [get_lib_cells $hold_delay_cells]

# size the paths into the pins whose setup slack takes no delay cell
foreach entry $delays_left {
  lappend swaps {*}[size_path [lindex $entry 0] min $fix_hold_margin $fix_setup_margin $fix_free_masters]
}
puts "Fix: [llength $swaps] cells sized, [llength $delays] delay cells, [llength $delays_left] hold pins sized"

# legalize the new and sized cells, every other cell locked
set changed [changed_instances $masters]
set locked [lock_unchanged $masters]
detailed_placement
unlock_instances $locked
check_placement -verbose
global_connect

# Destroy the wires of the nets on changed cells and route them again
# along the incremental global route. Every other wire stays.
set nets [instance_nets $changed]
if {[info exists fix_neighbour_margin]} {
  set nets [lsort -unique [concat $nets [neighbour_nets $changed $fix_neighbour_margin]]]
}
set destroyed [destroy_wires $nets]
puts "Fix routing: wires of $destroyed of [llength $nets] touched nets destroyed"
global_route -end_incremental -congestion_report_file $out/reports/5_5_fix_congestion.rpt

# If a pin that the changes left without an access point stops the
# router, route every net again along its guides.
if {[catch {detailed_route -output_drc $out/reports/5_5_fix_drc.rpt -drc_report_iter_step 10 -verbose 1 \
      {*}$detailed_route_options} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  puts "Fix routing stopped on $message, every net is routed again"
  unroute_all
  detailed_route -output_drc $out/reports/5_5_fix_drc.rpt -drc_report_iter_step 10 -verbose 1 \
    {*}$detailed_route_options
}
set markers [require_clean_route $out/reports/5_5_fix_drc.rpt]
check_supply

# Write the database before extraction, which drops the router's patches.
write_db $out/5_5_fix.odb

# time the result on its own extraction
extract_corners $out/5_5_fix.spef
report_stage 5_5_fix
set slacks_after [report_corner_figures 5_5_fix $stage_start]
set late_after [endpoints_below max $fix_setup_margin]
set early_after [endpoints_below min $fix_hold_margin]
set channel [open $out/reports/5_5_fix_figures.txt a]
puts $channel "drc_markers $markers"
close $channel

# write what changed and the slacks around it
set channel [open $out/reports/5_5_fix.txt w]
puts $channel "Fix of $level from $source_db"
puts $channel ""
puts $channel "Cells sized"
foreach swap $swaps {
  puts $channel "  [join $swap {  }]"
}
puts $channel "Delay cells"
foreach entry $delays {
  lassign $entry pin cell hold setup
  puts $channel [format "  %s  %s  hold %.1f ps  setup %.1f ps" [get_full_name $pin] $cell $hold $setup]
}
foreach entry $delays_left {
  lassign $entry pin cell hold setup
  puts $channel [format "  %s  none, sized  hold %.1f ps  setup %.1f ps" [get_full_name $pin] $hold $setup]
}
puts $channel "Nets rerouted: $destroyed"
puts $channel "DRC markers: $markers"
puts $channel ""
puts $channel [format "%-28s %8s %8s" "extracted, ps" before after]
foreach {key label} {setup_wns "setup WNS slow" setup_tns "setup TNS slow" hold_wns "hold WNS fast" hold_tns "hold TNS fast"} {
  puts $channel [format "%-28s %8.1f %8.1f" $label [dict get $slacks_before $key] [dict get $slacks_after $key]]
}
puts $channel [format "%-28s %8d %8d" "setup endpoints < $fix_setup_margin ps" [llength $late_before] [llength $late_after]]
puts $channel [format "%-28s %8d %8d" "hold endpoints < $fix_hold_margin ps" [llength $early_before] [llength $early_after]]
foreach {label list} [list "Setup after" $late_after "Hold after" $early_after] {
  foreach entry $list {
    puts $channel [format "  %s %s %.1f ps" $label [get_full_name [lindex $entry 0]] [lindex $entry 1]]
  }
}
puts $channel "runtime_s [expr {[clock seconds] - $stage_start}]"
close $channel
puts "Fix report written to $out/reports/5_5_fix.txt"
