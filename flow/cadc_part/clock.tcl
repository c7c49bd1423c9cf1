# Partition clock trunks: sampler spines, retiming spine and the phase 0 logic tree

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set row_height 2.72

# Sampler band and clock pins
set band_bottom {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set y [expr {[$box yMin] / double($units)}]
    if {$band_bottom eq "" || $y < $band_bottom} {
      set band_bottom $y
    }
  }
}
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $units}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($units)}]

proc pin_location {name} {
  global units
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {[$box yMax] / double($units)}]
}

proc input_loads {net} {
  lmap iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {set iterm} else continue
  }
}

proc place_at {inst x y} {
  global units
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $units - [$master getWidth] / 2)}] \
    [expr {round($y * $units - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Sinks of the spines
# Samplers go by phase and column group. The retiming registers of a group
# get one leaf for each sampler phase, so every leaf drives 16 registers.
set spine_sinks {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^g_col\[(\d+)\]\.u_col\.(sample|retime)(\d)\$} $name -> column kind index]} {
    continue
  }
  set spine [expr {$kind eq "sample" ? "clk_ph$index" : "clk_ph0_retime"}]
  set pin [$inst findITerm CLK]
  set box [$inst getBBox]
  set group [expr {$column / $columns_per_group}]
  if {$kind eq "retime"} {
    set group [expr {$group * 4 + $index}]
  }
  dict lappend spine_sinks $spine $group
  lappend sinks($spine,$group) [list [expr {([$box xMin] + [$box xMax]) / 2}] $pin]
}

# Spine
# Each leaf buffer stands just below the band under its group and drives its
# 16 registers directly, since a further level would add to the insertion
# that the phase matching budget counts. The two half spines start at the
# partition's centre line. Leaves of one group sit side by side in phase
# order, and the retiming leaves after them, so the legalizer moves each
# phase alike.
proc build_spine {spine slot groups} {
  global sinks units centre band_bottom row_height clock_trunk
  global clock_leaf_cell clock_spine_cell

  set leaves {}
  foreach group [lsort -integer -unique $groups] {
    set members $sinks($spine,$group)
    set sum 0
    set pins {}
    foreach member $members {
      lassign $member x iterm
      incr sum $x
      lappend pins [sta_pin $iterm]
    }
    set x [expr {$sum / double([llength $members]) / $units + ($slot - 2) * 7.0}]
    set leaf [insert_buffer -buffer_cell $clock_leaf_cell -load_pins $pins \
      -location [list $x [expr {$band_bottom - $row_height}]] \
      -buffer_name ${spine}_leaf$group -net_name ${spine}_leaf${group}_]
    lappend leaves [odb_inst $leaf]
  }

  set halves {}
  set count [llength $leaves]
  foreach side {left right} first [list 0 [expr {$count / 2}]] last [list [expr {$count / 2 - 1}] [expr {$count - 1}]] {
    set offset [expr {($side eq "left" ? -1 : 1) * (4.0 + 7.0 * $slot)}]
    set half [insert_buffer -buffer_cell $clock_spine_cell \
      -load_pins [lmap leaf [lrange $leaves $first $last] {buffer_input $leaf}] \
      -location [list [expr {$centre + $offset}] [expr {$band_bottom - 3 * $row_height}]] \
      -buffer_name ${spine}_$side -net_name ${spine}_${side}_]
    lappend halves [odb_inst $half]
  }

  lappend clock_trunk {*}$leaves {*}$halves
  set ::spine_leaves($spine) $leaves
  set ::spine_halves($spine) $halves
}

set clock_leaf_cell   sky130_fd_sc_hd__clkbuf_16
set clock_spine_cell  sky130_fd_sc_hd__clkbuf_16
set clock_gate_cell   sky130_fd_sc_hd__sdlclkp_4
set clock_entry_cell  sky130_fd_sc_hd__clkbuf_8
set clock_retime_cell sky130_fd_sc_hd__bufbuf_16
set clock_trunk {}
set clock_leaf_nets {}

