source flow/lib/util.tcl
set level $::env(LEVEL)
open_level $level
set out $::env(OUT)
file mkdir $out/reports
read_views {slow fast}
read_db $::env(START)
apply_wire_rc {slow fast}
set ::clock_tree_built 1
read_constraints $::env(SDC) $out/reports/eco_sdc.txt
free_scan_enable
exempt_flow_hold
# As in the release's ECO stage: clocks whose latencies mix between the two
# corners leave the setup repair only, never the SDC that sign-off reads.
foreach pattern $flow_setup_exempt_clocks {
  set clocks [get_clocks -quiet $pattern]
  if {[llength $clocks] > 0} {
    set_false_path -setup -from $clocks
  }
}
set fanout_limit 8
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells
source $::env(CHANGES)
set report $out/reports/eco.txt
set handle [open $report w]
close $handle

proc note {text} {
  set handle [open $::report a]
  puts $handle $text
  close $handle
  puts $text
}

# NAMES
# The database escapes brackets in instance and net names; port and pin
# names keep them.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the database"
  }
  return $inst
}

proc find_iterm {name} {
  set cut [string last / $name]
  set inst [find_inst [string range $name 0 [expr {$cut - 1}]]]
  set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} {
    error "ECO: no pin $name in the database"
  }
  return $iterm
}

# Input ports reach the logic through the flow's input buffer and any
# hold delay cells, so new loads join the net behind them.
proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "ECO: no port $name"
  }
  set net [$bterm getNet]
  while {1} {
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm X] getNet]
  }
}

set new_nets [dict create]
proc resolve {reference} {
  global new_nets
  lassign $reference kind name
  switch $kind {
    db_pin {
      set net [[find_iterm $name] getNet]
      if {$net eq "NULL"} {
        error "ECO: pin $name has no net"
      }
      return $net
    }
    db_port {
      return [port_net $name]
    }
    db_net {
      set net [[block] findNet [escaped $name]]
      if {$net eq "NULL"} {
        error "ECO: no net $name"
      }
      return $net
    }
    new {
      if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create [block] "$::eco_prefix[format net%04d [dict size $new_nets]]"]
      }
      return [dict get $new_nets $name]
    }
  }
  error "ECO: reference not understood: $reference"
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# SNAPSHOT
remove_fillers
set before_cells [dict create]
foreach inst [[block] getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set before_nets [dict create]
foreach net [[block] getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}
# Global route takes the level's layer adjustments before it starts, as
# in its own stage. Set only before -end_incremental, they left the new
# nets' capacity model at the defaults, and nets of 400 um routed to 1.4 pF.
set tech [[ord::get_db] getTech]
set lowest [[$tech findLayer $min_routing_layer] getRoutingLevel]
set highest [[$tech findLayer $max_routing_layer] getRoutingLevel]
foreach {layer adjustment} $layer_adjustments {
  set level_number [[$tech findLayer $layer] getRoutingLevel]
  if {$level_number >= $lowest && $level_number <= $highest} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -start_incremental -allow_congestion

# NEW LOGIC
set added {}
foreach {name master pins} $eco_cells {
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] [escaped $name]]
  lappend added $inst
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [resolve $reference]
  }
}

# NEW REGISTERS
# A new flop is the scan twin of its synthesized cell. One that replaces a
# released flop of the same register takes its place, clock leaf, scan
# enable and place in its chain. Any other flop takes its clock leaf and
# its place in a chain after placement, beside the nearest released flop
# on the same clock whose leaf has room.
set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set new_flops {}
set unclocked {}
set replaced_flops {}
foreach {name master pins old_name clock_like reset_like} $eco_flops {
  if {![dict exists $scan_twin $master]} {
    error "ECO: no scan twin for $master"
  }
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster [dict get $scan_twin $master]] [escaped $name]]
  lappend added $inst
  lappend new_flops $inst
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [resolve $reference]
  }
  [$inst findITerm RESET_B] connect [[[find_inst $reset_like] findITerm RESET_B] getNet]
  if {$old_name eq ""} {
    lappend unclocked $inst $clock_like
    note "new flop $name: reset of $reset_like"
    continue
  }
  set old [find_inst $old_name]
  foreach pin {CLK SCE SCD} {
    [$inst findITerm $pin] connect [[$old findITerm $pin] getNet]
  }
  foreach iterm [[[$old findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      $iterm disconnect
      $iterm connect [[$inst findITerm Q] getNet]
    }
  }
  lassign [$old getLocation] x y
  set orient [$old getOrient]
  lappend replaced_flops "[$old getName] [[$old getMaster] getName]"
  odb::dbInst_destroy $old
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  note "new flop $name in place of $old_name"
}

