source flow/lib/util.tcl
set level $::env(LEVEL)
open_level $level
set out build/$level
read_views slow
read_db $out/5_grt.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# DETAILED ROUTE
detailed_route -output_drc $out/reports/drt_violations.rpt -droute_end_iter 64 -verbose 1

# ANTENNAS
# A diode added here needs another detailed route over its net.
for {set round 1} {$round <= 2} {incr round} {
  if {[check_antennas -report_file $out/reports/drt_antennas.txt] == 0} {
    break
  }
  repair_antennas $antenna_cell -iterations 1 -ratio_margin 30 -allow_congestion
  detailed_route -output_drc $out/reports/drt_violations.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $out/reports/drt_antennas.txt

write_db $out/5_route.odb
