# Column ADC top: outline, macros, blockages, rows and pins

source [file join [file dirname [info script]] settings.tcl]

proc snap {value step} {
  format %.3f [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
  format %.3f [expr {ceil($value / $step - 1e-6) * $step}]
}

proc instances_of {block master_name} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  if {$names eq {}} {
    error "no instance of $master_name"
  }
  return [lmap name [lsort -dictionary $names] {$block findInst $name}]
}

set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]

# Macro sizes
# The SRAMs are turned by 90 degrees, so their width is the master's height.
set sram_master [$db findMaster sky130_sram_1kbyte_1rw1r_32x256_8]
set part_master [$db findMaster cadc_part]
set pll_master [$db findMaster pll_4ph]
set sram_width [expr {[$sram_master getHeight] / double($dbu)}]
set sram_height [expr {[$sram_master getWidth] / double($dbu)}]
set part_width [expr {[$part_master getWidth] / double($dbu)}]
set part_height [expr {[$part_master getHeight] / double($dbu)}]
set pll_width [expr {[$pll_master getWidth] / double($dbu)}]
set pll_height [expr {[$pll_master getHeight] / double($dbu)}]

set site_name unithd
foreach lib [$db getLibs] {
  set row_site [$lib findSite $site_name]
  if {$row_site ne "NULL"} {
    break
  }
}
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set row_height [expr {[$row_site getHeight] / double($dbu)}]

# Die width and partition columns
set part_pitch [expr {$cols_per_part * $column_pitch}]
set die_width [expr {$part_count * $part_pitch}]
set part_margin [expr {($part_pitch - $part_width) / 2.0}]
if {$part_margin < 10.0} {
  error "partition is [format %.2f $part_width] um wide, leaving under 10 um beside it"
}

# SRAM row height
# The turned SRAMs have their signal pins on a 0.68 um pitch along their sides,
# so the row sits on the met3 track phase. Of those positions we take the one
# nearest the bottom strip whose top edge lies within 0.3 um of 0.8 um above a
# 6.9 um global routing cell line (15 met2 pitches), since SRAM edges further
# into a cell overflowed global routing at their mouths.
set gcell 6.9
set met3 [$tech findLayer met3]
set met3_origin [expr {[$met3 getOffset] / double($dbu)}]
set met3_pitch [expr {[$met3 getPitch] / double($dbu)}]
set side_pin [[$sram_master findMTerm {din0[0]}] getBBox]
set pin_center [expr {([$side_pin xMin] + [$side_pin xMax]) / 2.0 / $dbu}]
set phase [expr {fmod($met3_origin - $pin_center, $met3_pitch)}]
set base [expr {$phase + floor(($bottom_strip - $phase) / $met3_pitch) * $met3_pitch}]
set sram_y {}
for {set step 0} {$step <= 12 && $sram_y eq {}} {incr step} {
  foreach y [list [expr {$base + $step * $met3_pitch}] [expr {$base - $step * $met3_pitch}]] {
    set above [expr {fmod($y + $sram_height, $gcell)}]
    if {abs($above - 0.8) <= 0.3} {
      set sram_y [format %.3f $y]
      break
    }
  }
}
if {$sram_y eq {}} {
  error "no SRAM row height near $bottom_strip um fits the track and gcell rules"
}
set sram_top [expr {$sram_y + $sram_height}]

# Die height and notch
set die_height [format %.3f [expr {floor($die_height / $row_height + 1e-6) * $row_height}]]
set part_y [format %.3f [expr {floor(($die_height - $top_strip - $part_height) / $row_height + 1e-6) * $row_height}]]
set channel [expr {$part_y - $sram_top}]
if {$channel < $minimum_channel} {
  error [format "channel only %.1f um between the SRAM row and the partitions" $channel]
}
set notch_height [snap [expr {$die_height / 2.0}] $row_height]

# The die is rectilinear, with the notch cut out of the outline. The floorplan
# puts placement and routing blockages over the notch by itself. The core
# keeps one row clear of the top and bottom edges and the partition margin
# clear of the side edges and the notch.
set core_left [snap_up $part_margin $site_width]
set core_right [snap [expr {floor(($die_width - $part_margin) / $site_width) * $site_width}] $site_width]
set core_notch_x [snap_up [expr {$notch_width + $part_margin}] $site_width]
set core_bottom $row_height
set core_top [expr {$die_height - $row_height}]
set core_notch_y [expr {$notch_height + $row_height}]