# A new flop without a reset gets a tie cell of its own beside it. Shared
# with the released tie of its model flop, one tie net spanned 500 um.
set tie_count 0
foreach inst $new_flops {
  set reset_net [[$inst findITerm RESET_B] getNet]
  set tie_driver ""
  foreach iterm [$reset_net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tiehi"} {
      set tie_driver [$iterm getInst]
    }
  }
  if {$tie_driver eq ""} {
    continue
  }
  set tie [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_tiehi] "${eco_prefix}tie[format %04d $tie_count]"]
  set tie_net [odb::dbNet_create [block] "${eco_prefix}tienet[format %04d $tie_count]"]
  incr tie_count
  [$inst findITerm RESET_B] disconnect
  [$inst findITerm RESET_B] connect $tie_net
  [$tie findITerm L_HI] connect $tie_net
  lappend added $tie
  if {[$inst isPlaced]} {
    lassign [$inst getLocation] x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
  }
}
note "tie cells for flops without a reset: $tie_count"

# CHANGED ENDPOINTS
# A register input is connected to its new cone directly, so hold delay
# cells in front of it fall dead. An output port keeps its buffer.
foreach {kind name reference} $eco_reconnect {
  set net [resolve $reference]
  if {$kind eq "pin"} {
    set iterm [find_iterm $name]
  } else {
    set port_driver NULL
    foreach iterm [[[[block] findBTerm $name] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set port_driver [$iterm getInst]
      }
    }
    if {$port_driver eq "NULL" || ![string match sg13g2_buf_* [[$port_driver getMaster] getName]]} {
      error "ECO: port $name has no output buffer"
    }
    set iterm [$port_driver findITerm A]
  }
  $iterm disconnect
  $iterm connect $net
}

# REMOVED REGISTERS
# The register's scan input passes to the next flop of its chain.
foreach name $eco_removed_flops {
  set inst [find_inst $name]
  set scan_in [[$inst findITerm SCD] getNet]
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      $iterm disconnect
      $iterm connect $scan_in
    }
  }
  odb::dbInst_destroy $inst
}

# DEAD LOGIC
# Cells whose outputs no longer reach a pin or port are removed, with the
# antenna diodes on their nets, until none is left. This runs ahead of
# placement, so that the new cells can take the sites and tracks freed.
set removed {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(s?df|dl[lh]|s?lgcp|fill|decap|antenna)} [$master getName]]
        || ![dict exists $before_cells [$inst getName]]} {
      continue
    }
    set outputs {}
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend outputs $iterm
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clock 1
        }
      }
    }
    if {$clock} {
      continue
    }
    if {[llength $outputs] == 0} {
      continue
    }
    set live 0
    foreach iterm $outputs {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        set live 1
      }
      foreach load [$net getITerms] {
        if {![$load isOutputSignal] && [[[$load getInst] getMaster] getName] ne $antenna_cell} {
          set live 1
        }
      }
    }
    if {$live} {
      continue
    }
    foreach iterm $outputs {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        foreach load [$net getITerms] {
          if {[[[$load getInst] getMaster] getName] eq $antenna_cell} {
            lappend removed "[[$load getInst] getName] $antenna_cell"
            odb::dbInst_destroy [$load getInst]
          }
        }
      }
    }
    lappend removed "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
    set sweeping 1
  }
}
foreach net [[block] getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
set handle [open $out/reports/eco_removed.txt w]
puts $handle [join $removed \n]
close $handle
note "cells added: [llength $added] ([llength $new_flops] flops)"
note "cells removed: [llength $removed]"

# PLACEMENT
# Each new cell goes to the median of the edges of its nets' boxes (the
# centre of its optimal region), taken again over a few passes as its
# neighbours move. A mean of pin places, used before, was drawn to the far
# ends of long released nets. A released net of many pins counts only by
# its pin nearest the cell, since the cell joins the nearest tap of that
# signal later. Unchanged cells are locked through legalization.
proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $values $middle]
  }
  return [expr {([lindex $values [expr {$middle - 1}]] + [lindex $values $middle]) / 2.0}]
}

