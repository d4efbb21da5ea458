# REGIONAL GATES
# Each partition's gate sits at its tap, under the partition's core_clk
# pin. The gate whose clock feeds no partition serves the top datapath and
# sits at the block midpoint. The trunks that join them are built at the
# clock tree stage, which calls build_clock_tree below. The gates are
# fixed again there, at the same points.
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

# TRUNK CELLS
set ::trunk_settings {
  root_cell sg13g2_buf_16
  repeater_cell sg13g2_buf_8
  tap_cell sg13g2_buf_8
  delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
  control_clock_port ctl_clk
  adc_offset_ns 2.2
  balance_tolerance_ns 0.06
  delay_cell_limit 12
}

proc trunk_setting {name} {
  return [dict get $::trunk_settings $name]
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [block] $name]
  $net setSigType CLOCK
  return $net
}

# A fixed clock cell at a point, with its output on a new net of the
# same name and the suffix _clk.
proc trunk_cell {name master input_net x y} {
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  set net [new_clock_net ${name}_clk]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  fix_cell_at $inst $x $y
  return $net
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# H-TREE
# The trunk runs from its root along one row to the midpoint of the four
# taps, with a repeater every tap spacing's half. From the midpoint two
# branches run on a second row to the quarter points, and from there the
# last segments reach the taps. Every path from the midpoint has the same
# cells and segment lengths. Returns the midpoint net and, for each tap,
# the net that reaches it.
proc htree {prefix source_net root_x tap_xs run_y branch_y} {
  set tap_xs [lsort -real $tap_xs]
  set segment [expr {([lindex $tap_xs 1] - [lindex $tap_xs 0]) / 2.0}]
  set mid_x [expr {([lindex $tap_xs 0] + [lindex $tap_xs 3]) / 2.0}]
  set repeater [trunk_setting repeater_cell]

  # Root run
  set stops {}
  for {set x [expr {$mid_x - $segment}]} {$x > $root_x + $segment / 2.0} {set x [expr {$x - $segment}]} {
    set stops [linsert $stops 0 $x]
  }
  set net $source_net
  set index 0
  foreach x $stops {
    set net [trunk_cell ${prefix}_run$index $repeater $net $x $run_y]
    incr index
  }
  set mid_net [trunk_cell ${prefix}_mid $repeater $net $mid_x $run_y]

  # Branches and quarter points
  set tap_nets {}
  foreach side {west east} pair [list [lrange $tap_xs 0 1] [lrange $tap_xs 2 3]] {
    set quarter_x [expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
    set direction [expr {$quarter_x < $mid_x ? -1 : 1}]
    set net $mid_net
    set count [expr {round(abs($quarter_x - $mid_x) / $segment) - 1}]
    for {set step 1} {$step <= $count} {incr step} {
      set net [trunk_cell ${prefix}_${side}_branch$step $repeater $net [expr {$mid_x + $direction * $step * $segment}] $branch_y]
    }
    set quarter_net [trunk_cell ${prefix}_${side}_quarter $repeater $net $quarter_x $branch_y]
    lappend tap_nets $quarter_net $quarter_net
  }
  return [list $mid_net $tap_nets]
}

proc build_trunks {} {
  global partition_master clock_port macro_halo row_height

  # OBJECTS
  set by_x {}
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      lappend by_x [list [[$inst getBBox] xMin] $inst]
    }
  }
  set partitions [lmap item [lsort -integer -index 0 $by_x] {lindex $item 1}]
  set core_net [[[block] findBTerm $clock_port] getNet]
  set gates [lmap partition $partitions {driver_instance [[$partition findITerm $clock_port] getNet]}]
  set datapath_gate NULL
  foreach iterm [$core_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && $inst ni $gates} {
      set datapath_gate $inst
    }
  }
  set control_net [[[block] findBTerm [trunk_setting control_clock_port]] getNet]
  set control_mux [[lindex [$control_net getITerms] 0] getInst]
  set adc_gate [driver_instance [[[lindex $partitions 0] findITerm adc_clk] getNet]]
  set adc_flop NULL
  foreach iterm [$adc_gate getITerms] {
    if {[$iterm isInputSignal]} {
      set driver [driver_instance [$iterm getNet]]
      if {$driver ne "NULL" && [lsearch -exact [lmap pin [$driver getITerms] {$pin getNet}] $core_net] >= 0} {
        set adc_flop $driver
      }
    }
  }
  if {$datapath_gate eq "NULL" || $adc_flop eq "NULL" || [llength $partitions] != 4} {
    error "clock root cells not found"
  }

  # ROWS
  # Counted down from the partitions: row 1 holds the partition gates and
  # the adc_clk taps, row 2 the datapath gate and the buffers after the
  # gates, rows 3 and 4 the core trunk and rows 5 and 6 the adc_clk trunk.
  set partition_bottom [microns [[[lindex $partitions 0] getBBox] yMin]]
  set rows {}
  for {set k 0} {$k <= 6} {incr k} {
    lappend rows [expr {$partition_bottom - 2 * $macro_halo - $k * $row_height}]
  }
  set core_taps [lmap partition $partitions {lindex [pin_on $partition $clock_port] 0}]
  set adc_taps [lmap partition $partitions {lindex [pin_on $partition adc_clk] 0}]

  # ROOT
  # The root buffer sits at the west end of the trunk rows, above the
  # core_clk port, and the control clock mux above its own port.
  set root_x [lindex [pin_center $clock_port] 0]
  set root_net [new_clock_net core_clk_root]
  set loads [$core_net getITerms]
  set root [odb::dbInst_create [block] [[ord::get_db] findMaster [trunk_setting root_cell]] core_clk_root_buffer]
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $core_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $root_net
    }
  }
  fix_cell_at $root $root_x [lindex $rows 3]
  fix_cell_at $control_mux [lindex [pin_center [trunk_setting control_clock_port]] 0] [lindex $rows 4]

  # Every load of the port moves to the root net first. The gates, the
  # mux and the adc_clk flop stay there until the trunks take them, and
  # the other registers then go to the ungated tap.
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root_net
  }

  # CORE TRUNK
  lassign [htree core_trunk $root_net $root_x $core_taps [lindex $rows 3] [lindex $rows 4]] mid_net tap_nets
  foreach gate $gates net $tap_nets partition $partitions x $core_taps index {0 1 2 3} {
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net

    # A partition pin carries the wire to its own tree root, about
    # 0.16 pF, which the gate alone drives with a 1 ns edge. A buffer
    # beside the gate drives the pin.
    set drive_net [trunk_cell core_trunk_drive$index [trunk_setting tap_cell] [output_net $gate] $x [lindex $rows 2]]
    set partition_pin [$partition findITerm $clock_port]
    $partition_pin disconnect
    $partition_pin connect $drive_net
  }

  # The datapath gate hangs on the midpoint behind a tap buffer of its
  # own, so that delay can be added ahead of it without touching the
  # branches.
  set mid_x [expr {([lindex $core_taps 0] + [lindex $core_taps 3]) / 2.0}]
  set datapath_net [trunk_cell core_trunk_datapath_tap [trunk_setting tap_cell] $mid_net $mid_x [lindex $rows 4]]
  set clock_pin [$datapath_gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $datapath_net

  # The ungated registers lie around the sequencer and the table port in
  # the west half. Their tree hangs on the root run at the repeater
  # nearest to their centre.
  set ungated {}
  set x_sum 0.0
  foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && $inst ni [list $control_mux $adc_flop] && ![string match core_trunk_* [$inst getName]]} {
      lappend ungated $iterm
      set x_sum [expr {$x_sum + [microns [lindex [$inst getLocation] 0]]}]
    }
  }
  set ungated_x [expr {$x_sum / max(1, [llength $ungated])}]
  set nearest NULL
  foreach inst [[block] getInsts] {
    if {[string match core_trunk_run* [$inst getName]]} {
      set x [microns [lindex [$inst getLocation] 0]]
      if {$nearest eq "NULL" || abs($x - $ungated_x) < abs($nearest_x - $ungated_x)} {
        set nearest $inst
        set nearest_x $x
      }
    }
  }
  set ungated_net [trunk_cell core_trunk_ungated_tap [trunk_setting tap_cell] [output_net $nearest] $nearest_x [lindex $rows 2]]
  foreach iterm $ungated {
    $iterm disconnect
    $iterm connect $ungated_net
  }

  # ENABLE FLOPS
  # Each gate's enable flop moves beside the ungated tap, where its tree
  # is, and its output runs to the gate as data. Left beside the gates
  # they sat at the far ends of the ungated tree (404 ps of clock slew in
  # the second pass), and clocked from a gate's own net they came 2.7 ns
  # before the other port registers (port skew).
  set offset 0
  set enable_flops {}
  foreach gate [concat $gates [list $datapath_gate]] {
    set enable_flop [driver_instance [[$gate findITerm GATE] getNet]]
    while {$enable_flop ne "NULL" && [regexp {^sg13g2_(buf|inv)_} [[$enable_flop getMaster] getName]]} {
      set enable_flop [driver_instance [[$enable_flop findITerm A] getNet]]
    }
    if {$enable_flop eq "NULL" || ![[$enable_flop getMaster] isSequential]} {
      error "no enable flop drives [$gate getName]/GATE"
    }
    $enable_flop setLocation [dbu [expr {$nearest_x + 10.0 + $offset}]] [dbu [lindex $rows 3]]
    $enable_flop setPlacementStatus PLACED
    lappend enable_flops $enable_flop
    set offset [expr {$offset + 12.0}]
  }

  # A lockup latch that an enable flop launches into moves with that flop
  # and its tie cell, onto the same tree. Left beside the gates, such a
  # latch was clocked from an ungated leaf 900 um away, over the 150 ps
  # clock slew limit at typical.
  lassign $::scan_lockup_latch latch_master latch_input latch_gate latch_reset
  foreach latch [[block] getInsts] {
    if {![string match scan_lockup* [$latch getName]] || [[$latch getMaster] getName] ne $latch_master} {
      continue
    }
    set launcher [driver_instance [[$latch findITerm $latch_input] getNet]]
    while {$launcher ne "NULL" && [regexp {^sg13g2_buf_} [[$launcher getMaster] getName]]} {
      set launcher [driver_instance [[$launcher findITerm A] getNet]]
    }
    if {$launcher ne "NULL" && $launcher in $enable_flops} {
      lassign [$launcher getLocation] x y
      foreach cell [list $latch [driver_instance [[$latch findITerm $latch_reset] getNet]]] {
        if {$cell ne "NULL"} {
          $cell setLocation $x $y
          $cell setPlacementStatus PLACED
        }
      }
    }
  }

  # ADC_CLK TRUNK
  # The adc_clk flop and its gate sit at the core trunk midpoint, and the
  # flop is clocked from a tap buffer there. The delay that sets the
  # adc_clk_out offset is added ahead of the flop, not after it, so that
  # the flop is clocked about 2 ns before the leaves rather than 4.4 ns
  # and its input from the phase counter keeps most of the cycle.
  set adc_root_x [expr {$mid_x + 20.0}]
  set adc_clock_net [trunk_cell core_trunk_adc_tap [trunk_setting tap_cell] $mid_net [expr {$mid_x - 20.0}] [lindex $rows 5]]
  set clock_pin [$adc_flop findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $adc_clock_net
  fix_cell_at $adc_flop $mid_x [lindex $rows 5]
  fix_cell_at $adc_gate $adc_root_x [lindex $rows 5]
  set adc_net [output_net $adc_gate]
  foreach partition $partitions {
    [$partition findITerm adc_clk] disconnect
  }
  set adc_root_net [trunk_cell adc_trunk_root [trunk_setting repeater_cell] $adc_net [expr {$adc_root_x + 10.0}] [lindex $rows 6]]
  lassign [htree adc_trunk $adc_root_net $adc_root_x $adc_taps [lindex $rows 5] [lindex $rows 6]] adc_mid tap_nets
  foreach partition $partitions net $tap_nets x $adc_taps index {0 1 2 3} {
    set partition_net [trunk_cell adc_trunk_tap$index [trunk_setting tap_cell] $net $x [lindex $rows 1]]
    [$partition findITerm adc_clk] connect $partition_net
  }

  legalize_around_trunk

  # TREES BELOW THE GATES
  # Only the nets below the trunk are named, so the trunk keeps its
  # cells. The partitions' pins need no tree of the top's.
  set ::trunk_tree_nets [list [output_net $datapath_gate] $ungated_net [output_net $control_mux]]

  # The tree builder moves a branch buffer that falls on the beam table
  # to the far side of it when it avoids obstructions, which left 80
  # registers east of the table 0.5 ns late. Without that the buffer is
  # legalized just above the table.
  clock_tree_synthesis {*}$::clock_tree_flags -clk_nets [lmap net $::trunk_tree_nets {$net getName}] \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_8 -apply_ndr none -no_obstruction_aware
}

