# DESIGN
set design mbf_partition
set macro_masters {RM_IHPSG13_2P_256x32_c2_bm_bist}
set clock_port core_clk
set clock_period_ns 7.5

# SYNTHESIS
set blackbox_modules {}

# FLOORPLAN
set core_utilization 0.52
set utilization_tolerance 0.03
set core_margin 4.8
set logic_column_width 360.0  ;# narrowest
set partition_channel 20.16
set macro_halo 10.0
set sram_stack_gap 6.0
set band_weights {south 50 a 170 b 170 north 115}
set sram_orientations {MX R0 MX R0}

# PLACEMENT
set place_density 0.62
set column_detours 1
set band_names {south "band A" gap "band B" north}

# PLACEMENT REGIONS
# For global placement the core is split at the middle of the SRAM1 and
# SRAM2 stack. Subaperture 0 and the south band's units go south,
# subaperture 1 and the capture units north. At LANES 7 lane 3 serves
# elements 15 to 19, so it goes north with most of its elements and returns
# element 15's product south. An indexed unit in no range stops the stage.
# The regions met setup after the tree but global route did not converge
# on them (runs/partition_regions.rst), so the first full pass places
# without them.
set placement_regions 0
set region_sides {
  south {g_element {0 15} g_memory {0 1} g_lane {0 2} u_sum {} u_reset_sync {}}
  north {g_element {16 31} g_memory {2 3} g_lane {3 6} u_capture {}}
}
set region_walk_fanout 24

# TIMING REPAIR
set setup_margin 0.2
set repair_passes 5
set repair_tns_percent 100
set rebuffer_chain_limit 8

# CLOCK TREE
# The tree starts at the clock pin. adc_clk clocks no flop here, and its
# feed-through stays as fixed at placement.
set clock_tree_flags [concat $clock_tree_flags {-clk_nets core_clk}]

# SCAN
# Chain k runs from scan_in[k] to scan_out[k].
set scan_chain_count 2
set scan_chain_ports {0 1}

# PINS
set sample_bus adc_sample
set sample_clock adc_clk_out
set feedthrough_clock adc_clk
set pin_layer_vertical Metal4

# ROUTING
set min_routing_layer Metal2
set max_routing_layer Metal5
set supply_pin_layer TopMetal1

# POWER GRID
set rail_width 0.44
set strap_width 2.2
set strap_pitch 76.8
set strap_offset 13.6
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# WIRE RC
# Fitted by scripts/fit_wire_rc.py to the extraction of this level's routed
# database (runs/wire_rc.rst): per micron of wire, kilo-ohm and picofarad
# at the typical corner; per cut, kilo-ohm; wire_rc is the length-weighted
# mean with vias, for estimates from placement.
set layer_rc {
  Metal2    4.4179e-04 1.6016e-04
  Metal3    4.4193e-04 1.6942e-04
  Metal4    4.3550e-04 1.6326e-04
  Metal5    4.3944e-04 1.8657e-04
}
set via_rc {
  Via1    2.0084e-02
  Via2    2.0054e-02
  Via3    2.0044e-02
  Via4    2.0145e-02
}
set wire_rc {2.3696e-03 1.7091e-04}