proc optimal_point {inst placed} {
  set xs {}
  set ys {}
  set here {}
  if {[dict exists $placed [$inst getName]]} {
    set here [dict get $placed [$inst getName]]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK RESET}
        || [[$iterm getMTerm] getName] in {SCD SCE RESET_B CLK}} {
      continue
    }
    set points {}
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [dict exists $placed [$cell getName]]} {
        lappend points [dict get $placed [$cell getName]]
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    if {[llength [$net getITerms]] > 8 && ![dict exists $::new_net_names [$net getName]]} {
      if {$here eq ""} {
        continue
      }
      lassign $here hx hy
      set best ""
      foreach point $points {
        lassign $point px py
        set gap [expr {abs($px - $hx) + abs($py - $hy)}]
        if {$best eq "" || $gap < $best_gap} {
          set best $point
          set best_gap $gap
        }
      }
      set points [list $best]
    }
    set box_xs {}
    set box_ys {}
    foreach point $points {
      lappend box_xs [lindex $point 0]
      lappend box_ys [lindex $point 1]
    }
    lappend xs [tcl::mathfunc::min {*}$box_xs] [tcl::mathfunc::max {*}$box_xs]
    lappend ys [tcl::mathfunc::min {*}$box_ys] [tcl::mathfunc::max {*}$box_ys]
  }
  if {[llength $xs] == 0} {
    return $here
  }
  return [list [expr {int([median $xs])}] [expr {int([median $ys])}]]
}

set new_net_names [dict create]
foreach net [dict values $new_nets] {
  dict set new_net_names [$net getName] 1
}
set placed [dict create]
foreach inst [[block] getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    dict set placed [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set movable {}
foreach inst $added {
  if {![$inst isPlaced]} {
    lappend movable $inst
  }
}
proc place_new {movable} {
  global placed
  for {set pass 0} {$pass < 10} {incr pass} {
    foreach inst $movable {
      set point [optimal_point $inst $placed]
      if {$point ne ""} {
        dict set placed [$inst getName] $point
      }
    }
  }
  foreach inst $movable {
    if {![dict exists $placed [$inst getName]]} {
      error "ECO: no placed neighbour for [$inst getName]"
    }
    lassign [dict get $placed [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
}
place_new $movable
# NEAREST TAP
# A new cell's input on a released signal joins the net of that signal's
# repeater tree whose driver is nearest, not the source: the AXI port's
# signals reach the beam table through repeaters, and in the first runs
# new gates there tied to the port's own net made branches of up to 2 mm.
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc repeater_tree {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        continue
      }
      set following [[$inst findITerm X] getNet]
      # The new cells' own buffers are not part of the released tree.
      if {$following ne "NULL" && [$following getSigType] ne "CLOCK" && $following ni $nets
          && ![dict exists $::new_net_names [$following getName]]} {
        lappend nets $following
      }
    }
  }
  return $nets
}

set trees [dict create]
set moved_taps 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
        || [dict exists $new_net_names [$net getName]] || [[$iterm getMTerm] getName] in {SCD SCE RESET_B}} {
      continue
    }
    if {![dict exists $trees [$net getName]]} {
      dict set trees [$net getName] [repeater_tree $net]
    }
    set best $net
    set best_distance ""
    foreach candidate [dict get $trees [$net getName]] {
      set driver [driver_of $candidate]
      if {$driver eq ""} {
        continue
      }
      set gap [distance $inst $driver]
      if {$best_distance eq "" || $gap < $best_distance} {
        set best $candidate
        set best_distance $gap
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr moved_taps
    }
  }
}
note "new cell inputs moved to a nearer repeater: $moved_taps"

