# KIT VIEWS
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set tech_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef

set cell_lib(slow) $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(typ) $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_lib(fast) $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

set sram_corner(slow) slow_1p08V_125C
set sram_corner(typ) typ_1p20V_25C
set sram_corner(fast) fast_1p32V_m55C

proc sram_lef {master} {
  return $::kit_ref/sg13g2_sram/lef/$master.lef
}

proc sram_lib {master corner} {
  return $::kit_ref/sg13g2_sram/lib/${master}_$::sram_corner($corner).lib
}

# CELL CHOICES
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set min_buffer {sg13g2_buf_1 A X}
set tie_separation 5.0
set scan_flops {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1}

# Probe, retention and clock-gate cells are kept out of mapping and repair.
# The clock gates and the clock mux come only from the RTL wrappers.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set site CoreSite
set row_height 3.78
set site_width 0.48

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree's leaves too.
set clock_tree_flags {-sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 -distance_between_buffers 100 -repair_clock_nets}

# Margins of the repair after the tree. Slack still moves with routing,
# and a smaller hold margin left nothing at sign-off.
set tree_setup_margin 0.1
set hold_margin 0.05
set shift_hold_margin 0.08

# WIRE PARASITICS
# Sign-off extracts each corner with the kit's rules and scales their
# capacitance by the corner's factor (the *C_UNIT of its SPEF). The flow's
# wire estimates (each level's layer_rc, fitted to extraction) and its own
# extraction take the same factors.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set cap_scale [dict create slow 1.12 typ 1.0 fast 0.88]

# ROUTING AND FILL
# Decap cells break Metal1 spacing beside routed wires, so only plain fill
# cells are used.
set antenna_cell sg13g2_antennanp
set filler_cells {sg13g2_fill_1 sg13g2_fill_2}
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