proc pin_on {inst name} {
  set box [[[$inst findITerm $name] getMTerm] getBBox]
  lassign [$inst getOrigin] x y
  return [list [microns [expr {$x + ([$box xMin] + [$box xMax]) / 2}]] [microns [expr {$y + ([$box yMin] + [$box yMax]) / 2}]]]
}

proc legalize_around_trunk {} {
  detailed_placement
  check_placement
}

# BALANCE
# The latest rising arrival, which is the slow corner's when both corners
# are loaded.
proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# A partition's leaves are reached at its clock pin plus the latency of
# its own tree, which its timing view gives as the clock tree path: the
# earliest leaf (min) and the latest (max). The top's trees are balanced
# to the middle of that range, the adc_clk_out offset to the latest leaf.
# In the sixth pass the trees were balanced to the latest leaf; routed, the
# top's registers arrived at 5.01 to 5.20 ns at the slow corner, after
# every partition leaf (4.35 to 4.97 ns), and set both the insertion delay
# (5.201 ns, target 5.1) and the skew across the block (0.855 ns, target
# 0.8). Balanced to the middle, they fall inside the partitions' range.
proc partition_tree_latency {{kind middle}} {
  global macro_views partition_master
  foreach {lef libs} [array get macro_views] {
    set handle [open [dict get $libs slow]]
    set text [read $handle]
    close $handle
    if {[string first "cell (\"$partition_master\")" $text] < 0} {
      continue
    }
    set start [string first "pin(\"$::clock_port\")" $text]
    set end [string first "pin(" $text [expr {$start + 1}]]
    set pin_text [string range $text $start $end]
    set latency {}
    foreach bound {min max} {
      set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)} $bound]
      if {$start >= 0 && [regexp $pattern $pin_text -> value]} {
        dict set latency $bound $value
      }
    }
    if {[dict size $latency] != 2} {
      break
    }
    switch -- $kind {
      max {return [dict get $latency max]}
      middle {return [expr {([dict get $latency min] + [dict get $latency max]) / 2.0}]}
      default {error "partition_tree_latency: '$kind' is neither max nor middle"}
    }
  }
  error "no clock tree path for $partition_master/$::clock_port in its timing view"
}

