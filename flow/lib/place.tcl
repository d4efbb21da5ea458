source flow/lib/util.tcl
set level $::env(LEVEL)
open_level $level
set out build/$level
read_views slow
read_db $out/2_floorplan.odb
read_constraints $::env(SDC) $out/reports/place_sdc.txt
set_flow_derates
source $kit_platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells
source flow/$level/clock.tcl

# The wrapper cells are not marked dont_touch here, since repair must be
# able to buffer the nets into them (RSZ-3006 otherwise). They are checked
# unchanged after repair instead.
set wrapper_masters [wrapper_cell_masters]

# PORT BUFFERS
# Every switching port gets a buffer of its own. At the top the north ones
# land in the port band.
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
global_placement -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_worst_slack -max > $out/reports/place_global_slack.txt

# REPAIR AND LEGALIZE
repair_design
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose
if {[wrapper_cell_masters] ne $wrapper_masters} {
  error "repair changed a wrapper cell"
}
estimate_parasitics -placement

# REPORTS
report_placed_level $out/reports/place.txt
set handle [open $out/reports/place_summary.txt w]
puts -nonewline $handle [format "%d cells, utilization %.1f%%, WNS %.3f ns, TNS %.1f ns" \
  [llength [[block] getInsts]] [expr {100.0 * [standard_cell_area] / [row_area]}] [sta::worst_slack -max] [sta::total_negative_slack -max]]
close $handle

write_db $out/3_place.odb
write_def $out/3_place.def

# PICTURE
set lefs [list $tech_lef $cell_lef]
foreach master $macro_masters {
  lappend lefs [sram_lef $master]
}
foreach {lef libs} [array get macro_views] {
  lappend lefs $lef
}
exec env DEF=$out/3_place.def PNG=$out/reports/place.png LEFS=$lefs $::env(PYTHON_EXE) flow/lib/layout_image.py
