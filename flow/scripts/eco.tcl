# Stage 7: ECO round on the routed database for the last setup, hold and slew misses

source flow/scripts/common.tcl
source flow/scripts/clock_report.tcl
source flow/scripts/spares.tcl
load_clocked_design
add_test_modes
source_hook eco_pre

# Setup misses at the slow corner, hold misses at the fast corner of every
# mode, and slew and load misses
proc misses {} {
  set setup [llength [lmap slack [end_slacks -path_delay max -scenes ss] {if {$slack < 0} {set slack} continue}]]
  set hold 0
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    if {[regexp {^(\w+_)?ff$} $scene]} {
      incr hold [llength [lmap slack [end_slacks -path_delay min -scenes $scene] {if {$slack < 0} {set slack} continue}]]
    }
  }
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set electrical [regexp -all -line {\(VIOLATED\)$} $text]
  list $setup $hold $electrical
}

extract_corners $report_dir/eco
lassign [misses] setup hold electrical
puts "eco: before, $setup setup, $hold hold and $electrical slew or load misses"

# Clock nets are left to the tree builder and repair_design does not touch
# them, so the driver of a clock net over the slew limit is made a size 16
# buffer here. Data drivers that repair left over the limit get the same.
proc upsize_slew_drivers {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  with_output_to_variable text {report_check_types -max_slew -violators}
  set resized {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      continue
    }
    set net NULL
    set driver NULL
    set cut [string last / $name]
    if {$cut < 0} {
      set bterm [$block findBTerm $name]
      if {$bterm ne "NULL"} {
        set net [$bterm getNet]
      }
    } else {
      set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
        if {$iterm ne "NULL" && [$iterm isOutputSignal]} {
          set driver $inst
        } elseif {$iterm ne "NULL"} {
          set net [$iterm getNet]
        }
      }
    }
    if {$driver eq "NULL" && $net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
    }
    if {$driver eq "NULL" || [dict exists $resized [$driver getName]]} {
      continue
    }
    if {[regexp {^(sky130_fd_sc_hd__(clkbuf|buf))_(1|2|4|6|8|12)$} [[$driver getMaster] getName] -> base]} {
      $driver swapMaster [$db findMaster ${base}_16]
      $driver setPlacementStatus PLACED
      dict set resized [$driver getName] 1
    }
  }
  puts "eco: [dict size $resized] drivers over the slew limit made size 16"
}

