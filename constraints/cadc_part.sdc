# Column ADC partition constraints

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture}} {
    error "cadc_part.sdc: unknown mode $mode"
}

# Counter clock phases
if {$mode eq "func"} {
    set phase_period 8.3333
    set quarter [expr {$phase_period / 4}]
    foreach phase {0 1 2 3} {
        set rise [expr {$phase * $quarter}]
        create_clock -name clk_ph$phase -period $phase_period \
            -waveform [list $rise [expr {$rise + $phase_period / 2}]] [get_ports clk_ph$phase]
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

# Scan clocks
if {$mode in {shift capture}} {
    set scan_period 40.0
    create_clock -name clk_scan -period $scan_period [get_ports clk_ph0]

    # The top inverts the scan clock ahead of the phase 1 to 3 muxes, so these
    # pins see it shifted by half a period and every path between phase trees
    # is a half-period path in test.
    create_clock -name clk_scan_n -period $scan_period \
        -waveform [list [expr {$scan_period / 2}] $scan_period] [get_ports {clk_ph1 clk_ph2 clk_ph3}]
    set_clock_uncertainty -setup 1.2 [get_clocks clk_scan*]
    set_clock_uncertainty -hold 0.05 [get_clocks clk_scan*]
}

# Test straps
if {$mode eq "func"} {
    # test_mode and scan_en are static in functional operation.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Test mode selects the raw reset and keeps every clock on the scan clock.
    set_case_analysis 1 [get_ports test_mode]
    # scan_en selects the scan data path in shift and the functional one in capture.
    set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
}

# Drivers and loads
# Timing views are written with SDC_NO_DRIVING_CELL=1, because the view
# generator would otherwise count the clock driver into every arc.
set data_inputs [get_ports {col_cmp* rst_n win_cmd* rd_en rd_addr* test_mode scan_en scan_in*}]
set outputs [get_ports {rd_data* scan_out*}]
if {!([info exists ::env(SDC_NO_DRIVING_CELL)] && $::env(SDC_NO_DRIVING_CELL))} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $data_inputs
    set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports clk_ph*]
}
set_load 0.015 $outputs

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets
source /opt/signoff/sdc.tcl
if {$mode eq "func"} {
    set port_clock clk_ph0
    set port_period $phase_period
} else {
    set port_clock clk_scan
    set port_period $scan_period
}
set outside [at_mean_arrival $port_clock]

# Window command from the broadcast register, and readout requests from the
# clk_buf registers, both placed in the channel right below the partition.
# Outside there is clock to output, under 200 um of wire and the skew between
# the top's leaf and this partition's mean, about 1.8 ns at ss, so 40% (3.3 ns)
# goes outside. Inside, a pin register needs about 1.2 ns with setup and
# uncertainty.
set command_inputs [get_ports {win_cmd* rd_en rd_addr*}]
set_input_delay {*}$outside -max [expr {0.40 * $port_period}] $command_inputs
set_input_delay {*}$outside -min 0.0 $command_inputs

# Readout data runs down the 80 um channel and along the SRAM pair's inner
# gap to the write port, about 560 um with repeaters, about 1 ns at ss plus
# the SRAM's 0.1 ns setup. The partition launches it from a pin register,
# so it keeps half the period and gives the other half to the top.
set readout [get_ports rd_data*]
set_output_delay {*}$outside -max [expr {0.50 * $port_period}] $readout
set_output_delay {*}$outside -min 0.0 $readout

# Scan ports
if {$mode eq "func"} {
    # The chains carry data only in shift, so in functional mode the scan
    # ports are bounded like asynchronous pins and not timed to a phase.
    set_max_delay 8.0 -ignore_clock_latency -from [get_ports scan_in*]
    set_false_path -hold -from [get_ports scan_in*]
    set_max_delay 8.0 -ignore_clock_latency -to [get_ports scan_out*]
    set_false_path -hold -to [get_ports scan_out*]

    # Each phase 1 sampler takes its scan data from a clk_ph0 retiming
    # register a quarter period earlier. With scan_en held at 0 the flop
    # loads D and never SCD, but the scan flop's Liberty puts no condition
    # on the SCD checks, so the timer keeps these shift-only links. They are
    # bounded like a crossing, within one period, and not held to the phase.
    set phase1_scan_pins [get_pins -hierarchical *sample1*/SCD]
    set_max_delay 8.0 -ignore_clock_latency -to $phase1_scan_pins
    set_false_path -hold -to $phase1_scan_pins
} else {
    # Scan ports get 30% because a chain can start or end on a clk_scan_n
    # register, which leaves half a period on that side.
    set_input_delay {*}$outside -max [expr {0.30 * $port_period}] [get_ports scan_in*]
    set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
    set_output_delay {*}$outside -max [expr {0.30 * $port_period}] [get_ports scan_out*]
    set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
}

# Asynchronous inputs
# Comparator outputs are asynchronous and are sampled on all four phases. The
# bound holds every pin to sampler delay under half the 2.083 ns sample
# spacing, so the spread between a column's samplers cannot move a flip by a
# whole sample.
set_max_delay 1.0 -ignore_clock_latency -from [get_ports col_cmp*]
set_false_path -hold -from [get_ports col_cmp*]

# The block reset is asserted asynchronously and released through the
# partition's synchronizer, or straight to the registers in test mode.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