proc partition_leaf_arrivals {{kind middle}} {
  set latency [partition_tree_latency $kind]
  set leaves {}
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] eq $::partition_master} {
      lappend leaves [expr {[arrival [get_pins [$inst getName]/$::clock_port]] + $latency}]
    }
  }
  return $leaves
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Register clock pins below a net, through buffers and inverters.
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
      # Dummy loads from the tree builder drive nothing.
      set output [output_net [$iterm getInst]]
      if {$output ne "NULL"} {
        lappend sinks {*}[tree_sinks $output]
      }
    } else {
      lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

# Delay cells go between the driver of a net and all its loads until the
# measured figure reaches the target. A cell that overshoots by more than
# the tolerance is changed to the next smaller one, and the smallest one
# that still overshoots is taken out again. insert_buffer leaves the net
# on the load side, so every new cell drives the same net.
# Where the net's driver is a buffer, the delay cells go ahead of it, on
# its input alone, so that the buffer still drives the net: a delay cell
# that drove the ungated tree's root net itself read 302.3 fF against its
# 300 fF limit at sign-off, on a clock net that repair_design passes over.
# Behind a gate or a mux they go after it, on the net.
proc add_delay {net target measure name} {
  set tolerance [trunk_setting balance_tolerance_ns]
  set cells [trunk_setting delay_cells]
  set count 0
  set driver [driver_instance $net]
  lassign [$driver getLocation] x y
  set ahead [regexp {^sg13g2_buf_\d+$} [[$driver getMaster] getName]]
  while {[set deficit [expr {$target - [eval $measure]}]] > $tolerance} {
    if {$count >= [trunk_setting delay_cell_limit]} {
      error "[$net getName] is still [format %.3f $deficit] ns short after $count delay cells"
    }
    if {$ahead} {
      set delayed_net [[$driver findITerm A] getNet]
      insert_buffer -net [$delayed_net getName] -load_pins [list "[$driver getName]/A"] \
        -buffer_cell [lindex $cells 0] -buffer_name ${name}_delay \
        -net_name ${name}_delayed -location [list [microns $x] [microns $y]]
      set inst [driver_instance [[$driver findITerm A] getNet]]
    } else {
      insert_buffer -net [$net getName] -buffer_cell [lindex $cells 0] -buffer_name ${name}_delay \
        -net_name ${name}_delayed -location [list [microns $x] [microns $y]]
      set inst [driver_instance $net]
    }
    estimate_parasitics -placement
    foreach cell [lrange $cells 1 end] {
      if {[eval $measure] - $target <= $tolerance} {
        break
      }
      $inst swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
    }
    if {[eval $measure] - $target > $tolerance} {
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm X] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      estimate_parasitics -placement
      break
    }
    incr count
  }
  return [expr {[eval $measure] - $target}]
}

