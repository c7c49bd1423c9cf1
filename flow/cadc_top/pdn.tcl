# Column ADC top: core power grid and the PLL's analog supply

source [file join [file dirname [info script]] settings.tcl]

set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]

proc to_dbu {value} {
  expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc to_microns {value} {
  expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc on_grid {value} {
  set tech [ord::get_db_tech]
  set grid [$tech getManufacturingGrid]
  format %.3f [expr {round($value * [$tech getDbUnitsPerMicron] / $grid) * $grid / double([$tech getDbUnitsPerMicron])}]
}

# Supply shapes of an instance's pins on one layer, in die coordinates
proc supply_shapes {inst type layer_name} {
  set shapes {}
  set transform [$inst getTransform]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne $type} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne $layer_name} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        $transform apply $rect
        lappend shapes [list [to_microns [$rect xMin]] [to_microns [$rect yMin]] \
                          [to_microns [$rect xMax]] [to_microns [$rect yMax]]]
      }
    }
  }
  return $shapes
}

set srams {}
set parts {}
set pll {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sky130_sram_1kbyte_1rw1r_32x256_8 { lappend srams $inst }
    cadc_part { lappend parts $inst }
    pll_4ph { set pll $inst }
  }
}
if {[llength $srams] != 8 || [llength $parts] != $part_count || $pll eq {}} {
  error "macros missing: [llength $srams] SRAMs, [llength $parts] partitions, PLL '$pll'"
}

# Global connections
# Cells by their rail pins, macros by the kind of their supply pins. The PLL's
# supply pins have names of their own and stay on their own nets.
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
foreach master_name {cadc_part sky130_sram_1kbyte_1rw1r_32x256_8 pll_4ph} {
  foreach mterm [[$db findMaster $master_name] getMTerms] {
    set type [$mterm getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    if {$master_name eq "pll_4ph"} {
      set net [string toupper [$mterm getName]]
    } else {
      set net [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    }
    add_global_connection -net $net -pin_pattern "^[$mterm getName]\$" \
      [expr {$type eq "POWER" ? "-power" : "-ground"}]
  }
}
global_connect

# Analog supply
# The PLL's own straps come first, so that the core grid avoids them. They
# rise inside the keep-out, whose routing blockages leave exactly their room.
proc via_array {swire via rect} {
  set box [$via getBBox]
  foreach layer_box [$via getBoxes] {
    set layer [$layer_box getTechLayer]
    if {[$layer getType] eq "CUT"} {
      set cut_pitch [expr {[$layer_box getDX] + [$layer getSpacing]}]
    }
  }
  lassign $rect x1 y1 x2 y2
  set x1 [to_dbu $x1]
  set y1 [to_dbu $y1]
  set x2 [to_dbu $x2]
  set y2 [to_dbu $y2]
  set columns [expr {max(1, ($x2 - $x1 - [$box getDX]) / $cut_pitch + 1)}]
  set rows [expr {max(1, ($y2 - $y1 - [$box getDY]) / $cut_pitch + 1)}]
  set x0 [expr {($x1 + $x2 - ($columns - 1) * $cut_pitch) / 2}]
  set y0 [expr {($y1 + $y2 - ($rows - 1) * $cut_pitch) / 2}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      odb::dbSBox_create $swire $via [expr {$x0 + $column * $cut_pitch}] \
        [expr {$y0 + $row * $cut_pitch}] STRIPE
    }
  }
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  list [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}] [expr {min($ax2, $bx2)}] [expr {min($ay2, $by2)}]
}

