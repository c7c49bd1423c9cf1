# Partition clock trunks: sampler spines, retiming spine and logic branches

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
# partition's centre line. A sampler spine has no root of its own: the
# level above drives the rising wire from the pin, which saves a stage. The
# retiming spine has a root of its own beside the pin. Leaves of one group
# sit side by side in phase order, and the retiming leaves after them, so the
# legalizer moves each phase alike.
proc build_spine {spine slot groups root_cell} {
  global sinks units centre band_bottom row_height core_bottom clock_trunk clock_leaf_nets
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
  if {$root_cell ne ""} {
    lassign [pin_location clk_ph0] pin_x
    set root [insert_buffer -buffer_cell $root_cell -load_pins [lmap half $halves {buffer_input $half}] \
      -location [list [expr {$pin_x + 5.0}] [expr {$core_bottom + $row_height}]] \
      -buffer_name ${spine}_root -net_name ${spine}_rise_]
    lappend clock_trunk [odb_inst $root]
  }
}

set clock_leaf_cell  sky130_fd_sc_hd__clkbuf_16
set clock_branch_cell sky130_fd_sc_hd__clkbuf_4
set clock_retime_root_cell sky130_fd_sc_hd__clkbuf_8
set clock_gate_cell  sky130_fd_sc_hd__sdlclkp_4
set clock_spine_cell sky130_fd_sc_hd__clkbuf_16
set clock_trunk {}
set clock_leaf_nets {}

foreach spine {clk_ph0 clk_ph1 clk_ph2 clk_ph3} slot {0 1 2 3} {
  build_spine $spine $slot [dict get $spine_sinks $spine] ""
}

# The retiming spine has a root of its own, behind the branch buffer below.
# Its leaves then run later than the sampler leaves, which the
# quarter-period crossing gains from.
build_spine clk_ph0_retime 4 [dict get $spine_sinks clk_ph0_retime] $clock_retime_root_cell
set retime_root [lindex $clock_trunk end]

# Clock gates
# The gated registers come about two cell delays after their gate's clock
# pin, so the gates take clk_ph0 from a faster tree of their own. Two roots
# at the pin, one for each half, drive the shadow gates and one leaf for each
# group's column gates. Each shadow gate drives a leaf buffer for each of
# its columns.
set gate_sinks {}
set shadow_gates {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_col\[(\d+)\]\.u_col\.u_acc_icg\.} $name -> column]} {
    set group [expr {$column / $columns_per_group}]
    lappend clock_leaf_nets [[[$inst findITerm GCLK] getNet] getName]
  } elseif {[regexp {^g_group\[(\d+)\]\.u_shadow_icg\.} $name -> group]} {
    lappend shadow_gates $inst
    set group root
  } else {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
  dict lappend gate_sinks $group [$inst findITerm CLK]
}

set gate_leaves {}
foreach group [lsort -integer [dict keys [dict remove $gate_sinks root]]] {
  set iterms [dict get $gate_sinks $group]
  set leaf [odb_inst [insert_buffer -buffer_cell $clock_spine_cell -load_pins [lmap iterm $iterms {sta_pin $iterm}] \
    -location [centroid $iterms] -buffer_name clk_ph0_gate_leaf$group -net_name clk_ph0_gate_leaf$group]]
  lappend gate_leaves $leaf
}
lassign [pin_location clk_ph0] pin_x
set count [llength $gate_leaves]
foreach side {left right} leaves [list [lrange $gate_leaves 0 [expr {$count / 2 - 1}]] [lrange $gate_leaves [expr {$count / 2}] end]] {
  set pins [lmap leaf $leaves {buffer_input $leaf}]
  foreach gate $shadow_gates {
    set x [lindex [centroid [list [$gate findITerm CLK]]] 0]
    if {($x < $centre) == ($side eq "left")} {
      lappend pins [sta_pin [$gate findITerm CLK]]
    }
  }
  set offset [expr {$side eq "left" ? -5.0 : 12.0}]
  set gate_root($side) [odb_inst [insert_buffer -buffer_cell $clock_spine_cell -load_pins $pins \
    -location [list [expr {$pin_x + $offset}] [expr {$core_bottom + $row_height}]] \
    -buffer_name clk_ph0_gate_$side -net_name clk_ph0_gate_$side]]
  lappend clock_trunk $gate_root($side)
}

# Every phase must load its pin alike, or the sampler trees part at the
# pin. The gate roots and the retiming root of clk_ph0 therefore hang on one
# small buffer beside the pin, which costs them about 0.2 ns.
set branch_pins [list [buffer_input $gate_root(left)] [buffer_input $gate_root(right)] [buffer_input $retime_root]]
lappend clock_trunk [odb_inst [insert_buffer -buffer_cell $clock_branch_cell -load_pins $branch_pins \
  -location [list [expr {$pin_x + 2.0}] [expr {$core_bottom + 2 * $row_height}]] \
  -buffer_name clk_ph0_branch -net_name clk_ph0_branch]]
lappend clock_trunk {*}$gate_leaves

foreach gate $shadow_gates {
  set columns {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set name [string map {\\ {}} [[$iterm getInst] getName]]
    if {![regexp {^g_col\[(\d+)\]\.} $name -> column]} {
      error "clock: shadow gate [$gate getName] drives [$iterm getInst] outside the columns"
    }
    dict lappend columns $column $iterm
  }
  dict for {column iterms} $columns {
    lappend clock_trunk [odb_inst [insert_buffer -buffer_cell $clock_spine_cell \
      -load_pins [lmap iterm $iterms {sta_pin $iterm}] -location [centroid $iterms] \
      -buffer_name clk_ph0_shadow_leaf$column -net_name clk_ph0_shadow_leaf$column]]
  }
}
lappend clock_trunk {*}$shadow_gates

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

# Logic branches
# Whatever else a phase clocks (the command, readout and reset registers)
# hangs on a small buffer beside the pin, and the tree builder balances the
# branch. The clk_ph0 branch starts behind the
# gates' root, so that the port registers are clocked near the mean of the
# gated registers, which are most of the partition's registers.
foreach phase {clk_ph0 clk_ph1 clk_ph2 clk_ph3} {
  set net [[$block findBTerm $phase] getNet]
  set roots [lmap inst $clock_trunk {$inst getName}]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getInst] getName] ni $roots} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    continue
  }
  lassign [pin_location $phase] pin_x
  set branch [odb_inst [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins [lmap iterm $loads {sta_pin $iterm}] \
    -location [list [expr {$pin_x - 10.0}] [expr {$core_bottom + $row_height}]] \
    -buffer_name ${phase}_logic -net_name ${phase}_logic]]
  if {$phase eq "clk_ph0"} {
    [$branch findITerm A] disconnect
    [$branch findITerm A] connect [[$gate_root(left) findITerm X] getNet]
  }
  lappend clock_trunk $branch
  lappend clock_leaf_nets [[[$branch findITerm X] getNet] getName]
  puts "clock: $phase logic branch has [llength $loads] sinks"
}
puts "clock: [llength $clock_trunk] trunk cells, [llength $clock_leaf_nets] leaf nets"

