# Synthesis of one level at the slow corner

set design     $::env(DESIGN)
set netlist    $::env(SYNTH_NETLIST)
set report_dir $::env(SYNTH_REPORTS)

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The kit's library comes first, since the first file sets the units.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)

# Wire estimates from the technology instead of a wire load model
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)

# Registers pair by name with the RTL for the sign-off's structural check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# Design
set rtl_options [list -top $design]
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}

# Hardened blocks are read from their RTL for their ports and parameters
# only, and their timing comes from their own Liberty view.
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_SOURCES)

# Modules kept apart give their instance path to every cell inside, so the
# layout scripts find all cells of a column by name.
if {$::env(SYNTH_KEEP) ne ""} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP)
}
link_design

# The SDC sources the sign-off helper for its port budgets.
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# The inner stages guide the equivalence checker and leave the netlist as it is.
synthesize -stages $::env(SYNTH_STAGES)

# Results
write_netlist -flat -paths $netlist
report_cell_usage -flat > $report_dir/cells.rpt
report_design_area > $report_dir/area.rpt
report_checks -path_count 20 > $report_dir/timing.rpt
report_wns > $report_dir/wns.rpt
report_tns >> $report_dir/wns.rpt
report_results > $report_dir/results.rpt
