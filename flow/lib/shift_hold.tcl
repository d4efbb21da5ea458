source flow/lib/util.tcl
set level $::env(LEVEL)
open_level $level
set out build/$level
read_views {slow fast}
read_db $out/4_cts.odb
apply_wire_rc {slow fast}
set ::clock_tree_built 1

# SHIFT MODE
# Sign-off times shift with its own port budgets, which leave the AXI and
# scan inputs less hold room than func: the second pass missed hold in
# shift by 0.038 ns at the fast corner on an AXI input, while the flow had
# repaired func only. Hold is repaired here in shift, in a session of its
# own, since a session cannot take one mode's constraints back. The margin
# is wider than func's, because these input paths are repaired once, on
# placement parasitics.
set ::env(SIGNOFF_MODE) shift
read_constraints $::env(SDC) $out/reports/shift_hold_sdc.txt
exempt_flow_hold

# Paths that end at an output port are left out of this repair. Through
# the AXI port's combinational ready paths, delay cells that met shift hold
# cost 0.5 ns of func setup, which this session does not see. Sign-off
# still times their hold in shift.
set_false_path -hold -to [all_outputs]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells
estimate_parasitics -placement

set cells [llength [[block] getInsts]]
set before [sta::worst_slack -min]
repair_timing -hold -hold_margin $shift_hold_margin -setup_margin 0.0
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set handle [open $out/reports/shift_hold.txt w]
puts $handle [format "shift hold slack %.3f ns before, %.3f ns after, %d cells added, setup %.3f ns" \
  $before [sta::worst_slack -min] [expr {[llength [[block] getInsts]] - $cells}] [sta::worst_slack -max]]
close $handle
write_db $out/4_cts.odb
