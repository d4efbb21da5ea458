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
# The outline is fixed at the figures that 52% utilization gave for the
# frozen RTL. The partitions fill its width, and the south strip holding
# the beam table takes what the partitions and the port band leave.
lassign $die_size die_width die_height
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set row_width [expr {2 * $side_margin + 4 * $partition_width + 3 * $partition_channel}]
if {abs($row_width - $die_width) > 0.005} {
  error "four partitions and their channels need $row_width um, the outline is $die_width um wide"
}
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {floor(($die_height - 2 * $margin_y) / $row_height + 1e-6) * $row_height}]
set strip_height [expr {$core_height - $partition_height - $port_band_height}]
if {$strip_height < $table_height + $macro_halo + $minimum_strip_logic} {
  error "the south strip is $strip_height um, the beam table and its logic band need [expr {$table_height + $macro_halo + $minimum_strip_logic}] um"
}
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

# SCAN PORTS OF THE PARTITIONS
# Chains 2p and 2p+1 run through partition p. Their ports stand on the
# south edge straight below the partition's own scan pins, or beside the
# beam table where it lies between, so that the scan inputs' budget is
# not spent crossing the block.
set table_low [expr {$x_table - 2 * $macro_halo}]
set table_high [expr {$x_table + $table_width + 2 * $macro_halo}]
set scan_xs {}
set index 0
foreach inst $partitions {
  set origin_x [microns [lindex [$inst getOrigin] 0]]
  foreach kind {scan_in scan_out} kind_index {0 1} {
    foreach chain {0 1} {
      set slot [expr {2 * $kind_index + $chain}]
      set name "$kind\[$chain\]"
      set box [[$partition findMTerm $name] getBBox]
      set x [expr {$origin_x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      if {$x > $table_low && $x < $table_high} {
        set x [expr {$x - $table_low < $table_high - $x ? $table_low - 5.0 * $slot : $table_high + 5.0 * $slot}]
      }
      set top_name "$kind\[[expr {2 * $index + $chain}]\]"
      set x [snap $x $site_width]
      lappend scan_xs $x
      place_pin -pin_name $top_name -layer $pin_layer_vertical -location [list [snap $x $site_width] 0] -pin_size $pin_size -force_to_die_boundary
      set south [lsearch -all -inline -not -exact $south $top_name]
    }
  }
  incr index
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
  foreach scan_x $scan_xs {
    if {abs($x - $scan_x) < 1.0} {
      set x [expr {$x + 3 * $site_width}]
    }
  }
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x 0] -pin_size $pin_size -force_to_die_boundary
}
