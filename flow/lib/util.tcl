# SESSION
proc open_level {level} {
  uplevel #0 [list source flow/lib/kit.tcl]
  uplevel #0 [list source flow/$level/setup.tcl]
  set_thread_count $::env(THREADS)
}

proc read_views {corners} {
  global tech_lef cell_lef cell_lib macro_masters macro_views
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $macro_masters {
    read_lef [sram_lef $master]
  }
  foreach {lef libs} [array get macro_views] {
    read_lef $lef
  }
  # With more than one corner each Liberty file is read into its own.
  set corner_flag {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set corner_flag [list -corner $corner]
    }
    read_liberty {*}$corner_flag $cell_lib($corner)
    foreach master $macro_masters {
      read_liberty {*}$corner_flag [sram_lib $master $corner]
    }
    foreach {lef libs} [array get macro_views] {
      read_liberty {*}$corner_flag [dict get $libs $corner]
    }
  }
}

# WIRE PARASITICS
# The technology LEF gives about half the capacitance that extraction
# finds, so every stage sets the level's fitted values (layer_rc, via_rc
# and wire_rc in its setup.tcl, from scripts/fit_wire_rc.py) after reading
# its database, each corner's capacitance scaled as sign-off scales it.
proc apply_wire_rc {corners} {
  global layer_rc via_rc wire_rc cap_scale
  foreach corner $corners {
    set flag {}
    if {[llength $corners] > 1} {
      set flag [list -corner $corner]
    }
    set scale [dict get $cap_scale $corner]
    foreach {layer r c} $layer_rc {
      set_layer_rc {*}$flag -layer $layer -resistance $r -capacitance [expr {$c * $scale}]
    }
    foreach {via r} $via_rc {
      set_layer_rc {*}$flag -via $via -resistance $r
    }
    lassign $wire_rc r c
    set_wire_rc {*}$flag -signal -resistance $r -capacitance [expr {$c * $scale}]
    set_wire_rc {*}$flag -clock -resistance $r -capacitance [expr {$c * $scale}]
  }
}

# Extraction of a routed database at one corner, as sign-off extracts it.
# The SPEF is written and read back, since extraction alone annotates no
# timing.
proc extract_routed {corner spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::rcx_rules
  set scale [dict get $::cap_scale $corner]
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $spef
  read_spef $spef
}

# An SDC object that matches nothing only warns in OpenSTA. The flow stops
# on it, so that a renamed port or register cannot drop a constraint.
proc read_constraints {sdc report} {
  tee -quiet -file $report [list read_sdc $sdc]
  set handle [open $report]
  set text [read $handle]
  close $handle
  set misses [regexp -all -inline -line {^.*(?:not found|matched no|no .* matched|matches no).*$} $text]
  if {[llength $misses] > 0} {
    foreach line $misses {
      puts "SDC: $line"
    }
    error "constraints in $sdc match nothing"
  }
}

# scan_en is held by case analysis in each sign-off mode. The flow leaves
# it free, so that the shift paths into the scan inputs get hold repair and
# the scan enable tree is buffered like any other net.
# With both corners loaded, a generated clock's latency mixes them, so
# the forwarded adc_clk_out clocks read slow data against a fast strobe and
# the flow would repair hold misses that sign-off, one corner at a time,
# does not see. A level lists such clocks in flow_hold_exempt_clocks; their
# hold paths are left out of the flow's repair only, never out of the SDC
# that sign-off reads.
proc exempt_flow_hold {} {
  if {![info exists ::flow_hold_exempt_clocks]} {
    return
  }
  foreach pattern $::flow_hold_exempt_clocks {
    set clocks [get_clocks -quiet $pattern]
    if {[llength $clocks] > 0} {
      set_false_path -hold -from $clocks
    }
  }
}

proc free_scan_enable {} {
  if {[get_ports -quiet scan_en] ne ""} {
    unset_case_analysis [get_ports scan_en]
  }
}

proc set_flow_derates {} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
}

# FLOORPLAN
# The platform's tracks miss the cell grid on Metal1 to Metal5. These
# follow the site width (0.48 um) and a ninth of the row (0.42 um).
proc make_cell_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc initialize_core {die_width die_height margin_x margin_y} {
  initialize_floorplan -site $::site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
  make_cell_tracks
}