# NPC at abutments
# Some pairs of cells form an NPC notch under 0.27 um where they abut
# (npc.2), which no placement step knows of. The table of clashing edges
# comes from the cells' layouts. The right cell of such a pair moves one
# site right, or else the left cell one site left, into free space, and the
# rows are checked again.
source $views_dir/npc_abutments.tcl
proc mend_npc_abutments {} {
  global npc_edges npc_clashes
  set block [ord::get_db_block]
  set clashes {}
  foreach pair $npc_clashes {
    dict set clashes $pair 1
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth]]
  }
  set moved 0
  for {set pass 0} {$pass < 50} {incr pass} {
    set cells {}
    foreach inst [$block getInsts] {
      if {[string match CORE* [[$inst getMaster] getType]]} {
        set box [$inst getBBox]
        dict lappend cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
      }
    }
    set found 0
    dict for {y items} $cells {
      set items [lsort -integer -index 0 $items]
      for {set i 1} {$i < [llength $items]} {incr i} {
        lassign [lindex $items [expr {$i - 1}]] x0 x1 left
        lassign [lindex $items $i] x2 x3 right
        if {$x1 != $x2} {
          continue
        }
        set edges {}
        foreach inst [list $left $right] side {1 0} {
          set name [[$inst getMaster] getName]
          if {[$inst getOrient] in {MY R180}} {
            set side [expr {1 - $side}]
          }
          lappend edges [expr {[dict exists $npc_edges $name] ? [lindex [dict get $npc_edges $name] $side] : 0}]
        }
        if {![dict exists $clashes $edges]} {
          continue
        }
        incr found

        # Free space in the row segment beside the pair
        set segment ""
        foreach row [expr {[dict exists $rows $y] ? [dict get $rows $y] : {}}] {
          if {[lindex $row 0] <= $x0 && $x3 <= [lindex $row 1]} {
            set segment $row
          }
        }
        if {$segment eq ""} {
          error "eco: [$left getName] and [$right getName] stand in no row"
        }
        lassign $segment row_x0 row_x1 site

        # The run of abutting cells from the right cell on shifts one site
        # right into the first gap, or else the run from the left cell on
        # shifts one site left.
        set run {}
        for {set k $i} {$k < [llength $items]} {incr k} {
          lassign [lindex $items $k] run_x0 run_x1 inst
          lappend run $inst
          set limit [expr {$k + 1 < [llength $items] ? [lindex $items [expr {$k + 1}] 0] : $row_x1}]
          if {$run_x1 + $site <= min($limit, $row_x1)} {
            break
          }
        }
        set shift $site
        if {$run_x1 + $site > min($limit, $row_x1) || [llength [lmap inst $run {if {[$inst getPlacementStatus] in {FIRM FIXED COVER}} {set inst} continue}]]} {
          set run {}
          for {set k [expr {$i - 1}]} {$k >= 0} {incr k -1} {
            lassign [lindex $items $k] run_x0 run_x1 inst
            lappend run $inst
            set limit [expr {$k > 0 ? [lindex $items [expr {$k - 1}] 1] : $row_x0}]
            if {$run_x0 - $site >= max($limit, $row_x0)} {
              break
            }
          }
          set shift [expr {-$site}]
          if {$run_x0 - $site < max($limit, $row_x0) || [llength [lmap inst $run {if {[$inst getPlacementStatus] in {FIRM FIXED COVER}} {set inst} continue}]]} {
            error "eco: no free site beside [$left getName] and [$right getName] for their NPC clash"
          }
        }
        foreach inst $run {
          set status [$inst getPlacementStatus]
          lassign [$inst getLocation] inst_x inst_y
          $inst setPlacementStatus PLACED
          $inst setLocation [expr {$inst_x + $shift}] $inst_y
          $inst setPlacementStatus $status
        }
        set units [$block getDbUnitsPerMicron]
        puts "eco: NPC clash of [$left getName] and [$right getName] at [expr {$x1 / double($units)}] [expr {$y / double($units)}] um, [llength $run] cells moved"
        incr moved [llength $run]
        break
      }
    }
    if {!$found} {
      puts "eco: $moved cells moved off NPC clashes"
      return
    }
  }
  error "eco: NPC clashes left after $pass passes"
}

# The first round always runs, for the static nets that the counts above
# cannot see.
set rounds 0
while {($rounds == 0 || $setup + $hold + $electrical > 0) && $rounds < $eco_rounds} {
  incr rounds
  set block [ord::get_db_block]

  # Only new and resized cells may move. The rest stay locked through the
  # legalization and are freed again afterwards.
  remove_fillers
  set before {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  global_route -start_incremental
  repair_static_nets
  repair_design -slew_margin $eco_slew_margin
  upsize_slew_drivers
  repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  mend_npc_abutments

  # Nets whose pins were added, moved or resized lose their wires and are
  # routed again.
  set touched {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
    set state [list [$inst getLocation] [[$inst getMaster] getName]]
    if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $state} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: round $rounds reroutes [dict size $touched] nets"
  global_route -end_incremental
  repair_antennas $diode_cell -ratio_margin $antenna_margin
  detailed_route -output_drc $report_dir/eco_drc_passes.rpt -verbose 1
  mend_antennas eco
  filler_placement $fill_cells
  global_connect

  extract_corners $report_dir/eco
  lassign [misses] setup hold electrical
  puts "eco: after round $rounds, $setup setup, $hold hold and $electrical slew or load misses"
}

check_placement
report_route_checks eco
check_spares eco
source_hook eco_post
save_stage
