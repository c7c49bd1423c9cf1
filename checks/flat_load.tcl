# Flat timing session of both levels at one corner and mode

# Lines of the result table go to the log and to CHECK_RESULT.
set check_result ""
if {[info exists ::env(CHECK_RESULT)] && $::env(CHECK_RESULT) ne ""} {
  set check_result [open $::env(CHECK_RESULT) w]
}

proc check_puts {line} {
  puts $line
  if {$::check_result ne ""} {
    puts $::check_result $line
    flush $::check_result
  }
}

proc check_fail {reason} {
  check_puts "FAIL $reason"
  exit 1
}

proc check_pass {} {
  check_puts PASS
  exit 0
}

proc check_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    check_fail "$name is not set"
  }
  return $::env($name)
}

proc check_file {name} {
  set path [check_env $name]
  if {![file readable $path]} {
    check_fail "$name: $path is missing"
  }
  return $path
}

# Insertion delay of a clock at a pin in ns, for the given edge at the pin,
# measured from the clock's own source edge. Empty where the clock does not
# arrive at that edge.
proc clock_insertion {pin clock edge {side max}} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  set name [get_name $clock]
  if {![regexp " $name (\\^|v) \\(clock prop" [$path tag] -> source_mark]} {
    return ""
  }
  set source_edge [lindex [$clock waveform] [expr {$source_mark eq "^" ? 0 : 1}]]
  return [expr {([$path arrival] - $source_edge) * 1e9}]
}

# Setup and hold misses of a session, as the lines that report them
proc timing_misses {setup_wns hold_wns} {
  set misses {}
  if {$setup_wns < 0} {
    lappend misses [format "setup %.3f ns" $setup_wns]
  }
  if {$hold_wns < 0} {
    lappend misses [format "hold %.3f ns" $hold_wns]
  }
  return $misses
}

set corner [check_env CHECK_CORNER]
set mode [check_env CHECK_MODE]
set part_netlist [check_file PART_NETLIST]
set top_netlist [check_file TOP_NETLIST]
if {![info exists check_parasitics]} {
  set check_parasitics 1
}
if {$check_parasitics} {
  set part_spef [check_file PART_SPEF]
  set top_spef [check_file TOP_SPEF]
}
set tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]

# Libraries of the corner
# The SRAM has a typical view only, which serves every corner, and the SDC
# derates it.
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set libraries [list $kit_lib \
  [check_env VIEWS_DIR]/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
  views/pll/pll_4ph_$corner.lib]
foreach library $libraries {
  if {![file readable $library]} {
    check_fail "library $library is missing"
  }
  read_liberty $library
}

# Both netlists, linked at the top
read_verilog $part_netlist
read_verilog $top_netlist
link_design cadc_top

set partitions [get_cells -filter "ref_name == cadc_part" *]
if {[llength $partitions] != 4} {
  check_fail "the top holds [llength $partitions] partitions, not 4"
}

# Parasitics
# A load that the SDC sets after the SPEF is read is only timed once the SPEF
# is read again, so both are read before and after the SDC.
proc read_parasitics {} {
  global partitions part_spef top_spef
  foreach instance $partitions {
    read_spef -path [get_full_name $instance] $part_spef
  }
  read_spef $top_spef
}
if {$check_parasitics} {
  read_parasitics
}

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built $tree_built
read_sdc constraints/cadc_top.sdc
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {!$check_parasitics} {
  return
}
read_parasitics

# Every net that drives a load must carry parasitics. Drivers without a load
# and tie cells carry no timing and are left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\s*\n(.*)Found (\d+) partially unannotated drivers} \
        $annotation -> count listed partial]} {
  check_fail "parasitic annotation report not understood"
}
set unannotated {}
foreach name [regexp -all -inline {\S+} $listed] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    check_fail "unannotated driver $name not found"
  }
  if {[string match *__conb_* [get_property [get_property $pin instance] ref_name]]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads]} {
    lappend unannotated $name
  }
}
check_puts "$corner $mode: [llength $unannotated] unannotated drivers with loads, $partial partially annotated"
if {[llength $unannotated] || $partial} {
  check_fail "nets without parasitics, for example [lindex $unannotated 0]"
}
