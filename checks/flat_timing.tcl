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

# Scan enable window
# In test mode scan_en may change from a falling edge of scan_clk up to
# 10 ns after it (interface specification, section Test mode). The
# constraints hold it constant, so its paths are timed here on their own,
# launched anywhere in that window, after the mode's own figures.
set scan_enable_window 10.0
if {$mode ne "func"} {
  set port [get_ports scan_en]
  unset_case_analysis $port
  set_input_delay -max $scan_enable_window -clock clk_scan -clock_fall $port
  set_input_delay -min 0.0 -clock clk_scan -clock_fall $port
  foreach kind {max min} {
    set worst ""
    foreach path [find_timing_paths -from $port -path_delay $kind -group_path_count 1] {
      set value [get_property $path slack]
      if {$worst eq "" || $value < $worst} {
        set worst $value
        set endpoint [get_full_name [get_property $path endpoint]]
      }
    }
    if {$worst eq ""} {
      check_fail "$mode $corner: no timed path from scan_en"
    }
    set label [expr {$kind eq "max" ? "setup" : "hold"}]
    check_puts [format "scan_en  %-14s %s %.3f at %s, launched 0 to %.1f ns after the falling scan_clk edge" \
      $corner $label $worst $endpoint $scan_enable_window]
    if {$worst < 0} {
      lappend misses [format "scan_en %s %.3f ns" $label $worst]
    }
  }
}

if {[llength $misses]} {
  check_fail "$mode $corner [join $misses {, }]"
}
check_pass
