source flow/lib/util.tcl
set level $::env(LEVEL)
open_level $level
set out build/$level
read_views {slow fast}
read_db $out/4_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC) $out/reports/grt_sdc.txt
free_scan_enable
source $kit_platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

# LAYER ADJUSTMENTS
# Metal2 carries most pin access and is kept light, which roughly halves
# detailed routing against a flat adjustment.
set tech [[ord::get_db] getTech]
set lowest [[$tech findLayer $min_routing_layer] getRoutingLevel]
set highest [[$tech findLayer $max_routing_layer] getRoutingLevel]
foreach {layer adjustment} $layer_adjustments {
  set level_number [[$tech findLayer $layer] getRoutingLevel]
  if {$level_number >= $lowest && $level_number <= $highest} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# GLOBAL ROUTE
global_route -congestion_iterations 50 -congestion_report_file $out/reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
file delete $out/reports/grt_repair.txt
report_tree_slack $out/reports/grt_repair.txt routed

# ANTENNAS
repair_antennas $antenna_cell -iterations 5 -ratio_margin 30
check_placement -verbose
estimate_parasitics -global_routing
report_tree_slack $out/reports/grt_repair.txt antennas

# REPORTS
set handle [open $out/reports/grt.txt w]
puts $handle [format "%-28s %12.3f ns" "worst setup slack" [sta::worst_slack -max]]
puts $handle [format "%-28s %12.1f ns" "total negative slack" [sta::total_negative_slack -max]]
puts $handle [format "%-28s %12.3f ns" "worst hold slack" [sta::worst_slack -min]]
puts $handle [format "%-28s %12d" "cells" [llength [[block] getInsts]]]
puts $handle [format "%-28s %12.0f um2" "cell area" [standard_cell_area]]
close $handle
tee -quiet -append -file $out/reports/grt.txt {report_checks -path_delay max -group_path_count 10 -format end}
tee -quiet -append -file $out/reports/grt.txt {report_checks -path_delay min -group_path_count 10 -format end}
write_db $out/5_grt.odb
