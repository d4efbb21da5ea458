# Global-route probe of a placed database, to judge a floorplan or a
# placement before the tree and the grt stage: the grt stage's routing
# layers and layer adjustments, a few congestion iterations, and the
# router's own overflow table and congestion report. The database is not
# changed. Run from the project's root:
#   DB=build/mbf_partition/3_place.odb ITERS=10 OUT=DIR THREADS=4 \
#     openroad -no_init -exit -log DIR/probe.log scripts/grt_probe.tcl
# LEVEL defaults to mbf_partition.
source flow/lib/util.tcl
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "mbf_partition"}]
open_level $level
read_views slow
read_db $::env(DB)
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set tech [[ord::get_db] getTech]
set lowest [[$tech findLayer $min_routing_layer] getRoutingLevel]
set highest [[$tech findLayer $max_routing_layer] getRoutingLevel]
foreach {layer adjustment} $layer_adjustments {
  set level_number [[$tech findLayer $layer] getRoutingLevel]
  if {$level_number >= $lowest && $level_number <= $highest} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
file mkdir $::env(OUT)
global_route -congestion_iterations $::env(ITERS) -congestion_report_file $::env(OUT)/probe_congestion.rpt -allow_congestion -verbose
