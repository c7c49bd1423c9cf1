# Partition abstract: its LEF, or the timing view of one corner

source flow/scripts/common.tcl
load_design
estimate_parasitics -placement

if {$::env(ABSTRACT) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULT).lef
} else {
  set name [file tail $::env(RESULT)]
  write_timing_model -corner [lindex [dict keys $corners] 0] -library_name $name \
    -cell_name $level $::env(RESULT).lib
}
