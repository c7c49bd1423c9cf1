# Flat setup and hold slack of both levels at one mode and corner

source checks/flat_load.tcl

set setup_wns [expr {[sta::worst_slack_cmd max] * 1e9}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e9}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e9}]
set endpoints [llength [sta::endpoints]]
if {$endpoints == 0} {
  check_fail "$mode $corner: no timed endpoint"
}

# Worst paths for the log
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
if {$setup_wns < 0} {
  report_checks -path_delay max -fields {slew cap input_pin} -digits 3
}
if {$hold_wns < 0} {
  report_checks -path_delay min -fields {slew cap input_pin} -digits 3
}

check_puts [format "%-8s %-14s %10s %10s %10s %10s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
check_puts [format "%-8s %-14s %10.3f %10.3f %10.3f %10.3f" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]

set misses [timing_misses $setup_wns $hold_wns]
if {[llength $misses]} {
  check_fail "$mode $corner [join $misses {, }]"
}
check_pass