proc partition_leaf {name} {
  return [expr {[arrival [get_pins $name/$::clock_port]] + [partition_tree_latency]}]
}

proc balance_trees {} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set report {}

  # PARTITIONS BEHIND THE DATAPATH
  # Delay can only be added. Where the datapath tree, the deepest of the
  # top's, reaches its registers after the partitions' leaves, each
  # partition's pin is delayed to it first. With the routed partition's
  # views the datapath came 0.436 ns after the leaves, and the skew across
  # the block read 0.984 ns at the slow corner after routing.
  lassign $::trunk_tree_nets datapath_net ungated_net control_net
  set datapath_sinks [lmap pin_name [tree_sinks $datapath_net] {sta::find_pin $pin_name}]
  set datapath_arrival [mean_arrival $datapath_sinks]
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] ne $::partition_master} {
      continue
    }
    set name [$inst getName]
    set net [[$inst findITerm $::clock_port] getNet]
    set error [add_delay $net $datapath_arrival [list partition_leaf $name] [string map {. _} $name]_leaf]
    lappend report [format "%-10s middle leaf %.3f ns against datapath %.3f ns  error %+.3f ns" $name [partition_leaf $name] $datapath_arrival $error]
  }

  set leaf [mean [partition_leaf_arrivals]]

  # TOP REGION
  # The datapath tree is delayed ahead of its gate, the ungated and the
  # control trees at their roots.
  lassign $::trunk_tree_nets datapath_net ungated_net control_net
  foreach name {datapath ungated control} net [list $datapath_net $ungated_net $control_net] prefix {core_trunk_datapath core_trunk_ungated ctl_clk_tree} {
    set sinks [lmap pin_name [tree_sinks $net] {sta::find_pin $pin_name}]
    if {$name eq "datapath"} {
      set net [output_net [[block] findInst core_trunk_datapath_tap]]
    }
    set error [add_delay $net $leaf [list mean_arrival $sinks] $prefix]
    lappend report [format "%-10s %4d sinks  middle leaf %.3f ns  error %+.3f ns" $name [llength $sinks] $leaf $error]
  }

  # ADC_CLK OFFSET
  # Delay ahead of the adc_clk flop moves all four outputs alike. The
  # target is the estimate at placement, which sign-off's extracted
  # figure at the slow corner came in about 1.0 ns under in the second
  # pass (1.31 ns estimated, 0.22 to 0.32 ns signed off), while the fast
  # corner read 0.20 to 0.24 ns before the leaf edge. The delay cells
  # shrink to about half at the fast corner, so 0.9 ns more at the slow
  # one puts both corners inside the window.
  set adc_net [output_net [[block] findInst core_trunk_adc_tap]]
  set error [add_delay $adc_net [trunk_setting adc_offset_ns] adc_offset core_trunk_adc]
  lappend report [format "%-10s offset target %.2f ns  error %+.3f ns" adc_clk [trunk_setting adc_offset_ns] $error]

  legalize_around_trunk
  estimate_parasitics -placement
  foreach line $report {
    puts "clock trunk: $line"
  }
}

