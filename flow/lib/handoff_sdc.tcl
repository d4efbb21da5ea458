source flow/lib/util.tcl
set level $::env(LEVEL)
open_level $level
set corner $::env(CORNER)
set mode $::env(MODE)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/$level"}]
set out [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/views/$level"}]
file mkdir $out/reports
read_views $corner
read_verilog $build/final.v
link_design $design
set spef $build/[dict get {slow final_slow.spef typ final.spef fast final_fast.spef} $corner]
read_spef $spef

# COMMITTED CONSTRAINTS
# One corner a session, as sign-off reads them. Port delays refer to the
# register nearest the mean clock arrival, which is a different register
# at each corner.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_constraints $::env(SDC) $out/reports/handoff_${mode}_${corner}_read.txt

# A load set after the parasitics is timed only once they are read again.
read_spef $spef

# HAND-OFF SDC
set file $out/${level}_${mode}_$corner.sdc
write_sdc -no_timestamp $file

set note {}
foreach name [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $name ,] clock pin
  lappend note [format "# %s: mean arrival at the registers %.3f ns. Its port delays refer to\n# %s, the register nearest that mean." \
    $clock [mean_clock_arrival $clock] $pin]
}
# The ctl_clk window reaches this file only as inter-clock uncertainty, so
# it is also stated in words.
set handle [open $::env(SDC)]
set committed [read $handle]
close $handle
if {$mode eq "func" && [regexp -line {^\s*set ctl_clk_window ([0-9.]+)} $committed -> window]} {
  lappend note [format "# ctl_clk may reach its port up to %s ns before or after the core_clk edge it rises\n# with. Paths between the two clocks carry that window in their inter-clock\n# uncertainty, both ways, on top of the clock uncertainty." $window]
}

set handle [open $file]
set text [read $handle]
close $handle
set handle [open $file w]
puts $handle "# Mode $mode of $::env(SDC) at the $corner corner, written by make views\n# with every value resolved for this layout."
puts $handle [join $note \n]
puts -nonewline $handle $text
close $handle
