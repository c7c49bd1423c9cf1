# Scan insertion on the database: flop swap, stitching and the enable tree

set scan_cell_prefix sky130_fd_sc_hd__
set scan_lockup_cell sky130_fd_sc_hd__dlxtn_1
set scan_buffer_cell sky130_fd_sc_hd__buf_4
set scan_chain_count 4
set scan_strip_height 20.0
set scan_enable_fanout 24
set scan_enable_root_fanout 4

# Scan twin of a flop master, or an empty string for other cells
# Every sky130 flop has a twin named with a leading s (dfxtp_1 and sdfxtp_1,
# edfxtp_1 and sedfxtp_1).
proc scan_twin {master_name} {
  global scan_cell_prefix
  if {![regexp "^${scan_cell_prefix}(e?df\[a-z\]+_\[0-9\]+)\$" $master_name -> base]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${scan_cell_prefix}s$base]
  if {$twin eq "NULL"} {
    error "scan: $master_name has no scan twin"
  }
  return $twin
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Flop swap
# Each flop is replaced by its scan twin under the same name, group and
# place. The enable is joined at once so that placement sees its load, and
# the scan data pins stay open until the chains are stitched.
proc scan_swap {} {
  set block [ord::get_db_block]
  set enable_net [scan_port_net $block scan_en]
  set swapped 0
  set area_before 0
  set area_after 0

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $twin "${name}__scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$scan_inst findITerm SCE] connect $enable_net
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    if {[$inst isPlaced]} {
      $scan_inst setLocation {*}[$inst getLocation]
      $scan_inst setOrient [$inst getOrient]
      $scan_inst setPlacementStatus [$inst getPlacementStatus]
    }
    set area_before [expr {$area_before + [$master getWidth] * [$master getHeight]}]
    set area_after [expr {$area_after + [$twin getWidth] * [$twin getHeight]}]
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
  }

  set units [expr {[$block getDbUnitsPerMicron] ** 2}]
  puts [format "scan: %d flops swapped, area %.0f um2 grew by %.0f um2" \
    $swapped [expr {$area_after / $units}] [expr {($area_after - $area_before) / $units}]]
}

# Clock tree of a clock pin
# We follow the clock back through buffers, inverters and clock gates to the
# net that a port, a clock mux or a divider drives. That net names the tree.
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)} $master_name]} {
      set upstream [$inst findITerm A]
    } elseif {[regexp {__s?dlclkp} $master_name]} {
      set upstream [$inst findITerm CLK]
    } else {
      return [$net getName]
    }
    set net [$upstream getNet]
  }
  error "scan: clock of [[$iterm getInst] getName] does not end"
}

