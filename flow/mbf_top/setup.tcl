# DESIGN
set design mbf_top
set macro_masters {RM_IHPSG13_1P_256x64_c2_bm_bist}
set partition_master mbf_partition
array set macro_views {}
foreach corner {slow typ fast} {
  dict set macro_views(build/mbf_partition/mbf_partition.lef) $corner build/mbf_partition/mbf_partition_$corner.lib
}
set clock_port core_clk
set clock_period_ns 7.5

# SYNTHESIS
set blackbox_modules {mbf_partition}
set blackbox_macro_masters {RM_IHPSG13_2P_256x32_c2_bm_bist}

# FLOORPLAN
# Outline at 52% utilization for the frozen RTL (Specification, Outline at
# 52% utilization)
set die_size {5549.76 1576.26}
set core_utilization 0.52
set core_margin 4.8
set side_margin 20.16
set partition_channel 20.16
set port_band_height 20.0
# The south strip carries every east-west net of the top, and over the
# beam table only Metal5 runs east-west. With 40 um of rows above the
# table global route overflowed 1,617 times around it (Metal3 797, Metal5
# 459); with 110 um it converged (runs/first_full_pass.rst).
set minimum_strip_logic 110.0
set macro_halo 4.0
set macro_orientations {RM_IHPSG13_1P_256x64_c2_bm_bist MX mbf_partition R0}

# PINS
set sample_bus adc_sample
set sample_clock adc_clk_out
set east_patterns {coded_*}
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3

# PLACEMENT
set place_density 0.55
set band_names {strip "port band"}

# TIMING REPAIR
# The sample ports' hold is judged one corner at a time by sign-off and by
# scripts/flat_timing.tcl, not by the flow's two-corner repair.
set flow_hold_exempt_clocks {adc_clk_out*}
# Their setup leaves the ECO's repair for the same reason (eco.tcl).
set flow_setup_exempt_clocks {adc_clk_out*}
set setup_margin 0.2
set repair_passes 5
set repair_tns_percent 100
set rebuffer_chain_limit 8

# ROUTING
set pin_diodes partitions
# Pins that the router reads above 80% of an antenna limit get a diode in
# the ECO stage's first round, and the cells within about 15 um may move
# to make room (eco.tcl, Antenna margin). The eighth pass left one place
# in the top's own logic at 200.1 against 200 on the stricter antenna deck
# with no diode (runs/eighth_pass.rst).
set antenna_margin 20
set antenna_margin_window_um 15
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set supply_pin_layer TopMetal1

# POWER GRID
set rail_width 0.44
set strap_width 2.2
set strap_pitch 76.8
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# SCAN
# Chains 8 and 9 hold the top's own flops. They pass between the control
# tree, the datapath gate's tree and the free core_clk flops, with a lockup
# latch at each change: master, D, GATE_N, RESET_B, Q.
set scan_chain_count 2
set scan_chain_ports {8 9}
set scan_lockup_latch {sg13g2_dllrq_1 D GATE_N RESET_B Q}

# WIRE RC
# Fitted by scripts/fit_wire_rc.py to the extraction of this level's routed
# database (runs/wire_rc.rst): per micron of wire, kilo-ohm and picofarad
# at the typical corner; per cut, kilo-ohm; wire_rc is the length-weighted
# mean with vias, for estimates from placement. TopMetal1 keeps the
# technology LEF's values: the routed top had too little of it to fit.
set layer_rc {
  Metal2    4.3715e-04 1.6131e-04
  Metal3    4.4023e-04 1.4221e-04
  Metal4    4.3699e-04 1.7851e-04
  Metal5    4.4002e-04 1.9713e-04
}
set via_rc {
  Via1    2.0080e-02
  Via2    2.0074e-02
  Via3    2.0023e-02
  Via4    2.0138e-02
  TopVia1 4.2911e-03
}
set wire_rc {1.3543e-03 1.7310e-04}
