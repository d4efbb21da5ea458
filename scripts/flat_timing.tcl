# Flat timing of the whole hierarchy in OpenSTA: the top's and the
# partition's final netlists, each level's extracted parasitics (the
# partition's on each of its four instances), the top's SDC in one mode,
# one corner a session.
#
#   sta -no_init -exit scripts/flat_timing.tcl     every mode and corner
#
# With CORNER and MODE set it runs one of them. REPORT names the figures
# file (default FLAT_DIR/MODE_CORNER.txt, FLAT_DIR build/flat_timing),
# TOP_BUILD (build/mbf_top) the top's folder, for an ECO's top, and
# PARTITION_NETLIST, TOP_NETLIST, PARTITION_SPEF, TOP_SPEF and TOP_SDC
# replace single inputs
# (tests/cases/flat_timing_broken.sh). Any missing file, an
# SDC line that matches nothing, negative slack, an unconstrained endpoint
# that the table of exempt endpoints does not list, or an entry of that
# table that matches nothing in its mode fails it.

set modes {func shift}
set corners {slow typ fast}

set folder [expr {[info exists ::env(FLAT_DIR)] ? $::env(FLAT_DIR) : "build/flat_timing"}]
if {![info exists ::env(CORNER)]} {
  file mkdir $folder
  set failed {}
  foreach mode $modes {
    foreach corner $corners {
      if {[catch {exec env MODE=$mode CORNER=$corner sta -no_init -exit [info script] >@ stdout 2>@ stderr}]} {
        lappend failed $mode/$corner
      }
    }
  }
  if {[llength $failed] > 0} {
    puts "flat timing: FAIL in [join $failed {, }]"
    exit 1
  }
  puts "flat timing: PASS in every mode and corner"
  exit 0
}

set corner $::env(CORNER)
set mode $::env(MODE)
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$folder/${mode}_$corner.txt"}]
file mkdir [file dirname $report]

set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set partition_netlist [setting PARTITION_NETLIST build/mbf_partition/final.v]
set top_build [setting TOP_BUILD build/mbf_top]
set top_netlist [setting TOP_NETLIST $top_build/final.v]
# Each corner's SPEF carries its capacitance scale, as sign-off's does.
set spef_file [dict get {slow final_slow.spef typ final.spef fast final_fast.spef} $corner]
set partition_spef [setting PARTITION_SPEF build/mbf_partition/$spef_file]
set top_spef [setting TOP_SPEF $top_build/$spef_file]
set top_sdc [setting TOP_SDC constraints/mbf_top.sdc]

set inputs [list $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib]
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  lappend inputs $kit_ref/sg13g2_sram/lib/${master}_[dict get $sram_names $corner].lib
}
lappend inputs $partition_netlist $top_netlist $partition_spef $top_spef $top_sdc
foreach file $inputs {
  if {![file exists $file]} {
    puts "flat timing: $file not found"
    exit 1
  }
}

foreach lib [lrange $inputs 0 2] {
  read_liberty $lib
}
read_verilog $partition_netlist
read_verilog $top_netlist
link_design mbf_top

# Parasitics of each level. The partition's SPEF is read into each of its
# instances.
read_spef $top_spef
foreach index {0 1 2 3} {
  read_spef -path u_partition$index $partition_spef
}

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
set sdc_log [file rootname $report]_sdc.log
log_begin $sdc_log
read_sdc $top_sdc
log_end
set handle [open $sdc_log]
set sdc_text [read $handle]
close $handle
set misses [regexp -all -inline -line {^.*(?:not found|matched no|matches no|Error).*$} $sdc_text]
if {[llength $misses] > 0} {
  puts "flat timing: SDC lines that match nothing in $mode/$corner"
  puts [join $misses \n]
  exit 1
}

# UNCONSTRAINED ENDPOINTS

# Endpoints that may stay unconstrained, as modes, glob pattern on the pin
# name and reason. An entry that matches nothing in a mode it names fails.
set exempt_endpoints {}

set unconstrained_file [file rootname $report]_unconstrained.txt
set clean [check_setup -verbose -unconstrained_endpoints > $unconstrained_file]
set handle [open $unconstrained_file]
set unconstrained_text [read $handle]
close $handle

