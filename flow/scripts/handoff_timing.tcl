# Flat setup and hold reports of both levels at one mode and corner

source checks/flat_load.tcl

set result $::env(HANDOFF_RESULT)
set endpoints [llength [sta::endpoints]]
if {$endpoints == 0} {
  check_fail "$mode $corner: no timed endpoint"
}

# Reports of the worst paths
set report_args {-group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded
  -fields {slew cap input_pin fanout} -digits 3}
report_checks -path_delay max {*}$report_args > $result.setup.rpt
report_checks -path_delay min {*}$report_args > $result.hold.rpt
foreach report [list $result.setup.rpt $result.hold.rpt] {
  if {![file size $report]} {
    check_fail "$report is empty"
  }
}

# Result lines
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e9}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e9}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e9}]
check_puts [format "%-8s %-14s %10s %10s %10s %10s %9s" mode corner "setup WNS" "setup TNS" \
  "hold WNS" "hold TNS" endpoints]
check_puts [format "%-8s %-14s %10.3f %10.3f %10.3f %10.3f %9d" $mode $corner $setup_wns $setup_tns \
  $hold_wns $hold_tns $endpoints]

foreach {side check} {max setup min hold} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    check_fail "$mode $corner: no $check path"
  }
  check_puts [format "worst %-5s %8.3f %s %s -> %s" $check [expr {[$worst slack] * 1e9}] \
    [$worst path_group_name] [get_full_name [$worst startpoint]] [get_full_name [$worst pin]]]
}

set misses [timing_misses $setup_wns $hold_wns]
if {[llength $misses]} {
  check_puts "FAIL $mode $corner [join $misses {, }]"
} else {
  check_puts PASS
}
