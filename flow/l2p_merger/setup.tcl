# Merger settings

source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/lib/place.tcl
source flow/lib/reports.tcl

set design l2p_merger
set ram_master fakeram_256x128
set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)

# inputs that a run may replace
set func_sdc constraints/l2p_merger.func.sdc
if {[info exists ::env(FUNC_SDC)]} {
  set func_sdc $::env(FUNC_SDC)
}
set scan_shift_sdc constraints/l2p_merger.scan_shift.sdc
if {[info exists ::env(SCAN_SHIFT_SDC)]} {
  set scan_shift_sdc $::env(SCAN_SHIFT_SDC)
}
set floorplan_script flow/l2p_merger/floorplan.tcl
if {[info exists ::env(FLOORPLAN_TCL)]} {
  set floorplan_script $::env(FLOORPLAN_TCL)
}
set pdn_script flow/l2p_merger/pdn.tcl
if {[info exists ::env(PDN_TCL)]} {
  set pdn_script $::env(PDN_TCL)
}

# floorplan
set core_utilization 0.54
set core_margin 2.16
set die_height 285.0
set hold_buffers_per_input 5
set hold_buffer_master BUFx2_ASAP7_75t_R
set macro_halo 2.0

# scan
set scan_edge west
set scan_chains 12

# placement
# Below 0.62 the placer spreads the logic beside the pin column more
# evenly; at 0.55 the placement's route estimate has M3 at 49% (run
# merger-13 B), where 0.62 left full-width cuts at 86%.
set place_density 0.55
set tree_threshold 200
set tree_fanout 24
set tree_branches 8
set tree_buffer BUFx12f_ASAP7_75t_R