# Serpentine order of flops in strips across the chain's area
proc scan_serpentine {flops start_x start_y} {
  global scan_strip_height
  set block [ord::get_db_block]
  set strip [expr {int($scan_strip_height * [$block getDbUnitsPerMicron])}]

  set strips {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend strips [expr {$y / $strip}] [list $x $y $inst]
  }
  set rows [lsort -integer [dict keys $strips]]
  if {abs([lindex $rows 0] * $strip - $start_y) > abs([lindex $rows end] * $strip - $start_y)} {
    set rows [lreverse $rows]
  }

  set first [lsort -integer -index 0 [dict get $strips [lindex $rows 0]]]
  set ascending [expr {abs([lindex $first 0 0] - $start_x) <= abs([lindex $first end 0] - $start_x)}]
  set order {}
  foreach row $rows {
    set points [lsort -integer -index 0 [dict get $strips $row]]
    if {!$ascending} {
      set points [lreverse $points]
    }
    foreach point $points {
      lappend order [lindex $point 2]
    }
    set ascending [expr {!$ascending}]
  }
  return $order
}

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_port_center {block name} {
  set box [[$block findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Stitching
# A flop whose output feeds the data pin of one other flop and nothing else
# (a sampler and its retiming flop) is stitched with that flop as one unit,
# so the scan path follows the functional path and adds no load beside it.
# Such a unit stays on one tree or crosses to the opposite scan clock edge.
# Units are grouped by the clock tree of their first flop, in the order of
# scan_domain_order. Each tree's units are cut by x into slices of equal
# flop count, one for each chain, and each slice is linked in a serpentine.
# Where a link passes between two trees that capture on the same scan clock
# edge, a lockup latch on the launching flop's clock, placed beside that
# flop, gives the next flop half a period of hold margin. Between trees that
# capture on opposite edges the link is a half-period path anyway.
proc scan_stitch {} {
  global scan_chain_count
  set block [ord::get_db_block]
  set domain_order {}
  if {[info exists ::scan_domain_order]} {
    set domain_order $::scan_domain_order
  }
  set inverted {}
  if {[info exists ::scan_inverted_clocks]} {
    set inverted $::scan_inverted_clocks
  }

  # flops and their trees
  set tree {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
      dict set tree $inst [scan_clock_root [$inst findITerm CLK]]
    }
  }

  # units
  # scan_unit_trees, where a level gives it, names the trees whose flops may
  # lead a unit. A unit on another tree would put its second flop ahead of
  # the next unit's head, and in functional timing that link can be shorter
  # than the path it mirrors.
  set unit_trees [dict values $tree]
  if {[info exists ::scan_unit_trees]} {
    set unit_trees $::scan_unit_trees
  }
  set partner {}
  set taken {}
  dict for {inst root} $tree {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || $root ni $unit_trees} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {set iterm} else continue
    }]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
      continue
    }
    set load [[lindex $loads 0] getInst]
    if {$load eq $inst || ![dict exists $tree $load] || [dict exists $taken $load]} {
      continue
    }
    set load_root [dict get $tree $load]
    if {$load_root eq $root || (($root in $inverted) != ($load_root in $inverted))} {
      dict set partner $inst $load
      dict set taken $load 1
    }
  }
  set domains {}
  dict for {inst root} $tree {
    if {[dict exists $taken $inst]} {
      continue
    }
    set unit [list $inst]
    while {[dict exists $partner [lindex $unit end]] && [llength $unit] < 8} {
      lappend unit [dict get $partner [lindex $unit end]]
    }
    dict lappend domains $root $unit
  }
  set names [lsort [dict keys $domains]]
  set ordered [lmap name $domain_order {
    if {$name in $names} {set name} else continue
  }]
  foreach name $names {
    if {$name ni $ordered} {
      lappend ordered $name
    }
  }

  set chain_end {}
  set chain_start {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    dict set chain_start $chain [scan_chain_input $block $chain]
    dict set chain_end $chain [scan_chain_output $block $chain]
  }

  set lockups 0
  set report {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set previous_net [dict get $chain_start $chain]
    set previous_inst ""
    lassign [scan_chain_origin $block $chain] x y
    set length 0

    foreach domain $ordered {
      set units [lsort -integer -index 0 [lmap unit [dict get $domains $domain] {
        list [lindex [scan_center [lindex $unit 0]] 0] $unit
      }]]
      set count 0
      foreach point $units {
        incr count [llength [lindex $point 1]]
      }
      set slice {}
      set before 0
      foreach point $units {
        set unit [lindex $point 1]
        if {$before * $scan_chain_count / $count == $chain} {
          dict set slice [lindex $unit 0] $unit
        }
        incr before [llength $unit]
      }
      if {![dict size $slice]} {
        continue
      }

      foreach head [scan_serpentine [dict keys $slice] $x $y] {
        # lockup latch where the trees capture on the same edge
        if {$previous_inst ne ""} {
          set from [dict get $tree $previous_inst]
          set to [dict get $tree $head]
          if {$from ne $to && (($from in $inverted) == ($to in $inverted))} {
            set previous_net [scan_lockup $block $chain $lockups $previous_inst $previous_net]
            lappend report "  lockup scan_lockup_${chain}_$lockups on $from"
            incr lockups
          }
        }

        foreach inst [dict get $slice $head] {
          [$inst findITerm SCD] connect $previous_net
          set previous_net [scan_output_net $block $inst]
          set previous_inst $inst
          lappend report "  [$inst getName]"
          incr length
        }
        lassign [scan_center $previous_inst] x y
      }
    }

    scan_close_chain $block [dict get $chain_end $chain] $previous_net
    puts "scan: chain $chain has $length flops"
    lappend report "chain $chain end"
  }
  puts "scan: [dict size $partner] flops stitched behind their only driver, $lockups lockup latches"
  set channel [open $::report_dir/scan_chains.txt w]
  puts $channel [join $report \n]
  close $channel
}

# Lockup latch behind a flop, on that flop's clock and in its group
proc scan_lockup {block chain index flop data_net} {
  global scan_lockup_cell
  set clock_net [[$flop findITerm CLK] getNet]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $scan_lockup_cell] \
    "scan_lockup_${chain}_$index"]
  set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${index}_q"]
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm Q] connect $latch_net
  $latch setLocation {*}[$flop getLocation]
  $latch setPlacementStatus PLACED
  set group [$flop getGroup]
  if {$group ne "NULL"} {
    $group addInst $latch
  }
  return $latch_net
}