# Each line must be the warning or one of its pins, the pins must add up to
# the warning's count, and the text must agree with the command's own
# verdict, so that an output in another form fails instead of reading as
# none.
set unconstrained {}
set count 0
foreach line [split [string trimright $unconstrained_text \n] \n] {
  if {$count == 0 && [regexp {^Warning: There (?:is|are) ([0-9]+) unconstrained endpoints?\.$} $line -> count]} {
    continue
  }
  if {$count > 0 && [regexp {^  (\S+)$} $line -> pin]} {
    lappend unconstrained $pin
    continue
  }
  puts "flat timing: unparsed line in $unconstrained_file: $line"
  exit 1
}
if {$count != [llength $unconstrained] || $clean != ($count == 0)} {
  puts "flat timing: check_setup counts $count unconstrained endpoints, lists [llength $unconstrained] and returns $clean in $unconstrained_file"
  exit 1
}

set unlisted {}
set listed 0
foreach pin $unconstrained {
  set exempt 0
  foreach {entry_modes pattern reason} $exempt_endpoints {
    if {$mode in $entry_modes && [string match $pattern $pin]} {
      set exempt 1
    }
  }
  if {$exempt} {
    incr listed
  } else {
    lappend unlisted $pin
  }
}
foreach pin $unlisted {
  puts "flat timing: unconstrained endpoint in $mode/$corner: $pin"
}
set stale 0
foreach {entry_modes pattern reason} $exempt_endpoints {
  foreach entry_mode $entry_modes {
    if {$entry_mode ni $modes} {
      puts "flat timing: exempt endpoint $pattern names an unknown mode $entry_mode"
      incr stale
    }
  }
  if {$mode in $entry_modes && [lsearch -glob $unconstrained $pattern] < 0} {
    puts "flat timing: exempt endpoint $pattern matches no unconstrained endpoint in $mode/$corner"
    incr stale
  }
}

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
set handle [open $report w]
puts $handle "flat timing, mode $mode, corner $corner"
puts $handle [format "%-24s %10.3f ns" "worst setup slack" $setup]
puts $handle [format "%-24s %10.1f ns" "setup TNS" $setup_tns]
puts $handle [format "%-24s %10.3f ns" "worst hold slack" $hold]
puts $handle [format "%-24s %10.1f ns" "hold TNS" $hold_tns]
puts $handle [format "%-24s %10d (%d exempt)" "unconstrained endpoints" [llength $unconstrained] $listed]
close $handle
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {slew cap input_pins} -digits 3 >> $report
report_checks -path_delay min -fields {slew cap input_pins} -digits 3 >> $report

set met [expr {$setup >= 0.0 && $hold >= 0.0 && [llength $unlisted] == 0 && $stale == 0}]
set result [expr {$met ? "PASS" : "MISS"}]
puts [format "flat timing %-6s %-5s setup %8.3f ns (TNS %.1f)  hold %8.3f ns (TNS %.1f)  unconstrained %d (%d exempt)  %s" \
  $mode $corner $setup $setup_tns $hold $hold_tns [llength $unconstrained] $listed $result]

# AXI4-LITE PORT BUDGETS
# A report, not a check: the worst setup and hold slack of the paths that
# start at each s_axi_* input and of those that end at each s_axi_*
# output, bus by bus, in the functional mode, for the run record and the
# integration notes. Ports that no path reaches are written as such.
if {$mode eq "func"} {
  set buses [dict create]
  foreach port [get_ports s_axi_*] {
    set name [get_full_name $port]
    regsub {\[[0-9]+\]$} $name {} bus
    dict set buses $bus [get_property $port direction]
    foreach delay {max min} {
      if {[get_property $port direction] eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
      } else {
        set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
      }
      foreach end $ends {
        set slack [get_property $end slack]
        set key $bus,$delay
        if {![dict exists $buses $key] || $slack < [dict get $buses $key]} {
          dict set buses $key $slack
        }
      }
    }
  }
  if {[dict size $buses] == 0} {
    puts "flat timing: no s_axi_* port found"
    exit 1
  }
  set lines [list "AXI4-Lite port budgets, mode func, corner $corner: worst slack (ns) of the paths from each input bus and to each output bus"]
  lappend lines [format "%-16s %-6s %9s %9s" port dir setup hold]
  foreach bus [lsort [dict keys $buses]] {
    if {[string first , $bus] >= 0} {
      continue
    }
    set row [list $bus [dict get $buses $bus]]
    foreach delay {max min} {
      lappend row [expr {[dict exists $buses $bus,$delay] ? [format %.3f [dict get $buses $bus,$delay]] : "no path"}]
    }
    lappend lines [format "%-16s %-6s %9s %9s" {*}$row]
  }
  set handle [open [file join [file dirname $report] axi_ports_$corner.txt] w]
  puts $handle [join $lines \n]
  close $handle
}