initialize_floorplan -site $site_name \
  -die_area [list $notch_width 0 $die_width 0 $die_width $die_height \
               0 $die_height 0 $notch_height $notch_width $notch_height] \
  -core_area [list $core_notch_x $core_bottom $core_right $core_bottom \
                $core_right $core_top $core_left $core_top \
                $core_left $core_notch_y $core_notch_x $core_notch_y]
make_tracks
set_routing_layers -signal met1-met5

# PLL
# It stands in the central gap of the SRAM row with its pins facing up and its
# keep-out reaching the bottom edge, where its analog supply enters. The rows
# are cut around it now, before the other macros are placed, because the later
# cut keeps only a small halo around every macro. They stop one halo short of
# the keep-out's routing blockages, or a cell's met1 at a row end would sit
# closer to them than the wide-metal spacing.
set sram_count 8
set pair_count [expr {$sram_count / 2}]
set central_gap [expr {$die_width - $notch_width - 2 * $end_gap - $sram_count * $sram_width \
                         - $pair_count * $pair_gap - 2 * $side_gap}]
set central_needed [expr {$pll_width + 2 * ($pll_keepout + $pll_lane)}]
if {$central_gap < $central_needed} {
  error [format "central SRAM gap %.1f um, the PLL needs %.1f um" $central_gap $central_needed]
}
set pair_width [expr {2 * $sram_width + $pair_gap}]
set central_gap_x [expr {$notch_width + $end_gap + 2 * $pair_width + $side_gap + $central_gap / 2.0}]

set met4_pitch [expr {[lindex [[$block findTrackGrid [$tech findLayer met4]] getGridPatternX 0] 2] / double($dbu)}]
set pll [lindex [instances_of $block pll_4ph] 0]
set pll_x [snap [expr {$central_gap_x - $pll_width / 2.0}] $met4_pitch]
set pll_y $pll_keepout
place_macro -macro_name [$pll getName] -location [list $pll_x $pll_y] -orientation R0 -exact
set row_keepout [expr {$pll_keepout + $macro_halo}]
cut_rows -halo_width_x $row_keepout -halo_width_y $row_keepout

# SRAMs
# Each pair faces its write ports (port 0) across the inner gap, so the second
# SRAM of a pair is the mirror of the first. The list follows the instance
# names, which number the pairs from partition 0.
set srams [instances_of $block sky130_sram_1kbyte_1rw1r_32x256_8]
if {[llength $srams] != $sram_count} {
  error "found [llength $srams] SRAMs, expected $sram_count"
}
set x [expr {$notch_width + $end_gap}]
set index 0
foreach sram $srams gap [list $pair_gap $side_gap $pair_gap $central_gap $pair_gap $side_gap $pair_gap 0.0] {
  set orient [expr {$index % 2 == 0 ? "R90" : "MXR90"}]
  place_macro -macro_name [$sram getName] -location [list [snap $x $site_width] $sram_y] \
    -orientation $orient -exact
  set x [expr {$x + $sram_width + $gap}]
  incr index
}

# SRAM pin edges
# The turned SRAMs have their pins along both long edges. Repair buffers that
# stood flush with such an edge took the met3 tracks that its read data pins
# leave by, and global routing overflowed there. The rows stop further from
# those edges, which is why the SRAMs are placed ahead of the partitions.
cut_rows -halo_width_x $sram_pin_clearance -halo_width_y $macro_halo

# Partitions
# Each stands under its own columns, flush with the core at the side edges.
set part_index 0
foreach part [instances_of $block cadc_part] {
  set x [snap [expr {$part_index * $part_pitch + $part_margin}] $met4_pitch]
  if {$x + $part_width > $core_right} {
    set x [snap [expr {$x - $met4_pitch}] $met4_pitch]
  }
  place_macro -macro_name [$part getName] -location [list $x $part_y] -orientation R0 -exact
  incr part_index
}
if {$part_index != $part_count} {
  error "found $part_index partitions, expected $part_count"
}

