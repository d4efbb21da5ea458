source flow/lib/util.tcl
set level $::env(LEVEL)
open_level $level
set out build/$level
read_views slow
read_db $out/2_floorplan.odb
apply_wire_rc slow
read_constraints $::env(SDC) $out/reports/place_sdc.txt
free_scan_enable
set_flow_derates
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells
set flow_stage place
source flow/$level/clock.tcl

# The wrapper cells are not marked dont_touch here, since repair must be
# able to buffer the nets into them (RSZ-3006 otherwise). They are checked
# unchanged after repair instead.
set wrapper_masters [wrapper_cell_masters]

# PORT BUFFERS
# Every switching port gets a buffer of its own. At the top the north ones
# land in the port band.
buffer_ports -inputs -outputs

# buffer_ports passes over inputs under case analysis (test_mode, scan_en).
# Such an input, if it has loads and is no clock source, gets its buffer
# from insert_buffer.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  set loads [[$bterm getNet] getITerms]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $name in $clock_sources || [llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] eq [lindex $min_buffer 0]} {
    continue
  }
  regsub -all {\W} $name _ base
  insert_buffer -net $name -buffer_cell [lindex $min_buffer 0] -buffer_name ${base}_port_buffer -net_name ${base}_buffered
  puts "port buffer on $name"
}

# GLOBAL PLACEMENT
if {[info exists placement_regions] && $placement_regions} {
  source flow/lib/regions.tcl
}
global_placement -density $place_density -pad_left 1 -pad_right 1

# The regions guide global placement only. Buffers added later join no
# group, and the legalizer would push them out of the regions.
if {[info exists region_groups]} {
  foreach group $region_groups {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  foreach blockage $region_blockages {
    odb::dbBlockage_destroy $blockage
  }
}

if {[info exists read_flops_at_pins] && $read_flops_at_pins} {
  source flow/lib/read_flops.tcl
}

# SCAN CHAINS
# Stitched by location once the flops have their places.
if {[info exists scan_chain_ports]} {
  source scripts/scan_stitch.tcl
}

# NETS ACROSS THE SRAM COLUMN
if {[info exists column_detours] && $column_detours} {
  source flow/lib/detour.tcl
}
estimate_parasitics -placement
report_worst_slack -max > $out/reports/place_global_slack.txt

# REPAIR AND LEGALIZE
repair_design

# hilomap gives each level one tie cell of each kind, which then drives
# every constant pin and port. Each load gets its own tie cell here. In the
# partition that is about 7,900 cells, since every flop without a reset
# has its reset pin tied high.
repair_tie_fanout -separation $tie_separation [join $tie_low /]
repair_tie_fanout -separation $tie_separation [join $tie_high /]
set_placement_padding -global -left 1 -right 1
detailed_placement

# TIMING REPAIR
# Setup is repaired to a margin, since slack reads worse here than after
# the tree. A few passes on each endpoint bound the run time while the
# clock is missed by nanoseconds.
estimate_parasitics -placement
set slack_before [list [sta::worst_slack -max] [sta::total_negative_slack -max] [llength [[block] getInsts]] [standard_cell_area]]
repair_timing -setup -setup_margin $setup_margin -max_passes $repair_passes -repair_tns $repair_tns_percent
set slack_repaired [list [sta::worst_slack -max] [sta::total_negative_slack -max] [llength [[block] getInsts]] [standard_cell_area]]
remove_rebuffer_chains $rebuffer_chain_limit $out/reports/place_rebuffer_chains.txt
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose
if {[wrapper_cell_masters] ne $wrapper_masters} {
  error "repair changed a wrapper cell"
}
estimate_parasitics -placement
check_power_grid -net VDD -error_file $out/reports/place_grid_VDD.txt
check_power_grid -net VSS -error_file $out/reports/place_grid_VSS.txt

# REPORTS
report_placed_level $out/reports/place.txt
set handle [open $out/reports/place_repair.txt w]
puts $handle [format "%-8s %10s %14s %8s %12s" stage "WNS ns" "TNS ns" cells "area um2"]
puts $handle [format "%-8s %10.3f %14.1f %8d %12.0f" before {*}$slack_before]
puts $handle [format "%-8s %10.3f %14.1f %8d %12.0f" repaired {*}$slack_repaired]
puts $handle [format "%-8s %10.3f %14.1f %8d %12.0f" placed [sta::worst_slack -max] [sta::total_negative_slack -max] [llength [[block] getInsts]] [standard_cell_area]]
close $handle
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
set macro_names [lsort -unique [lmap inst [macro_instances] {[$inst getMaster] getName}]]
exec env LEVEL=$level DEF=$out/3_place.def PNG=$out/reports/place.png LEFS=$lefs MACROS=$macro_names \
  $::env(PYTHON_EXE) flow/lib/layout_image.py