# LEGALIZATION
# The cells are placed again on the nets that the taps changed.
proc legalize_new {} {
  set locked {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::before_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
place_new $movable
legalize_new

# CLOCKS OF NEW FLOPS
foreach {inst candidates} $unclocked {
  set best ""
  foreach name $candidates {
    set other [find_inst $name]
    if {[llength [[[$other findITerm CLK] getNet] getITerms]] >= $fanout_limit} {
      continue
    }
    if {$best eq "" || [distance $inst $other] < [distance $inst $best]} {
      set best $other
    }
  }
  if {$best eq ""} {
    error "ECO: no clock leaf with room for [$inst getName]"
  }
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
  [$inst findITerm SCE] connect [[$best findITerm SCE] getNet]
  set scan_in [$best findITerm SCD]
  [$inst findITerm SCD] connect [$scan_in getNet]
  $scan_in disconnect
  $scan_in connect [[$inst findITerm Q] getNet]
  note "new flop [$inst getName]: clock leaf and scan chain of [$best getName]"
}

# RESET FANOUT
# A new flop that joins a full leaf of a released reset tree moves up the
# tree until a net has room. In run 8 the two ready flops gave a released
# reset buffer ten loads against Liberty's limit of eight.
foreach inst $new_flops {
  set iterm [$inst findITerm RESET_B]
  set net [$iterm getNet]
  while {[llength [$net getITerms]] - 1 > $fanout_limit} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      error "ECO: no reset net with room for [$inst getName]"
    }
    set net [[$driver findITerm A] getNet]
    $iterm disconnect
    $iterm connect $net
  }
  note "new flop [$inst getName]: reset from [$net getName]"
}

global_connect

# TAP BUFFERS
# A released net that gains loads feeds them through a buffer of its own,
# placed among them, and every released net is kept from repair. Repair
# then sizes and buffers new nets only, so no released cell changes size
# (run 7 resized six, and one of them moved in legalization). Clock, reset
# and scan pins join their trees directly.
set tap_count 0
foreach net [[block] getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $new_net_names $name] || ![dict exists $before_nets $name]
      || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![dict exists $before_cells [[$iterm getInst] getName]]
        && [[$iterm getMTerm] getName] ni {SCD SCE RESET_B CLK}} {
      lappend new_loads $iterm
    }
  }
  if {[llength $new_loads] == 0} {
    continue
  }
  # The released pins' box, and the released pin nearest the new loads
  set released_points {}
  foreach pin [dict get $before_nets $name] {
    set cut [string last / $pin]
    set cell [string range $pin 0 [expr {$cut - 1}]]
    if {$cut > 0 && [dict exists $placed $cell] && [[block] findInst $cell] ne "NULL"} {
      lappend released_points [dict get $placed $cell]
    }
  }
  set load_xs {}
  set load_ys {}
  foreach iterm $new_loads {
    set box [[$iterm getInst] getBBox]
    lappend load_xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend load_ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set inside 1
  if {[llength $released_points] > 0} {
    set xs {}
    set ys {}
    foreach point $released_points {
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
    set reach 20000
    foreach x $load_xs y $load_ys {
      if {$x < [tcl::mathfunc::min {*}$xs] - $reach || $x > [tcl::mathfunc::max {*}$xs] + $reach
          || $y < [tcl::mathfunc::min {*}$ys] - $reach || $y > [tcl::mathfunc::max {*}$ys] + $reach} {
        set inside 0
      }
    }
  }
  if {$inside && [llength [net_pins $net]] <= [llength [dict get $before_nets $name]]} {
    continue
  }
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_buf_1] "${eco_prefix}tap[format %04d $tap_count]"]
  set tap_net [odb::dbNet_create [block] "${eco_prefix}tapnet[format %04d $tap_count]"]
  incr tap_count
  dict set new_net_names [$tap_net getName] 1
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $tap_net
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend added $buffer
  # Beside the released pin nearest the new loads, so that the released
  # net keeps its length and the new one, which repair may buffer, runs on.
  set target [list [expr {int([median $load_xs])}] [expr {int([median $load_ys])}]]
  set spot $target
  set best_gap ""
  foreach point $released_points {
    set gap [expr {abs([lindex $point 0] - [lindex $target 0]) + abs([lindex $point 1] - [lindex $target 1])}]
    if {$best_gap eq "" || $gap < $best_gap} {
      set spot $point
      set best_gap $gap
    }
  }
  $buffer setLocation [lindex $spot 0] [lindex $spot 1]
  $buffer setPlacementStatus PLACED
}
note "tap buffers: $tap_count"
legalize_new
global_connect

