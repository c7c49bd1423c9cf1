# Stage 4: placement, scan stitching and repair

source flow/scripts/common.tcl
source flow/scripts/scan.tcl
source flow/scripts/spares.tcl
load_design
source_hook place_pre

# Placement clusters
# Instances whose names give the same key under the level's cluster_pattern
# are placed together.
set block [ord::get_db_block]
if {[info exists cluster_pattern]} {
  set clusters {}
  foreach inst [$block getInsts] {
    set captures [regexp -inline $cluster_pattern [string map {\\ {}} [$inst getName]]]
    if {[llength $captures]} {
      dict lappend clusters [lrange $captures 1 end] $inst
    }
  }
  dict for {key members} $clusters {
    placement_cluster $members
  }
  puts "place: [dict size $clusters] clusters"
}

# First placement and scan stitching
global_placement -density $place_density
scan_stitch
scan_enable_tree

# Port buffers
# A buffer at the ports gives the level's neighbour a defined drive and load
# at the border. Without it a partition's output register can sit deep
# inside the block and drive its pin through a long wire.
buffer_ports {*}[lmap kind $port_buffers {string cat - $kind}]

# Inputs that buffer_ports leaves out
# It skips ports that the SDC holds constant (scan_en, test_mode), and a
# level may keep its column inputs from it. Each such input gets a buffer
# here unless a hardened block is its only load or a buffer already is. A
# column input gets one buffer at the centre of its samplers, in their band,
# so the spread between them stays a few picoseconds. Both kinds are kept
# from timing repair, which removed the column buffers on their slack.
proc buffer_inputs {} {
  global input_buffer_cell column_buffer_cell column_input_pattern clock_ports
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set port_count 0
  set column_count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || $name in $clock_ports} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {set iterm} else continue
    }]
    set cells [lmap iterm $loads {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} continue
      $master getName
    }]
    if {![llength $cells]} {
      continue
    }
    if {[llength $loads] == 1 && [regexp {__(clk)?buf_[0-9]+$} [lindex $cells 0]]} {
      continue
    }

    if {$column_input_pattern ne "" && [regexp $column_input_pattern $name]} {
      set location [centroid $loads]
      set pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
      set buffer [insert_buffer -buffer_cell $column_buffer_cell -load_pins $pins -location $location \
        -buffer_name column_input -net_name column_input]
      set_dont_touch $buffer
      set group [[lindex $loads 0] getInst]
      set group [$group getGroup]
      if {$group ne "NULL"} {
        $group addInst [$block findInst [get_full_name $buffer]]
      }
      incr column_count
    } else {
      set box [$bterm getBBox]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
      set_dont_touch [insert_buffer -buffer_cell $input_buffer_cell -net $name -location $location \
        -buffer_name input_port -net_name input_port]
      incr port_count
    }
  }
  puts "place: $port_count input buffers at the ports, $column_count beside the samplers"
}
buffer_inputs

# Timing-driven placement of the stitched netlist
global_placement -incremental -timing_driven -density $place_density

# Spares
# They come after the scan chains are stitched, so no chain takes the spare
# flops, and the legalization below places them.
place_spares
estimate_parasitics -placement
repair_static_nets
repair_design
repair_timing -setup
detailed_placement
check_placement
check_spares place
source_hook place_post

# Reports
# Placed timing uses ideal clocks at the slow corner with the 5% derate of
# sign-off on cells and nets.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement

report_design_area
report_cell_usage -verbose > $report_dir/place_cells.rpt
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew capacitance fanout} \
  > $report_dir/place_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 > $report_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt

