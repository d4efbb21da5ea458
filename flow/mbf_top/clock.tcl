# REGIONAL GATES
# Each partition's gate sits at its tap, under the partition's core_clk
# pin. The gate whose clock feeds no partition serves the top datapath and
# sits at the block midpoint. The trunk that joins them comes later.
set partitions {}
foreach inst [macro_instances] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions $inst
  }
}
set die_width [microns [[[block] getDieArea] dx]]
set gates {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
set placed {}
foreach partition_inst $partitions {
  set iterm [$partition_inst findITerm $clock_port]
  set gate [driver_instance [$iterm getNet]]
  if {$gate eq "NULL" || $gate ni $gates} {
    error "no clock gate drives [$partition_inst getName]/$clock_port"
  }
  set box [$partition_inst getBBox]
  set pin_box [[$iterm getMTerm] getBBox]
  set x [expr {[microns [$box xMin]] + [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]}]
  fix_cell_at $gate $x [expr {[microns [$box yMin]] - 2 * $macro_halo - $row_height}]
  lappend placed $gate
}
set partition_bottom [microns [[[lindex $partitions 0] getBBox] yMin]]
foreach gate $gates {
  if {$gate ni $placed} {
    fix_cell_at $gate [expr {$die_width / 2.0}] [expr {$partition_bottom - 2 * $macro_halo - 2 * $row_height}]
  }
}
