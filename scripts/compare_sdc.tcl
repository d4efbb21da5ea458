source flow/lib/util.tcl
set level $::env(LEVEL)
open_level $level
set corner $::env(CORNER)
set mode $::env(MODE)
set sdc $::env(SDC)
set out $::env(OUT)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/$level"}]
read_views $corner
read_verilog $build/final.v
link_design $design
set spef $build/[dict get {slow final_slow.spef typ final.spef fast final_fast.spef} $corner]
read_spef $spef

# The committed SDC needs the sign-off helper and the mode; the hand-off
# SDC must stand alone.
if {$::env(KIND) eq "committed"} {
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
}
read_constraints $sdc $out.read.txt
read_spef $spef

# SUMMARY
set handle [open $out.summary w]
puts $handle "setup_wns [sta::worst_slack -max]"
puts $handle "setup_tns [sta::total_negative_slack -max]"
puts $handle "setup_violations [sta::endpoint_violation_count max]"
puts $handle "hold_wns [sta::worst_slack -min]"
puts $handle "hold_tns [sta::total_negative_slack -min]"
puts $handle "hold_violations [sta::endpoint_violation_count min]"
puts $handle "endpoints [sta::endpoint_count]"
puts $handle "clocks [llength [all_clocks]]"
close $handle

# ENDPOINT SLACK
set handle [open $out.endpoints w]
foreach pin [sta::endpoints] {
  puts $handle "[get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]"
}
close $handle

tee -quiet -file $out.paths {report_checks -path_delay min_max -group_path_count 5 -format end}
