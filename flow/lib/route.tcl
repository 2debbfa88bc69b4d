# Routing procedures

# Route globally and stop on any overflow. The failed route is kept as
# NAME_overflow.odb beside the stage's database, for a look at the
# congestion markers.
proc global_route_clean {out name} {
  # drop an earlier run's report, which the router leaves alone when it
  # finds no overflow
  file delete -force $out/reports/${name}_congestion.rpt
  if {[catch {global_route -congestion_report_file $out/reports/${name}_congestion.rpt -verbose} message]} {
    write_db $out/${name}_overflow.odb
    error "global route of $name overflows, markers in $out/reports/${name}_congestion.rpt: $message"
  }
  puts "Global route of $name without overflow"
}

# return the worst setup slack and total at the slow corner and the worst
# hold slack at the fast one, in ps
proc corner_slacks {} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  return [dict create \
    setup_wns [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
    hold_wns [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
    hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
}

# Add the corner slacks, the utilization and the runtime to the figures
# that report_stage wrote. Fill and decap cells do not count as cells.
proc report_corner_figures {stage start} {
  global out
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set core [$block getCoreArea]
  set utilization [expr {$area / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]

  set slacks [corner_slacks]
  set channel [open $out/reports/${stage}_figures.txt a]
  puts $channel [format "setup_wns_slow_ps %.1f" [dict get $slacks setup_wns]]
  puts $channel [format "setup_tns_slow_ps %.1f" [dict get $slacks setup_tns]]
  puts $channel [format "hold_wns_fast_ps %.1f" [dict get $slacks hold_wns]]
  puts $channel [format "hold_tns_fast_ps %.1f" [dict get $slacks hold_tns]]
  puts $channel [format "utilization %.4f" $utilization]
  puts $channel "runtime_s [expr {[clock seconds] - $start}]"
  close $channel
  puts [format "%s: slow setup WNS %.1f ps, TNS %.1f ps, fast hold WNS %.1f ps, utilization %.1f%%" $stage \
    [dict get $slacks setup_wns] [dict get $slacks setup_tns] [dict get $slacks hold_wns] [expr {100 * $utilization}]]
  return $slacks
}

# return the count of markers in a detailed router's report
proc count_drc_markers {file} {
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}