foreach spine {clk_ph0 clk_ph1 clk_ph2 clk_ph3} slot {0 1 2 3} {
  build_spine $spine $slot [dict get $spine_sinks $spine]
}

# Sampler entry
# The gated registers of phase 0 come four stages after the pin (logic
# root, group node, gate, buffer of the gated net) and the samplers two
# (half spine, leaf), which left 1.3 ns between them. Each phase therefore
# enters its spine through two more buffers beside its pin, a clkbuf_8 and a
# clkbuf_16 that drives the wire up to the half spines, built alike in all
# four phases. The samplers then come about 0.4 ns later, which costs the
# phase sum 0.04 ns of derate, and the clkbuf_8 is all the load that
# phases 1 to 3 put on their pins.
foreach spine {clk_ph0 clk_ph1 clk_ph2 clk_ph3} slot {0 1 2 3} {
  lassign [pin_location $spine] x
  set entry [odb_inst [insert_buffer -buffer_cell $clock_spine_cell \
    -load_pins [lmap half $spine_halves($spine) {buffer_input $half}] \
    -location [list $x [expr {$core_bottom + (8 + 2 * ($slot % 2)) * $row_height}]] \
    -buffer_name ${spine}_pre -net_name ${spine}_pre_]]
  set entry_pin [odb_inst [insert_buffer -buffer_cell $clock_entry_cell \
    -load_pins [list [buffer_input $entry]] \
    -location [list $x [expr {$core_bottom + (12 + 2 * ($slot % 2)) * $row_height}]] \
    -buffer_name ${spine}_pin -net_name ${spine}_pin_]]
  lappend clock_trunk $entry $entry_pin
}

# Antenna diodes
# Each phase pin gets a diode beside it, which the abstract states as
# diffusion area, so the top's wire to the pin may come on any layer. Without
# it the wiring behind the phase 0 pin alone took 331 of the 400 allowed for
# met3 side area, and the top's antenna repair moved a phase 0 trunk wire
# onto met1 and met2. The scan inputs get one too, since the router takes
# them along the edge on met3 to their buffers, which stand up to 56 um away.
foreach port {clk_ph0 clk_ph1 clk_ph2 clk_ph3 scan_in[0] scan_in[1] scan_in[2] scan_in[3]} {
  lassign [pin_location $port] x
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster $diode_cell] [string map {[ {} ] {}} $port]_diode]
  place_at $diode $x [expr {$core_bottom + 0.5 * $row_height}]
  [$diode findITerm DIODE] connect [[$block findBTerm $port] getNet]
  lappend clock_trunk $diode
}

# Phase 0 logic tree
# The phase 0 pin also drives the two logic roots and the retiming root,
# which stand in a cluster beside it. Load on that pin moves the phase 0
# samplers against the other phases by about 2.7 ps per fF at ss, and the
# top's trim banks take that up. The retiming root is a bufbuf_16, whose
# input is a third of a clkbuf_16's, since the retiming registers may come
# later than the samplers.
lassign [pin_location clk_ph0] pin_x
set cluster_y [expr {$core_bottom + 3 * $row_height}]

# Retiming spine, behind its own root in the cluster
build_spine clk_ph0_retime 4 [dict get $spine_sinks clk_ph0_retime]
set retime_root [odb_inst [insert_buffer -buffer_cell $clock_retime_cell \
  -load_pins [lmap half $spine_halves(clk_ph0_retime) {buffer_input $half}] \
  -location [list [expr {$pin_x + 36.0}] $cluster_y] \
  -buffer_name clk_ph0_retime_root -net_name clk_ph0_retime_rise_]]
lappend clock_trunk $retime_root

