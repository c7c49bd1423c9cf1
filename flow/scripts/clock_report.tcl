# Clock tree and timing reports of the stages after the tree

# Latency of a rising edge at a pin, midway between early and late, so the
# derates cancel. Empty where the clock does not arrive rising.
proc clock_latency {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late]} {
      set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
      return [list $clock [expr {($early + $late) / 2.0 - $rise}]]
    }
  }
  return {}
}

proc statistics {values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [lindex $values 0] $mean [lindex $values end] [llength $values]
}

# Register clock pins of each clock, with their latency at one corner
proc register_latencies {scene} {
  set found {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    set latency [clock_latency $pin $scene]
    if {[llength $latency]} {
      dict lappend found [lindex $latency 0] [list [get_full_name $pin] [lindex $latency 1]]
    }
  }
  return $found
}

# Highest slew at the clock pins of registers and gates, in one scene. A
# partition's clock pin is a macro pin, whose slew the partition's own
# report covers.
proc clock_pin_slew {scene} {
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    with_output_to_variable text {report_slews -scene $scene $pin}
    foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
      if {$value > $worst} {
        set worst $value
        set worst_pin [get_full_name $pin]
      }
    }
  }
  list $worst $worst_pin
}

proc report_clock_trees {stage} {
  global report_dir level
  set channel [open $report_dir/${stage}_clock.txt w]
  foreach scene {ss ff} {
    set latencies [register_latencies $scene]
    set ::clock_latencies($scene) $latencies
    puts $channel "Register clock latency at $scene (ns)"
    puts $channel [format "%-16s %8s %8s %8s %8s %8s" clock min mean max skew registers]
    foreach clock [lsort [dict keys $latencies]] {
      lassign [statistics [lmap item [dict get $latencies $clock] {lindex $item 1}]] low mean high count
      puts $channel [format "%-16s %8.3f %8.3f %8.3f %8.3f %8d" $clock $low $mean $high [expr {$high - $low}] $count]
    }
    puts $channel ""
  }
  if {[info procs report_level_clock] ne ""} {
    report_level_clock $channel
  }
  puts $channel "Highest clock pin slew (ns)"
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    lassign [clock_pin_slew $scene] slew pin
    puts $channel [format "%-16s %8.3f  %s" $scene $slew $pin]
  }
  close $channel
  puts [read [open $report_dir/${stage}_clock.txt]]
}

# Slack by clock at the slow corner, hold at the fast corner, and every path
# from a phase 1, 2 or 3 register into a phase 0 register
proc end_slacks {args} {
  with_output_to_variable text {
    report_checks {*}$args -format end -group_path_count 1000000 -endpoint_path_count 1
  }
  set slacks {}
  foreach line [split $text \n] {
    if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
      lappend slacks $slack
    }
  }
  return $slacks
}

proc report_timing_summary {stage} {
  global report_dir
  report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew capacitance fanout} \
    > $report_dir/${stage}_setup.rpt
  report_checks -path_delay min -scenes ff -group_path_count 20 > $report_dir/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.rpt

  set channel [open $report_dir/${stage}_summary.txt w]
  puts $channel [format "%-16s %10s %10s %10s %10s %10s" clock setup_wns setup_tns hold_wns hold_tns endpoints]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set row [list $clock]
    foreach {delay scene} {max ss min ff} {
      set slacks [end_slacks -path_delay $delay -scenes $scene -path_group $clock]
      if {[llength $slacks]} {
        set slacks [lsort -real $slacks]
        set total [tcl::mathop::+ 0.0 {*}[lmap slack $slacks {expr {min($slack, 0.0)}}]]
        lappend row [lindex $slacks 0] [format %.3f $total]
      } else {
        lappend row - -
      }
    }
    lappend row [llength $slacks]
    puts $channel [format "%-16s %10s %10s %10s %10s %10s" {*}$row]
  }
  # Every path group counts here, the bounded paths of the ports and
  # crossings and the reset recovery checks too.
  foreach {delay scene check} {max ss setup min ff hold} {
    set slacks [lsort -real [end_slacks -path_delay $delay -scenes $scene]]
    set total [tcl::mathop::+ 0.0 {*}[lmap slack $slacks {expr {min($slack, 0.0)}}]]
    puts $channel [format "%s at %s: worst slack %s ns, total negative slack %.3f ns" $check $scene [lindex $slacks 0] $total]
  }
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    if {[regexp {^(\w+)_(ss|ff)$} $scene -> mode corner]} {
      set slacks [lsort -real [end_slacks -path_delay min -scenes $scene]]
      set worst [expr {[llength $slacks] ? [lindex $slacks 0] : "-"}]
      puts $channel "hold in $mode at $corner: worst slack $worst ns"
    }
  }

  set phase0 [all_registers -clock clk_ph0 -cells]
  foreach phase {clk_ph1 clk_ph2 clk_ph3} {
    if {![llength [get_clocks -quiet $phase]]} {
      continue
    }
    set launch [all_registers -clock $phase -cells]
    if {![llength $launch] || ![llength $phase0]} {
      continue
    }
    set slacks [lsort -real [end_slacks -path_delay max -scenes ss -from $launch -to $phase0]]
    report_checks -path_delay max -scenes ss -from $launch -to $phase0 -group_path_count 3 \
      -fields {slew capacitance} > $report_dir/${stage}_crossing_$phase.rpt
    if {[llength $slacks]} {
      puts $channel [format "crossing %s to clk_ph0 at ss: %d paths, slack %s to %s ns" \
        $phase [llength $slacks] [lindex $slacks 0] [lindex $slacks end]]
    }
  }

  with_output_to_variable text {report_design_area}
  puts $channel [string trim $text]
  close $channel
  puts [read [open $report_dir/${stage}_summary.txt]]
}

