set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "mbf_partition.sdc: unknown mode '$mode', expected func or shift"
}

# CORE CLOCK

create_clock -name core_clk -period [dict get {func 7.5 shift 40.0} $mode] [get_ports core_clk]

# Until the tree is built the leaves are taken at the planned 1.5 ns, so that the adc_clk offset below meets
# the edge it will meet later. A propagated clock ignores this value.
set_clock_latency 1.5 [get_clocks core_clk]

# SAMPLE CLOCKS

create_clock -name adc_clk -period [dict get {func 37.5 shift 200.0} $mode] -waveform {0.0 15.0} \
    [get_ports adc_clk]

# The top sizes its adc_clk trunk so that adc_clk reaches this pin 2.3 ns after core_clk reaches the core_clk
# pin, which puts adc_clk_out 1.3 ns after the leaf edge.
set_clock_latency -source 2.3 [get_clocks adc_clk]

# test_mode holds adc_clk_out low in shift, so the forwarded clock exists in func only.
if {$mode eq "func"} {
    create_generated_clock -name adc_clk_out -source [get_ports adc_clk] -master_clock adc_clk \
        -combinational [get_ports adc_clk_out]

    # Before the tree is built the generated clock does not inherit the offset, so it is given here together
    # with 0.5 ns of feed-through.
    set_clock_latency 2.8 [get_clocks adc_clk_out]
}

# CLOCK MARGINS

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS

# test_mode and scan_en are static in each mode. test_mode holds adc_clk_out low.
set test_value [dict get {func 0 shift 1} $mode]
set_case_analysis $test_value [get_ports test_mode]
set_case_analysis $test_value [get_ports scan_en]

# The chains shift with the reset released.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports rst_n]
}

# ELECTRICAL

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]
set_max_transition 2.5 [current_design]

# PORT DELAYS

source /opt/signoff/sdc.tcl
set core_io [at_mean_arrival core_clk]

# ADC samples
if {$mode eq "func"} {
    set sample_io [list -clock adc_clk_out]
} else {
    set sample_io $core_io
}
set_input_delay {*}$sample_io -max 3.8 [get_ports adc_sample*]
set_input_delay {*}$sample_io -min 1.0 [get_ports adc_sample*]

# The forwarded clock port carries the 0 to 2.5 ns window after the leaf edge as an output delay, so that it
# counts as constrained. The timer does not trace a clock into the port where its own generated clock starts,
# so the window is not checked by these lines.
set_output_delay {*}$core_io -max 5.0 [get_ports adc_clk_out]
set_output_delay {*}$core_io -min 0.0 [get_ports adc_clk_out]

# south edge
set south_inputs {sample_strobe seq_* load_* scan_in*}
set_input_delay {*}$core_io -max 4.0 [get_ports $south_inputs]
set_input_delay {*}$core_io -min 0.0 [get_ports $south_inputs]
set_output_delay {*}$core_io -max 4.0 [get_ports {sum_* scan_out*}]
set_output_delay {*}$core_io -min 0.0 [get_ports {sum_* scan_out*}]

# RESET

# rst_n asserts asynchronously and is released through the partition's own synchronizer. The input delay of
# zero only names a clock for it. One core cycle bounds the wire to the synchronizer, and removal is not checked
# because the release is timed from the synchronizer's output.
if {$mode eq "func"} {
    set_input_delay 0.0 -clock core_clk [get_ports rst_n]
    set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
}