# Broadcast unit fences
# Each broadcast unit holds the command and read address registers of one
# partition, and the row buffer retimes that partition's read data. Left
# free, placement pulled the read address registers of two partitions
# together towards the row buffer, up to 1.1 mm from their pins, and spread
# the retiming registers over up to 430 um. Each partition's registers go
# into a fence under its pins.
# The fence stands clear of the rows along the partition edge, where the
# phase trunks end, since the wires into a fence there ran beside a trunk and
# added 30 fF to it.
foreach part [instances_of $block cadc_part] {
  regexp {(\d+)$} [$part getName] -> index
  set xs {}
  foreach iterm [$part getITerms] {
    if {[regexp {^(win_cmd|rd_en|rd_addr|rd_data)} [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend xs [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
    }
  }
  set x1 [snap [expr {[tcl::mathfunc::min {*}$xs] - $broadcast_margin}] $site_width]
  set x2 [snap [expr {[tcl::mathfunc::max {*}$xs] + $broadcast_margin}] $site_width]
  set y2 [expr {$part_y - $broadcast_clearance * $row_height}]
  set y1 [expr {$y2 - $broadcast_rows * $row_height}]
  set region [odb::dbRegion_create $block broadcast_$index]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region broadcast_$index]
  set members 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match "u_bcast$index.*" $name] || [string match "u_rowbuf.rd_retimed\\\[$index\\\]*" $name]} {
      $group addInst $inst
      incr members
    }
  }
  if {!$members} {
    error "no instance of broadcast unit $index"
  }
  puts [format "floorplan: broadcast unit %d, %d cells in %.1f to %.1f, %.1f to %.1f" $index $members $x1 $x2 $y1 $y2]
}

# Rows and taps
# Taps stand at most 14 um from any cell, inside the 15 um rule. The small
# halo keeps the rows in the 20 um partition gaps and the 60 um SRAM gaps wide
# enough to take taps.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Soft blockages over the SRAM channels
# Global placement would otherwise fill the channels between SRAMs and at the
# ends of the row, and global routing then overflows at their mouths. Repair
# and clock buffers may still go there.
set edges [list $core_notch_x]
foreach sram $srams {
  set box [$sram getBBox]
  lappend edges [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
}
lappend edges $core_right
foreach {x1 x2} $edges {
  create_blockage -region [list $x1 $sram_y $x2 $sram_top] -soft
}

# PLL keep-out
# No cells anywhere in it. Routing is blocked on every layer except the PLL's
# own wires: the analog straps, and met4 above the signal pins, since every
# pin is reached on met4 from above. A signal wire ends there at the PLL, so
# nothing unrelated can pass.
set keepout [list [expr {$pll_x - $pll_keepout}] 0.0 \
               [expr {$pll_x + $pll_width + $pll_keepout}] [expr {$pll_y + $pll_height + $pll_keepout}]]
create_blockage -region $keepout

proc subtract_rects {outer holes} {
  lassign $outer ox1 oy1 ox2 oy2
  set xs [list $ox1 $ox2]
  foreach hole $holes {
    lassign $hole x1 y1 x2 y2
    foreach x [list $x1 $x2] {
      if {$x > $ox1 && $x < $ox2} {
        lappend xs $x
      }
    }
  }
  set xs [lsort -real -unique $xs]
  set pieces {}
  foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
    set cuts {}
    foreach hole $holes {
      lassign $hole x1 y1 x2 y2
      if {$x1 <= $xa && $x2 >= $xb && $y2 > $oy1 && $y1 < $oy2} {
        lappend cuts [list [expr {max($y1, $oy1)}] [expr {min($y2, $oy2)}]]
      }
    }
    set y $oy1
    foreach cut [lsort -real -index 0 $cuts] {
      lassign $cut ya yb
      if {$ya > $y} {
        lappend pieces [list $xa $y $xb $ya]
      }
      set y [expr {max($y, $yb)}]
    }
    if {$y < $oy2} {
      lappend pieces [list $xa $y $xb $oy2]
    }
  }
  return $pieces
}

proc bloat {rect margin} {
  lassign $rect x1 y1 x2 y2
  list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]
}

set pll_box [list $pll_x $pll_y [expr {$pll_x + $pll_width}] [expr {$pll_y + $pll_height}]]
set signal_left $pll_x
set signal_right $pll_x
set first_pin 1
foreach iterm [$pll getITerms] {
  if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$iterm getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  if {$first_pin || $x1 < $signal_left} {
    set signal_left $x1
  }
  if {$first_pin || $x2 > $signal_right} {
    set signal_right $x2
  }
  set first_pin 0
}
set signal_window [list [expr {$signal_left - $pll_window_margin}] [lindex $pll_box 3] \
                     [expr {$signal_right + $pll_window_margin}] [lindex $keepout 3]]

set analog_route [pll_supply_route $pll $pll_keepout $analog_strap_width $analog_strap_gap]
foreach layer_name {met1 met2 met3 met4 met5} {
  set layer [$tech findLayer $layer_name]
  set wide [expr {round($pll_keepout * $dbu)}]
  set margin [expr {[$layer getSpacing $wide $wide] / double($dbu) + 0.1}]
  set holes [list $pll_box]
  foreach wire $analog_route {
    if {$layer_name eq "met4"} {
      lappend holes [bloat [dict get $wire strap] $margin] [bloat [dict get $wire stub] $margin]
    } elseif {$layer_name eq "met5"} {
      lappend holes [bloat [dict get $wire jog] $margin]
    }
  }
  if {$layer_name eq "met4"} {
    lappend holes $signal_window
  }
  foreach piece [subtract_rects $keepout $holes] {
    lassign $piece x1 y1 x2 y2
    odb::dbObstruction_create $block $layer \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  }
}

