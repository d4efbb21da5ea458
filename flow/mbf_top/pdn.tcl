# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP OFFSET
# The top's TopMetal1 straps lie on the partitions' supply pins. pdngen
# lays the VSS strap centred on the offset and VDD half a pitch later, at
# both levels, so the offset is taken from the west partition's first VSS
# pin.
set west_partition [lindex $partitions 0]
set strap_centers {}
foreach mterm [$partition getMTerms] {
  if {[$mterm getName] ne "VSS"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq $supply_pin_layer} {
        lappend strap_centers [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}
if {[llength $strap_centers] == 0} {
  error "$partition_master has no VSS pin on $supply_pin_layer"
}
set first_strap [expr {[microns [lindex [$west_partition getOrigin] 0]] + [microns [lindex [lsort -integer $strap_centers] 0]]}]
set core_left [microns [[[block] getCoreArea] xMin]]
set strap_offset [expr {fmod($first_strap - $core_left, $strap_pitch)}]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $supply_pin_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers [list Metal1 $supply_pin_layer]

# BEAM TABLE GRID
define_pdn_grid -name table -macro -cells $macro_masters -voltage_domains CORE
add_pdn_stripe -grid table -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2.0}]
add_pdn_connect -grid table -layers {Metal4 Metal5}
add_pdn_connect -grid table -layers [list Metal5 $supply_pin_layer]

