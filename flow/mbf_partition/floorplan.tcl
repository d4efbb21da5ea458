# MACRO SIZES
set sram_master [[lindex [macro_instances] 0] getMaster]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set sram_count [llength [macro_instances]]
if {$sram_count != 4} {
  error "expected 4 history SRAMs, found $sram_count"
}

# CORE
# The outline is fixed at the figures that 52% utilization gave for the
# frozen RTL. Its width is a whole number of strap pitches less the top's
# channel, so that the top's TopMetal1 straps fall on this block's in
# every instance.
lassign $die_size die_width die_height
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set pitches [expr {($die_width + $partition_channel) / $strap_pitch}]
if {abs($pitches - round($pitches)) > 1e-6} {
  error "die width $die_width um is not a whole number of $strap_pitch um pitches less $partition_channel um"
}
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {floor(($die_height - 2 * $margin_y) / $row_height + 1e-6) * $row_height}]
initialize_core $die_width $die_height $margin_x $margin_y

# BANDS
set band_space [expr {$core_height - 4 * $sram_height - $sram_stack_gap}]
set weight_sum 0.0
foreach {band weight} $band_weights {
  set weight_sum [expr {$weight_sum + $weight}]
}
foreach {band weight} $band_weights {
  set band_height($band) [expr {$band_space * $weight / $weight_sum}]
}

# SRAM COLUMN
# SRAM m holds elements 8m to 8m+7. SRAM0 and SRAM2 are mirrored so that
# every pin row faces the band it serves, and none is rotated.
set x $margin_x
set y_bottom [list \
  [expr {$margin_y + $band_height(south)}] \
  [expr {$margin_y + $band_height(south) + $sram_height + $band_height(a)}] \
  [expr {$margin_y + $band_height(south) + 2 * $sram_height + $band_height(a) + $sram_stack_gap}] \
  [expr {$margin_y + $band_height(south) + 3 * $sram_height + $band_height(a) + $sram_stack_gap + $band_height(b)}]]
set y_previous 0.0
foreach inst [macro_instances] y $y_bottom orientation $sram_orientations {
  set y [snap_up [expr {max($y, $y_previous)}] $row_height $margin_y]
  set y_previous [expr {$y + $sram_height + $sram_stack_gap}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# PINS
# The samples come down from the ADC array in element order, west to
# east, over the whole width. The forwarded clock leaves at the east end
# of the north edge, straight above its input on the south edge, so the
# feed-through runs up the logic column.
set pin_size {0.3 0.9}
set x_low [expr {$margin_x + 2.0}]
set x_high [expr {$die_width - $margin_x - 2.0}]
set x_clock [snap [expr {$x_high - 10.0}] $site_width]
set pin_pitch 0.48

set samples {}
set south {}
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  if {[string match "${sample_bus}*" $name]} {
    lappend samples $name
  } elseif {$name ni [list $clock_port $feedthrough_clock $sample_clock]} {
    lappend south $name
  }
}
set samples [lsort -dictionary $samples]
set south [lsort -dictionary $south]

set step [expr {($x_clock - 10.0 - $x_low) / ([llength $samples] - 1)}]
foreach name $samples index [lsearch -all $samples *] {
  set xp [snap [expr {$x_low + $index * $step}] $pin_pitch]
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list $xp $die_height] -pin_size $pin_size -force_to_die_boundary
}
place_pin -pin_name $sample_clock -layer $pin_layer_vertical -location [list $x_clock $die_height] -pin_size $pin_size -force_to_die_boundary
place_pin -pin_name $feedthrough_clock -layer $pin_layer_vertical -location [list $x_clock 0] -pin_size $pin_size -force_to_die_boundary

# core_clk sits at mid-edge, with the other south pins spread either side.
set middle [snap [expr {$die_width / 2.0}] $pin_pitch]
set half [expr {[llength $south] / 2}]
set west [lrange $south 0 [expr {$half - 1}]]
set east [lrange $south $half end]
place_pin -pin_name $clock_port -layer $pin_layer_vertical -location [list $middle 0] -pin_size $pin_size -force_to_die_boundary
foreach group [list $west $east] start [list $x_low [expr {$middle + 5.0}]] end [list [expr {$middle - 5.0}] [expr {$x_clock - 10.0}]] {
  set step [expr {($end - $start) / max(1, [llength $group] - 1)}]
  foreach name $group index [lsearch -all $group *] {
    set xp [snap [expr {$start + $index * $step}] $pin_pitch]
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $xp 0] -pin_size $pin_size -force_to_die_boundary
  }
}
