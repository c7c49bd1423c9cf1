# Column ADC top-level constraints

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture}} {
    error "cadc_top.sdc: unknown mode $mode"
}

# Synthesis flattens the hierarchy with '.' in instance names, so the '?' in
# these patterns stands for either separator.
set pll_instance u_clkrst?u_pll
set buffer_clock_pin [get_pins u_clkrst?u_mux_buf?u_mux/X]

# Counter clock phases
if {$mode eq "func"} {
    set phase_period 8.3333
    set quarter [expr {$phase_period / 4}]

    # The PLL outputs are the roots of the four phase trees.
    foreach phase {0 1 2 3} {
        set rise [expr {$phase * $quarter}]
        create_clock -name clk_ph$phase -period $phase_period \
            -waveform [list $rise [expr {$rise + $phase_period / 2}]] [get_pins $pll_instance/ph$phase]
    }
    set_clock_uncertainty -setup 0.25 [get_clocks clk_ph*]
    set_clock_uncertainty -hold 0.05 [get_clocks clk_ph*]

    # The PLL keeps its phases within 80 ps of quadrature, so that error is added
    # to the uncertainty of every path between two different phases.
    foreach launch {0 1 2 3} {
        foreach capture {0 1 2 3} {
            if {$launch == $capture} continue
            set_clock_uncertainty -setup 0.33 -from [get_clocks clk_ph$launch] -to [get_clocks clk_ph$capture]
            set_clock_uncertainty -hold 0.13 -from [get_clocks clk_ph$launch] -to [get_clocks clk_ph$capture]
        }
    }
}

# Buffer clock
if {$mode eq "func"} {
    set buffer_period [expr {2 * $phase_period}]

    # The divided clock is defined on the test mux after the divider register,
    # because the tree builder fails on a clock defined on a register output.
    create_generated_clock -name clk_buf -source [get_pins $pll_instance/ph0] -master_clock clk_ph0 \
        -divide_by 2 $buffer_clock_pin
    set_clock_uncertainty -setup 0.5 [get_clocks clk_buf]
    set_clock_uncertainty -hold 0.05 [get_clocks clk_buf]
}

# Reference clock
if {$mode eq "func"} {
    create_clock -name clk_ref -period 33.3333 [get_ports ref_clk]
    set_clock_uncertainty -setup 1.0 [get_clocks clk_ref]
    set_clock_uncertainty -hold 0.05 [get_clocks clk_ref]
}

# Scan clock
if {$mode in {shift capture}} {
    set scan_period 40.0
    create_clock -name clk_scan -period $scan_period [get_ports scan_clk]
    set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
    set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]
}

# Forwarded stream clock
# st_clk carries clk_buf, or the scan clock in test, and the stream is timed
# against its edge at the pin.
if {$mode eq "func"} {
    set stream_master clk_buf
    set stream_period $buffer_period
} else {
    set stream_master clk_scan
    set stream_period $scan_period
}
create_generated_clock -name st_clk -source $buffer_clock_pin -master_clock $stream_master \
    -divide_by 1 [get_ports st_clk]
set_clock_uncertainty -setup 0.5 [get_clocks st_clk]
set_clock_uncertainty -hold 0.05 [get_clocks st_clk]

# Test straps
if {$mode eq "func"} {
    # test_mode and scan_en are static in functional operation.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Test mode selects the scan clock in every mux and the raw reset.
    set_case_analysis 1 [get_ports test_mode]
    # scan_en selects the scan data path in shift and the functional one in capture.
    set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
    # The PLL is held off in test and clk_ref comes from scan_clk, so ref_clk
    # clocks nothing there and is taken as static.
    set_case_analysis 0 [get_ports ref_clk]
}

# Drivers and loads
set data_inputs [get_ports {col_cmp* st_ready reg_req reg_we reg_addr* reg_wdata* line_start rst_n
    test_mode scan_en scan_in*}]
set outputs [get_ports {ramp_code* cmp_az* cmp_en st_data* st_valid st_first st_last st_clk reg_ack reg_rdata*
    scan_out*}]
if {!([info exists ::env(SDC_NO_DRIVING_CELL)] && $::env(SDC_NO_DRIVING_CELL))} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $data_inputs
    set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_4 -pin X [get_ports {ref_clk scan_clk}]
}
set_load 0.020 $outputs

# Slew limit
# The SRAM views limit address and mask pins to 0.04 ns, which no cell meets
# at ss, so the flow reads a copy without that limit and this one stands in.
set_max_transition 0.5 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, and the PLL views give the same figures
# at every corner, so both are derated by 10%.
set typical_cells [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */pll_4ph}]
set_timing_derate -early 0.90 -cell_delay $typical_cells
set_timing_derate -late 1.10 -cell_delay $typical_cells

# Port budgets
source /opt/signoff/sdc.tcl
if {$mode eq "func"} {
    set phase_outside [at_mean_arrival clk_ph0]
    set port_period $phase_period
} else {
    set phase_outside [at_mean_arrival clk_scan]
    set port_period $scan_period
}