proc set_wrapper_cells_kept {kept} {
  set handle [open build/$::level/kept_cells.txt]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  foreach line $lines {
    set cell [get_cells [lindex [split $line /] end]]
    if {$kept} {
      set_dont_touch $cell
    } else {
      unset_dont_touch $cell
    }
  }
}

proc wrapper_cell_masters {} {
  set handle [open build/$::level/kept_cells.txt]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  set masters {}
  foreach line $lines {
    set inst [[block] findInst [lindex [split $line /] end]]
    lappend masters [expr {$inst eq "NULL" ? "missing" : [[$inst getMaster] getName]}]
  }
  return $masters
}

# QUERIES
proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[block] getDbUnitsPerMicron])}]
}

proc macro_instances {} {
  set by_name {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set by_name [$inst getName] $inst
    }
  }
  set macros {}
  foreach name [lsort -dictionary [dict keys $by_name]] {
    lappend macros [dict get $by_name $name]
  }
  return $macros
}

proc standard_cell_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

proc row_area {} {
  set area 0.0
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set area [expr {$area + [microns [$box dx]] * [microns [$box dy]]}]
  }
  return $area
}

proc snap {value grid {origin 0.0}} {
  return [expr {$origin + round(($value - $origin) / $grid) * $grid}]
}

proc snap_up {value grid {origin 0.0}} {
  return [expr {$origin + ceil(($value - $origin) / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid {origin 0.0}} {
  return [expr {$origin + floor(($value - $origin) / $grid + 1e-9) * $grid}]
}

# The synthesized area and the sizing figures travel with the database, so
# that later stages and the floorplan check read the same numbers.
proc set_block_figure {name value} {
  set property [odb::dbDoubleProperty_find [block] $name]
  if {$property eq "NULL"} {
    odb::dbDoubleProperty_create [block] $name $value
  } else {
    $property setValue $value
  }
}

proc block_figure {name} {
  set property [odb::dbDoubleProperty_find [block] $name]
  if {$property eq "NULL"} {
    error "database has no figure $name"
  }
  return [$property getValue]
}

# LEGALITY
proc check_macros {} {
  set manufacturing [[[[block] getDb] getTech] getManufacturingGrid]
  set die [[block] getDieArea]
  set misses {}
  set macros [macro_instances]
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend misses "$name is not placed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend misses "$name lies outside the die"
    }
    foreach {x y} [$inst getOrigin] {
      if {$x % $manufacturing != 0 || $y % $manufacturing != 0} {
        lappend misses "$name origin ($x $y) is off the manufacturing grid"
      }
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set first [[lindex $macros $i] getBBox]
      set second [[lindex $macros $j] getBBox]
      if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
        lappend misses "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  return $misses
}

proc check_supply_pins {} {
  set misses {}
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend misses "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
      } elseif {[$net getSigType] ne $type} {
        lappend misses "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName] ([$net getSigType])"
      }
    }
  }
  return $misses
}

proc stop_on_misses {what misses} {
  foreach miss $misses {
    puts "$what: $miss"
  }
  if {[llength $misses] > 0} {
    error "$what: [llength $misses] faults"
  }
}

# REPORTS
# Gates on a path: its output pins, less the launching register's own.
proc logic_depth {path} {
  set depth 0
  set points [get_property $path points]
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && [string first / [get_full_name $pin]] >= 0} {
      incr depth
    }
  }
  set first [get_full_name [get_property [lindex $points 0] pin]]
  if {[string first / $first] >= 0} {
    incr depth -1
  }
  return $depth
}

proc band_rows {} {
  set die [[block] getDieArea]
  set core [[block] getCoreArea]
  set edges [list [$core yMin] [$core yMax]]
  foreach inst [macro_instances] {
    set box [$inst getBBox]
    lappend edges [$box yMin] [$box yMax]
  }
  set edges [lsort -integer -unique $edges]
  set bands {}
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    lappend bands [list [lindex $edges $i] [lindex $edges [expr {$i + 1}]]]
  }
  return $bands
}

proc macros_beside {low high} {
  set names {}
  foreach inst [macro_instances] {
    set box [$inst getBBox]
    if {[$box yMin] < $high && [$box yMax] > $low} {
      lappend names [string map {\\ {}} [lindex [split [$inst getName] .] 0]]
    }
  }
  return $names
}

