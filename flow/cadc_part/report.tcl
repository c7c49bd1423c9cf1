# Partition clock figures by column

# Phase mismatch against phase 0 at each column, and how late the retiming
# registers are clocked after the phase 0 sampler. Latencies count from the
# partition's clock pins.
proc report_level_clock {channel} {
  foreach scene {ss ff} {
    array unset latency
    foreach {clock items} $::clock_latencies($scene) {
      foreach item $items {
        lassign $item pin value
        if {[regexp {^g_col\[(\d+)\]\.u_col\.(sample|retime)(\d)\$} $pin -> column kind index]} {
          set latency($column,$kind$index) $value
        }
      }
    }
    set columns [llength [array names latency *,sample0]]
    puts $channel "Phase mismatch at $scene, by group of 16 columns (ns)"
    puts $channel [format "%-10s %10s %10s %10s %12s %12s" columns ph1-ph0 ph2-ph0 ph3-ph0 worst_sum retime_late]
    for {set first 0} {$first < $columns} {incr first 16} {
      set row [list "$first-[expr {$first + 15}]"]
      set worst_sum 0.0
      set late {}
      foreach phase {1 2 3} {
        set worst 0.0
        for {set column $first} {$column < $first + 16} {incr column} {
          set a0 $latency($column,sample0)
          set ak $latency($column,sample$phase)
          set worst [expr {max($worst, abs($ak - $a0))}]
          set worst_sum [expr {max($worst_sum, abs($ak - $a0) + 0.05 * ($ak + $a0) + 0.08)}]
        }
        lappend row [format %.3f $worst]
      }
      for {set column $first} {$column < $first + 16} {incr column} {
        foreach index {0 1 2 3} {
          lappend late [expr {$latency($column,retime$index) - $latency($column,sample0)}]
        }
      }
      set late [lsort -real $late]
      lappend row [format %.3f $worst_sum] [format "%.3f..%.3f" [lindex $late 0] [lindex $late end]]
      puts $channel [format "%-10s %10s %10s %10s %12s %12s" {*}$row]
    }
    puts $channel ""
  }
}
