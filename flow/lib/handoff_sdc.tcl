source flow/lib/util.tcl
set level $::env(LEVEL)
set mode $::env(MODE)
open_level $level
set out build/views/$level
file mkdir $out/reports
set corners {slow typ fast}
read_views $corners
read_verilog build/$level/final.v
link_design $design

# PARASITICS
set spef [dict create slow build/$level/final_slow.spef typ build/$level/final.spef fast build/$level/final_fast.spef]
foreach corner $corners {
  read_spef -corner $corner [dict get $spef $corner]
}

# COMMITTED CONSTRAINTS
# Read with all three corners loaded, so that each port delay refers to
# the register nearest the mean clock arrival at every corner at once.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_constraints $::env(SDC) $out/reports/handoff_${mode}_read.txt

# A load set after the parasitics is timed only once they are read again.
foreach corner $corners {
  read_spef -corner $corner [dict get $spef $corner]
}

# HAND-OFF SDC
set file $out/${level}_$mode.sdc
write_sdc -no_timestamp $file

# The reference pins stand for the mean arrival, which the chip team can
# read from this note without the block's netlist.
set note {}
foreach name [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $name ,] clock pin
  set arrivals {}
  foreach corner $corners {
    lappend arrivals [format "%.3f ns at %s" [mean_clock_arrival $clock $corner] $corner]
  }
  lappend note "# $clock: mean arrival at the registers [join $arrivals {, }]."
  lappend note "# Its port delays refer to $pin, the register nearest that mean."
}
set handle [open $file]
set text [read $handle]
close $handle
set handle [open $file w]
puts $handle "# Mode $mode of $::env(SDC), written by make views with every\n# value resolved for this layout."
puts $handle [join $note \n]
puts -nonewline $handle $text
close $handle