# Slack by clock
proc clock_slack {clock} {
  with_output_to_variable text {
    report_checks -path_delay max -scenes ss -path_group $clock -format end \
      -group_path_count 1000000 -endpoint_path_count 1
  }
  set worst ""
  set total 0.0
  set count 0
  foreach line [split $text \n] {
    if {[regexp {\s(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> required arrival slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
      incr count
    }
  }
  list $worst $total $count
}

set summary [open $report_dir/place_summary.txt w]
puts $summary [format "%-12s %10s %10s %10s" clock wns_ns tns_ns endpoints]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  lassign [clock_slack $clock] worst total count
  puts $summary [format "%-12s %10s %10.3f %10d" $clock $worst $total $count]
}
with_output_to_variable worst {report_worst_slack -max -digits 3}
with_output_to_variable total {report_tns -max -digits 3}
puts $summary "all groups: [string trim $worst], [string trim $total]"

# Quarter-period crossing
# Every path from a phase 1, 2 or 3 register into a phase 0 register.
set phase0 [all_registers -clock clk_ph0 -cells]
foreach phase {clk_ph1 clk_ph2 clk_ph3} {
  set launch [all_registers -clock $phase -cells]
  if {![llength $launch] || ![llength $phase0]} {
    continue
  }
  report_checks -path_delay max -scenes ss -from $launch -to $phase0 -format end \
    -group_path_count 1000000 -endpoint_path_count 1 > $report_dir/place_crossing_$phase.rpt
  report_checks -path_delay max -scenes ss -from $launch -to $phase0 -group_path_count 3 \
    -fields {slew capacitance} >> $report_dir/place_crossing_$phase.rpt
  with_output_to_variable text {
    report_checks -path_delay max -scenes ss -from $launch -to $phase0 -format end \
      -group_path_count 1000000 -endpoint_path_count 1
  }
  set slacks {}
  foreach line [split $text \n] {
    if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
      lappend slacks $slack
    }
  }
  if {[llength $slacks]} {
    set slacks [lsort -real $slacks]
    puts $summary [format "crossing %s to clk_ph0: %d paths, slack %s to %s ns" \
      $phase [llength $slacks] [lindex $slacks 0] [lindex $slacks end]]
  }
}

# Cells by kind, and utilization
# Utilization counts cells, taps and macros over the core, less the hardened
# partitions and any notch cut from the die.
set kinds {
  macros       {}
  flops        {__s?e?df}
  lockups      {__dlxtn}
  clock_gates  {__s?dlclkp}
  buffers      {__(clk)?buf_|__dlygate|__clkdlybuf}
  inverters    {__(clk)?inv_}
  taps         {__tapvpwrvgnd}
  ties         {__conb}
  logic        {}
}
set counts [dict map {kind pattern} $kinds {expr 0}]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set cell_area 0.0
set partition_area 0.0
set spare_area 0.0
set spare_plan [spare_plan]
set spare_counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[dict exists $spare_plan [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    dict incr spare_counts [lindex [dict get $spare_plan [$inst getName]] 1]
  }
  if {[$master getName] eq $part_cell} {
    set partition_area [expr {$partition_area + $area}]
    dict incr counts macros
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  set kind logic
  dict for {name pattern} $kinds {
    if {$pattern ne "" && [regexp $pattern [$master getName]]} {
      set kind $name
      break
    }
  }
  dict incr counts $kind
}
dict for {kind count} $counts {
  puts $summary [format "cells %-12s %8d" $kind $count]
}
set cell_count [tcl::mathop::+ {*}[dict values $counts]]
puts $summary [format "cells %-12s %8d" total $cell_count]

# Spares by kind, and their share of the cells and the cell area, taps and
# macros included
dict for {kind count} $spare_counts {
  puts $summary [format "spares %-11s %8d" $kind $count]
}
set spare_count [tcl::mathop::+ 0 {*}[dict values $spare_counts]]
puts $summary [format "spares %-11s %8d" total $spare_count]
puts $summary [format "spare share %.2f%% of cells, %.2f%% of cell area (%.0f of %.0f um2)" \
  [expr {100.0 * $spare_count / $cell_count}] [expr {100.0 * $spare_area / $cell_area}] \
  [expr {$spare_area / $units / $units}] [expr {$cell_area / $units / $units}]]

set points [[$block getDieAreaPolygon] getPoints]
set die_polygon_area 0.0
foreach this $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
  lassign $this x0 y0
  lassign $next x1 y1
  set die_polygon_area [expr {$die_polygon_area + double($x0) * $y1 - double($x1) * $y0}]
}
set notch_area [expr {double([$die dx]) * [$die dy] - abs($die_polygon_area) / 2}]
set core_area [expr {double([$core dx]) * [$core dy] - $notch_area - $partition_area}]
puts $summary [format "utilization %.1f%% of %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  [expr {100.0 * $cell_area / $core_area}] [expr {$core_area / $units / $units}] \
  [expr {[$core dx] / double($units)}] [expr {[$core dy] / double($units)}] \
  [expr {[$die dx] / double($units)}] [expr {[$die dy] / double($units)}]]
puts $summary [format "utilization without spares %.1f%%" [expr {100.0 * ($cell_area - $spare_area) / $core_area}]]
close $summary
puts [read [open $report_dir/place_summary.txt]]

save_stage
