# Stage 7: final views of a routed level

source flow/scripts/common.tcl
source flow/scripts/clock_report.tcl
source flow/scripts/spares.tcl
load_clocked_design
source_hook final_pre
check_spares final

set result $::env(RESULT)
write_db $result.odb
write_def $result.def
write_verilog -remove_cells $physical_cells $result.v
write_sdc $result.sdc

add_test_modes
extract_corners $result

report_clock_trees final
report_timing_summary final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