# Clock gates
# Each gate stands at the centre of the registers that it clocks. The tree
# builder gives a column gate's net one buffer, and a shadow gate's net,
# with the 256 shadow registers of its group, two levels. The shadow gates
# take the clock from the logic root of their half, one stage ahead of the
# column gates. Standing in the cluster at the pin, they came up to 0.2 ns
# after the column registers, over gated nets up to 566 um long.
set column_gates {}
set shadow_gates {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_col\[(\d+)\]\.u_col\.u_acc_icg\.} $name -> column]} {
    dict lappend column_gates [expr {$column / $columns_per_group}] $inst
    place_at $inst {*}[centroid [input_loads [[$inst findITerm GCLK] getNet]]]
  } elseif {[regexp {^g_group\[(\d+)\]\.u_shadow_icg\.} $name -> group]} {
    dict set shadow_gates $group $inst
    place_at $inst {*}[centroid [input_loads [[$inst findITerm GCLK] getNet]]]
  } else {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
  lappend clock_trunk $inst
  lappend clock_leaf_nets [[[$inst findITerm GCLK] getNet] getName]
}

# Group nodes, one over the 16 column gates of each group
set group_nodes {}
foreach group [lsort -integer [dict keys $column_gates]] {
  set iterms [lmap gate [dict get $column_gates $group] {$gate findITerm CLK}]
  set node [odb_inst [insert_buffer -buffer_cell $clock_spine_cell -load_pins [lmap iterm $iterms {sta_pin $iterm}] \
    -location [centroid $iterms] -buffer_name clk_ph0_group$group -net_name clk_ph0_group${group}_]]
  dict set group_nodes $group $node
  lappend clock_trunk $node
}

# Register leaves
# The command and read word registers of each group get a leaf net of their
# own, and the pin, readout and reset registers near the pins share one. The
# tree builder buffers each.
set trunk_names [lmap inst $clock_trunk {$inst getName}]
set group_registers {}
set port_registers {}
foreach iterm [input_loads [[$block findBTerm clk_ph0] getNet]] {
  set inst [$iterm getInst]
  if {[$inst getName] in $trunk_names} {
    continue
  }
  if {[regexp {^g_group\[(\d+)\]\.} [string map {\\ {}} [$inst getName]] -> group]} {
    dict lappend group_registers $group $iterm
  } else {
    lappend port_registers $iterm
  }
}
set register_leaves {}
dict for {group iterms} $group_registers {
  set leaf [odb_inst [insert_buffer -buffer_cell $clock_spine_cell -load_pins [lmap iterm $iterms {sta_pin $iterm}] \
    -location [centroid $iterms] -buffer_name clk_ph0_registers$group -net_name clk_ph0_registers$group]]
  dict set register_leaves $group $leaf
  lappend clock_trunk $leaf
  lappend clock_leaf_nets [[[$leaf findITerm X] getNet] getName]
}
set port_leaf [odb_inst [insert_buffer -buffer_cell $clock_spine_cell \
  -load_pins [lmap iterm $port_registers {sta_pin $iterm}] \
  -location [list [expr {$pin_x - 36.0}] $cluster_y] -buffer_name clk_ph0_ports -net_name clk_ph0_ports]]
lappend clock_trunk $port_leaf
lappend clock_leaf_nets [[[$port_leaf findITerm X] getNet] getName]

# Logic roots
# Each drives the group nodes, shadow gates and register leaves of the
# groups of its half, and the left one the leaf of the port registers.
set groups [lsort -integer [dict keys $group_nodes]]
set count [llength $groups]
foreach side {left right} offset {-12.0 12.0} members [list [lrange $groups 0 [expr {$count / 2 - 1}]] [lrange $groups [expr {$count / 2}] end]] {
  set pins {}
  foreach group $members {
    lappend pins [buffer_input [dict get $group_nodes $group]]
    if {[dict exists $register_leaves $group]} {
      lappend pins [buffer_input [dict get $register_leaves $group]]
    }
    lappend pins [sta_pin [[dict get $shadow_gates $group] findITerm CLK]]
  }
  if {$side eq "left"} {
    lappend pins [buffer_input $port_leaf]
  }
  set root [odb_inst [insert_buffer -buffer_cell $clock_spine_cell -load_pins $pins \
    -location [list [expr {$pin_x + $offset}] $cluster_y] \
    -buffer_name clk_ph0_logic_$side -net_name clk_ph0_logic_${side}_]]
  lappend clock_trunk $root
}

