# Bank floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rams [macros_of $ram_master]
set master [[lindex $rams 0] getMaster]
set ram_width [expr {double([$master getWidth]) / $dbu}]
set ram_height [expr {double([$master getHeight]) / $dbu}]

# Size the core for the utilization target. The SRAMs stand in two
# columns in the north part, and the south part below them keeps
# south_part for the request logic and the merge pin span, as the plan's
# floorplan has it. The width follows from the area. Heights are
# multiples of 2.16 um, which holds whole rows (0.27) and M4 tracks
# (0.048); widths of 0.432 um hold whole sites (0.054) and M5 tracks.
set cell_area [instance_area standard]
set ram_area [instance_area macro]
set core_area [expr {($cell_area + $ram_area) / $core_utilization}]
set column_count [expr {([llength $rams] + 1) / 2}]
set column_height [expr {$column_count * [snap_up $ram_height 2.16]}]
set core_height [snap_up [expr {$column_height + $south_part}] 2.16]
set core_width [snap_up [expr {$core_area / $core_height}] 0.432]
puts [format "Core %.3f x %.3f um for %.0f um2 of cells and %.0f um2 of SRAM" $core_width $core_height $cell_area $ram_area]

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Stack the SRAMs down from the north edge. The west column is mirrored
# so that the pins of both columns face the central logic column. Each
# origin lies on the 2.16 um grid, so the pins sit on M4 tracks.
set west_x $core_left
set east_x [expr {$core_left + [snap_down [expr {$core_width - $ram_width}] 0.054]}]
set index 0
foreach ram $rams {
  set column [expr {$index / $column_count}]
  set row [expr {$index % $column_count}]
  set y [expr {$core_margin + [snap_down [expr {$core_height - ($row + 1) * $ram_height}] 2.16]}]
  if {$column == 0} {
    place_macro -macro_name [$ram getName] -location [list $west_x $y] -orientation MY -exact
  } else {
    place_macro -macro_name [$ram getName] -location [list $east_x $y] -orientation R0 -exact
  }
  incr index
}
set column_bottom [expr {$core_margin + [snap_down [expr {$core_height - $column_count * $ram_height}] 2.16]}]

# cut rows around the SRAMs and insert taps as the platform does
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Keep room for the hold buffers at the SRAM inputs, about five an input,
# in a strip beside each pin edge that the placer fills to half at most.
set inputs 0
foreach mterm [$master getMTerms] {
  if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
    incr inputs
  }
}
set buffer [[ord::get_db] findMaster $hold_buffer_master]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
set reserve [expr {$hold_buffers_per_input * $inputs * $buffer_area}]
set strip [expr {$reserve / ($ram_height * 0.5)}]
puts [format "Hold buffer room: %d inputs an SRAM, %.0f um2, strip %.2f um wide" $inputs $reserve $strip]
foreach ram $rams {
  set box [$ram getBBox]
  set bottom [expr {double([$box yMin]) / $dbu}]
  set top [expr {double([$box yMax]) / $dbu}]
  if {[$ram getOrient] eq "MY"} {
    set edge [expr {double([$box xMax]) / $dbu + $macro_halo}]
    create_blockage -region [list $edge $bottom [expr {$edge + $strip}] $top] -max_density 50
  } else {
    set edge [expr {double([$box xMin]) / $dbu - $macro_halo}]
    create_blockage -region [list [expr {$edge - $strip}] $bottom $edge $top] -max_density 50
  }
}

# supply grid
source $pdn_script

# Crossbar, settings, events, scan and clock on the south edge, centred
# on the logic column: settings and requests west of the clock, then the
# responses, events and scan. The M5 straps take their share of the
# tracks, which widens the row.
set south_ports [ports_in_order {cfg_* xb_req_valid xb_req_op xb_req_slot xb_req_lba* xb_req_ppa* xb_req_old_ppa* rst_n clk xb_req_credit xb_req_open xb_rsp_* evt_* scan_en test_mode scan_in* scan_out*}]
set straps [strap_spans M5 x]
set blocked 0.0
foreach span $straps {
  set blocked [expr {$blocked + [lindex $span 1] - [lindex $span 0] + 0.2}]
}
set pitch [expr {2 * 0.048}]
set row_length [expr {[llength $south_ports] * $pitch * $core_width / ($core_width - $blocked)}]
set start [expr {($core_left + $core_right - $row_length) / 2}]
set end [place_port_row $south_ports south M5 $start $straps]
puts [format "South pins: %d from %.2f to %.2f um" [llength $south_ports] $start $end]

# Merge port on the south part of the east edge, on every second M4
# track, in a span that no SRAM covers.
set merge_ports [ports_in_order {mg_full_* mg_read_* mg_retire_* mg_row_valid mg_row_last mg_row_empty mg_row_run* mg_row_data*}]
set span [expr {[llength $merge_ports] * $pitch}]
set start [expr {$core_bottom + ($column_bottom - $macro_halo - $core_bottom - $span) / 2}]
set end [place_port_row $merge_ports east M4 $start]
puts [format "Merge pins: %d on the east edge from %.2f to %.2f um" [llength $merge_ports] $start $end]