set met4 [$tech findLayer met4]
set met5 [$tech findLayer met5]
set via45 [$tech findVia M4M5_PR]
foreach wire [pll_supply_route $pll $pll_keepout $analog_strap_width $analog_strap_gap] {
  set net [$block findNet [dict get $wire net]]
  if {$net eq "NULL"} {
    error "no net [dict get $wire net]: the floorplan makes it with its pins"
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach {key layer} [list strap $met4 stub $met4 jog $met5] {
    lassign [dict get $wire $key] x1 y1 x2 y2
    odb::dbSBox_create $swire $layer [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2] STRIPE
  }
  via_array $swire $via45 [overlap [dict get $wire strap] [dict get $wire jog]]
  via_array $swire $via45 [overlap [dict get $wire stub] [dict get $wire jog]]
}

# Core grid sizing
# Static IR drop at the top is held to 2% of 1.8 V (36 mV), and two thirds of
# it go to the met5 straps. The partitions draw most of the current, about
# 45 mW each (100 mA for four), estimated from a trial partition netlist at
# 10% activity with ideal clocks. It
# spreads evenly along the 4.6 mm row of partitions, which is fed at both die
# edges, so a sheet of met5 over the partitions' height h drops I*R*L/(8*h*f),
# where f is the share of that height covered by one net's straps. The eight
# SRAMs (3 mW each) and the top's own cells (about 20 mW) lie in other strips
# and load their straps far less.
set partition_current [expr {$part_count * 45.0e-3 / 1.8}]
set met5_drop [expr {0.02 * 1.8 * 2.0 / 3.0}]
set die [$block getDieArea]
set die_width [to_microns [$die dx]]
set part_height [to_microns [[[lindex $parts 0] getBBox] dy]]
set met5_share [expr {$partition_current * [$met5 getResistance] * $die_width / (8.0 * $part_height * $met5_drop)}]

# met5 straps
# The turned SRAMs bring their supply up as met4 bars across their short side,
# parallel to met5, so the straps must lie right over them. One VSS strap is
# centred on the lowest VSS bar and the pitch is chosen so that a VDD strap
# falls on the highest VDD bar, which puts the bars an odd number of half
# pitches apart. The pitch is the largest such one that keeps the share. At
# 8 um the two nets take about a third of met5 and leave the rest to signals.
set met5_width 8.0
set sram [lindex $srams 0]
set vss_bars [lsort -real -index 1 [supply_shapes $sram GROUND met4]]
set vdd_bars [lsort -real -index 1 [supply_shapes $sram POWER met4]]
set vss_center [expr {([lindex $vss_bars 0 1] + [lindex $vss_bars 0 3]) / 2.0}]
set vdd_center [expr {([lindex $vdd_bars end 1] + [lindex $vdd_bars end 3]) / 2.0}]
set bar_distance [expr {$vdd_center - $vss_center}]
set half_pitches [expr {int(ceil($bar_distance * $met5_share / $met5_width * 2.0))}]
if {$half_pitches % 2 == 0} {
  incr half_pitches
}
set met5_pitch [on_grid [expr {2.0 * $bar_distance / $half_pitches}]]
set core [$block getCoreArea]
set core_bottom [to_microns [$core yMin]]
set met5_offset [on_grid [expr {fmod($vss_center - $core_bottom, $met5_pitch)}]]
puts [format "met5 straps %.1f um wide at %.3f um pitch, share %.3f of %.3f needed" \
        $met5_width $met5_pitch [expr {$met5_width / $met5_pitch}] $met5_share]

# met4 straps
# Each SRAM channel needs a full VDD and VSS pair of met4 straps to join its
# rows to met5, so the pitch stays under the narrowest channel less one pair.
# It divides the partition pitch, and a pair is centred in every gap between
# partitions, where it joins the top strip's rows to the channel below. The
# straps carry only the top's own cells, so they stay narrow, and a pair fits
# into the 16 um of rows in a partition gap.
set met4_width 1.6
set met4_spacing 6.4
set pair_width [expr {2 * $met4_width + $met4_spacing}]
set sram_boxes [lsort -integer -index 0 [lmap inst $srams {
  set box [$inst getBBox]
  list [$box xMin] [$box xMax]
}]]
set narrowest $die_width
foreach left [lrange $sram_boxes 0 end-1] right [lrange $sram_boxes 1 end] {
  set narrowest [expr {min($narrowest, [to_microns [expr {[lindex $right 0] - [lindex $left 1]}]])}]
}
set row_span [expr {$narrowest - 2 * $macro_halo}]
set part_pitch [expr {$cols_per_part * $column_pitch}]
set met4_pitch [on_grid [expr {$part_pitch / ceil($part_pitch / ($row_span - $pair_width))}]]
set part_boxes [lsort -integer -index 0 [lmap inst $parts {
  set box [$inst getBBox]
  list [$box xMin] [$box xMax]
}]]
set gap_center [to_microns [expr {([lindex $part_boxes 0 1] + [lindex $part_boxes 1 0]) / 2}]]
set core_left [to_microns [$core xMin]]
set met4_offset [on_grid [expr {fmod($gap_center - ($pair_width - $met4_width) / 2.0 - $core_left, $met4_pitch)}]]
puts [format "met4 straps %.1f um wide in pairs at %.3f um pitch" $met4_width $met4_pitch]

# Rails follow the cells' own supply pins
set met1 [$tech findLayer met1]
set rail [lindex [[[$db findMaster sky130_fd_sc_hd__tapvpwrvgnd_1] findMTerm VPWR] getMPins] 0]
foreach shape [$rail getGeometry] {
  if {[$shape getTechLayer] eq $met1} {
    set rail_width [to_microns [$shape getDY]]
  }
}

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer met4 -width $met4_width -spacing $met4_spacing \
  -pitch $met4_pitch -offset $met4_offset -starts_with POWER
add_pdn_stripe -grid top -layer met5 -width $met5_width -pitch $met5_pitch \
  -offset $met5_offset -starts_with GROUND -extend_to_boundary
add_pdn_connect -grid top -layers {met1 met4}
add_pdn_connect -grid top -layers {met4 met5}

# Partitions and SRAMs take met5 straight onto their met4 supply pins
define_pdn_grid -name partitions -macro -cells cadc_part -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid partitions -layers {met4 met5}
define_pdn_grid -name srams -macro -cells sky130_sram_1kbyte_1rw1r_32x256_8 -halo $macro_halo \
  -grid_over_boundary
add_pdn_connect -grid srams -layers {met4 met5}

# The keep-out's routing blockages leave met4 open above the PLL's signal
# pins. A temporary blockage over the whole keep-out keeps the grid out of
# that opening while it is built.
set pll_box [$pll getBBox]
set margin [to_dbu $pll_keepout]
set temporary {}
foreach layer [list $met1 $met4 $met5] {
  lappend temporary [odb::dbObstruction_create $block $layer \
                       [expr {[$pll_box xMin] - $margin}] [expr {max(0, [$pll_box yMin] - $margin)}] \
                       [expr {[$pll_box xMax] + $margin}] [expr {[$pll_box yMax] + $margin}]]
}

# Untrimmed, the met5 straps run on to the die edges and to the notch, where
# the supply is fed
pdngen -skip_trim
foreach obstruction $temporary {
  odb::dbObstruction_destroy $obstruction
}

# Feed points
# The core supply enters only at the ends of the met5 straps on the die's
# edges. At the notch the straps stop one spacing short of its blockage, so
# those ends get pins of their own like the ones on the outer edges. The list
# goes to sign-off as its power sources.
set vertical_edges {}
set die_points [[$block getDieAreaPolygon] getPoints]
foreach a $die_points b [concat [lrange $die_points 1 end] [lrange $die_points 0 0]] {
  lassign $a ax ay
  lassign $b bx by
  if {$ax == $bx} {
    lappend vertical_edges [list $ax [expr {min($ay, $by)}] [expr {max($ay, $by)}]]
  }
}
set reach [expr {[$met5 getSpacing] + [$met5 getWidth]}]
set pin_length [$met5 getWidth]
set source_lines {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  set points {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $met5} {
        continue
      }
      set y1 [$sbox yMin]
      set y2 [$sbox yMax]
      set y [expr {($y1 + $y2) / 2}]
      foreach edge $vertical_edges {
        lassign $edge x edge_y1 edge_y2
        if {$y <= $edge_y1 || $y >= $edge_y2} {
          continue
        }
        if {abs([$sbox xMin] - $x) <= $reach} {
          set end [$sbox xMin]
          set pin [list $end $y1 [expr {$end + $pin_length}] $y2]
        } elseif {abs([$sbox xMax] - $x) <= $reach} {
          set end [$sbox xMax]
          set pin [list [expr {$end - $pin_length}] $y1 $end $y2]
        } else {
          continue
        }
        if {$end != $x} {
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin $met5 {*}$pin
          $bpin setPlacementStatus FIRM
        }
        set feed_x [expr {([lindex $pin 0] + [lindex $pin 2]) / 2.0 / $dbu}]
        lappend points [format {["met5", %.3f, %.3f]} $feed_x [expr {$y / double($dbu)}]]
      }
    }
  }
  if {$points eq {}} {
    error "no feed point on $net_name"
  }
  lappend source_lines "sources.$net_name = \[[join $points {, }]\]"
  puts "$net_name fed at [llength $points] strap ends"
}
set channel [open $build_dir/power_sources.txt w]
puts $channel [join $source_lines "\n"]
close $channel

# Every supply net must hang together before placement
foreach net_name {VDD VSS VDDA VSSA} {
  check_power_grid -net $net_name -floorplanning
}
