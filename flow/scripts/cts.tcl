# Stage 5: clock trees, timing and hold repair

source flow/scripts/common.tcl
source flow/scripts/clock_report.tcl
source flow/scripts/spares.tcl
load_design
source_hook cts_pre

# Trunk helpers
proc sta_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc buffer_input {inst} {
  sta_pin [$inst findITerm A]
}

proc odb_inst {inst} {
  [ord::get_db_block] findInst [get_full_name $inst]
}

# Trunks by query, then the tree builder on the leaf nets alone
source flow/$level/clock.tcl
foreach inst $clock_trunk {
  if {[$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
set_dont_touch [lmap inst $clock_trunk {get_cells [$inst getName]}]

clock_tree_synthesis -clk_nets $clock_leaf_nets \
  -buf_list $clock_tree_cells -root_buf $clock_tree_root -apply_ndr none \
  -max_skew $clock_tree_skew {*}$clock_tree_args
if {[info procs clock_after_tree] ne ""} {
  clock_after_tree
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[info procs clock_balance] ne ""} {
  clock_balance
  detailed_placement
}
source_hook cts_tree

# Port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
add_test_modes
estimate_parasitics -placement
if {[info procs clock_test_balance] ne ""} {
  clock_test_balance
  detailed_placement
  estimate_parasitics -placement
}
report_clock_trees cts

# Setup, then hold at the fast corner with a margin
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
mend_hold -placement
check_placement
source_hook cts_post

estimate_parasitics -placement
report_timing_summary cts
check_spares cts
save_stage
