# Merger floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rams [macros_of $ram_master]
set master [[lindex $rams 0] getMaster]
set ram_width [expr {double([$master getWidth]) / $dbu}]
set ram_height [expr {double([$master getHeight]) / $dbu}]

# Size the core for the utilization target. The merger stands beside the
# DRAM pins over the full height of the top's core, as the plan's
# floorplan has it, so the height is fixed and the width follows from
# the area. Heights are multiples of 2.16 um (rows and M4 tracks), widths
# of 0.432 um (sites and M5 tracks).
set cell_area [instance_area standard]
set ram_area [instance_area macro]
set core_area [expr {($cell_area + $ram_area) / $core_utilization}]
set core_height [snap_down [expr {$die_height - 2 * $core_margin}] 2.16]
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

# The staging SRAMs stand in the north-east and south-east corners with
# their pins (the LEF's west edge) toward the logic. The pins lie in the
# lower part of the LEF, so the south SRAM is mirrored about x to bring
# them toward the middle too. The east edge between the SRAMs takes the
# DRAM port. The north origin lies on the 2.16 um grid, so its pins sit on
# M4 tracks. Mirroring moves the pins by the SRAM's height, which is not a
# multiple of 2.16 um, so the south SRAM stands four rows (1.08 um) above
# the core's edge to bring its pins back onto the tracks; on the grid
# itself the router met 267 pins off its track pattern (DRT-0418).
set ram_x [expr {$core_left + [snap_down [expr {$core_width - $ram_width}] 0.054]}]
set ram_y [list [expr {$core_margin + [snap_down [expr {$core_height - $ram_height}] 2.16]}] [expr {$core_bottom + 1.08}]]
foreach ram $rams y $ram_y orientation {R0 MX} {
  place_macro -macro_name [$ram getName] -location [list $ram_x $y] -orientation $orientation -exact
}

# cut rows around the SRAMs and insert taps as the platform does
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Keep room for the hold buffers at the SRAM inputs, about five an input,
# in a strip beside the pin edge that the placer fills to half at most.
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
set pin_edge [expr {$ram_x - $macro_halo}]
foreach ram $rams {
  set box [$ram getBBox]
  create_blockage -region [list [expr {$pin_edge - $strip}] [expr {double([$box yMin]) / $dbu}] $pin_edge [expr {double([$box yMax]) / $dbu}]] -max_density 50
}

# supply grid
source $pdn_script

# West edge, from south to north: the rows of banks 2 and 3, the front
# end, settings, events, scan and clock, then the rows of banks 1 and 0.
# Banks 2 and 3 are mirrored about x at the top, so their groups run in
# reverse and each east bank's group lines up with its own merge span.
proc bank_ports {bank} {
  set patterns {}
  foreach pattern {full_* read_* retire_* row_valid row_last row_empty row_run* row_data*} {
    lappend patterns bank${bank}_$pattern
  }
  return [ports_in_order $patterns]
}
set centre_ports [ports_in_order {miss_req_* miss_rsp_* cfg_* evt_* rst_n tracker_rst_n clk scan_en test_mode scan_in* scan_out*}]
#
# The east banks' rows cross a channel of at most 10 um from their own
# merge pins, at the banks' two-track pitch, so their groups keep that
# pitch. The west banks' rows cross an east bank on M6, the only
# horizontal layer over it. The global router counts about 4.5 M6 tracks
# in each 0.57 um of height there. At the banks' two-track M4 pitch
# (0.096 um) a group puts about six of its 286 wires into that height, and
# the top's global route overflowed on M6 over the east banks (runs top-9
# and top-10); at a four-track pitch three wires still overflowed where a
# strap took a track (run top-12 placement estimate). Their groups
# therefore take a six-track pitch (0.288 um), two wires in that height.
set pitch [expr {2 * 0.048}]
set wide_pitch [expr {6 * 0.048}]
set south_wide [lreverse [bank_ports 2]]
set middle [concat [lreverse [bank_ports 3]] $centre_ports [bank_ports 1]]
set north_wide [bank_ports 0]
set west_ports [concat $south_wide $middle $north_wide]
set middle_start [expr {($core_bottom + $core_top) / 2 - ([llength [bank_ports 3]] + [llength $centre_ports] / 2.0) * $pitch}]
# one port at a time from start, at the given pitch; returns the next
# free position
proc place_wide_row {ports start pitch} {
  set position $start
  foreach port $ports {
    set next [place_port_row [list $port] west M4 $position]
    set position [expr {$next - 2 * 0.048 + $pitch - 0.001}]
  }
  return $position
}
set south_start [expr {$middle_start - [llength $south_wide] * $wide_pitch - $pitch}]
set end [place_wide_row $south_wide $south_start $wide_pitch]
if {$end > $middle_start} {
  error "the south wide group runs into the middle group at $middle_start"
}
set next [place_port_row $middle west M4 $middle_start]
place_wide_row $north_wide [expr {$next + $pitch}] $wide_pitch

# DRAM port on the east edge between the SRAMs, read channels south of
# the write channels
set east_ports [ports_in_order {dram_r* dram_ar* dram_aw* dram_b* dram_w*}]
set start [expr {($core_bottom + $core_top - [llength $east_ports] * $pitch) / 2}]
place_port_row $east_ports east M4 $start
puts [format "Pins: %d on the west edge, %d on the east edge" [llength $west_ports] [llength $east_ports]]
