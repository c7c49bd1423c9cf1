# Stage 7: final views of a routed level

source flow/scripts/common.tcl
source flow/scripts/clock_report.tcl
source flow/scripts/spares.tcl
load_clocked_design
source_hook final_pre
if {[info exists ::env(ECO_EDITS)]} {
  source flow/scripts/eco_edits.tcl
  check_spares final [eco_spares $::env(ECO_EDITS)]
} else {
  check_spares final
}

# Names in the netlist
# A Verilog reader stops where an instance and a net share a name, which
# the database allows.
set nets {}
foreach net [[ord::get_db_block] getNets] {
  dict set nets [$net getName] 1
}
set clashes [lmap inst [[ord::get_db_block] getInsts] {
  if {[dict exists $nets [$inst getName]]} {$inst getName} else continue
}]
if {[llength $clashes]} {
  error "final: instances and nets share the names [lrange $clashes 0 9]"
}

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