# REPAIR
# The released layout met every limit, so only the new nets and the nets
# that gained loads can break one. Repair may size a released driver in
# place; it moves none.
# The nets are not routed yet, so the repairs keep margins: in the first
# run, with none, 22 new pins read over the slew limit after routing and
# one hold path -3 ps. There is no setup repair here: with both corners
# loaded it chased released recovery paths that sign-off meets, and
# resized and removed released cells.
set kept {}
foreach net [[block] getNets] {
  if {![$net isSpecial] && [dict exists $before_nets [$net getName]] && ![dict exists $new_net_names [$net getName]]} {
    $net setDoNotTouch 1
    lappend kept $net
  }
}
# Liberty's fanout limit of 8, which sign-off holds, binds repair's own
# buffers too: run 8 left one with ten loads.
set_max_fanout 8 [current_design]
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 30

# Setup repair sees only the ECO's endpoints: the others leave it by false
# paths that only this session holds. With both corners loaded some
# released paths read negative that sign-off meets, and repair chased
# them in the first runs.
set eco_endpoints [dict create]
foreach {kind name reference} $eco_reconnect {
  dict set eco_endpoints [string map {\\ {}} $name] 1
}
foreach inst $new_flops {
  dict set eco_endpoints "[string map {\\ {}} [$inst getName]]/D" 1
}
set other_endpoints {}
foreach pin [concat [all_registers -data_pins] [all_registers -async_pins]] {
  if {![dict exists $eco_endpoints [string map {\\ {}} [get_full_name $pin]]]} {
    lappend other_endpoints $pin
  }
}
foreach port [all_outputs] {
  if {![dict exists $eco_endpoints [get_full_name $port]]} {
    lappend other_endpoints $port
  }
}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -quiet -filter "direction == input" "[$inst getName]/*"] {
      if {![dict exists $eco_endpoints [string map {\\ {}} [get_full_name $pin]]]} {
        lappend other_endpoints $pin
      }
    }
  }
}
set_false_path -setup -to $other_endpoints
note "setup repair endpoints: [dict size $eco_endpoints] of the ECO, [llength $other_endpoints] others left out"
note [format "before setup repair: setup %.3f ns at [get_full_name [get_property [lindex [find_timing_paths -path_delay max] 0] endpoint]]" [sta::worst_slack -max]]
repair_timing -setup -setup_margin 0.5 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
note [format "after setup repair: setup %.3f ns" [sta::worst_slack -max]]
repair_timing -hold -hold_margin 0.1 -setup_margin 0.0
foreach net $kept {
  $net setDoNotTouch 0
}

# A released cell that repair sized anyway goes back to its own master.
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name]} {
    set master [lindex [dict get $before_cells $name] 0]
    if {$master ne [[$inst getMaster] getName]} {
      note "  released cell $name set back from [[$inst getMaster] getName] to $master"
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
  }
}
legalize_new

# NETS TO ROUTE AGAIN
# Nets whose pins changed, and the nets of added and resized cells.
set touched_cells [dict create]
set resized {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    dict set touched_cells $name 1
    continue
  }
  lassign [dict get $before_cells $name] master location
  if {$location ne [$inst getLocation]} {
    error "ECO: released cell $name was moved"
  }
  if {$master ne [[$inst getMaster] getName]} {
    dict set touched_cells $name 1
    lappend resized "$name $master [[$inst getMaster] getName]"
  }
}
note "released cells resized: [llength $resized]"
foreach line $resized {
  note "  resized $line"
}
set rerouted 0
set rerouted_names {}
foreach net [[block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $touched_cells [[$iterm getInst] getName]]} {
      set touched 1
    }
  }
  if {$touched} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
    lappend rerouted_names $name
  }
}
note "cells added or resized after repair: [dict size $touched_cells]"
note "nets routed again: $rerouted"
set handle [open $out/reports/eco_rerouted.txt w]
puts $handle [join $rerouted_names \n]
close $handle

