set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "mbf_top.sdc: unknown mode '$mode', expected func or shift"
}

# CORE CLOCK

create_clock -name core_clk -period [dict get {func 7.5 shift 40.0} $mode] [get_ports core_clk]

# CONTROL CLOCK

create_clock -name ctl_clk -period [dict get {func 15.0 shift 80.0} $mode] [get_ports ctl_clk]

# The control clock mux passes ctl_clk in func and core_clk in shift, as test_mode selects. check_setup traces
# clocks through case analysis, so the input that the mode leaves unused is disabled as well.
set unused_input [dict get {func A1 shift A0} $mode]
set_disable_timing -from $unused_input -to X [get_cells u_clock_root.u_ctl_clk_mux.u_cell]

# SAMPLE CLOCKS

# test_mode holds adc_clk low in shift, so the sample clocks exist in func only.
if {$mode eq "func"} {
    set adc_clk_pin [get_pins u_clock_root.u_adc_clk_gate.u_cell/X]

    # Defined on the AND gate behind the root flop adc_clk_q, because a clock on the flop's own output stops the
    # tree builder. It rises at a core edge and falls two core cycles later.
    create_generated_clock -name adc_clk -source [get_ports core_clk] -edges {1 5 11} $adc_clk_pin

    foreach partition {0 1 2 3} {
        create_generated_clock -name adc_clk_out$partition -source $adc_clk_pin -master_clock adc_clk \
            -combinational [get_ports adc_clk_out\[$partition\]]
    }
}

# CLOCK MARGINS

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ctl_clk rises with every other core_clk edge, and the chip may bring it to its port up to 0.15 ns before or after
# that core_clk edge (integration notes, Clocks). Paths between the two clocks, both ways, carry that window on top
# of the uncertainties above. In shift the control domain runs on core_clk, and ctl_clk clocks nothing.
if {$mode eq "func"} {
    set ctl_clk_window 0.15
    foreach {launch capture} {ctl_clk core_clk core_clk ctl_clk} {
        set_clock_uncertainty -setup [expr {0.22 + $ctl_clk_window}] -from [get_clocks $launch] -to [get_clocks $capture]
        set_clock_uncertainty -hold [expr {0.05 + $ctl_clk_window}] -from [get_clocks $launch] -to [get_clocks $capture]
    }
}

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS

# test_mode and scan_en are static in each mode. test_mode opens the regional gates, gives the control domain
# core_clk, bypasses the reset synchronizers and holds adc_clk low.
set test_value [dict get {func 0 shift 1} $mode]
set_case_analysis $test_value [get_ports test_mode]
set_case_analysis $test_value [get_ports scan_en]

# The chains shift with both resets released, so the raw resets that test_mode routes to every flop are held.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports {core_rst_n ctl_rst_n}]
}

# ELECTRICAL

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]
set_max_transition 2.5 [current_design]

# PORT DELAYS

source /opt/signoff/sdc.tcl
set core_io [at_mean_arrival core_clk]
if {$mode eq "func"} {
    set axi_io [at_mean_arrival ctl_clk]
} else {
    set axi_io $core_io
}

# ADC samples
for {set partition 0} {$partition < 4} {incr partition} {
    set samples {}
    for {set bit [expr {384 * $partition}]} {$bit < 384 * ($partition + 1)} {incr bit} {
        lappend samples "adc_sample\[$bit\]"
    }
    if {$mode eq "func"} {
        set sample_io [list -clock adc_clk_out$partition]
    } else {
        set sample_io $core_io
    }
    set_input_delay {*}$sample_io -max 3.4 [get_ports $samples]
    set_input_delay {*}$sample_io -min 1.0 [get_ports $samples]
}

# The forwarded clock port carries the 0 to 2.5 ns window after the leaf edge as an output delay, so that it
# counts as constrained. The timer does not trace a clock into the port where its own generated clock starts,
# so the window is not checked by these lines.
if {$mode eq "func"} {
    set_output_delay {*}$core_io -max 5.0 [get_ports adc_clk_out*]
    set_output_delay {*}$core_io -min 0.0 [get_ports adc_clk_out*]
}

# In shift each partition holds its adc_clk_out low behind an AND with test_mode. The partition's timing model
# has no logic function to carry that constant to the port, so it is set on the partition's pins.
if {$mode eq "shift"} {
    set_case_analysis 0 [get_pins {u_partition0/adc_clk_out u_partition1/adc_clk_out u_partition2/adc_clk_out u_partition3/adc_clk_out}]
}

# coded channels
set_output_delay {*}$core_io -max 3.0 [get_ports {coded_ch0[*] coded_ch1[*] coded_valid}]
set_output_delay {*}$core_io -min 0.0 [get_ports {coded_ch0[*] coded_ch1[*] coded_valid}]

# line control
set_input_delay {*}$core_io -max 3.8 [get_ports line_trigger]
set_input_delay {*}$core_io -min 0.0 [get_ports line_trigger]
set_output_delay {*}$core_io -max 3.8 [get_ports status_*]
set_output_delay {*}$core_io -min 0.0 [get_ports status_*]

# AXI4-Lite
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_io -max 6.0 $axi_inputs
set_input_delay {*}$axi_io -min 0.0 $axi_inputs
set_output_delay {*}$axi_io -max 6.0 $axi_outputs
set_output_delay {*}$axi_io -min 0.0 $axi_outputs

# scan chains
# In func the scan outputs carry the last register of each chain and are read by nothing at 7.5 ns, so they
# keep only 1.0 ns of output delay there. That leaves the wire from the east partitions to the south edge.
set scan_out_delay [dict get {func 1.0 shift 3.8} $mode]
set_input_delay {*}$core_io -max 3.8 [get_ports scan_in*]
set_input_delay {*}$core_io -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_io -max $scan_out_delay [get_ports scan_out*]
set_output_delay {*}$core_io -min 0.0 [get_ports scan_out*]

# RESETS

# Both resets assert asynchronously and are released through synchronizers at the clock root. The input delay
# of zero only names a clock for them. One core cycle bounds the wire to the synchronizers, and removal is not
# checked because the release is timed from the synchronizer outputs.
if {$mode eq "func"} {
    set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
    set_input_delay 0.0 -clock ctl_clk [get_ports ctl_rst_n]
    set_max_delay 7.5 -ignore_clock_latency -from [get_ports {core_rst_n ctl_rst_n}]
    set_false_path -hold -from [get_ports {core_rst_n ctl_rst_n}]
}
