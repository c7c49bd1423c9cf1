# Skew within each phase over both levels on flat timing

source checks/flat_load.tcl

set limit 0.8
set derate 0.05

set_propagated_clock [all_clocks]
unset_timing_derate

# A register that feeds a generated clock (the clk_buf divider) stands beside
# the muxes on purpose and is no sink of the phase tree.
set dividers {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  foreach source [get_property $clock sources] {
    foreach pin [get_fanin -to $source -startpoints_only -flat] {
      dict set dividers [get_full_name $pin] 1
    }
  }
}

# Shared trunk
# From the PLL pin the tree runs as a single chain of buffers and the test
# mux up to the first net whose loads lead to more than one sink. Every sink
# shares the delay up to that net's driver, so the derate acts only beyond it.
proc leaf_loads {net} {
  set leaves {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property $load is_hierarchical]} {
      lappend leaves {*}[leaf_loads [get_nets [get_full_name $load]]]
    } else {
      lappend leaves $load
    }
  }
  return $leaves
}

proc reaches_sink {pin depth} {
  global dividers
  if {[get_property $pin is_register_clock]} {
    return [expr {![dict exists $dividers [get_full_name $pin]]}]
  }
  if {$depth > 64} {
    return 0
  }
  foreach output [get_pins -quiet -of_objects [get_property $pin instance] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $output]
    if {$net eq ""} {
      continue
    }
    foreach load [leaf_loads $net] {
      if {[reaches_sink $load [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc shared_trunk {clock} {
  set pin [lindex [get_property $clock sources] 0]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set branches [lmap load [leaf_loads $net] {
      if {![reaches_sink $load 0]} continue
      set load
    }]
    if {[llength $branches] != 1 || [get_property [lindex $branches 0] is_register_clock]} {
      break
    }
    set outputs [get_pins -quiet -of_objects [get_property [lindex $branches 0] instance] \
      -filter "direction == output"]
    if {[llength $outputs] != 1} {
      break
    }
    set pin [lindex $outputs 0]
  }
  return $pin
}

set misses {}
check_puts [format "%-8s %6s %8s %8s %8s %8s %8s  %s" phase sinks shared earliest latest skew derated "latest sink"]
foreach phase {0 1 2 3} {
  set clock [get_clocks clk_ph$phase]
  set trunk [shared_trunk $clock]
  set shared [clock_insertion $trunk $clock rise]
  if {$shared eq ""} {
    check_fail "clk_ph$phase has no arrival at [get_full_name $trunk]"
  }

  set earliest ""
  set latest ""
  set count 0
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      if {[dict exists $dividers [get_full_name $pin]]} {
        continue
      }
      set insertion [clock_insertion $pin $clock $edge]
      if {$insertion eq ""} {
        check_fail "clk_ph$phase does not reach [get_full_name $pin]"
      }
      incr count
      if {$earliest eq "" || $insertion < [lindex $earliest 0]} {
        set earliest [list $insertion [get_full_name $pin]]
      }
      if {$latest eq "" || $insertion > [lindex $latest 0]} {
        set latest [list $insertion [get_full_name $pin]]
      }
    }
  }
  if {$count == 0} {
    check_fail "clk_ph$phase reaches no register"
  }

  set low [lindex $earliest 0]
  set high [lindex $latest 0]
  set skew [expr {$high - $low}]
  set derated [expr {$skew + $derate * (($high - $shared) + ($low - $shared))}]
  check_puts [format "%-8s %6d %8.3f %8.3f %8.3f %8.3f %8.3f  %s" clk_ph$phase $count $shared $low $high $skew $derated [lindex $latest 1]]
  check_puts [format "%-8s %6s %8s %8s %8s %8s %8s  earliest %s" "" "" "" "" "" "" "" [lindex $earliest 1]]
  check_puts [format "%-8s %6s %8s %8s %8s %8s %8s  trunk ends at %s" "" "" "" "" "" "" "" [get_full_name $trunk]]
  if {$derated > $limit} {
    lappend misses [format "clk_ph%d %.3f ns" $phase $derated]
  }
}
check_puts "$corner: limit $limit ns, derate $derate on each side beyond the shared trunk"
if {[dict size $dividers]} {
  check_puts "left out as dividers: [join [dict keys $dividers] {, }]"
}

if {[llength $misses]} {
  check_fail "$corner [join $misses {, }]"
}
check_pass
