source flow/lib/util.tcl
set level $::env(LEVEL)
open_level $level
set out build/$level
read_views slow

# NETLIST
read_verilog $out/synth.v
link_design $design
read_constraints $::env(SDC) $out/reports/floorplan_sdc.txt

# Every endpoint must be timed before the floorplan is worth building.
tee -quiet -file $out/reports/floorplan_check_setup.txt {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -generated_clocks -loops}
set handle [open $out/reports/floorplan_check_setup.txt]
set setup_text [string trim [read $handle]]
close $handle
if {$setup_text ne ""} {
  puts $setup_text
  if {$::env(STRICT)} {
    error "check_setup found unconstrained or unclocked logic"
  }
}

# Cells that the RTL wrappers instantiate stay as written. The mark is
# lifted again before the grid, whose global connections skip such cells.
set_wrapper_cells_kept 1
remove_buffers
set_wrapper_cells_kept 0

# SIZE
set synth_area [standard_cell_area]
source flow/$level/floorplan.tcl

# KEEP-OUTS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

set free_area [row_area]
set_block_figure synth_area $synth_area
set_block_figure free_area $free_area
set_block_figure utilization_target $core_utilization
set handle [open $out/reports/floorplan.txt w]
puts $handle [format "synthesized cell area  %10.0f um2" $synth_area]
puts $handle [format "free core area         %10.0f um2" $free_area]
puts $handle [format "utilization            %10.1f %%" [expr {100.0 * $synth_area / $free_area}]]
puts $handle [format "die                    %10.2f x %.2f um" [microns [[[block] getDieArea] dx]] [microns [[[block] getDieArea] dy]]]
close $handle

# SCAN
# scan_replace crashes once the grid exists, so it runs here.
set_dft_config -max_chains $scan_chain_count
scan_replace

# POWER GRID
source flow/$level/pdn.tcl

# CHECKS
stop_on_misses macros [check_macros]
stop_on_misses supply [check_supply_pins]
check_power_grid -net VDD -floorplanning -error_file $out/reports/floorplan_grid_VDD.txt
check_power_grid -net VSS -floorplanning -error_file $out/reports/floorplan_grid_VSS.txt

write_db $out/2_floorplan.odb
