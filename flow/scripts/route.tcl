# Stage 6: global route, antenna repair, detailed route and fill

source flow/scripts/common.tcl
source flow/scripts/clock_report.tcl
source flow/scripts/spares.tcl
load_clocked_design
add_test_modes
source_hook route_pre

set_routing_layers -signal $signal_layers -clock $clock_layers

foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose

# Repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -global_routing
mend_hold -global_routing
global_route -end_incremental
estimate_parasitics -global_routing
report_timing_summary grt

# Antennas
# The margin keeps each net clear of the limit after detailed routing moves
# its wires.
repair_antennas $diode_cell -ratio_margin $antenna_margin
detailed_placement
check_placement
check_antennas -report_file $report_dir/grt_antennas.rpt
source_hook grt_post
write_db $::env(RESULT)_grt.odb

# Detailed route
detailed_route -output_drc $report_dir/route_drc_passes.rpt -verbose 1 {*}$detailed_route_args
mend_antennas route
source_hook route_post

# Filler and supply pins
filler_placement $fill_cells
global_connect
check_placement
report_route_checks route
check_spares route
save_stage

# Routed timing on extracted parasitics, and the netlist that goes with them
write_verilog -remove_cells $physical_cells $report_dir/route.v
extract_corners $report_dir/route
report_timing_summary route
