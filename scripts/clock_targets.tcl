# CORNERS
# Each corner is measured in a session of its own, because a second
# corner in the same session mixes into generated clock latencies.
if {![info exists ::env(CORNER)]} {
  set failed {}
  foreach corner {slow fast} {
    if {[catch {exec env CORNER=$corner openroad -no_init -exit [info script] >@ stdout 2>@ stderr}]} {
      lappend failed $corner
    }
  }
  if {[llength $failed] > 0} {
    puts "clock targets: MISS at [join $failed { and }]"
    exit 1
  }
  puts "clock targets: PASS at slow and fast"
  exit 0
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
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/mbf_top.sdc"}]
read_sdc $sdc
apply_wire_rc $corner
set spef_name SPEF_[string toupper $corner]
if {[info exists ::env($spef_name)]} {
  read_spef $::env($spef_name)
  set parasitics "routed ($::env($spef_name))"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# PARTITION TREE
# Until the partitions are routed and read flat, their leaves are their
# clock pin plus the clock tree path of the timing view.
set handle [open $views/mbf_partition_$corner.lib]
set text [read $handle]
close $handle
set start [string first "pin(\"core_clk\")" $text]
set pin_text [string range $text $start [string first "pin(" $text [expr {$start + 1}]]]
set tree {}
foreach kind {min max} {
  set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)} $kind]
  if {$start < 0 || ![regexp $pattern $pin_text -> value]} {
    puts "clock targets: no $kind clock tree path for core_clk in $views/mbf_partition_$corner.lib"
    exit 1
  }
  dict set tree $kind $value
}

# SINKS
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] > 0 ? "port" : "none"}]
    }
    set master [[$driver getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      return gate
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      return $master
    }
    set net [[$driver findITerm A] getNet]
  }
  return none
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc late {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || $value > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

set partitions {}
set top_leaves {}
set generation {}
set flops(gated) 0
set flops(ungated) 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "mbf_partition"} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {![regexp {^sg13g2_s?df} [$master getName]] || $clock_pin eq "NULL"} {
    continue
  }
  set source [clock_source $clock_pin]
  incr flops([expr {$source eq "gate" ? "gated" : "ungated"}])

  # The adc_clk flop is clocked ahead of the leaves and counts as clock
  # generation. The control domain has a clock of its own.
  set clocks [get_property [sta_pin $clock_pin] clocks]
  if {[lsearch -exact [lmap clock $clocks {get_name $clock}] core_clk] < 0} {
    continue
  }
  if {[regexp {adc_clk_q} [$inst getName]]} {
    lappend generation [$inst getName]
    continue
  }
  lappend top_leaves [late [sta_pin $clock_pin]]
}
set partitions [lmap item [lsort -integer -index 0 $partitions] {lindex $item 1}]

# Every flop inside a partition is behind the gate that drives its clock
# pin, if one does.
set partition_netlist [expr {[info exists ::env(PARTITION_NETLIST)] ? $::env(PARTITION_NETLIST) : "build/mbf_partition/synth.v"}]
set handle [open $partition_netlist]
set partition_flops [regexp -all -line {^\s*sg13g2_s?df\w*\s} [read $handle]]
close $handle
foreach partition $partitions {
  set source [clock_source [$partition findITerm core_clk]]
  incr flops([expr {$source eq "gate" ? "gated" : "ungated"}]) $partition_flops
}

# FIGURES
set pins {}
set leaves_min {}
set leaves_max {}
set offsets {}
foreach partition $partitions index {0 1 2 3} {
  set pin [late [sta::find_pin [$partition getName]/core_clk]]
  lappend pins $pin
  lappend leaves_min [expr {$pin + [dict get $tree min]}]
  lappend leaves_max [expr {$pin + [dict get $tree max]}]

  # The port carries its generated clock, so the port buffer's output is
  # read instead.
  set port_net [[[block] findBTerm "adc_clk_out\[$index\]"] getNet]
  set adc_pin ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set adc_pin [sta_pin $iterm]
    }
  }
  lappend adc_out [late $adc_pin]
  lappend offsets [expr {[late $adc_pin] - ($pin + [dict get $tree max])}]
}
if {[llength $partitions] != 4 || [llength $top_leaves] == 0} {
  puts "clock targets: expected 4 partitions and some top registers, found [llength $partitions] and [llength $top_leaves]"
  exit 1
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

set all_leaves [concat $top_leaves $leaves_min $leaves_max]
set insertion [tcl::mathfunc::max {*}$all_leaves]
set block_skew [spread $all_leaves]
set partition_skew [expr {[dict get $tree max] - [dict get $tree min]}]
set share [expr {100.0 * $flops(gated) / ($flops(gated) + $flops(ungated))}]

# The insertion delay and skew limits are for the slow corner, and the
# fast corner is held to them too. The adc_clk_out window applies at both.
set rows [list \
  [list "insertion delay, view (est.)" $insertion ns <= 5.1] \
  [list "skew within a partition, view (est.)" $partition_skew ns <= 0.6] \
  [list "skew across the block, view (est.)" $block_skew ns <= 0.8] \
  [list "partition clock pin spread" [spread $pins] ns <= 0.25] \
  [list "adc_clk_out spread" [spread $adc_out] ns <= 0.4] \
  [list "adc_clk_out after leaf edge, least" [tcl::mathfunc::min {*}$offsets] ns >= 0.0] \
  [list "adc_clk_out after leaf edge, most" [tcl::mathfunc::max {*}$offsets] ns <= 2.5] \
  [list "flops behind regional gates" $share % >= 90.0]]

# FLAT FIGURES
# Flat timing measures the same targets on every flop of both levels; its
# figures stand beside the estimate from the view.
source scripts/flat_figures.tcl
if {[catch {flat_clock_figures $corner} flat]} {
  puts "clock targets: $flat"
  exit 1
}

set lines {}
lappend lines "corner $corner, parasitics: $parasitics"
lappend lines "partition leaves: clock pin plus the view's clock tree path ([dict get $tree min] to [dict get $tree max] ns), an estimate; flat figures from scripts/flat_timing.tcl below"
lappend lines "clock generation, left out of skew: [join $generation { }]"
lappend lines [format "flops: %d gated, %d ungated (%d in each partition)" $flops(gated) $flops(ungated) $partition_flops]
lappend lines [format "%-36s %9s %11s  %s" figure value target result]
set misses 0
foreach row $rows {
  lassign $row name value unit relation limit
  set met [expr $value $relation $limit]
  if {!$met} {
    incr misses
  }
  lappend lines [format "%-36s %9.3f %-3s %2s %5s  %s" $name $value $unit $relation $limit [expr {$met ? "PASS" : "MISS"}]]
}
foreach figure [dict keys $flat] limit {5.1 0.6 0.8} {
  lassign [dict get $flat $figure] value verdict
  if {$verdict ne "PASS"} {
    incr misses
  }
  lappend lines [format "%-36s %9.3f %-3s %2s %5s  %s" "$figure, flat" $value ns <= $limit $verdict]
}
lappend lines [format "%-36s %s" "adc_clk_out after leaf edge" [lmap value $offsets {format %.3f $value}]]
lappend lines [format "%-36s %s" "partition clock pins" [lmap value $pins {format %.3f $value}]]
foreach line $lines {
  puts $line
}
if {[info exists ::env(REPORT)]} {
  set handle [open $::env(REPORT)_$corner.txt w]
  puts $handle [join $lines \n]
  close $handle
}
exit [expr {$misses > 0}]
