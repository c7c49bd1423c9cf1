# Phase matching at every column on flat timing

source checks/flat_load.tcl

set limit 0.4
set quadrature_error 0.08
set derate 0.05
set columns_per_part 128

# Insertion delays are compared without the SDC's derate, which the sum below
# adds on both trees as the phase budget counts it.
set_propagated_clock [all_clocks]
unset_timing_derate

# Sampler clock pins by column and phase
set arrival {}
foreach phase {0 1 2 3} {
  set clock [get_clocks clk_ph$phase]
  foreach pin [get_pins -hierarchical *.u_col.sample$phase*/CLK] {
    set name [get_full_name $pin]
    if {![regexp {^u_part(\d)/g_col\[(\d+)\]\.u_col\.sample\d} $name -> part local]} {
      check_fail "sampler $name not understood"
    }
    set insertion [clock_insertion $pin $clock rise]
    if {$insertion eq ""} {
      check_fail "clk_ph$phase does not reach $name"
    }
    dict set arrival [expr {$part * $columns_per_part + $local}] $phase $insertion
  }
}
set column_count [dict size $arrival]
if {$column_count != 4 * $columns_per_part} {
  check_fail "found samplers of $column_count columns, not [expr {4 * $columns_per_part}]"
}
dict for {column phases} $arrival {
  if {[dict size $phases] != 4} {
    check_fail "column $column has samplers of phases [dict keys $phases] only"
  }
}

# Worst column of each phase
set misses {}
check_puts [format "%-6s %-8s %8s %8s %8s %8s" phase column a_K a_0 mismatch sum]
foreach phase {1 2 3} {
  set worst_sum -1
  foreach column [lsort -integer [dict keys $arrival]] {
    set a_k [dict get $arrival $column $phase]
    set a_0 [dict get $arrival $column 0]
    set sum [expr {abs($a_k - $a_0) + $derate * ($a_k + $a_0) + $quadrature_error}]
    if {$sum > $worst_sum} {
      set worst_sum $sum
      set worst [list $column $a_k $a_0]
    }
    if {$sum > $limit} {
      dict incr over $phase
    }
  }
  lassign $worst column a_k a_0
  check_puts [format "%-6s %-8d %8.3f %8.3f %8.3f %8.3f" clk_ph$phase $column $a_k $a_0 [expr {$a_k - $a_0}] $worst_sum]
  if {$worst_sum > $limit} {
    lappend misses [format "clk_ph%d %.3f ns at column %d (%d columns over)" $phase $worst_sum $column [dict get $over $phase]]
  }
}
check_puts "$corner: limit $limit ns on |a_K - a_0| + $derate (a_K + a_0) + $quadrature_error ns"

if {[llength $misses]} {
  check_fail "$corner [join $misses {, }]"
}
check_pass
