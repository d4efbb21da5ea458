# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails reach TopMetal1 through the via stack. Metal5 straps across
# the logic join the TopMetal1 straps into a mesh. The TopMetal1 straps are
# the block's supply pins; the top repeats their pitch and offset so that
# its own straps lie on them.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $logic_strap_width -pitch $logic_strap_pitch -offset $logic_strap_offset
add_pdn_stripe -grid core -layer $supply_pin_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers [list Metal1 $supply_pin_layer]
add_pdn_connect -grid core -layers [list Metal5 $supply_pin_layer]

# SRAM GRID
# The SRAM supply pins run upright on Metal4. Metal5 straps cross them
# and meet the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $supply_pin_layer]

pdngen
