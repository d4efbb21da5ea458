source flow/lib/util.tcl
source flow/lib/kit.tcl
source flow/mbf_partition/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef [sram_lef $master]
}
read_db build/mbf_partition/3_place.odb

# SRAM0 turned on its side, which the floorplan check must refuse.
set sram [lindex [macro_instances] 0]
$sram setPlacementStatus PLACED
$sram setOrient R90
file mkdir build/check_floorplan_selftest
write_db build/check_floorplan_selftest/broken.odb
