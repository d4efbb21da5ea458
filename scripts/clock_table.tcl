# CORNERS
# One session a corner writes its column pair, and the first session
# joins them.
if {![info exists ::env(CORNER)]} {
  set failed 0
  set columns {}
  foreach corner {slow fast} {
    if {[catch {exec env CORNER=$corner openroad -no_init -exit [info script] >@ stdout 2>@ stderr}]} {
      set failed 1
    }
    if {![file exists $::env(TABLE).$corner]} {
      puts "clock table: the $corner corner could not be measured"
      exit 1
    }
    set handle [open $::env(TABLE).$corner]
    dict set columns $corner [split [string trim [read $handle]] \n]
    close $handle
    file delete $::env(TABLE).$corner
  }
  set handle [open $::env(TABLE) w]
  puts $handle "point,cell,x_um,y_um,slow_min_ns,slow_max_ns,fast_min_ns,fast_max_ns"
  foreach slow [dict get $columns slow] fast [dict get $columns fast] {
    if {[lrange [split $slow ,] 0 3] ne [lrange [split $fast ,] 0 3]} {
      puts "clock table: the corners list different points"
      exit 1
    }
    puts $handle "$slow,[join [lrange [split $fast ,] 4 5] ,]"
  }
  close $handle
  puts "clock table: [llength [dict get $columns slow]] points written to $::env(TABLE)"

  # NOTES
  # The table holds trunk and gate taps. The insertion delay and skew at
  # the flops come from flat timing, and stand in the notes beside it.
  source scripts/flat_figures.tcl
  set notes [list "Clock arrival table $::env(TABLE): rising edge, early and late, with the SDC's derates" \
    "Database $::env(DATABASE); parasitics [expr {[info exists ::env(SPEF_SLOW)] ? "$::env(SPEF_SLOW) (slow), $::env(SPEF_FAST) (fast)" : "placement estimate"}]" \
    "Arrivals at the partition pins come from the top with the partitions' timing views. The figures below come from flat timing (scripts/flat_timing.tcl), at every core_clk flop of both levels, each level with its own extraction"]
  foreach corner {slow fast} {
    if {[catch {flat_clock_figures $corner} flat]} {
      puts "clock table: $flat"
      exit 1
    }
    set items {}
    foreach figure [dict keys $flat] limit {5.1 0.6 0.8} {
      lassign [dict get $flat $figure] value verdict
      lappend items "$figure $value ns (at most $limit, $verdict)"
    }
    lappend notes "$corner: [join $items {, }]"
  }
  set handle [open [file rootname $::env(TABLE)]_notes.txt w]
  puts $handle [join $notes \n]
  close $handle
  if {$failed} {
    puts "clock table: MISS, the partition taps disagree"
  }
  exit $failed
}

source flow/lib/util.tcl
set ::env(THREADS) [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
open_level mbf_top
set corner $::env(CORNER)
set views [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : "build/mbf_partition"}]
array unset macro_views
set macro_views($views/mbf_partition.lef) [dict create $corner $views/mbf_partition_$corner.lib]
read_views $corner
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc constraints/mbf_top.sdc
apply_wire_rc $corner
set spef_name SPEF_[string toupper $corner]
if {[info exists ::env($spef_name)]} {
  read_spef $::env($spef_name)
} else {
  estimate_parasitics -placement
}

# POINTS
# Trunk cells in the order of the trunks, then the gates with their
# clock input and output, then the partition pins and forwarded clocks.
set points {}
set trunk_cells {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {$name eq "core_clk_root_buffer" || [regexp {^(core_trunk|adc_trunk|ctl_clk_tree)_} $name]} {
    lappend trunk_cells $name
  }
}
foreach name [lsort -dictionary $trunk_cells] {
  lappend points $name/X
}
# The adc_clk flop and its gate drive the adc_clk trunk, and the control
# clock mux the control tree.
set adc_gate [[[[[block] findInst adc_trunk_root] findITerm A] getNet] getITerms]
foreach iterm $adc_gate {
  if {[$iterm isOutputSignal]} {
    set adc_gate [$iterm getInst]
  }
}
foreach iterm [$adc_gate getITerms] {
  set net [$iterm getNet]
  if {[$iterm isInputSignal] && $net ne "NULL"} {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [[$driver getInst] findITerm CLK] ne "NULL"} {
        lappend points [[$driver getInst] getName]/CLK [[$driver getInst] getName]/Q
      }
    }
  }
}
lappend points [$adc_gate getName]/X
set control_mux [[lindex [[[[block] findBTerm ctl_clk] getNet] getITerms] 0] getInst]
lappend points [$control_mux getName]/X

set gates {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates [$inst getName]
  }
}
foreach name [lsort -dictionary $gates] {
  lappend points $name/CLK $name/GCLK
}
set partitions {}
foreach inst [macro_instances] {
  if {[[$inst getMaster] getName] eq "mbf_partition"} {
    lappend partitions [$inst getName]
  }
}
foreach name $partitions {
  lappend points $name/core_clk $name/adc_clk $name/adc_clk_out
}
if {[llength $partitions] != 4 || [llength $gates] != 5 || [llength $trunk_cells] < 2} {
  puts "clock table: expected 4 partitions, 5 gates and a trunk, found [llength $partitions], [llength $gates] and [llength $trunk_cells] trunk cells"
  exit 1
}

# ARRIVALS
# Rising edge, early and late, with the flow's derates from the SDC.
set lines {}
set late {}
foreach point $points {
  set pin [sta::find_pin $point]
  set inst [[block] findInst [lindex [split $point /] 0]]
  if {$inst eq "NULL" || $pin eq "NULL"} {
    puts "clock table: $point not found"
    exit 1
  }
  lassign [lmap value [$inst getLocation] {microns $value}] x y
  set early [get_property $pin arrival_min_rise]
  set latest [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $latest] || $latest > 1e6} {
    puts "clock table: no clock arrival at $point"
    exit 1
  }
  dict set late $point $latest
  lappend lines [format "%s,%s,%.2f,%.2f,%.3f,%.3f" $point [[$inst getMaster] getName] $x $y $early $latest]
}

# The taps that the partitions see must agree as the targets ask.
set misses {}
foreach {pin limit} {core_clk 0.25 adc_clk_out 0.4} {
  set values [lmap name $partitions {dict get $late $name/$pin}]
  set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  puts [format "clock table: %s spread at %s %.3f ns (limit %.2f)" $pin $corner $spread $limit]
  if {$spread > $limit} {
    lappend misses $pin
  }
}

set handle [open $::env(TABLE).$corner w]
puts $handle [join $lines \n]
close $handle
exit [expr {[llength $misses] > 0}]