proc mean_arrival {pins} {
  return [mean [lmap pin $pins {arrival $pin}]]
}

# Mean of adc_clk_out less each partition's leaf edge. The port itself
# carries the generated clock, whose arrival there reads 0, so the output
# of its port buffer is taken instead.
proc adc_offset {} {
  set offsets {}
  foreach leaf [partition_leaf_arrivals max] index {0 1 2 3} {
    set driver [driver_instance [[[block] findBTerm "adc_clk_out\[$index\]"] getNet]]
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set pin [sta::find_pin "[$driver getName]/[[$iterm getMTerm] getName]"]
      }
    }
    lappend offsets [expr {[arrival $pin] - $leaf}]
  }
  return [mean $offsets]
}

# STATIC TEST CONTROL
# The SDC holds test_mode by case analysis, so repair_design passed over
# its net, and sign-off found 7.2 ns of slew at the slow corner on the
# partitions' test_mode pins and the gates' SCE. It is repaired here with
# the case analysis lifted, ahead of the trunks. The margins cover the
# routed nets that came out longer than estimated: sign-off read 701 fF
# on a load-bus register (limit 600) and 99.8 fF on a beam table output
# (limit 64).
proc repair_static_controls {} {
  estimate_parasitics -placement
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 30 -cap_margin 40
  set_case_analysis 0 [get_ports test_mode]
}

proc build_clock_tree {} {
  repair_static_controls
  build_trunks
  balance_trees
}
