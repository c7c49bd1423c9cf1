# Column ADC top: sizes shared by the floorplan and power grid stages

# Columns
set cols_per_part 128
set part_count 4
set column_pitch 9.0

# Die height from the 52% utilization formula of the specification, with
# the top's placed cell area, rounded down to whole rows. The channel between
# the SRAM row and the partitions takes what the strips leave.
set die_height 1150.56
set minimum_channel 40.0

# Horizontal strips, bottom to top
set bottom_strip 100.0
set top_strip 30.0

# SRAM row gaps from left to right: an end gap, the pairs' inner gaps, the
# gaps between pairs and the central gap, which takes the rest and holds the
# PLL with its keep-out and a lane on either side. The lanes carry the read
# data of the two SRAMs beside the PLL and all traffic between the two halves
# of the bottom strip. At 30 um the ECO round's reroutes there detoured by a
# millimetre, and at 50 um by half a millimetre.
set end_gap 35.0
set pair_gap 60.0
set side_gap 44.0
set pll_lane 65.0

# Ramp DAC notch at the bottom left
set notch_width 600.0

# Rows and core straps stay this far from every macro
set macro_halo 2.0

# Cells stay this far from the SRAMs' pin edges
set sram_pin_clearance 6.0

# Fence of each broadcast unit under its partition's command pins, in rows
# below the partition
set broadcast_rows 6
set broadcast_clearance 14
set broadcast_margin 6.0

# PLL keep-out and its analog supply
set pll_keepout 20.0

# The met4 window above the PLL's signal pins reaches this far past the
# outer pins. At 5 um the router could reach the outermost pin (fref) only
# through the keep-out's met3 blockage.
set pll_window_margin 10.0

# The PLL draws 4.5 mW, so 2.5 mA at 1.8 V. A 5 um met4 strap rising about
# 240 um and a 5 um met5 jog of about 70 um come to roughly 2.7 ohm, which is
# 7 mV (0.4%) against the 36 mV budget. The 3 um gaps keep the straps clear
# of the PLL edge and of each other inside the 20 um keep-out.
set analog_strap_width 5.0
set analog_strap_gap 3.0

# Analog supply route of the PLL. Each supply pin on the PLL's top edge gets a
# met4 strap from the die's bottom edge up the nearer side of the PLL, a met5
# jog across the keep-out above it, and a met4 stub down onto the pin. The pin
# nearest a side takes the inner strap and the lower jog, so no two wires of
# one layer cross. Rectangles are in microns, {x1 y1 x2 y2}.
proc pll_supply_route {pll keepout width gap} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [$pll getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  set middle [expr {($left + $right) / 2.0}]

  set pins {}
  foreach iterm [$pll getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set pin [$iterm getBBox]
    set x1 [expr {[$pin xMin] / double($dbu)}]
    set y1 [expr {[$pin yMin] / double($dbu)}]
    set x2 [expr {[$pin xMax] / double($dbu)}]
    set y2 [expr {[$pin yMax] / double($dbu)}]
    if {$y2 < $top} {
      error "PLL supply pin [[$iterm getMTerm] getName] is not on the top edge"
    }
    set side [expr {($x1 + $x2) / 2.0 < $middle ? "left" : "right"}]
    set distance [expr {$side eq "left" ? $x1 - $left : $right - $x2}]
    lappend pins [list $distance $side [string toupper [[$iterm getMTerm] getName]] $type $x1 $y1 $x2 $y2]
  }

  set route {}
  set rank(left) 0
  set rank(right) 0
  foreach pin [lsort -real -index 0 $pins] {
    lassign $pin distance side net type x1 y1 x2 y2
    set offset [expr {$gap + $rank($side) * ($width + $gap)}]
    incr rank($side)
    if {$offset + $width > $keepout - $gap} {
      error "PLL supply straps do not fit into the keep-out on the $side side"
    }
    set jog_low [expr {$top + $offset}]
    set jog_high [expr {$jog_low + $width}]
    if {$side eq "left"} {
      set strap_x1 [expr {$left - $offset - $width}]
      set strap [list $strap_x1 0.0 [expr {$left - $offset}] $jog_high]
      set jog [list $strap_x1 $jog_low $x2 $jog_high]
    } else {
      set strap_x2 [expr {$right + $offset + $width}]
      set strap [list [expr {$right + $offset}] 0.0 $strap_x2 $jog_high]
      set jog [list $x1 $jog_low $strap_x2 $jog_high]
    }
    set stub [list $x1 $y1 $x2 $jog_high]
    lappend route [dict create net $net type $type strap $strap jog $jog stub $stub]
  }
  return $route
}