proc report_placed_level {file} {
  set handle [open $file w]
  set cells 0
  set buffers 0
  set area 0.0
  set buffer_area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
      continue
    }
    set cell_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match sg13g2_buf_* [$master getName]]} {
      incr buffers
      set buffer_area [expr {$buffer_area + $cell_area}]
    }
  }
  puts $handle [format "%-28s %12.3f ns" "worst setup slack" [sta::worst_slack -max]]
  puts $handle [format "%-28s %12.3f ns" "total negative slack" [sta::total_negative_slack -max]]
  puts $handle [format "%-28s %12d" "cells" $cells]
  puts $handle [format "%-28s %12d" "cells without buffers" [expr {$cells - $buffers}]]
  puts $handle [format "%-28s %12.0f um2" "cell area" $area]
  puts $handle [format "%-28s %12.0f um2" "cell area without buffers" [expr {$area - $buffer_area}]]
  puts $handle [format "%-28s %12.1f %%" "utilization" [expr {100.0 * $area / [row_area]}]]
  puts $handle ""

  # Utilization by band, from south to north
  # Bands free of macros take the level's band names in order. The others
  # are named after the macros beside them.
  set bands [band_rows]
  set free_bands 0
  foreach band $bands {
    if {[llength [macros_beside {*}$band]] == 0} {
      incr free_bands
    }
  }
  set names [expr {[llength $::band_names] == $free_bands ? $::band_names : {}}]
  puts $handle [format "%-24s %-18s %10s %12s %12s %8s" band "y um" "height um" "rows um2" "cells um2" "util %"]
  foreach band $bands {
    lassign $band low high
    set beside [macros_beside $low $high]
    if {[llength $beside] == 0} {
      set label [expr {[llength $names] > 0 ? [lindex $names 0] : "logic"}]
      set names [lrange $names 1 end]
    } elseif {[llength $beside] <= 2} {
      set label "beside [join $beside { }]"
    } else {
      set label "beside [llength $beside] macros"
    }
    set rows 0.0
    foreach row [[block] getRows] {
      set box [$row getBBox]
      if {[$box yMin] >= $low && [$box yMax] <= $high} {
        set rows [expr {$rows + [microns [$box dx]] * [microns [$box dy]]}]
      }
    }
    set used 0.0
    foreach inst [[block] getInsts] {
      set master [$inst getMaster]
      if {![$master isCore]} {
        continue
      }
      set y [lindex [$inst getOrigin] 1]
      if {$y >= $low && $y < $high} {
        set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      }
    }
    set span [format "%.1f to %.1f" [microns $low] [microns $high]]
    set percent [expr {$rows > 0 ? 100.0 * $used / $rows : 0.0}]
    puts $handle [format "%-24s %-18s %10.1f %12.0f %12.0f %8.1f" $label $span [microns [expr {$high - $low}]] $rows $used $percent]
  }
  puts $handle ""

  # Worst paths
  puts $handle [format "%-8s %-6s %-50s %s" slack depth startpoint endpoint]
  foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $handle [format "%-8.3f %-6d %-50s %s" [get_property $path slack] [logic_depth $path] $start $end]
  }
  close $handle
}

