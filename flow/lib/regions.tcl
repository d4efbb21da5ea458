# SPLIT OF THE CORE
# The core is cut across in the gaps that region_cuts names: gap k lies
# above the k-th SRAM from the bottom (0 is the gap above the lowest SRAM,
# and the gap above the highest runs to the core's top edge). A cut given
# as {k low} or {k high} stands fixed at the lower or upper edge of that
# gap, clear of the SRAM halos; a bare k starts at the gap's middle and
# moves within the gap to balance the fill of its two sides. The sides of
# region_sides take the slabs from the bottom up.
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [macro_instances]]
if {[llength $macros] != 4} {
  error "regions: expected 4 SRAMs, found [llength $macros]"
}
set core [[block] getCoreArea]
set row_pitch [dbu $row_height]

proc snap_row {y} {
  set core [[block] getCoreArea]
  return [expr {[$core yMin] + round(double($y - [$core yMin]) / $::row_pitch) * $::row_pitch}]
}

# Lowest and highest cut positions in gap k, clear of the halos.
proc gap_range {k} {
  set core [[block] getCoreArea]
  set halo [dbu $::macro_halo]
  if {$k < 0 || $k >= [llength $::macros]} {
    error "regions: no gap $k"
  }
  set low [expr {[[[lindex $::macros $k] getBBox] yMax] + $halo}]
  if {$k + 1 < [llength $::macros]} {
    set high [expr {[[[lindex $::macros [expr {$k + 1}]] getBBox] yMin] - $halo}]
  } else {
    set high [$core yMax]
  }
  if {$high < $low} {
    set low [expr {($low + $high) / 2}]
    set high $low
  }
  return [list $low $high]
}

set edges [list [$core yMin]]
set cut_kinds {}
foreach cut $region_cuts {
  lassign $cut gap kind
  if {$kind eq ""} {
    set kind middle
  }
  lassign [gap_range $gap] low high
  switch -- $kind {
    low {set y $low}
    high {set y $high}
    middle {set y [expr {($low + $high) / 2}]}
    default {error "regions: cut $cut: kind $kind is not low, high or middle"}
  }
  lappend edges [snap_row $y]
  lappend cut_kinds $kind
}
lappend edges [$core yMax]
set side_names [dict keys $region_sides]
if {[llength $side_names] != [llength $edges] - 1} {
  error "regions: [llength $side_names] sides for [expr {[llength $edges] - 1}] slabs"
}
set region_boxes [dict create]
foreach side $side_names low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
  dict set region_boxes $side [list [$core xMin] $low [$core xMax] $high]
}

proc side_of_y {y} {
  foreach {side box} $::region_boxes {
    if {$y < [lindex $box 3]} {
      return $side
    }
  }
  return [lindex $::side_names end]
}

# SEEDS
# The netlist is flat, so only flops and kept cells carry their unit's
# name. They seed the labels, and so do the port buffers, by the edge of
# their port.
array unset label
array unset cell_of
array unset net_cells
set frontier {}
foreach inst [[block] getInsts] {
  set id [$inst getId]
  set cell_of($id) $inst
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    set label($id) fixed
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(\w+)(?:\[(\d+)\])?\.} $name -> unit index]} {
    foreach {side ranges} $region_sides {
      if {![dict exists $ranges $unit]} {
        continue
      }
      lassign [dict get $ranges $unit] first last
      if {$index eq "" || ($index >= $first && $index <= $last)} {
        set label($id) $side
      }
    }
    if {$index ne "" && ![info exists label($id)]} {
      error "regions: $name belongs to no side"
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $region_walk_fanout} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set label($id) [side_of_y [[$bterm getBBox] yMin]]
    }
  }
  if {[info exists label($id)]} {
    lappend frontier $id
  }
}

# WALK
# Every other cell takes the side that most of its labelled neighbours hold,
# one wave at a time outward from the seeds. Broadcast nets (reset, strobes,
# load bus, tie cells) would carry a side across the whole partition, so
# nets above the fanout limit are not walked.
proc neighbour_cells {inst} {
  global net_cells region_walk_fanout
  set cells {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set net_id [$net getId]
    if {![info exists net_cells($net_id)]} {
      set net_cells($net_id) {}
      set pins [$net getITerms]
      if {[llength $pins] <= $region_walk_fanout} {
        foreach pin $pins {
          lappend net_cells($net_id) [[$pin getInst] getId]
        }
      }
    }
    lappend cells {*}$net_cells($net_id)
  }
  return $cells
}

proc majority {sides} {
  set best tie
  set best_count 0
  foreach side $::side_names {
    set count [llength [lsearch -all -exact $sides $side]]
    if {$count > $best_count} {
      set best $side
      set best_count $count
    } elseif {$count == $best_count && $count > 0} {
      set best tie
    }
  }
  return $best
}

set waves 0
while {[llength $frontier] > 0} {
  incr waves
  array unset votes
  foreach id $frontier {
    if {$label($id) ni $side_names} {
      continue
    }
    foreach other [neighbour_cells $cell_of($id)] {
      if {![info exists label($other)]} {
        lappend votes($other) $label($id)
      }
    }
  }
  set frontier {}
  foreach id [array names votes] {
    set label($id) [majority $votes($id)]
    lappend frontier $id
  }
}

