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

pdngen

# STRAPS OVER THE PARTITIONS
# pdngen cuts the core straps at every macro. Over each partition the cut
# strap is laid again on the partition's own TopMetal1 supply pins, edge to
# edge, so that it joins the pieces below and above and the pins become
# part of one continuous strap. The new segments are supply pins too, like
# the rest of the strap.
set strap_layer [[[block] getTech] findLayer $supply_pin_layer]
foreach inst $partitions {
  if {[$inst getOrient] ne "R0"} {
    error "[$inst getName] is [$inst getOrient]; the straps over it assume R0"
  }
  set box [$inst getBBox]
  set origin_x [lindex [$inst getOrigin] 0]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set swire [odb::dbSWire_create $net ROUTED]
    set supply_pin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne $supply_pin_layer} {
          continue
        }
        set x_low [expr {$origin_x + [$shape xMin]}]
        set x_high [expr {$origin_x + [$shape xMax]}]
        odb::dbSBox_create $swire $strap_layer $x_low [$box yMin] $x_high [$box yMax] STRIPE
        odb::dbBox_create $supply_pin $strap_layer $x_low [$box yMin] $x_high [$box yMax]
      }
    }
  }
}