# Data output of a flop, given a net if it has none
proc scan_output_net {block inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# Chain ends
# A chain starts on its scan_in port and ends on its scan_out port, whose tie
# from the RTL is cut off in a partition. Where a hardened block drives the
# scan_out port, the level's own flops go after it: the chain starts on that
# block pin, so the blocks' scan inputs keep the nets that the RTL gives them.
proc scan_block_driver {block chain} {
  set bterm [$block findBTerm scan_out\[$chain\]]
  if {$bterm eq "NULL"} {
    error "scan: port scan_out\[$chain\] is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  return ""
}

proc scan_chain_input {block chain} {
  set driver [scan_block_driver $block $chain]
  if {$driver ne ""} {
    return [$driver getNet]
  }
  scan_port_net $block scan_in\[$chain\]
}

proc scan_chain_origin {block chain} {
  set driver [scan_block_driver $block $chain]
  if {$driver ne ""} {
    set box [$driver getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  scan_port_center $block scan_in\[$chain\]
}

proc scan_chain_output {block chain} {
  set bterm [$block findBTerm scan_out\[$chain\]]
  if {[scan_block_driver $block $chain] ne ""} {
    # The net keeps the port's name, which a netlist reader would then join
    # to the port again, so it is renamed.
    set net [$bterm getNet]
    $bterm disconnect
    if {[$net getName] eq [$bterm getName]} {
      $net rename "scan_link_$chain"
    }
    return [list port $bterm]
  }
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    $bterm disconnect
    odb::dbNet_destroy $net
  }
  return [list port $bterm]
}

proc scan_close_chain {block end net} {
  lassign $end kind object
  $object connect $net
}

# Enable net as synthesis left it
# Synthesis buffers the enable like any static net, with inverter pairs, so
# a clock gate's SCE can sit behind one inverter with fifty loads across the
# block. Every load that sees the enable through buffers or an even number of
# inverters goes back onto the port net, and the cells left without loads are
# removed. Loads behind an odd number of inversions keep their inverters.
proc scan_enable_flatten {} {
  set block [ord::get_db_block]
  set port_net [scan_port_net $block scan_en]
  set pending [list [list $port_net 0]]
  set repeaters {}
  set direct {}
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net parity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {__(clk)?buf_[0-9]+$} $master_name]} {
        set output [[$inst findITerm X] getNet]
        set flip 0
      } elseif {[regexp {__(clk)?inv_[0-9]+$} $master_name]} {
        set output [[$inst findITerm Y] getNet]
        set flip 1
      } else {
        if {!$parity && $net ne $port_net} {
          lappend direct $iterm
        }
        continue
      }
      if {$output ne "NULL"} {
        lappend repeaters [$inst getName]
        lappend pending [list $output [expr {$parity ^ $flip}]]
      }
    }
  }
  foreach iterm $direct {
    $iterm disconnect
    $iterm connect $port_net
  }

  set removed 0
  set repeaters [lreverse $repeaters]
  foreach name $repeaters {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "" || $output eq "NULL"} {
      continue
    }
    set loads [llength [lmap iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {set iterm} else continue
    }]]
    if {$loads || [llength [$output getBTerms]]} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  puts "scan: enable has [llength $direct] loads moved to the port, $removed repeaters removed"
}

# Scan enable tree
# The enable is read by every flop and clock gate. Its loads are cut in two
# along the longer side of their bounding box until each part has no more
# than scan_enable_fanout loads, and each part gets a buffer at its centre.
# The buffers of one level are then cut the same way, in parts of at most
# a quarter of the level, until the port buffer drives no more than
# scan_enable_root_fanout loads. At 16 loads across the block a buf_4 at
# the port gave 1.62 ns of slew at ss.
proc scan_enable_parts {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  concat [scan_enable_parts [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [scan_enable_parts [lrange $sorted $half end] $limit]
}

proc scan_enable_tree {} {
  global scan_buffer_cell scan_enable_fanout scan_enable_root_fanout
  scan_enable_flatten
  set block [ord::get_db_block]
  set net [scan_port_net $block scan_en]
  set units [$block getDbUnitsPerMicron]
  set level 0
  set tree {}

  while {1} {
    set points {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [scan_center [$iterm getInst]] x y
        lappend points [list $x $y $iterm]
      }
    }
    set count [llength $points]
    if {$count <= $scan_enable_root_fanout} {
      break
    }

    set buffers 0
    set limit [expr {min($scan_enable_fanout, max($scan_enable_root_fanout, ($count + 3) / 4))}]
    foreach part [scan_enable_parts $points $limit] {
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach point $part {
        lassign $point x y iterm
        incr sum_x $x
        incr sum_y $y
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      set count [llength $part]
      set location [list [expr {double($sum_x) / $count / $units}] [expr {double($sum_y) / $count / $units}]]
      set buffer [insert_buffer -buffer_cell $scan_buffer_cell -load_pins $pins -location $location \
        -buffer_name scan_en_buf_${level}_ -net_name scan_en_${level}_]
      lappend tree $buffer
      incr buffers
    }
    puts "scan: enable tree level $level has $buffers buffers"
    incr level
  }

  # The SDC holds the enable constant in every mode, so timing repair sees
  # no path through the tree and would take its buffers out again.
  if {[llength $tree]} {
    set_dont_touch $tree
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $tree -filter "direction == output"]]
  }
}