# Ramp DAC and comparator controls
set_output_delay {*}$phase_outside -max [expr {0.35 * $port_period}] [get_ports ramp_code*]
set_output_delay {*}$phase_outside -min 0.0 [get_ports ramp_code*]
set_output_delay {*}$phase_outside -max [expr {0.40 * $port_period}] [get_ports {cmp_az* cmp_en}]
set_output_delay {*}$phase_outside -min 0.0 [get_ports {cmp_az* cmp_en}]

# Stream
# The serializer samples on the st_clk edge at the pin, so these delays count
# from st_clk with its propagated delay, not from the registers' mean clock.
set stream_outputs [get_ports {st_data* st_valid st_first st_last}]
set_output_delay -clock st_clk -max [expr {0.50 * $stream_period}] $stream_outputs
set_output_delay -clock st_clk -min 0.0 $stream_outputs
set_input_delay -clock st_clk -max [expr {0.50 * $stream_period}] [get_ports st_ready]
set_input_delay -clock st_clk -min 0.0 [get_ports st_ready]

# Scan ports
if {$mode eq "func"} {
    # The chains carry data only in shift, so in functional mode the scan
    # ports are bounded like asynchronous pins and not timed to a phase.
    set_max_delay 8.0 -ignore_clock_latency -from [get_ports scan_in*]
    set_false_path -hold -from [get_ports scan_in*]
    set_max_delay 8.0 -ignore_clock_latency -to [get_ports scan_out*]
    set_false_path -hold -to [get_ports scan_out*]

    # The chain links into the partitions reach scan flops whose SCD checks
    # the scan flop's Liberty leaves unconditioned, so with scan_en held at 0
    # the timer still times these shift-only links against a phase. They are
    # bounded like a crossing, within one period.
    set_max_delay 8.0 -ignore_clock_latency -through [get_pins u_part*/scan_in*]
    set_false_path -hold -through [get_pins u_part*/scan_in*]

    # Flat timing of both levels reads only this file, so it repeats the
    # partition's bound on the shift-only links into its phase 1 samplers.
    # At the top alone the partitions are macros and the guard finds no pin.
    set phase1_scan_pins [get_pins -quiet -hierarchical *sample1*/SCD]
    if {[llength $phase1_scan_pins]} {
        set_max_delay 8.0 -ignore_clock_latency -to $phase1_scan_pins
        set_false_path -hold -to $phase1_scan_pins
    }
} else {
    # Scan ports get 30% because a chain can start or end on a register of
    # an inverted phase tree, which leaves half a period on that side.
    set_input_delay {*}$phase_outside -max [expr {0.30 * $port_period}] [get_ports scan_in*]
    set_input_delay {*}$phase_outside -min 0.0 [get_ports scan_in*]
    set_output_delay {*}$phase_outside -max [expr {0.30 * $port_period}] [get_ports scan_out*]
    set_output_delay {*}$phase_outside -min 0.0 [get_ports scan_out*]
}

# Comparator inputs
# Comparator outputs are asynchronous. The bound holds the buffer in the top
# strip and the jog to the partition pin to 1 ns, so every column reaches its
# samplers alike.
set_max_delay 1.0 -ignore_clock_latency -from [get_ports col_cmp*] -to [get_pins u_part*/col_cmp*]
set_false_path -hold -from [get_ports col_cmp*]

# Register port, line start and reset
# These inputs are asynchronous and enter through two-stage synchronizers,
# and the host holds the register data until reg_req falls. The bound keeps
# each within one clk_ph0 period of its pin, well inside the two clk_ref
# cycles after which the port reads the held data.
set async_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata* line_start}]
set_max_delay 8.0 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# In functional mode rst_n only reaches the reset synchronizers. In test
# mode it bypasses them and clears every register of both levels directly,
# the partitions' included, while the tester holds the scan clock, so there
# it gets 40% of the 40 ns scan period instead of one clk_ph0 period.
if {$mode eq "func"} {
    set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
} else {
    set_max_delay [expr {0.40 * $scan_period}] -ignore_clock_latency -from [get_ports rst_n]
}
set_false_path -hold -from [get_ports rst_n]

# The host samples reg_ack through its own synchronizer and reads reg_rdata
# only after reg_ack rises, so both outputs are asynchronous.
set async_outputs [get_ports {reg_ack reg_rdata*}]
set_max_delay 8.0 -ignore_clock_latency -to $async_outputs
set_false_path -hold -to $async_outputs

# Crossings between clk_ref and the core
if {$mode eq "func"} {
    set core_clocks [get_clocks {clk_ph* clk_buf}]

    # Settings and requests move with a level handshake, and counters cross in
    # Gray code. The bound stays under one clk_ph0 period so that two Gray codes
    # can never be in flight to the same synchronizer.
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_ref] -to $core_clocks
    set_max_delay 8.0 -ignore_clock_latency -from $core_clocks -to [get_clocks clk_ref]
    set_false_path -hold -from [get_clocks clk_ref] -to $core_clocks
    set_false_path -hold -from $core_clocks -to [get_clocks clk_ref]
}