# Hold misses that repair leaves get delay cells at their data pin, one a
# round. The scan link behind the clock divider is one: the divider output
# is a clock net, which repair leaves alone.
proc mend_hold {estimate} {
  global hold_delay_cell
  for {set round 0} {$round < 8} {incr round} {
    with_output_to_variable text {
      report_checks -path_delay min -scenes ff -format end -group_path_count 1000 -endpoint_path_count 1
    }
    set pins {}
    foreach line [split $text \n] {
      if {[regexp {^(\S+/\S+)\s.*\s(-[0-9.]+) \(VIOLATED\)$} $line -> name slack]} {
        lappend pins [get_pins [string map {[ \\[ ] \\]} $name]]
      }
    }
    if {![llength $pins]} {
      return
    }
    puts "hold: [llength $pins] ends get a delay cell"
    foreach pin $pins {
      insert_buffer -buffer_cell $hold_delay_cell -load_pins [list $pin] -buffer_name hold_delay -net_name hold_delay
    }
    detailed_placement
    estimate_parasitics $estimate
  }
}

# Extracted parasitics of every corner, written beside a prefix and read
# back. The slow corner takes the kit's max rules, the fast one its min rules.
# The router's own extractor gave nets 0.67 to 1.35 times the capacitance
# that sign-off's OpenROAD extracts from the same DEF, so the ECO round missed
# slew faults that sign-off found. OpenROAD therefore extracts the DEF here,
# one corner to a process.
proc extract_corners {prefix} {
  global corners rcx_dir extraction_rules tech_lef cell_lef macro_lefs
  write_def $prefix.def
  set commands {}
  foreach {corner name} $corners {
    set rules $rcx_dir/rules.openrcx.sky130A.[dict get $extraction_rules $corner].calibre
    lappend commands [format {EXTRACT_DEF=%s EXTRACT_RULES=%s EXTRACT_SPEF=%s EXTRACT_LEFS='%s' openroad -exit -no_splash -threads 1 flow/scripts/extract.tcl > %s 2>&1 || echo "extraction of %s failed"} \
      $prefix.def $rules $prefix.$name.spef [concat $tech_lef $cell_lef $macro_lefs] $prefix.$name.extract.log $name]
  }
  set failed [exec sh -c "[join [lmap command $commands {format {(%s) &} $command}] { }] wait"]
  if {$failed ne ""} {
    error "$failed, see $prefix.*.extract.log"
  }
  foreach {corner name} $corners {
    read_spef -corner $corner $prefix.$name.spef
  }
}

# Rerouted long nets can break the antenna rules again, so repair and
# detailed routing repeat while faults are left, three times at most.
proc mend_antennas {stage} {
  global diode_cell antenna_margin report_dir
  for {set round 0} {$round < 3} {incr round} {
    if {[check_antennas] == 0} {
      return
    }
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $report_dir/${stage}_drc_passes.rpt -verbose 1
  }
}

# Router markers and antenna faults left on the routed database
proc report_route_checks {stage} {
  global report_dir
  set antennas [check_antennas -report_file $report_dir/${stage}_antennas.rpt]
  detailed_route -check_only -output_drc $report_dir/${stage}_drc.rpt
  set channel [open $report_dir/${stage}_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  set channel [open $report_dir/${stage}_checks.txt w]
  puts $channel "router violations: $markers"
  puts $channel "antenna violations: $antennas"
  close $channel
  puts "route: $markers router violations, $antennas antenna violations"
}

if {[file exists flow/$level/report.tcl]} {
  source flow/$level/report.tcl
}
