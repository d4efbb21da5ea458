source flow/lib/util.tcl
set level $::env(LEVEL)
open_level $level
set out $::env(OUT)
read_views {slow fast}
read_db $out/eco_routed.odb
apply_wire_rc {slow fast}
set ::clock_tree_built 1
read_constraints $::env(SDC) $out/reports/eco_finish_sdc.txt
free_scan_enable
exempt_flow_hold
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells
set report $out/reports/eco.txt

proc note {text} {
  set handle [open $::report a]
  puts $handle $text
  close $handle
  puts $text
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# ROUTED REPAIR
# The new nets are repaired again on their extracted wires, as the
# release's ECO stage repairs its own: in the first runs the placement
# estimate left new and touched nets up to 1.1 pF and 14 ns of slew once
# routed. Extraction runs in a session of its own (flow/lib/extract.tcl).
exec env DATABASE=$out/eco_routed.odb SPEF_PREFIX=$out/eco_routed openroad -no_init -exit flow/lib/extract.tcl \
  > $out/eco_extract.log 2>@1
foreach corner {slow fast} {
  read_spef -corner $corner $out/eco_routed_$corner.spef
}
note [format "routed: setup %.3f ns, hold %.3f ns, slew pins %d, capacitance pins %d" \
  [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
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

# Only the ECO's own nets are repaired, so that no released cell changes
# size. In run 7 a released flop that this repair resized moved 15 um in
# legalization.
set handle [open $out/reports/eco_new_nets.txt]
set new_nets [dict create]
foreach name [split [string trim [read $handle]] \n] {
  dict set new_nets $name 1
}
close $handle
set kept {}
foreach net [[block] getNets] {
  if {![$net isSpecial] && ![dict exists $new_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend kept $net
  }
}
# Liberty's fanout limit of 8, which sign-off holds, binds repair's own
# buffers too: run 8 left one with ten loads.
set_max_fanout 8 [current_design]
repair_design -slew_margin 10 -cap_margin 10
set handle [open $out/reports/eco_endpoints.txt]
set eco_endpoints [dict create]
foreach name [split [string trim [read $handle]] \n] {
  dict set eco_endpoints $name 1
}
close $handle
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
note [format "routed, at the ECO's endpoints: setup %.3f ns" [sta::worst_slack -max]]
repair_timing -setup -setup_margin 0.1 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0
foreach net $kept {
  $net setDoNotTouch 0
}
set handle [open $out/reports/eco_new_cells.txt]
set new_cells [dict create]
foreach name [split [string trim [read $handle]] \n] {
  dict set new_cells $name 1
}
close $handle
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && ![dict exists $new_cells $name]} {
    set master [lindex [dict get $before_cells $name] 0]
    if {$master ne [[$inst getMaster] getName]} {
      note "  released cell $name set back from [[$inst getMaster] getName] to $master"
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
  }
}
set locked {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set touched 0
foreach net [[block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set cell [[$iterm getInst] getName]
    if {![dict exists $before_cells $cell] || [lindex [dict get $before_cells $cell] 1] ne [[$iterm getInst] getLocation]
        || [lindex [dict get $before_cells $cell] 0] ne [[[$iterm getInst] getMaster] getName]} {
      set changed 1
    }
  }
  if {$changed} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
note "routed repair: [expr {[llength [[block] getInsts]] - [dict size $before_cells]}] cells added, $touched nets routed again"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $out/reports/eco_violations.rpt -droute_end_iter 64 -verbose 1

# ANTENNAS
# The nets that the ECO routed again get a diode beside every pin that
# check_antennas reads above (100 - antenna_margin)% of a limit, as the
# release's own ECO stage gives its nets, so that the stricter antenna
# deck passes them too. A pin over its limit on any other net, which the
# router may have moved, gets one as well. repair_antennas stopped on
# signal 11 on this database (in RepairAntennas::setDiodeLoc), so the
# diodes are placed here.
set handle [open $out/reports/eco_rerouted.txt]
set rerouted [dict create]
foreach name [split [string trim [read $handle]] \n] {
  dict set rerouted $name 1
}
close $handle

proc margin_pins {report margin rerouted} {
  check_antennas -verbose -report_file $report
  set share [expr {1.0 - $margin / 100.0}]
  set pins [dict create]
  set net ""
  set pin ""
  set value ""
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      set net [string map {\\ {}} $name]
    } elseif {[regexp {^Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^(?:Partial|Cumulative) (?:side )?area ratio:\s+(\S+)} $line -> number]} {
      set value $number
    } elseif {[regexp {^Required ratio:\s+(\S+) \(} $line -> required]} {
      if {$required > 0 && (($value > $share * $required && [dict exists $rerouted $net]) || $value > $required)} {
        dict set pins $pin $net
      }
    } elseif {$line ne "" && ![regexp {^Layer:} $line]} {
      close $handle
      error "ECO: antenna report line not understood: $line"
    }
  }
  close $handle
  return $pins
}

set diode_master [[ord::get_db] findMaster $antenna_cell]
for {set round 1} {$round <= 3} {incr round} {
  set pins [margin_pins $out/reports/eco_antenna_full.txt $antenna_margin $rerouted]
  note "antenna round $round: [dict size $pins] pins above [expr {100 - $antenna_margin}]% of a limit"
  if {[dict size $pins] == 0} {
    break
  }
  global_route -start_incremental -allow_congestion
  set diodes {}
  foreach pin [dict keys $pins] {
    set cut [string last / $pin]
    set inst [[block] findInst [string range $pin 0 [expr {$cut - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    set diode [odb::dbInst_create [block] $diode_master "eco1_antenna_[llength [[block] getInsts]]"]
    [$diode findITerm A] connect [$iterm getNet]
    if {[[$inst getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
    } else {
      lassign [$inst getLocation] x y
    }
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend diodes $diode
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set locked {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $diodes} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $out/reports/eco_violations.rpt -droute_end_iter 64 -verbose 1
}
file delete $out/reports/eco_antenna_full.txt
note "antenna violations after routing: [check_antennas -report_file $out/reports/eco_antennas.txt]"

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose

# VIEWS
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/final.spef
adjust_rc -cc_factor [dict get $cap_scale slow] -gndc_factor [dict get $cap_scale slow]
write_spef $out/final_slow.spef
set fast_factor [expr {[dict get $cap_scale fast] / [dict get $cap_scale slow]}]
adjust_rc -cc_factor $fast_factor -gndc_factor $fast_factor
write_spef $out/final_fast.spef

# GDS
# As the final stage streams it: kit cells, SRAMs and the partition's own
# GDS replace their abstracts.
set lefs [list $tech_lef $cell_lef]
set layouts [list $kit_ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach master $macro_masters {
  lappend lefs [sram_lef $master]
  lappend layouts $kit_ref/sg13g2_sram/gds/$master.gds
}
foreach {lef libs} [array get macro_views] {
  lappend lefs $lef
  lappend layouts [file rootname $lef].gds
}
exec env DEF=$out/final.def GDS=$out/final.gds TOP=$design LEFS=$lefs LAYOUTS=$layouts \
  LAYER_MAP=$kit_platform/sg13g2.map $::env(PYTHON_EXE) flow/lib/stream.py >@ stdout
