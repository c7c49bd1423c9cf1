# Partition settings

# Floorplan
set core_utilization 0.58
set column_pitch_top 9.0
set partition_gap 20.0
set core_margin_x 2.76
set core_margin_y 2.72
set tap_distance 14.0
set pin_layer met2
set pin_pitch 2.76
set clock_pin_pitch 5.52

# Sampler bands
set columns_per_group 16
set sampler_density 0.55
set group_channel 5.52
set sampler_pattern {^g_col\[(\d+)\]\.u_col\.(?:sample|retime)\d}

# Power grid
set rail_width 0.48
set strap_width 1.6
set strap_columns 16

# Scan
# The phases are chained backwards (3, 2, 1, 0), so in functional timing no
# link between two phases is shorter than half a period, and every chain
# starts on the inverted scan clock, half a period after whatever feeds it.
# Every sampler is stitched right ahead of its own retiming flop, so its
# output feeds that flop's D and SI and nothing else, as the synchronizer
# rule asks. A sampler and its retiming flop are on opposite scan clock
# edges in phases 1 to 3, and so is a retiming flop and the next sampler,
# so the chains need no lockup latch.
set scan_domain_order {clk_ph3 clk_ph2 clk_ph1 clk_ph0}
set scan_inverted_clocks {clk_ph1 clk_ph2 clk_ph3}
set scan_unit_trees {clk_ph3 clk_ph2 clk_ph1 clk_ph0}

# Placement and routing
# Each sampler and its retiming flop form a cluster, which global placement
# keeps side by side for the quarter-period crossing.
set place_density 0.64

# Setup repair keeps this much in hand, for the slower clock edges that the
# top's trunk brings to the pins compared with the SDC's driving cell.
set setup_margin 0.2

# Comparator inputs are buffered beside their samplers, not at the port,
# and the other inputs get their buffers from buffer_inputs.
set port_buffers {outputs}
set column_input_pattern {^col_cmp\[}
set clock_ports {clk_ph0 clk_ph1 clk_ph2 clk_ph3}
set cluster_pattern {^g_col\[(\d+)\]\.u_col\.(?:sample|retime)(\d)}

# Spare cells
# A kit at the logic of each column group and one at the control registers
# by the bottom pins. The column index that the pattern captures picks the
# group.
set spare_kit {
  nand2 sky130_fd_sc_hd__nand2_2  2
  nor2  sky130_fd_sc_hd__nor2_2   2
  inv   sky130_fd_sc_hd__inv_2    2
  mux2  sky130_fd_sc_hd__mux2_1   1
  flop  sky130_fd_sc_hd__sdfrtp_1 1
}
set spare_clusters {}
for {set group 0} {$group < 8} {incr group} {
  dict set spare_clusters group$group [list {^g_col\[(\d+)\]\.} \
    [expr {$group * $columns_per_group}] [expr {($group + 1) * $columns_per_group - 1}]]
}
dict set spare_clusters control {^(win_cmd_q|rd_en|rd_addr_q|group_sel|half_word|rd_data|u_rst_sync)}
set signal_layers met1-met4
set clock_layers met3-met4

# Phase trunks: the nets of one level are routed alike in every phase
set clock_matched_nets {{^clk_ph[0-3]$} {^clk_ph[0-3]_(left|right|leaf[0-7])_[0-9]+$}}
set clock_trunk_layers met3-met4
set clock_match_tolerance 5.0