# Pins
# Signal pins sit on met2, on the routing tracks nearest the wanted place.
proc place_pin_row {ports x step y} {
  foreach port $ports {
    place_pin -pin_name $port -layer met2 -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
  return $x
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    if {$found eq {}} {
      error "no port matches $pattern"
    }
    lappend names {*}$found
  }
  return $names
}

# Comparator inputs above their columns
set column_count [expr {$part_count * $cols_per_part}]
for {set column 0} {$column < $column_count} {incr column} {
  place_pin -pin_name "col_cmp\[$column\]" -layer met2 \
    -location [list [expr {$column * $column_pitch + $column_pitch / 2.0}] $die_height] \
    -force_to_die_boundary
}

# Ramp DAC controls on the notch's top edge, from its inner corner outwards.
# The router counts the notch as an obstruction and marks a pin that touches
# it, so these pins stand one wide-metal spacing of met2 above the edge.
set met2_pattern [[$block findTrackGrid [$tech findLayer met2]] getGridPatternX 0]
set met2_origin [expr {[lindex $met2_pattern 0] / double($dbu)}]
set met2_pitch [expr {[lindex $met2_pattern 2] / double($dbu)}]
set dac_ports [port_names {ramp_code* cmp_az* cmp_en}]
set pin_step [expr {10 * $met2_pitch}]
set group_gap 20.0
set met2 [$tech findLayer met2]
set wide [[$block getDieArea] dx]
set pin_setback [expr {[$met2 getSpacing $wide $wide] / double($dbu)}]
set pin_length 1.0
set x [expr {$notch_width - $group_gap - ([llength $dac_ports] - 1) * $pin_step}]
foreach port $dac_ports {
  set track_x [expr {$met2_origin + [snap [expr {$x - $met2_origin}] $met2_pitch]}]
  place_pin -pin_name $port -layer met2 -pin_size [list [expr {[$met2 getWidth] / double($dbu)}] $pin_length] \
    -location [list $track_x [expr {$notch_height + $pin_setback + $pin_length / 2.0}]]
  set x [expr {$x + $pin_step}]
}

# Bottom edge
# The clock inputs and the test controls flank the PLL keep-out, next to the
# clock muxes above the PLL. The register port and the stream lie further out.
set left_groups [list \
  [port_names {reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}] \
  [port_names {line_start rst_n}] \
  [port_names {ref_clk scan_clk}]]
set right_groups [list \
  [port_names {test_mode scan_en scan_in* scan_out*}] \
  [port_names {st_clk st_valid st_first st_last st_ready st_data*}]]
set left_count 0
foreach group $left_groups {
  incr left_count [llength $group]
}
set x [expr {[lindex $keepout 0] - $group_gap - ($left_count - 1) * $pin_step - ([llength $left_groups] - 1) * $group_gap}]
foreach group $left_groups {
  set x [expr {[place_pin_row $group $x $pin_step 0.0] - $pin_step + $group_gap}]
}
set x [expr {[lindex $keepout 2] + $group_gap}]
foreach group $right_groups {
  set x [expr {[place_pin_row $group $x $pin_step 0.0] - $pin_step + $group_gap}]
}

# Analog supply pins below the PLL, at the feet of their straps
foreach wire $analog_route {
  set name [dict get $wire net]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType [dict get $wire type]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  set bpin [odb::dbBPin_create $bterm]
  lassign [dict get $wire strap] x1 y1 x2 y2
  odb::dbBox_create $bpin [$tech findLayer met4] \
    [expr {round($x1 * $dbu)}] 0 [expr {round($x2 * $dbu)}] [expr {round($analog_strap_width * $dbu)}]
  $bpin setPlacementStatus FIRM
}

# Every signal port must have a place by now
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {$unplaced ne {}} {
  error "ports without a place: [lrange $unplaced 0 9]"
}

# Report
puts [format "die %.2f x %.2f um, notch %.2f x %.2f um, SRAM row at y %.3f, channel %.2f um, partitions at y %.3f" \
        $die_width $die_height $notch_width $notch_height $sram_y $channel $part_y]
foreach inst [concat [instances_of $block cadc_part] $srams [list $pll]] {
  set box [$inst getBBox]
  puts [format "  %-40s %-6s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