# A tie is settled by all neighbours once the walk is done. Cells still
# tied or never reached (tie cells, cells only on broadcast nets) go to the
# lowest side, where the reset and load bus enter.
set ties 0
set unreached 0
foreach id [array names cell_of] {
  if {![info exists label($id)]} {
    incr unreached
    set label($id) [lindex $side_names 0]
  } elseif {$label($id) eq "tie"} {
    incr ties
    set sides {}
    foreach other [neighbour_cells $cell_of($id)] {
      if {[info exists label($other)]} {
        lappend sides $label($other)
      }
    }
    set label($id) [majority $sides]
    if {$label($id) eq "tie"} {
      set label($id) [lindex $side_names 0]
    }
  }
}

# BALANCED CUTS
# Each cut moves within its gap between SRAMs, clear of their halos, so
# that the sides on either side of it fill their free area alike.
proc free_area {y_low y_high} {
  set core [[block] getCoreArea]
  set area [expr {double($y_high - $y_low) * ([$core xMax] - [$core xMin])}]
  set halo [dbu $::macro_halo]
  foreach inst $::macros {
    set box [$inst getBBox]
    set low [expr {max($y_low, [$box yMin] - $halo)}]
    set high [expr {min($y_high, [$box yMax] + $halo)}]
    if {$high > $low} {
      set area [expr {$area - double($high - $low) * ([$box getDX] + 2 * $halo)}]
    }
  }
  return $area
}
array unset side_area
foreach side $side_names {
  set side_area($side) 0.0
}
foreach id [array names label] {
  set inst $cell_of($id)
  if {$label($id) in $side_names && ![$inst isFixed]} {
    set master [$inst getMaster]
    set side_area($label($id)) [expr {$side_area($label($id)) + double([$master getWidth]) * [$master getHeight]}]
  }
}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach cut $region_cuts kind $cut_kinds index [lsearch -all $region_cuts *] {
    if {$kind ne "middle"} {
      continue
    }
    set edge [expr {$index + 1}]
    set low_side [lindex $side_names $index]
    set high_side [lindex $side_names $edge]
    lassign [gap_range [lindex $cut 0]] y_min y_max
    set bottom [lindex $edges $index]
    set top [lindex $edges [expr {$edge + 1}]]
    set best [lindex $edges $edge]
    set best_error Inf
    for {set y $y_min} {$y <= $y_max} {incr y $row_pitch} {
      set low_fill [expr {$side_area($low_side) / max(1.0, [free_area $bottom $y])}]
      set high_fill [expr {$side_area($high_side) / max(1.0, [free_area $y $top])}]
      if {abs($low_fill - $high_fill) < $best_error} {
        set best_error [expr {abs($low_fill - $high_fill)}]
        set best $y
      }
    }
    lset edges $edge [snap_row $best]
  }
}
foreach side $side_names low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
  dict set region_boxes $side [list [$core xMin] $low [$core xMax] $high]
}

# REGIONS
# gpl keeps a group's cells inside its region and sees only the fixed cells
# of that group and the blockages, so each SRAM joins the group of its side
# and its halo is blocked while global placement runs. Without the halo a
# cell could be left in the 6 um gap between SRAM1 and SRAM2, where the
# legalizer finds no row within reach (DPL-0036).
set region_groups {}
set region_blockages {}
set halo [dbu $macro_halo]
foreach inst $macros {
  set box [$inst getBBox]
  set x_low [expr {[$box xMin] - $halo}]
  set x_high [expr {[$box xMax] + $halo}]
  foreach {x1 y1 x2 y2} [list \
    $x_low [expr {[$box yMin] - $halo}] $x_high [$box yMin] \
    $x_low [$box yMax] $x_high [expr {[$box yMax] + $halo}] \
    $x_low [$box yMin] [$box xMin] [$box yMax] \
    [$box xMax] [$box yMin] $x_high [$box yMax]] {
    set x1 [expr {max($x1, [$core xMin])}]
    set y1 [expr {max($y1, [$core yMin])}]
    lappend region_blockages [odb::dbBlockage_create [block] $x1 $y1 $x2 $y2]
  }
}
set handle [open $out/reports/place_regions.txt w]
puts $handle [format "%-8s %-20s %8s %8s %12s %8s" region "y um" flops cells "cells um2" fill]
foreach {side box} $region_boxes {
  set region [odb::dbRegion_create [block] $side]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $side]
  lappend region_groups $group
  set flops 0
  set cells 0
  set area 0.0
  foreach id [array names label] {
    set inst $cell_of($id)
    if {$label($id) ne $side} {
      continue
    }
    $group addInst $inst
    if {[$inst isFixed]} {
      continue
    }
    incr cells
    if {[[$inst getMaster] isSequential]} {
      incr flops
    }
    set area [expr {$area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
  }
  lassign $box x_low y_low x_high y_high
  puts $handle [format "%-8s %-20s %8d %8d %12.0f %7.1f%%" $side \
    "[format %.1f [microns $y_low]] to [format %.1f [microns $y_high]]" $flops $cells $area \
    [expr {100.0 * $area / [microns [microns [free_area $y_low $y_high]]]}]]
}
puts $handle "$ties ties settled afterwards, $unreached cells not reached, $waves waves"
close $handle
