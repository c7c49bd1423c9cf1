# Stage 2: floorplan and scan swap

source flow/scripts/common.tcl
source flow/scripts/scan.tcl
load_design
source_hook floorplan_pre

source flow/$level/floorplan.tcl

set block [ord::get_db_block]
if {[llength [$block getTrackGrids]] == 0} {
  make_tracks
}
set_routing_layers -signal $signal_layers -clock $clock_layers

scan_swap
source_hook floorplan_post

report_design_area
save_stage