# Clock trees
# The buffer clock reaches registers across the whole die, and its upper
# levels drove wires long enough for 0.57 ns of slew at ss. A clkbuf_16
# reaches 0.5 ns of output slew at ss near 0.45 pF, so tree cells may drive
# 35% of their 1.02 pF limit. A buffer every 300 um took the trees to 13 and
# 15 levels and 4 ns of latency, and buffers added after the tree on wires
# over 600 um spread the buffer clock over 1.5 ns. A clkbuf_16 that drove
# leaves 1.5 mm apart across the SRAM row still left 0.51 ns, so the tree
# builder places a buffer at least every 800 um.
set clock_tree_args {-sink_buffer_max_cap_derate 0.35 -distance_between_buffers 800}

# ECO
# Nets between the bottom strip and the SRAMs' write edges detour around the
# macros once rerouted, by up to a millimetre, so a repair that aims at the
# limit itself left 0.52 ns after three rounds. The repair keeps 10% of the
# slew limit in hand.
set eco_rounds 3
set eco_slew_margin 10
set clock_trunk_cell  sky130_fd_sc_hd__clkbuf_16
set clock_tap_cell    sky130_fd_sc_hd__clkbuf_4
set clock_delay_cells {sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkbuf_4}
set clock_mux_cell    sky130_fd_sc_hd__mux2i_4
set clock_rise_cell   sky130_fd_sc_hd__clkinv_8
set clock_reference_cell sky130_fd_sc_hd__clkbuf_8

# Ports that carry clocks get no port buffer. The comparator inputs, which
# only a partition loads, get a buf_4 at their pins from the place_pre hook,
# and the other inputs from buffer_inputs. A clkbuf_1 that buffer_ports put
# there earlier left the col_cmp bound of 1 ns 0.30 ns short.
set clock_ports {ref_clk scan_clk}
set port_buffers {outputs}

# Spare cells
# A kit beside each unit of the top's own logic. The broadcast units stand
# in fences, which their kits join. The PLL keep-out gets none.
set spare_kit {
  nand2 sky130_fd_sc_hd__nand2_2  3
  nor2  sky130_fd_sc_hd__nor2_2   3
  inv   sky130_fd_sc_hd__inv_2    3
  mux2  sky130_fd_sc_hd__mux2_1   2
  flop  sky130_fd_sc_hd__sdfrtp_1 2
}
set spare_clusters {
  fmt    {^u_fmt\.}
  regs   {^u_regs\.}
  rowbuf {^u_rowbuf\.}
  bcast0 {^u_bcast0\.}
  bcast1 {^u_bcast1\.}
  bcast2 {^u_bcast2\.}
  bcast3 {^u_bcast3\.}
}

# Routing
# The top uses about 6% of its tracks, but all traffic across the bottom
# strip passes the 40 um between the PLL keep-out and the SRAM row, and the
# read data of the central pair turns there. Global routing overflowed there
# with any capacity held back, and detailed routing closes without it.
set routing_adjustments {met1 0.0 met2 0.0 met3 0.0 met4 0.0 met5 0.0}

# Phase trunks: the nets of one level are routed alike in every phase.
# On met4 and met5 the trunk came out 0.25 ns slower than on met3 and met4.
set clock_matched_nets {^clk_ph[0-3]_(rise|root_left|root_right|u_part[0-3])_[0-9]+$}
set clock_trunk_layers met3-met4
set clock_match_tolerance 2.0