# CONTROL CLOCK WINDOW
# A report, not a check: the worst setup and hold slack between ctl_clk
# and core_clk each way, which carry the SDC's ctl_clk window on top of
# the uncertainties.
if {$mode eq "func"} {
  set lines [list "ctl_clk window, mode func, corner $corner: worst slack (ns) between ctl_clk and core_clk, from startpoint to endpoint"]
  foreach {launch capture} {ctl_clk core_clk core_clk ctl_clk} {
    set line [format "%-8s to %-8s" $launch $capture]
    foreach {delay check} {max setup min hold} {
      set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay -sort_by_slack]
      if {[llength $ends] == 0} {
        append line "  $check no path"
        continue
      }
      set end [lindex $ends 0]
      append line [format "  %s %.3f %s to %s" $check [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    lappend lines $line
  }
  set handle [open [file join [file dirname $report] clock_window_$corner.txt] w]
  puts $handle [join $lines \n]
  close $handle
}

# CLOCK SKEW
# The insertion delay and both skew targets are measured here, on every
# core_clk flop of every level with its own extraction, in the functional
# mode at slow and fast.
# Skew is the spread of the late arrival at the flops' clock pins, as in
# scripts/clock_targets.tcl. The adc_clk root flop is clock generation.
if {$mode eq "func" && $corner in {slow fast}} {
  set arrivals [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks core_clk]] {
    set name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {^sg13g2_s?df} $cell] || [regexp {adc_clk_q} $name]} {
      continue
    }
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || $value > 1e6} {
      puts "flat timing: no clock arrival at $name"
      exit 1
    }
    set level [expr {[regexp {^(u_partition[0-3])/} $name -> instance] ? $instance : "top"}]
    dict lappend arrivals $level $value
  }

  set lines [list "flat clock skew, mode func, corner $corner, late arrival at each core_clk flop's clock pin"]
  lappend lines [format "%-14s %6s %9s %9s %9s" level flops earliest latest skew]
  set all {}
  set partition_skew 0.0
  foreach level {top u_partition0 u_partition1 u_partition2 u_partition3} {
    if {![dict exists $arrivals $level]} {
      puts "flat timing: no core_clk flop found in $level"
      exit 1
    }
    set values [dict get $arrivals $level]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    lappend lines [format "%-14s %6d %9.3f %9.3f %9.3f" $level [llength $values] $earliest $latest [expr {$latest - $earliest}]]
    lappend all {*}$values
    if {$level ne "top"} {
      set partition_skew [expr {max($partition_skew, $latest - $earliest)}]
    }
  }
  set insertion [tcl::mathfunc::max {*}$all]
  set block_skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]

  set skew_misses 0
  foreach {figure value limit} [list "insertion delay" $insertion 5.1 "skew within a partition" $partition_skew 0.6 "skew across the block" $block_skew 0.8] {
    set met [expr {$value <= $limit}]
    if {!$met} {
      incr skew_misses
    }
    lappend lines [format "%-24s %9.3f ns <= %.1f  %s" $figure $value $limit [expr {$met ? "PASS" : "MISS"}]]
  }
  set handle [open [file join [file dirname $report] skew_$corner.txt] w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
  if {$skew_misses > 0} {
    set result MISS
  }
}
exit [expr {$result eq "PASS" ? 0 : 1}]
