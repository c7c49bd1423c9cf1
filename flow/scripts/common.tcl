# Libraries, corners and parasitics shared by every stage

set level      $::env(LEVEL)
set build_dir  $::env(BUILD_DIR)
set views_dir  $::env(VIEWS_DIR)
set part_dir   $::env(PART_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

set kit_dir    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set tech_lef   $kit_dir/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef   $views_dir/sky130_fd_sc_hd.lef
set rcx_dir    $::env(PDK_ROOT)/sky130A/libs.tech/openlane

set site       unithd
set tap_cell   sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell   sky130_fd_sc_hd__conb_1
set sram_cell  sky130_sram_1kbyte_1rw1r_32x256_8
set pll_cell   pll_4ph
set part_cell  cadc_part

# Corners
# The SRAM has a typical view only, so that view serves every corner and the
# SDC derates it.
set corners {
  ss ss_100C_1v60
  tt tt_025C_1v80
  ff ff_n40C_1v95
}

# A timing view is written in a session that holds its own corner alone,
# since a view written beside other corners mixes their delays.
if {[info exists ::env(ONLY_CORNER)]} {
  set corners [dict filter $corners value $::env(ONLY_CORNER)]
}

# Macros of each level
set macro_lefs {}
set macro_libs {}
if {$level eq "cadc_top"} {
  lappend macro_lefs $views_dir/$sram_cell.lef views/pll/$pll_cell.lef $part_dir/$part_cell.lef
  foreach {corner name} $corners {
    dict set macro_libs $corner [list \
      $views_dir/${sram_cell}_TT_1p8V_25C.lib \
      views/pll/${pll_cell}_$name.lib \
      $part_dir/${part_cell}_$name.lib]
  }
}

# Defaults that a level's settings may change
set signal_layers met1-met5
set clock_layers  met3-met5
set place_density 0.60
set port_buffers  {inputs outputs}
set input_buffer_cell  sky130_fd_sc_hd__buf_4
set column_buffer_cell sky130_fd_sc_hd__buf_2
set column_input_pattern {}
set clock_ports {}
set static_ports {test_mode scan_en}

set clock_tree_cells {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_tree_root  sky130_fd_sc_hd__clkbuf_16
set clock_tree_skew  0.1
set clock_tree_args  {}
set hold_margin      0.05
set setup_margin     0.0
set hold_delay_cell  sky130_fd_sc_hd__clkdlybuf4s50_1

set diode_cell     sky130_fd_sc_hd__diode_2
set antenna_margin 30
set fill_cells     {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set physical_cells [concat $fill_cells sky130_fd_sc_hd__tapvpwrvgnd_1]
set extraction_rules {ss max tt nom ff min}
set abstract_gate_area 0.06
set eco_rounds 2
set eco_slew_margin 0
set test_modes {shift capture}
set detailed_route_args {}

# Global routing capacity left free on each layer, for pin access on met1
# and the detailed router's detours above
set routing_adjustments {met1 0.6 met2 0.45 met3 0.2 met4 0.15 met5 0.15}

# Level settings
source flow/$level/settings.tcl

# Load the design
# The floorplan stage starts from the netlist, every later stage from the
# database of the stage before.
proc load_design {} {
  global corners kit_dir tech_lef cell_lef macro_lefs macro_libs level

  define_corners {*}[dict keys $corners]
  foreach {corner name} $corners {
    read_liberty -corner $corner $kit_dir/lib/sky130_fd_sc_hd__$name.lib
    if {[dict exists $macro_libs $corner]} {
      foreach lib [dict get $macro_libs $corner] {
        read_liberty -corner $corner $lib
      }
    }
  }

  if {[info exists ::env(DB_IN)]} {
    read_db $::env(DB_IN)
  } else {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
      read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $level
  }

  set_mode func
  read_sdc $::env(SDC_FILE)
  set_dont_use $::env(DONT_USE)

  # The tie cell breaks npc.2 beside some cells, so it keeps a site free on
  # each side through every legalisation of every stage.
  set_placement_padding -masters $::tie_cell -left 1 -right 1
  set_parasitics
  source_hook load
}

# A level after its clock tree. The SDC is read again with propagated
# clocks, so that its port budgets count from the tree's arrivals.
proc load_clocked_design {} {
  load_design
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
}

# Wire parasitics
# Estimates follow the kit's extraction rules from its calibre deck. The max
# rules go with the slow corner, which the placed timing judges.
proc set_parasitics {} {
  global rcx_dir
  set_extraction_rules_file $rcx_dir/rules.openrcx.sky130A.max.calibre
}

# Test modes
# Shift and capture run every clock from scan_clk, so crossings that are
# asynchronous in func mode, and scan links between branches of a tree,
# become hold paths there. They get scenes of their own at the slow and fast
# corners, so that repair sees them too. The functional scenes keep the
# corner names.
proc add_test_modes {} {
  global corners kit_dir macro_libs test_modes
  foreach mode $test_modes {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc -mode $mode $::env(SDC_FILE)
    foreach {corner name} $corners {
      if {$corner eq "tt"} {
        continue
      }
      set libs [list $kit_dir/lib/sky130_fd_sc_hd__$name.lib]
      if {[dict exists $macro_libs $corner]} {
        lappend libs {*}[dict get $macro_libs $corner]
      }
      define_scene ${mode}_$corner -mode $mode -liberty $libs
    }

    # The port budgets count from the mean clock arrival, which the first
    # reading of a new mode cannot measure yet, so the mode reads its SDC
    # once more with its scenes and propagated clocks in place.
    set_propagated_clock [all_clocks]
    read_sdc -mode $mode $::env(SDC_FILE)
  }
  unset ::env(SIGNOFF_MODE)
}

# Static nets
# The timer propagates no slew into a net that case analysis holds, so
# design repair leaves such nets unbuffered while sign-off still checks
# their slew. Repair runs in func mode with the case analysis of the static
# ports lifted and their nets freed, and the buffers and inverters that then
# drive the cones are kept from timing repair, which sees no path through
# them. The placement stage and every ECO round call it, since buffers that
# timing repair adds in between are not kept.
proc static_cone {ports} {
  set block [ord::get_db_block]
  set pending [lmap port $ports {[$block findBTerm $port] getNet}]
  set cone {}
  set nets {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $cone [$inst getName]]} {
        continue
      }
      if {![regexp {__(clk)?(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
        continue
      }
      dict set cone [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  list [dict keys $cone] $nets
}

proc repair_static_nets {} {
  global static_ports
  set_mode func
  lassign [static_cone $static_ports] cells nets
  foreach net $nets {
    $net setDoNotTouch 0
  }
  unset_case_analysis [get_ports $static_ports]
  repair_design
  read_sdc $::env(SDC_FILE)
  lassign [static_cone $static_ports] cells nets
  if {[llength $cells]} {
    set_dont_touch [get_cells $cells]
  }
  puts "static nets: [llength $cells] buffers and inverters kept"
}

# Mean place of the instances of some pins, in microns
proc centroid {iterms} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $iterms]
  list [expr {$sum_x / $count / $units}] [expr {$sum_y / $count / $units}]
}

# Optional stage hooks
# The level's folder holds hooks in OpenROAD's commands and tools/hooks holds
# those of the router itself.
proc source_hook {name} {
  global level
  foreach hook [list tools/hooks/$name.tcl flow/$level/hooks/$name.tcl] {
    if {[file exists $hook]} {
      puts "hook: $hook"
      uplevel #0 [list source $hook]
    }
  }
}

# Stage results
proc save_stage {} {
  set result $::env(RESULT)
  write_db $result.odb
  write_def $result.def
  puts "saved $result.odb"
}