# Scan lockup latches
# A lockup stands beside the sampler that it follows and takes that phase's
# clock from the nearest sampler leaf, so it opens with the samplers. On a
# branch of its own it came 0.4 ns later and left the scan link into the next
# phase short at the slow corner.
foreach phase {clk_ph1 clk_ph2 clk_ph3} {
  foreach iterm [[[$block findBTerm $phase] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] ne "GATE_N"} {
      continue
    }
    lassign [centroid [list $iterm]] x y
    set nearest ""
    foreach leaf $spine_leaves($phase) {
      lassign [centroid [list [$leaf findITerm X]]] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $leaf]
      }
    }
    $iterm disconnect
    $iterm connect [[[lindex $nearest 1] findITerm X] getNet]
  }
}

# Registers behind each part of the logic tree, for the balance below
set column_registers {}
foreach gate [concat {*}[dict values $column_gates]] {
  lappend column_registers {*}[lmap iterm [input_loads [[$gate findITerm GCLK] getNet]] {[$iterm getInst] getName}]
}
set balanced {}
dict for {group gate} $shadow_gates {
  dict set balanced [$gate getName] [list CLK [lmap iterm [input_loads [[$gate findITerm GCLK] getNet]] {[$iterm getInst] getName}]]
}
dict for {group leaf} $register_leaves {
  dict set balanced [$leaf getName] [list A [lmap iterm [dict get $group_registers $group] {[$iterm getInst] getName}]]
}
dict set balanced [$port_leaf getName] [list A [lmap iterm $port_registers {[$iterm getInst] getName}]]

# Balance at the slow corner
# The column registers come behind the group node, the gate and the buffer
# that the tree builder gives each gated net. Shadow, group and port
# registers that come earlier are brought up to them with delay cells ahead
# of their gate or leaf. The scan chains link these registers in every order, and a shadow
# register takes its column's accumulator directly, so a late capture on
# either side cost hold buffers (1,393 on the shadow data inputs when the
# shadow registers came 0.45 ns after the column registers).
set clock_delay_cells {sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkbuf_4}
set clock_delay_steps {0.9 0.4 0.25}

proc mean_latency {registers} {
  set sum 0.0
  foreach name $registers {
    set sum [expr {$sum + [lindex [clock_latency [get_pins $name/CLK] ss] 1]}]
  }
  expr {$sum / [llength $registers]}
}

proc clock_balance {} {
  global balanced column_registers clock_delay_cells clock_delay_steps clock_trunk
  set target [mean_latency $column_registers]
  puts [format "clock: column registers at %.3f ns" $target]
  dict for {name item} $balanced {
    lassign $item pin registers
    set inserted 0
    while {1} {
      set missing [expr {$target - [mean_latency $registers]}]
      set cell ""
      foreach candidate $clock_delay_cells step $clock_delay_steps {
        if {$missing > $step - 0.05} {
          set cell $candidate
          break
        }
      }
      if {$cell eq "" || $inserted >= 4} {
        break
      }
      set held [get_cells $name]
      unset_dont_touch $held
      set inst [odb_inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $name/$pin] \
        -buffer_name clk_delay -net_name clk_delay]]
      set_dont_touch [list $held [get_cells [$inst getName]]]
      lappend clock_trunk $inst
      incr inserted
      estimate_parasitics -placement
    }
    puts [format "clock: %s %d delay cells, %.3f ns short" $name $inserted $missing]
  }
}

# Every pin now drives its own trunk alone.
set roots [lmap inst $clock_trunk {$inst getName}]
foreach phase {clk_ph0 clk_ph1 clk_ph2 clk_ph3} {
  foreach iterm [input_loads [[$block findBTerm $phase] getNet]] {
    if {[[$iterm getInst] getName] ni $roots} {
      error "clock: $phase still drives [[$iterm getInst] getName] at its pin"
    }
  }
}
puts "clock: [llength $clock_trunk] trunk cells, [llength $clock_leaf_nets] leaf nets"
