source flow/lib/util.tcl
set level $::env(LEVEL)
open_level $level
set out build/$level
read_views slow
read_db $out/5_eco.odb

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose

# VIEWS
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# PARASITICS
# For flat timing of the hierarchy (scripts/flat_timing.tcl) and the clock
# scripts. The kit's extraction rules hold one process corner; the slow and
# fast files carry the corner's capacitance scale, as sign-off's do.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/final.spef
adjust_rc -cc_factor [dict get $cap_scale slow] -gndc_factor [dict get $cap_scale slow]
write_spef $out/final_slow.spef
set fast_factor [expr {[dict get $cap_scale fast] / [dict get $cap_scale slow]}]
adjust_rc -cc_factor $fast_factor -gndc_factor $fast_factor
write_spef $out/final_fast.spef

# GDS
# Each cell's layout replaces its LEF abstract: the kit's standard cells,
# the SRAMs and, at the top, the partition's own GDS.
set lefs [list $tech_lef $cell_lef]
set layouts [list $kit_ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach master $macro_masters {
  lappend lefs [sram_lef $master]
  lappend layouts $kit_ref/sg13g2_sram/gds/$master.gds
}
foreach {lef libs} [array get macro_views] {
  lappend lefs $lef
  lappend layouts [file rootname $lef].gds
}
exec env DEF=$out/final.def GDS=$out/final.gds TOP=$design LEFS=$lefs LAYOUTS=$layouts \
  LAYER_MAP=$kit_platform/sg13g2.map $::env(PYTHON_EXE) flow/lib/stream.py >@ stdout

# PICTURE
exec env DEF=$out/final.def PNG=$out/reports/route.png LEFS=$lefs LAYER_MAP=$kit_platform/sg13g2.map \
  LAYER_STYLE=$kit_platform/sg13g2.lyp $::env(PYTHON_EXE) flow/lib/route_image.py >@ stdout
