# MACRO SIZES
set partitions {}
set tables {}
foreach inst [macro_instances] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions $inst
  } else {
    lappend tables $inst
  }
}
if {[llength $partitions] != 4 || [llength $tables] != 1} {
  error "expected 4 partitions and 1 beam table, found [llength $partitions] and [llength $tables]"
}
set partition [[lindex $partitions 0] getMaster]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
set table [lindex $tables 0]
set table_width [microns [[$table getMaster] getWidth]]
set table_height [microns [[$table getMaster] getHeight]]

# OUTLINE
# The partitions fix the width. The south strip holds the beam table with
# a logic band above its pins, and grows when the top's own cells need
# more room at the target utilization.
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {2 * $side_margin + 4 * $partition_width + 3 * $partition_channel}]
set core_width [expr {$die_width - 2 * $margin_x}]
set other_free [expr {$core_width * $port_band_height + 3 * ($partition_channel - 2 * $macro_halo) * $partition_height}]
set table_blocked [expr {($table_width + 2 * $macro_halo) * ($table_height + $macro_halo)}]
set strip_by_area [expr {($synth_area / $core_utilization - $other_free + $table_blocked) / $core_width}]
set strip_height [expr {max($table_height + $macro_halo + $minimum_strip_logic, $strip_by_area)}]
set strip_height [expr {ceil($strip_height / $row_height) * $row_height}]
set core_height [expr {$strip_height + $partition_height + $port_band_height}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set_block_figure strip_height $strip_height
initialize_core $die_width $die_height $margin_x $margin_y

# PARTITIONS
# u_partition0 is the west one. Each sits below the port band, on the
# site grid, with its north edge against the band.
set y_partition [snap_down [expr {$die_height - $margin_y - $port_band_height - $partition_height}] 0.42]
set index 0
foreach inst $partitions {
  set x [snap [expr {$side_margin + $index * ($partition_width + $partition_channel)}] $site_width]
  place_macro -macro_name [$inst getName] -location [list $x $y_partition] -orientation R0
  incr index
}

# BEAM TABLE
# Flipped against the south edge near the middle, pins up.
set x_table [snap [expr {($die_width - $table_width) / 2.0}] $site_width]
place_macro -macro_name [$table getName] -location [list $x_table $margin_y] -orientation MX

# PINS
# Each sample and forwarded-clock pin stands straight above the partition
# pin that it feeds, so the order follows the partitions' own.
set pin_size {0.3 0.9}
set index 0
foreach inst $partitions {
  set origin_x [microns [lindex [$inst getOrigin] 0]]
  foreach mterm [$partition getMTerms] {
    set name [$mterm getName]
    if {![string match "${sample_bus}*" $name] && $name ne $sample_clock} {
      continue
    }
    set box [$mterm getBBox]
    set x [expr {$origin_x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    if {$name eq $sample_clock} {
      set top_name "${sample_clock}\[$index\]"
    } else {
      regexp {\[(\d+)\]} $name -> bit
      set top_name "${sample_bus}\[[expr {384 * $index + $bit}]\]"
    }
    place_pin -pin_name $top_name -layer $pin_layer_vertical -location [list $x $die_height] -pin_size $pin_size -force_to_die_boundary
  }
  incr index
}

set east {}
set south {}
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [string match "${sample_bus}*" $name] || [string match "${sample_clock}*" $name]} {
    continue
  }
  set side south
  foreach pattern $east_patterns {
    if {[string match $pattern $name]} {
      set side east
    }
  }
  if {$name ne $clock_port} {
    lappend $side $name
  }
}

# The coded outputs leave from the east end of the south strip.
set east [lsort -dictionary $east]
set y_low [expr {$margin_y + 5.0}]
set y_high [expr {$margin_y + $strip_height - 5.0}]
set step [expr {($y_high - $y_low) / max(1, [llength $east] - 1)}]
foreach name $east index [lsearch -all $east *] {
  set y [snap [expr {$y_low + $index * $step}] 0.42]
  place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $die_width $y] -pin_size [lreverse $pin_size] -force_to_die_boundary
}

# core_clk enters at the west end. The other south pins, with ctl_clk
# beside the AXI pins, spread over the west part of the strip, where the
# clock root, the AXI slave and the registers sit.
set x_clock [snap [expr {$margin_x + 5.0}] $site_width]
place_pin -pin_name $clock_port -layer $pin_layer_vertical -location [list $x_clock 0] -pin_size $pin_size -force_to_die_boundary
set south [lsort -dictionary $south]
set x_low [expr {$x_clock + 20.0}]
set x_high [expr {$x_table - 10.0}]
set step [expr {($x_high - $x_low) / max(1, [llength $south] - 1)}]
foreach name $south index [lsearch -all $south *] {
  set x [snap [expr {$x_low + $index * $step}] $site_width]
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x 0] -pin_size $pin_size -force_to_die_boundary
}