# Fixes a cell at a point, on the nearest site and row inside the core.
proc fix_cell_at {inst x y} {
  set core [[block] getCoreArea]
  set site [dbu $::site_width]
  set row [dbu $::row_height]
  set x [expr {[$core xMin] + round(([dbu $x] - [$core xMin]) / double($site)) * $site}]
  set y [expr {[$core yMin] + round(([dbu $y] - [$core yMin]) / double($row)) * $row}]
  # The cell takes its row's orientation, or its supply pins miss the rails.
  foreach site_row [[block] getRows] {
    if {[[$site_row getBBox] yMin] == $y} {
      $inst setOrient [$site_row getOrient]
      break
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

proc pin_center {name} {
  set box [[lindex [[[block] findBTerm $name] getBPins] 0] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc driver_instance {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# REPAIR
# repair_timing can string long chains of rebuffer cells on one path and
# then fail on it. Chains longer than the limit are taken out again. A
# chain is counted back from each rebuffer cell through the rebuffer cells
# that drive it.
proc remove_rebuffer_chains {limit report} {
  set depth [dict create]
  set buffers {}
  foreach inst [[block] getInsts] {
    if {[string match rebuffer* [$inst getName]]} {
      lappend buffers $inst
    }
  }
  foreach inst $buffers {
    set chain [list $inst]
    set driver [rebuffer_driver $inst]
    while {$driver ne "NULL" && ![dict exists $depth [$driver getName]]} {
      lappend chain $driver
      set driver [rebuffer_driver $driver]
    }
    set base [expr {$driver eq "NULL" ? 0 : [dict get $depth [$driver getName]]}]
    foreach link [lreverse $chain] {
      incr base
      dict set depth [$link getName] $base
    }
  }

  set removed {}
  set longest 0
  foreach inst $buffers {
    set length [dict get $depth [$inst getName]]
    set longest [expr {max($longest, $length)}]
    if {$length > $limit} {
      for {set link $inst} {$link ne "NULL"} {set link [rebuffer_driver $link]} {
        if {[$link getName] ni $removed} {
          lappend removed [$link getName]
        }
      }
    }
  }
  set handle [open $report w]
  puts $handle "rebuffer cells      [llength $buffers]"
  puts $handle "longest chain       $longest"
  puts $handle "chain limit         $limit"
  puts $handle "cells removed       [llength $removed]"
  close $handle
  if {[llength $removed] > 0} {
    remove_buffers {*}$removed
  }
}

proc rebuffer_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set driver [driver_instance [$iterm getNet]]
      if {$driver ne "NULL" && [string match rebuffer* [$driver getName]]} {
        return $driver
      }
    }
  }
  return NULL
}

# Appends one line of slack, cells and area to a stage's repair report.
proc report_tree_slack {file label} {
  set new [expr {![file exists $file]}]
  set handle [open $file a]
  if {$new} {
    puts $handle [format "%-8s %10s %12s %10s %12s %8s %12s" step "WNS ns" "TNS ns" "hold ns" "hold TNS ns" cells "area um2"]
  }
  puts $handle [format "%-8s %10.3f %12.1f %10.3f %12.1f %8d %12.0f" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min] \
    [llength [[block] getInsts]] [standard_cell_area]]
  close $handle
}

proc report_clock_tree_figures {file} {
  set buffers 0
  foreach inst [[block] getInsts] {
    if {[string match clk* [$inst getName]] && [[$inst getMaster] isCore]} {
      incr buffers
    }
  }
  set handle [open $file w]
  puts $handle "clock tree cells    $buffers"
  close $handle
  tee -quiet -append -file $file {report_clock_skew -setup}
  tee -quiet -append -file $file {report_clock_skew -hold}
  tee -quiet -append -file $file {report_checks -path_delay min -group_path_count 5 -format end}
  tee -quiet -append -file $file {report_checks -path_delay max -group_path_count 5 -format end}
}

# Clock arrival at every sink of a clock (flop clock pins and macro clock
# pins), late, at the loaded corner: count, minimum, percentiles, maximum.
proc clock_sink_arrivals {clock_name} {
  set arrivals {}
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {CLK A_CLK B_CLK} || [$iterm getNet] eq "NULL"
          || [string match *lgcp* [[$inst getMaster] getName]]} {
        continue
      }
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF"} {
        continue
      }
      lappend arrivals [list $arrival [$inst getName] [[$inst getMaster] isBlock]]
    }
  }
  return [lsort -real -index 0 $arrivals]
}

proc report_clock_sinks {file clock_name} {
  set arrivals [clock_sink_arrivals $clock_name]
  set count [llength $arrivals]
  set handle [open $file a]
  if {$count == 0} {
    puts $handle "$clock_name sinks: none found"
    close $handle
    return
  }
  set figures {}
  foreach fraction {0.0 0.01 0.5 0.99 1.0} {
    set index [expr {min($count - 1, int($fraction * ($count - 1) + 0.5))}]
    lappend figures [format %.3f [lindex $arrivals $index 0]]
  }
  puts $handle [format "%s sinks %d, arrival min / 1%% / median / 99%% / max ns: %s, spread %.3f ns" \
    $clock_name $count [join $figures " / "] [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]]
  foreach item [concat [lrange $arrivals 0 2] [lrange $arrivals end-2 end]] {
    puts $handle [format "  %.3f %s" [lindex $item 0] [lindex $item 1]]
  }
  foreach item $arrivals {
    if {[lindex $item 2]} {
      puts $handle [format "  macro %.3f %s" [lindex $item 0] [lindex $item 1]]
    }
  }
  close $handle
}