# ROUTING
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/eco_congestion.rpt

# DETOURS
# Guide length against the box of each routed-again net, judged before the
# detailed route. In run 7 nine nets of about 400 um took guides of 5 mm
# round the partitions.
set detours {}
set guide_total 0.0
set box_total 0.0
set unguided 0
foreach name $rerouted_names {
  set net [[block] findNet $name]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set guides [$net getGuides]
  if {[llength $guides] == 0} {
    incr unguided
    continue
  }
  set length 0
  foreach guide $guides {
    set box [$guide getBox]
    incr length [expr {max([$box dx], [$box dy])}]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] == 0} {
    continue
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set guide_total [expr {$guide_total + $length}]
  set box_total [expr {$box_total + $span}]
  lappend detours [list $name [expr {$length / 1000.0}] [expr {$span / 1000.0}]]
}
set detours [lsort -real -decreasing -index 1 $detours]
note [format "guides: %.1f mm for %.1f mm of net boxes over %d nets, %d without guides" \
  [expr {$guide_total / 1e6}] [expr {$box_total / 1e6}] [llength $detours] $unguided]
foreach item [lrange $detours 0 14] {
  note [format "  guide %-40s %8.1f um, box %7.1f um" {*}$item]
}
estimate_parasitics -global_routing
note [format "global route: setup %.3f ns at the ECO's endpoints, slew pins %d, capacitance pins %d" \
  [sta::worst_slack -max] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
write_db $out/eco_grt.odb
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "grt"} {
  exit
}
detailed_route -output_drc $out/reports/eco_violations.rpt -droute_end_iter 64 -verbose 1

# FROZEN EXCEPTIONS
# Sign-off's frozen check compares the ECO top with the released one. The
# released cells that the ECO removed and the flops that join the clock
# tree are its exceptions; the list is written here and must equal the
# committed signoff/mbf_top_eco1_frozen.toml (make eco compares them).
set except {}
# Sign-off does not count antenna diodes as placed cells.
foreach line [concat $replaced_flops $removed] {
  if {[lindex $line 1] eq $antenna_cell} {
    continue
  }
  lappend except "  \"[string map {\\ {}} [lindex $line 0]]\","
}
foreach inst $new_flops {
  lappend except "  \"[string map {\\ {}} [$inst getName]]\","
}
set handle [open $out/mbf_top_eco1_frozen.toml w]
puts $handle "# Generated by make eco (flow/lib/functional_eco.tcl): the released cells"
puts $handle "# that ECO 1 removes and the flops it adds to the clock tree."
puts $handle "\[frozen\]"
puts $handle "start = \"build/mbf_top/final.odb\""
puts $handle "keep = \[\"ports\", \"pins\", \"pin_order\", \"outline\", \"placement\", \"clock_tree\"\]"
puts $handle "reason = \"removed: the released gates, hold delay cells and diodes of the changed cones, and the table read word's flops, replaced in place without their reset; added to the clock tree: the two ready flops and those 32 flops\""
puts $handle "except = \["
puts $handle [join [lsort -unique $except] \n]
puts $handle "\]"
close $handle

# The routed repair in the next session sizes and buffers these nets only,
# and times these endpoints only.
set handle [open $out/reports/eco_new_cells.txt w]
foreach inst [[block] getInsts] {
  if {![dict exists $before_cells [$inst getName]]} {
    puts $handle [$inst getName]
  }
}
close $handle
set handle [open $out/reports/eco_endpoints.txt w]
puts $handle [join [dict keys $eco_endpoints] \n]
close $handle
set handle [open $out/reports/eco_new_nets.txt w]
foreach net [[block] getNets] {
  if {![$net isSpecial] && ![dict exists $before_nets [$net getName]]} {
    puts $handle [$net getName]
  }
}
close $handle

# Antenna repair needs a session of its own: in this one, after the
# cells removed above, repair_antennas stopped on signal 11.
write_db $out/eco_routed.odb
