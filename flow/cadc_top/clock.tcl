# Top clock trunks: phase bundle, H-trees, register taps, buffer and reference trees

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set row_height 2.72

proc box_of {object} {
  global units
  set box [$object getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($units)}}
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  lsort -real -index 1 [lmap inst $found {list $inst [lindex [box_of $inst] 0]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "clock: [$inst getName] drives nothing"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc input_loads {net} {
  lmap iterm [$net getITerms] {if {[$iterm getIoType] eq "INPUT"} {set iterm} continue}
}

# A cell put in the place of another whose pins have other names, with
# the same name and nets. pins pairs each old pin with its new name.
proc replace_cell {inst master_name pins} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach {old new} $pins {
    lappend nets $new [[$inst findITerm $old] getNet]
  }
  odb::dbInst_destroy $inst
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  if {$status ne "NONE"} {
    $cell setLocation {*}$location
    $cell setPlacementStatus $status
  }
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$cell findITerm $pin] connect $net
    }
  }
  return $cell
}

# Register behind a net, through buffers and inverters
proc source_register {net} {
  set source [driver_of $net]
  for {set depth 0} {$source ne "" && $depth < 6} {incr depth} {
    set inst [$source getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    set inputs [lmap pin [$inst getITerms] {if {[$pin getIoType] eq "INPUT" && [$pin getNet] ne "NULL"} {set pin} continue}]
    if {[llength $inputs] != 1} {
      break
    }
    set source [driver_of [[lindex $inputs 0] getNet]]
  }
  error "clock: no register behind [$net getName]"
}

# Fixed place near a spot
# The cell goes into the first row at or above y, on the site nearest x that
# no fixed cell (taps, macros) or earlier fixed trunk cell covers. Held
# FIRM, it keeps that place through legalization, so the muxes and rising
# buffers of all phases get the same short wires.
proc place_fixed {inst x y} {
  global units fixed_boxes
  set block [ord::get_db_block]
  if {![info exists fixed_boxes]} {
    set fixed_boxes {}
    foreach other [$block getInsts] {
      if {[$other getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        set box [$other getBBox]
        lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set row_y ""
  foreach row [$block getRows] {
    lassign [$row getOrigin] origin_x origin_y
    set box [$row getBBox]
    if {$origin_y >= round($y * $units) && [$box xMin] <= round($x * $units) && round($x * $units) <= [$box xMax]
        && ($row_y eq "" || $origin_y < $row_y)} {
      set row_y $origin_y
      set row_x $origin_x
      set row_x1 [$box xMax]
      set row_orient [$row getOrient]
      set site [[$row getSite] getWidth]
    }
  }
  set start [expr {$row_x + round((round($x * $units) - $width / 2 - $row_x) / double($site)) * $site}]
  for {set step 0} {$step < 200} {incr step} {
    set x0 [expr {$start + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $site}]
    set x1 [expr {$x0 + $width}]
    set free [expr {$x0 >= $row_x && $x1 <= $row_x1}]
    foreach box [expr {$free ? $fixed_boxes : {}}] {
      lassign $box bx0 by0 bx1 by1
      if {$x0 < $bx1 && $x1 > $bx0 && $row_y < $by1 && $row_y + $height > $by0} {
        set free 0
        break
      }
    }
    if {$free} {
      $inst setOrient $row_orient
      $inst setLocation $x0 $row_y
      $inst setPlacementStatus FIRM
      lappend fixed_boxes [list $x0 $row_y $x1 [expr {$row_y + $height}]]
      return
    }
  }
  error "clock: no free place for [$inst getName] near $x $y"
}

# Places
# The channel lies between the SRAM row and the partitions. The central SRAM
# gap is the one above the PLL.
set parts [lmap item [instances_of $part_cell] {lindex $item 0}]
set srams [lmap item [instances_of $sram_cell] {lindex $item 0}]
set pll [lindex [instances_of $pll_cell] 0 0]
lassign [box_of $pll] pll_x0 pll_y0 pll_x1 pll_y1
set pll_centre [expr {($pll_x0 + $pll_x1) / 2}]

set sram_top 0.0
foreach sram $srams {
  set sram_top [expr {max($sram_top, [lindex [box_of $sram] 3])}]
}
set part_bottom [lindex [box_of [lindex $parts 0]] 1]
set channel_y [expr {($sram_top + $part_bottom) / 2}]

set gap_centre ""
foreach left [lrange $srams 0 end-1] right [lrange $srams 1 end] {
  set x0 [lindex [box_of $left] 2]
  set x1 [lindex [box_of $right] 0]
  if {$x0 <= $pll_centre && $pll_centre <= $x1} {
    set gap_centre [expr {($x0 + $x1) / 2}]
  }
}
if {$gap_centre eq ""} {
  error "clock: no SRAM gap above the PLL"
}
puts [format "clock: channel at y %.1f, central gap at x %.1f" $channel_y $gap_centre]

# Phase trees
# The test muxes stand in a row right above their PLL pins, and each phase
# leaves its mux through an inverter right above it (in two rows, since the
# cells are as wide as the pin pitch), at the foot of the central gap, and
# rises to the channel. The mux inverts too: a mux2i_4 and a clkinv_8 reach
# the rising wire 0.27 ns sooner at ss than a mux2_4 and a clkbuf_16 did,
# and a clkinv_16 loaded the mux so that its output passed the slew limit.
# In the channel a root for each half drives two nodes midway between two
# partitions, and each node the clock pin of one, so every wire from the mux
# to a partition pin has the same length. The partition's own root buffer
# stands at its pin. The four phases run in lanes one row pair apart and are
# built alike. Root and node are inverters, an inv_12 and a clkinv_16, which
# pass the edge in two stages where two clkbuf_16s took four. Timed alone
# from the ss Liberty with the routed loads lumped, they reached the pin
# 0.32 ns sooner, and 0.14 ns sooner with a clkinv_16 root, whose 41 fF input
# slowed the rising inverter.
set clock_root_cell sky130_fd_sc_hd__inv_12
set clock_node_cell sky130_fd_sc_hd__clkinv_16
set clock_trunk {}
set clock_leaf_nets {}
set phase_nets {}
foreach phase {0 1 2 3} {
  set mux_net [[$pll findITerm ph$phase] getNet]
  set mux [replace_cell [[lindex [input_loads $mux_net] 0] getInst] $clock_mux_cell {A0 A0 A1 A1 S S X Y}]
  set net [output_net $mux]
  dict set phase_nets $phase $net
  lassign [box_of [$pll findITerm ph$phase]] pin_x0 pin_y0 pin_x1 pin_y1
  set pin_centre [expr {($pin_x0 + $pin_x1) / 2}]
  place_fixed $mux $pin_centre [expr {$pll_y1 + $pll_keepout}]
  set lane_y [expr {$channel_y + ($phase - 1.5) * 2 * $row_height}]

  set pins [lmap part $parts {$part findITerm clk_ph$phase}]
  set pin_x [lmap iterm $pins {expr {([lindex [box_of $iterm] 0] + [lindex [box_of $iterm] 2]) / 2}}]
  set roots {}
  foreach side {left right} first {0 2} {
    set pair [lrange $pins $first [expr {$first + 1}]]
    set x [expr {([lindex $pin_x $first] + [lindex $pin_x [expr {$first + 1}]]) / 2}]
    set nodes {}
    foreach iterm $pair offset {-6.0 6.0} {
      set part [[$iterm getInst] getName]
      set node [odb_inst [insert_buffer -buffer_cell $clock_trunk_cell -load_pins [list [sta_pin $iterm]] \
        -location [list [expr {$x + $offset}] $lane_y] -buffer_name clk_ph${phase}_node_$part -net_name clk_ph${phase}_${part}_]]
      set node [replace_cell $node $clock_node_cell {A A X Y}]
      set part_net($part,$phase) [[$node findITerm Y] getNet]
      lappend nodes $node
    }
    set root_x [expr {([lindex $pin_x 1] + [lindex $pin_x 2]) / 2 + ($side eq "left" ? -6.0 : 6.0)}]
    set root [odb_inst [insert_buffer -buffer_cell $clock_trunk_cell -load_pins [lmap node $nodes {buffer_input $node}] \
      -location [list $root_x $lane_y] -buffer_name clk_ph${phase}_root_$side -net_name clk_ph${phase}_root_${side}_]]
    set root [replace_cell $root $clock_root_cell {A A X Y}]
    lappend clock_trunk {*}$nodes $root
    lappend roots $root
  }
  set rise [odb_inst [insert_buffer -buffer_cell $clock_trunk_cell -load_pins [lmap root $roots {buffer_input $root}] \
    -buffer_name clk_ph${phase}_rise -net_name clk_ph${phase}_rise_]]
  set rise [replace_cell $rise $clock_rise_cell {A A X Y}]
  place_fixed $rise $pin_centre [expr {$pll_y1 + $pll_keepout + (2 + 2 * ($phase % 2)) * $row_height}]
  lappend clock_trunk $rise
  dict set rises $phase $rise
  if {$phase == 0} {
    set phase0_rise $rise
  }
}

# Phase trim banks
# Each node drives, besides its partition pin, a bank of inverters whose
# outputs stay open, on the outer side of the node. Once the top is routed,
# the trim stage takes off the inverters that phase_trim.tcl chose from the
# routed arrivals, so that the four phases reach each partition's samplers
# alike whatever load the routed wires came to. The inverters' inputs are on
# li1 alone, which the diode that takes an inverter's place can cover; the
# input of a clkinv_16 is reached on met1.
set trim_cells {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_1}
set trim_banks {}
foreach phase {0 1 2 3} {
  foreach part $parts {
    set name [$part getName]
    set node [[driver_of $part_net($name,$phase)] getInst]
    lassign [box_of $node] x0 y0 x1 y1
    set outward [expr {[lindex [box_of $part] 0] + [lindex [box_of $part] 2] < $x0 + $x1 ? -1 : 1}]
    set x [expr {$outward < 0 ? $x0 : $x1}]
    foreach master_name $trim_cells index [lsearch -all $trim_cells *] {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master clk_ph${phase}_trim_${name}_$index]
      set width [expr {[$master getWidth] / double($units)}]
      set left [expr {$outward < 0 ? $x - $width : $x}]
      $inst setLocation [expr {round($left * $units)}] [expr {round($y0 * $units)}]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $part_net($name,$phase)
      set x [expr {$x + $outward * $width}]
      lappend clock_trunk $inst
      dict lappend trim_banks $phase,$name [$inst getName]
    }
  }
}
puts "clock: [dict size $trim_banks] trim banks of [llength $trim_cells] inverters"

# Phase 0 taps
# The divider takes clk_ph0 at the foot of the rising wire, so clk_buf starts
# one buffer, one clock to output and one mux delay after clk_ph0. Each
# broadcast unit, and the row buffer's retiming registers of its partition's
# read data, tap the wire to that partition's pin. With the retiming
# registers on the tree of the other top registers, that tree spanned the die
# and came 0.6 ns after the partitions. The other clk_ph0 registers tap the
# rising wire, behind a delay matched to the partitions' insertion once the
# tree is built.
set phase0_net [dict get $phase_nets 0]
set buffer_source [lindex [get_property [get_clocks clk_buf] sources] 0]
set buffer_mux [odb_inst [get_cells -of_objects $buffer_source]]
set divider ""
foreach iterm [$buffer_mux getITerms] {
  if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
    continue
  }
  # Placement repair may string four or more inverters between the divider
  # and the mux.
  set source [driver_of [$iterm getNet]]
  set path {}
  for {set depth 0} {$source ne "" && $depth < 12} {incr depth} {
    set inst [$source getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      set divider $inst
      lappend path $inst
      break
    }
    lappend path $inst
    set inputs [lmap pin [$inst getITerms] {if {[$pin getIoType] eq "INPUT" && [$pin getNet] ne "NULL"} {set pin} continue}]
    if {[llength $inputs] != 1} {
      break
    }
    set source [driver_of [[lindex $inputs 0] getNet]]
  }
  if {$divider ne ""} {
    break
  }
}
if {$divider eq ""} {
  error "clock: no divider register ahead of the buffer clock mux"
}

# The divider output is a clock net, which repair leaves as synthesis sized
# it. The cells between the divider and the mux get drive strength 4, and the
# mux too. The divider drives only the mux and one buffer beside it, and
# there an sdfrtp_1 reaches its output 0.1 ns sooner at ss than an sdfrtp_4.
foreach inst [concat $path [list $buffer_mux]] {
  regexp {^(.*)_[0-9]+$} [[$inst getMaster] getName] -> base
  set master [$db findMaster ${base}_[expr {$inst eq $divider ? 1 : 4}]]
  if {$master ne "NULL"} {
    $inst swapMaster $master
  }
}

# The divider, the cells behind it and the buffer clock mux stand beside the
# phase 0 rising buffer, and the divider's buffer and the register tap hang on
# the rising wire. The phase 0 mux then carries its trunk alone, as the other
# three do, and the phase trees stay within a few picoseconds of each other.
lassign [box_of $phase0_rise] x0 y0 x1 y1
set offset 12.0
foreach inst [concat [lreverse $path] [list $buffer_mux]] {
  $inst setLocation [expr {round(($x0 - $offset) * $units)}] [expr {round($y0 * $units)}]
  $inst setPlacementStatus PLACED
  set offset [expr {$offset + 10.0}]
}
set divider_clock [$divider findITerm CLK]
$divider_clock disconnect
$divider_clock connect [[$phase0_rise findITerm Y] getNet]

# On the rising wire itself the divider's clock pin saw 162 ps of slew at tt,
# over the 150 ps limit, so it takes the wire through a buffer of its own. A
# buf_8 passes the edge 0.1 ns sooner than a clkbuf_4 at ss.
lassign [box_of $divider] x0 y0 x1 y1
set divider_tap [odb_inst [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins [list [sta_pin $divider_clock]] \
  -location [list $x0 [expr {$y0 - $row_height}]] -buffer_name clk_ph0_divider -net_name clk_ph0_divider]]
lappend clock_trunk $divider_tap

# The divider output also feeds its own next state and the scan chain, some
# of it far away. A buffer beside the divider takes those loads, so the
# register drives the buffer clock mux over a short wire alone.
set clock_path_cell [expr {[llength $path] > 1 ? [lindex $path end-1] : $buffer_mux}]
set other_loads {}
foreach iterm [input_loads [output_net $divider]] {
  if {[$iterm getInst] ne $clock_path_cell} {
    lappend other_loads [sta_pin $iterm]
  }
}
if {[llength $other_loads]} {
  lassign [box_of $divider] x0 y0 x1 y1
  lappend clock_trunk [odb_inst [insert_buffer -buffer_cell $clock_tap_cell -load_pins $other_loads \
    -location [list $x0 [expr {$y1 + $row_height}]] -buffer_name divider_fanout -net_name divider_fanout]]
}

set broadcast {}
set broadcast_taps {}
set registers {}
set lockups {}
foreach iterm [input_loads $phase0_net] {
  set inst [$iterm getInst]
  set name [string map {\\ {}} [$inst getName]]
  if {$inst eq $divider || [[$inst getMaster] isBlock] || [$inst getName] in [lmap cell $clock_trunk {$cell getName}]} {
    continue
  }
  if {[regexp {^u_bcast(\d+)\.} $name -> index] || [regexp {^u_rowbuf\.rd_retimed\[(\d+)\]} $name -> index]} {
    dict lappend broadcast $index $iterm
  } elseif {[$inst findITerm CLK] eq "NULL"} {
    lappend lockups $iterm
  } else {
    lappend registers $iterm
  }
}
# Leaf groups
# A group that spans more than span is cut at its widest gap along the longer
# side of its box, and one of more than size registers is halved by count.
# Items are {iterm x y}.
proc along_longer_side {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  list $axis [lsort -real -index $axis $items]
}
proc halve_by_count {items} {
  lassign [along_longer_side $items] axis order
  set half [expr {([llength $order] + 1) / 2}]
  list [lrange $order 0 [expr {$half - 1}]] [lrange $order $half end]
}
proc split_at_gap {items} {
  lassign [along_longer_side $items] axis order
  set cut 1
  set widest -1.0
  for {set i 1} {$i < [llength $order]} {incr i} {
    set gap [expr {[lindex $order $i $axis] - [lindex $order [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  list [lrange $order 0 [expr {$cut - 1}]] [lrange $order $cut end]
}
proc span_of {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}
proc leaf_groups {iterms size span} {
  set pending [list [lmap iterm $iterms {list $iterm {*}[centroid [list $iterm]]}]]
  set groups {}
  while {[llength $pending]} {
    set items [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength $items] > 1 && [span_of $items] > $span} {
      lappend pending {*}[split_at_gap $items]
    } elseif {[llength $items] > $size} {
      lappend pending {*}[halve_by_count $items]
    } else {
      lappend groups [lmap item $items {lindex $item 0}]
    }
  }
  return $groups
}

# The lockup latches between the partitions' scan chains stand beside the
# partitions, up to 2 mm from the other top registers. Each joins the group
# of the partition nearest to it.
foreach iterm $lockups {
  lassign [centroid [list $iterm]] x y
  set nearest ""
  foreach part $parts {
    regexp {(\d+)$} [$part getName] -> index
    lassign [box_of [$part findITerm clk_ph0]] x0 y0 x1 y1
    set distance [expr {abs($x - ($x0 + $x1) / 2)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set nearest_index $index
    }
  }
  dict lappend broadcast $nearest_index $iterm
}

# Each partition's group stands in its fence and gets two levels of clkbuf_16
# by script. The tree builder gave a group of 35 registers eight levels,
# seven of them single buffers, and 1.2 ns. One clkbuf_16 for the whole
# fence left 158 ps of clock pin slew at tt.
set group_leaf_size 16
set group_leaf_span 150.0
dict for {index iterms} $broadcast {
  set leaves {}
  foreach group [leaf_groups $iterms $group_leaf_size $group_leaf_span] {
    lappend leaves [odb_inst [insert_buffer -buffer_cell $clock_trunk_cell -load_pins [lmap iterm $group {sta_pin $iterm}] \
      -location [centroid $group] -buffer_name clk_ph0_group${index}_leaf -net_name clk_ph0_group${index}_leaf]]
  }
  set driver [odb_inst [insert_buffer -buffer_cell $clock_trunk_cell -load_pins [lmap leaf $leaves {buffer_input $leaf}] \
    -location [centroid [lmap leaf $leaves {$leaf findITerm A}]] -buffer_name clk_ph0_group$index -net_name clk_ph0_group$index]]
  lappend clock_trunk {*}$leaves
  set pin [[$block findInst u_part$index] findITerm clk_ph0]
  lassign [box_of $pin] x0 y0 x1 y1
  set tap [odb_inst [insert_buffer -buffer_cell $clock_tap_cell -load_pins [list [buffer_input $driver]] \
    -location [list [expr {$x0 - 12.0}] [expr {$y0 - 5 * $row_height}]] -buffer_name clk_ph0_bcast$index -net_name clk_ph0_bcast$index]]
  [$tap findITerm A] disconnect
  [$tap findITerm A] connect $part_net(u_part$index,0)
  lappend clock_trunk $tap $driver
  dict set broadcast_taps $index $driver
}

# Top register tree
# The tree builder gave the other top registers eight to ten levels, with
# chains of single buffers, and they came 0.4 to 0.8 ns after the
# partitions. They get a tree by script instead: a leaf clkbuf_16 for each
# leaf group, and the leaves halved by count, so that every leaf sits the
# same number of levels down. Groups halved by count alone reached over a
# millimetre where registers are sparse, and such a leaf left 0.87 ns of
# slew.
set register_leaf_size 24
set register_leaf_span 300.0
proc register_node {pins location} {
  global clock_trunk_cell register_cells
  set inst [odb_inst [insert_buffer -buffer_cell $clock_trunk_cell -load_pins $pins \
    -location $location -buffer_name clk_ph0_register_node -net_name clk_ph0_register_node]]
  lappend register_cells $inst
  return $inst
}
proc register_subtree {children levels} {
  if {$levels == 0} {
    return [lindex $children 0 0]
  }
  if {[llength $children] == 1} {
    set parts [list $children]
  } else {
    set parts [halve_by_count $children]
  }
  set subtrees [lmap part $parts {register_subtree $part [expr {$levels - 1}]}]
  set node [register_node [lmap subtree $subtrees {buffer_input $subtree}] [centroid [lmap subtree $subtrees {$subtree findITerm A}]]]
  return $node
}
set register_cells {}
set leaves {}
foreach group [leaf_groups $registers $register_leaf_size $register_leaf_span] {
  set leaf [register_node [lmap iterm $group {sta_pin $iterm}] [centroid $group]]
  lappend leaves [list $leaf {*}[centroid [list [$leaf findITerm A]]]]
  puts [format "clock: register leaf of %d at %.0f %.0f" [llength $group] {*}[centroid $group]]
}
set register_leaves [lmap leaf $leaves {lindex $leaf 0}]
set levels [expr {int(ceil(log([llength $leaves]) / log(2)))}]
set register_root [register_subtree $leaves $levels]

# The tap on the rising wire drives the root. With a trunk buffer between
# them and the whole tree delayed to the partitions' mean insertion, the
# top's registers came 0.2 ns after the partitions' latest once routed. The
# tap and the root are inverters, as the root and node of each phase trunk
# are, so that the registers come as much sooner as the partitions. With the
# root moved beside the rising inverter in place of the tap, the repair put
# three buffers on the long wire that it then drove.
lassign [box_of $phase0_rise] x0 y0 x1 y1
set register_tap [odb_inst [insert_buffer -buffer_cell $clock_trunk_cell -load_pins [list [buffer_input $register_root]] \
  -location [list $x1 $y0] -buffer_name clk_ph0_registers -net_name clk_ph0_registers]]
set register_tap [replace_cell $register_tap $clock_root_cell {A A X Y}]
[$register_tap findITerm A] disconnect
[$register_tap findITerm A] connect [[$phase0_rise findITerm Y] getNet]
set index [lsearch -exact $register_cells $register_root]
set register_root [replace_cell $register_root $clock_node_cell {A A X Y}]
set register_cells [lreplace $register_cells $index $index $register_root]
lappend clock_trunk $register_tap {*}$register_cells
puts "clock: top register tree of [llength $register_cells] cells, [llength $leaves] leaves, $levels levels"
puts "clock: clk_ph0 taps [llength $registers] top registers and [dict size $broadcast] broadcast units"

# The phase 0 rising wire carries the divider's buffer and the register tap
# besides the two roots. Each other phase gets the same two cells on its
# rising wire at the same places relative to its rising buffer, outputs
# open, so that the four rising wires carry equal loads.
lassign [box_of $phase0_rise] rise_x rise_y
foreach phase {1 2 3} {
  set rise [dict get $rises $phase]
  lassign [box_of $rise] x y
  foreach tap [list $divider_tap $register_tap] kind {divider registers} {
    lassign [box_of $tap] x0 y0
    set inst [odb::dbInst_create $block [$tap getMaster] clk_ph${phase}_match_$kind]
    $inst setLocation [expr {round(($x + $x0 - $rise_x) * $units)}] [expr {round(($y + $y0 - $rise_y) * $units)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [[$rise findITerm Y] getNet]
    lappend clock_trunk $inst
  }
}

# Buffer clock
# The st_clk port buffer comes off the net before the tree is built and is
# hung on the tree afterwards. Each SRAM clock pin gets a buffer of its own
# beside it, which the tree then reaches like a register.
set buffer_net [output_net $buffer_mux]
set buffer_sinks {}
set broadcast_clocks {}
set sram_pins {}
set stream_clock_buffer ""
foreach iterm [input_loads $buffer_net] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $sram_cell} {
    lappend sram_pins $iterm
  } elseif {[[$inst getMaster] findMTerm CLK] eq "NULL" && [[$inst getMaster] findMTerm GATE_N] eq "NULL"} {
    set stream_clock_buffer $inst
    $iterm disconnect
  } elseif {[regexp {^u_bcast(\d+)\.} [$inst getName] -> index]} {
    dict lappend broadcast_clocks $index $iterm
  } else {
    lappend buffer_sinks $iterm
  }
}
if {$stream_clock_buffer eq ""} {
  error "clock: no st_clk buffer on the buffer clock"
}
foreach iterm $sram_pins {
  lassign [box_of $iterm] x0 y0 x1 y1
  set name [string map {\\ {} . _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
  set buffer [odb_inst [insert_buffer -buffer_cell $clock_tap_cell -load_pins [list [sta_pin $iterm]] \
    -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] -buffer_name $name -net_name $name]]
  lappend clock_trunk $buffer
  lappend buffer_sinks [$buffer findITerm A]
}
puts "clock: [llength $sram_pins] SRAM clock pins buffered"

# Buffer clock tree
# The tree builder gave clk_buf six to nine levels from builds that differed
# only near the divider, and the registers that launch into the partitions
# moved with it by 0.3 ns a level. The tree is built here instead, with a
# fixed depth: leaves of up to buffer_leaf_size sinks, grouped as for the
# clk_ph0 registers, and two children to each node, so that each sink sits
# buffer_levels + 1 cells below the mux. With four children to a node, the
# upper wires spread over the whole bottom strip, and the ECO round's repair
# strung six buffers along the root's.
set buffer_leaf_size 40
set buffer_leaf_span 450.0
set buffer_cells {}
proc buffer_node {pins location} {
  global clock_trunk_cell clock_node_cell buffer_cells
  set inst [odb_inst [insert_buffer -buffer_cell $clock_trunk_cell -load_pins $pins \
    -location $location -buffer_name clk_buf_node -net_name clk_buf_node]]
  set inst [replace_cell $inst $clock_node_cell {A A X Y}]
  lappend buffer_cells $inst
  return $inst
}
proc buffer_subtree {children levels} {
  if {$levels == 0} {
    return [lindex $children 0 0]
  }
  set parts [expr {[llength $children] > 1 ? [halve_by_count $children] : [list $children]}]
  set subtrees [lmap part $parts {buffer_subtree $part [expr {$levels - 1}]}]
  buffer_node [lmap subtree $subtrees {buffer_input $subtree}] [centroid [lmap subtree $subtrees {$subtree findITerm A}]]
}
set leaves {}
foreach group [leaf_groups $buffer_sinks $buffer_leaf_size $buffer_leaf_span] {
  set leaf [buffer_node [lmap iterm $group {sta_pin $iterm}] [centroid $group]]
  lappend leaves [list $leaf {*}[centroid [list [$leaf findITerm A]]]]
  puts [format "clock: clk_buf leaf of %d at %.0f %.0f" [llength $group] {*}[centroid $group]]
}
set buffer_levels [expr {int(ceil(log([llength $leaves]) / log(2)))}]

# The two halves of the tree get a root each beside the mux. One root at
# the middle of the bottom strip stood above the PLL keep-out, and its wires
# to both halves, around the keep-out, left 0.54 ns of slew once routed.
lassign [box_of $buffer_mux] x0 y0 x1 y1
set buffer_roots {}
foreach half [halve_by_count $leaves] offset {-6.0 6.0} {
  set subtree [buffer_subtree $half [expr {$buffer_levels - 1}]]
  set x [expr {$offset < 0 ? $x0 + $offset : $x1 + $offset}]
  lappend buffer_roots [buffer_node [list [buffer_input $subtree]] [list $x $y0]]
}

# An odd count of inverters would invert the clock, so the roots are then
# buffers.
if {$buffer_levels % 2 == 0} {
  foreach root $buffer_roots {
    set index [lsearch -exact $buffer_cells $root]
    set buffer_cells [lreplace $buffer_cells $index $index [replace_cell $root $clock_trunk_cell {A A Y X}]]
  }
}
lappend clock_trunk {*}$buffer_cells
puts "clock: clk_buf tree of [llength $buffer_cells] cells, [llength $leaves] leaves of up to $buffer_leaf_size sinks, $buffer_levels levels above them"

# Broadcast branch
# The read address and enable registers of each broadcast unit launch into
# their partition's pins, and the top's share of those budgets waits for
# them. They take a branch of their own from the mux, shaped as the phase
# trunks: a rising buffer beside the mux, a root for each half at the centre
# of the channel, and a node midway between two units for each unit, which
# drives its registers. A root that drove both units of its half from the
# centre had 1.7 mm of wire, and repair strung six buffers along it.
lassign [box_of $buffer_mux] x0 y0 x1 y1
set branch_rise [odb::dbInst_create $block [$db findMaster $clock_trunk_cell] clk_buf_broadcast_rise]
$branch_rise setLocation [expr {round(($x1 + 2.0) * $units)}] [expr {round(($y0 + 2 * $row_height) * $units)}]
$branch_rise setPlacementStatus PLACED
set branch_net [odb::dbNet_create $block clk_buf_broadcast_trunk]
[$branch_rise findITerm A] connect $buffer_net
[$branch_rise findITerm X] connect $branch_net
set branch_cells [list $branch_rise]
set branch_y [expr {$channel_y + 5 * $row_height}]
set units_by_x [lsort -real -index 1 [lmap index [dict keys $broadcast_clocks] {
  list $index [lindex [centroid [dict get $broadcast_clocks $index]] 0]
}]]
foreach side {left right} first {0 2} {
  set pair [lrange $units_by_x $first [expr {$first + 1}]]
  if {[llength $pair] != 2} {
    error "clock: broadcast units [lmap item $units_by_x {lindex $item 0}] do not make two pairs"
  }
  set x [expr {([lindex $pair 0 1] + [lindex $pair 1 1]) / 2}]
  set nodes {}
  foreach item $pair offset {-6.0 6.0} {
    set index [lindex $item 0]
    lappend nodes [odb_inst [insert_buffer -buffer_cell $clock_trunk_cell \
      -load_pins [lmap iterm [dict get $broadcast_clocks $index] {sta_pin $iterm}] \
      -location [list [expr {$x + $offset}] $branch_y] -buffer_name clk_buf_broadcast$index -net_name clk_buf_broadcast$index]]
  }
  set root [odb_inst [insert_buffer -buffer_cell $clock_trunk_cell -load_pins [lmap node $nodes {buffer_input $node}] \
    -location [list [expr {$gap_centre + ($side eq "left" ? -6.0 : 6.0)}] $branch_y] \
    -buffer_name clk_buf_broadcast_$side -net_name clk_buf_broadcast_$side]]
  [$root findITerm A] disconnect
  [$root findITerm A] connect $branch_net
  lappend branch_cells $root {*}$nodes
}
lappend clock_trunk {*}$branch_cells
puts "clock: clk_buf broadcast branch of [llength $branch_cells] cells to [dict size $broadcast_clocks] units"

# Reference clock
set reference_net ""
foreach iterm [input_loads [[$block findBTerm ref_clk] getNet]] {
  if {[[[$iterm getInst] getMaster] findMTerm S] ne "NULL"} {
    set reference_net [output_net [$iterm getInst]]
  }
}
if {$reference_net eq ""} {
  error "clock: no mux behind ref_clk"
}
lappend clock_leaf_nets $reference_net

# The PLL takes ref_clk straight from the port, over some 250 um of wire, so
# a buffer above its keep-out gives the reference a sharp edge.
set reference_pin [$pll findITerm fref]
lassign [box_of $reference_pin] x0 y0 x1 y1
lappend clock_trunk [odb_inst [insert_buffer -buffer_cell $clock_reference_cell -load_pins [list [sta_pin $reference_pin]] \
  -location [list $x0 [expr {$pll_y1 + $pll_keepout + $row_height}]] -buffer_name pll_ref -net_name pll_ref]]

# Scan clock
# The port drives the test muxes above the PLL keep-out over some 300 um of
# wire, which left 0.54 ns of slew at ss behind the port's clkbuf_4 driver. A
# buffer beside the port takes the wire.
set scan_port [$block findBTerm scan_clk]
lassign [box_of [lindex [$scan_port getBPins] 0]] x0 y0 x1 y1
lappend clock_trunk [odb_inst [insert_buffer -buffer_cell $clock_reference_cell \
  -load_pins [lmap iterm [input_loads [$scan_port getNet]] {sta_pin $iterm}] \
  -location [list $x0 [expr {$y1 + $row_height}]] -buffer_name scan_clk_port -net_name scan_clk_port]]

set buffer_net [$buffer_net getName]
set reference_net [$reference_net getName]
set clock_leaf_nets [lmap net $clock_leaf_nets {$net getName}]
puts "clock: [llength $clock_trunk] trunk cells, leaf nets $clock_leaf_nets"

# st_clk leaves from the leaf that clocks the stream output registers, through
# its port buffer placed beside theirs
proc clock_after_tree {} {
  global stream_clock_buffer
  set block [ord::get_db_block]

  set port_net [[$block findBTerm st_data\[0\]] getNet]
  set port_buffer [[driver_of $port_net] getInst]
  set register [source_register $port_net]
  set stream_leaf [[$register findITerm CLK] getNet]
  [$stream_clock_buffer findITerm A] connect $stream_leaf
  $stream_clock_buffer setLocation {*}[$port_buffer getLocation]
  $stream_clock_buffer setPlacementStatus PLACED
  puts "clock: st_clk taken from [$stream_leaf getName]"
}

# Partition insertion from its timing view: the midpoint of the shortest and
# longest clock tree path behind a pin, at the slew that the pin sees
proc model_insertion {lib pin slew} {
  set channel [open $lib]
  set library [read $channel]
  close $channel
  set text $library
  set start [string first "pin(\"$pin\")" $text]
  set text [string range $text $start end]
  set paths {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\) .\s*values\("([^"]+)"\)}]
    if {![regexp $pattern $text -> template values]} {
      error "clock: $lib has no $kind clock tree path behind $pin"
    }
    set values [split $values ,]
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\).*?index_1\("([^"]+)"\)}]
    regexp $pattern $library -> index
    set index [split $index ,]
    set value [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      if {$slew <= [lindex $index $i]} {
        set x0 [lindex $index [expr {$i - 1}]]
        set x1 [lindex $index $i]
        set y0 [lindex $values [expr {$i - 1}]]
        set y1 [lindex $values $i]
        set value [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        break
      }
    }
    lappend paths $value
  }
  expr {([lindex $paths 0] + [lindex $paths 1]) / 2}
}

proc mean_latency {clock scene {skip {}} {only {}}} {
  set values {}
  foreach item [dict get [register_latencies $scene] $clock] {
    lassign $item pin value
    if {($skip eq "" || ![regexp $skip $pin]) && ($only eq "" || [regexp $only $pin])} {
      lappend values $value
    }
  }
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# One delay cell ahead of some pins, sized to the delay still missing
proc add_delay {pins missing} {
  global clock_delay_cells clock_trunk
  set cell [expr {$missing > 0.9 ? [lindex $clock_delay_cells 0] : [lindex $clock_delay_cells 1]}]
  set held [get_cells -of_objects $pins]
  unset_dont_touch $held
  set inst [odb_inst [insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name clk_delay -net_name clk_delay]]
  set_dont_touch $held
  set_dont_touch [get_cells [$inst getName]]
  lappend clock_trunk $inst
  estimate_parasitics -placement
  return $inst
}

# Delay matching at the slow corner
# The broadcast units are moved to their partitions' insertion, each top
# register leaf up to the latest leaf, and then clk_buf and clk_ref to the
# top's clk_ph0 registers. clk_ref is asynchronous in func mode, but in
# shift and capture it is the scan clock like clk_ph0, and a late clk_ph0
# would otherwise call for nanoseconds of hold delay on every crossing.
proc clock_balance {} {
  global parts part_dir part_cell register_leaves buffer_net reference_net broadcast_taps
  set lib $part_dir/${part_cell}_ss_100C_1v60.lib
  set targets {}
  foreach part $parts {
    set pin [get_pins [$part getName]/clk_ph0]
    lassign [clock_latency $pin ss] clock arrival
    with_output_to_variable text {report_slews -scene ss $pin}
    set slew [lindex [regexp -all -inline {[0-9]+\.[0-9]+} $text] 0]
    lappend targets [expr {$arrival + [model_insertion $lib clk_ph0 $slew]}]
  }

  # Each broadcast unit and its partition's retiming registers tap the wire
  # to that partition's pin, and come that partition's insertion after the
  # pin, like the partition's own logic registers.
  foreach part $parts target_part $targets {
    regexp {u_part(\d+)} [$part getName] -> index
    if {![dict exists $broadcast_taps $index]} {
      continue
    }
    set tap [dict get $broadcast_taps $index]
    for {set step 0} {$step < 12} {incr step} {
      set missing [expr {$target_part - [mean_latency clk_ph0 ss {} "^(u_bcast$index\\.|u_rowbuf\\.rd_retimed\\\\?\\\[$index)"]}]
      puts [format "clock: broadcast unit %d %.3f ns ahead of its partition" $index $missing]
      if {$missing < 0.1} {
        break
      }
      add_delay [buffer_input $tap] $missing
    }
  }

  set tapped {^(u_bcast|u_rowbuf\.rd_retimed)}

  # The top register tree's nodes drive wires of unequal length, and its
  # leaves spread over 0.45 ns, which broke the port skew limit at the ramp
  # DAC registers. Each leaf more than 0.2 ns ahead of the latest gets delay.
  # At 0.15 ns the smallest delay cell, about 0.23 ns, took a leaf past the
  # latest, and the leaves crept later step by step.
  for {set step 0} {$step < 12} {incr step} {
    set latencies {}
    foreach item [dict get [register_latencies ss] clk_ph0] {
      dict set latencies {*}$item
    }
    set arrivals {}
    foreach leaf $register_leaves {
      set values [lmap iterm [input_loads [output_net $leaf]] {
        set pin [get_full_name [sta_pin $iterm]]
        if {![dict exists $latencies $pin]} continue
        dict get $latencies $pin
      }]
      lappend arrivals [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    set early [lmap leaf $register_leaves arrival $arrivals {
      if {$latest - $arrival <= 0.2} continue
      list $leaf [expr {$latest - $arrival}]
    }]
    puts [format "clock: top register leaves %.3f to %.3f ns, %d more than 0.2 ns early" \
      [tcl::mathfunc::min {*}$arrivals] $latest [llength $early]]
    if {![llength $early]} {
      break
    }
    foreach item $early {
      add_delay [buffer_input [lindex $item 0]] [lindex $item 1]
    }
  }

  set phase0 [mean_latency clk_ph0 ss $tapped]
  foreach clock {clk_buf clk_ref} net [list $buffer_net $reference_net] {
    for {set step 0} {$step < 12} {incr step} {
      set missing [expr {$phase0 - [mean_latency $clock ss]}]
      puts [format "clock: %s registers %.3f ns ahead of the top clk_ph0 registers" $clock $missing]
      if {$missing < 0.1} {
        break
      }
      add_delay [lmap iterm [input_loads [[ord::get_db_block] findNet $net]] {sta_pin $iterm}] $missing
    }
  }
}

# Buffer clock in test modes
# In shift and capture the buffer clock mux passes the scan clock and skips
# the divider, so the clk_buf registers came 1.9 ns before the clk_ph0
# registers, which keep their delay to the partitions. All port registers
# share the one scan clock there, and port skew reached 1.24 ns at the ramp
# DAC registers against 1.2. Delay cells on the mux's scan clock input alone
# bring the clk_buf registers to the top's clk_ph0 registers in test. Matched
# to their own functional latency instead, they came 1.3 ns late.
proc clock_test_balance {} {
  global buffer_mux
  set scan_input [sta_pin [$buffer_mux findITerm A1]]
  set func [register_latencies ss]
  set buffer_pins [lmap item [dict get $func clk_buf] {lindex $item 0}]
  set phase0_pins [lmap item [dict get $func clk_ph0] {lindex $item 0}]
  for {set step 0} {$step < 12} {incr step} {
    set shift {}
    set_mode shift
    set latencies [register_latencies shift_ss]
    set_mode func
    dict for {clock items} $latencies {
      foreach item $items {
        dict set shift [lindex $item 0] [lindex $item 1]
      }
    }
    set means {}
    foreach pins [list $buffer_pins $phase0_pins] {
      set values [lmap pin $pins {if {[dict exists $shift $pin]} {dict get $shift $pin} continue}]
      if {![llength $values]} {
        error "clock: registers without a scan clock in shift"
      }
      lappend means [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    set missing [expr {[lindex $means 1] - [lindex $means 0]}]
    puts [format "clock: clk_buf registers %.3f ns ahead of the clk_ph0 registers in shift" $missing]
    if {$missing < 0.1} {
      break
    }
    add_delay [list $scan_input] $missing
  }

  # The broadcast units' read address and enable registers take clk_buf
  # from their own branch, which is shorter than the tree. In shift and
  # capture they then launch before the registers behind their partitions'
  # ports take the clock, and hold repair would put delay cells on the read
  # address, which cost as much in func. The scan clock input gets delay
  # until those ports hold with twice the hold margin at the fast corner.
  global hold_margin
  set launch {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_bcast\d+\.rd_} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      lappend launch [$inst getName]
    }
  }
  set ports [get_pins -quiet {u_part*/rd_addr* u_part*/rd_en}]
  if {![llength $launch] || ![llength $ports]} {
    error "clock: no broadcast read registers or partition read ports"
  }
  for {set step 0} {$step < 12} {incr step} {
    set slack ""
    foreach scene {shift_ff capture_ff} {
      foreach path [find_timing_paths -path_delay min -from [get_cells $launch] -to $ports -scene $scene] {
        set value [get_property $path slack]
        if {$slack eq "" || $value < $slack} {
          set slack $value
        }
      }
    }
    if {$slack eq ""} {
      error "clock: no hold path from the broadcast registers to the partitions in test"
    }
    puts [format "clock: read ports hold by %.3f ns in test at ff" $slack]
    if {$slack >= 2 * $hold_margin} {
      break
    }
    add_delay [list $scan_input] 0.3
  }
}
