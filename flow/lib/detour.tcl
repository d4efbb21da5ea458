# BANDS
# A point's band is the number of macros whose middle lies below it, so an
# SRAM pin belongs to the band that its pin row faces.
set macro_middles {}
set column_east 0
foreach inst [macro_instances] {
  set box [$inst getBBox]
  lappend macro_middles [expr {([$box yMin] + [$box yMax]) / 2}]
  set column_east [expr {max($column_east, [$box xMax])}]
}
set column_east [expr {$column_east + [dbu $macro_halo]}]
set detour_x [expr {$column_east + [dbu 2.0]}]

proc point_band {y} {
  set band 0
  foreach middle $::macro_middles {
    if {$middle < $y} {
      incr band
    }
  }
  return $band
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# NETS
# The SRAMs block Metal2 to Metal4, so a net with pins on both sides of one
# inside the column must detour through the logic column, which the global
# router does not find (capacity 0, overflow 1 on the straight path). The
# loads of every other band move behind a buffer of their own in that band,
# just east of the column, so that each piece routes as an L.
# The buffers drive routes of up to the band's width along the column's
# edge, which sign-off found over the slew limit behind the smallest
# buffer (3.12 ns at the slow corner in the second pass).
set buffer_master [[ord::get_db] findMaster $detour_buffer]
set split_nets 0
set detour_buffers 0
foreach net [[block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver NULL
  set loads {}
  set clock 0
  foreach iterm [$net getITerms] {
    if {[string match *CLK [[$iterm getMTerm] getName]]} {
      set clock 1
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$clock || $driver eq "NULL" || [llength $loads] == 0} {
    continue
  }
  set driver_master [[[$driver getInst] getMaster] getName]
  if {[string match sg13g2_tie* $driver_master] || [[$driver getInst] getPlacementStatus] eq "FIRM"} {
    continue
  }

  # Bands that hold a pin inside the column
  lassign [pin_point $driver] x y
  set driver_band [point_band $y]
  set column_bands {}
  if {$x < $column_east} {
    lappend column_bands $driver_band
  }
  set by_band [dict create]
  foreach iterm $loads {
    lassign [pin_point $iterm] x y
    set band [point_band $y]
    dict lappend by_band $band [list $iterm $y]
    if {$x < $column_east && $band ni $column_bands} {
      lappend column_bands $band
    }
  }
  if {[llength $column_bands] < 2} {
    continue
  }

  # One buffer for each other band with a load inside the column
  incr split_nets
  foreach band $column_bands {
    if {$band == $driver_band} {
      continue
    }
    set moved [dict get $by_band $band]
    set y_sum 0.0
    foreach entry $moved {
      set y_sum [expr {$y_sum + [lindex $entry 1]}]
    }
    set name "detour_[$net getId]_$band"
    set buffer [odb::dbInst_create [block] $buffer_master $name]
    set output [odb::dbNet_create [block] "${name}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach entry $moved {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation $detour_x [expr {round($y_sum / [llength $moved])}]
    $buffer setPlacementStatus PLACED
    incr detour_buffers
  }
}
puts "detour: $split_nets nets split by $detour_buffers buffers"
