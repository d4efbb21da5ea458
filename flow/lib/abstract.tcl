source flow/lib/util.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)
open_level $level
set out build/$level
read_views $corner
set source $::env(SOURCE)
read_db $out/$source.odb
set routed [expr {$source eq "final"}]
# From the clock tree on, the clocks are propagated, so that the view's
# clock tree path carries the tree's latency.
if {$source ni {2_floorplan 3_place}} {
  set ::clock_tree_built 1
}

# A driving cell on the clock port would be counted into every arc of the
# model, so the views are written from a copy of the SDC without any.
set handle [open $::env(SDC)]
set text [read $handle]
close $handle
set kept {}
foreach line [split $text \n] {
  if {![string match "*set_driving_cell*" $line]} {
    lappend kept $line
  }
}
set handle [open $out/abstract_$corner.sdc w]
puts $handle [join $kept \n]
close $handle
read_constraints $out/abstract_$corner.sdc $out/reports/abstract_${corner}_sdc.txt

# A clock generated on an output port turns that port into a register
# output of the model, unclocked at the top. Without it the forwarded
# clock becomes an ordinary arc, and the top defines it at its own port.
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  foreach source [get_property $clock sources] {
    if {[get_ports -quiet [get_full_name $source]] ne "" && [get_property $source direction] eq "output"} {
      puts "model: [get_full_name $clock] left out"
      delete_generated_clock $clock
      break
    }
  }
}
# The feed-through clock clocks no register here. Left as a clock, its path
# to the forwarded clock's port becomes a clock-to-output arc of the model,
# which the top's generated clock cannot trace (STA-1062), so that the
# top's adc_clk_out clocks lose their latency. As a plain input it gives a
# combinational arc.
if {[info exists feedthrough_clock]} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $feedthrough_clock} {
        puts "model: [get_full_name $clock] on $feedthrough_clock left out"
        delete_clock $clock
        break
      }
    }
  }
}
if {$routed} {
  extract_routed $corner $out/abstract_$corner.spef
} else {
  apply_wire_rc $corner
  estimate_parasitics -placement
}

# One corner a session, so that no view gets another corner's delays.
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef

  # Only the supply straps occupy the supply pin layer, and they are pins
  # already. Its blanket obstruction is dropped so that the top's straps
  # can lie on them.
  set handle [open $out/$design.lef]
  set lef [read $handle]
  close $handle
  regsub -all "\n    LAYER $supply_pin_layer ;\n(     RECT \[^\n\]*\n)+" $lef "\n" lef
  set handle [open $out/$design.lef w]
  puts -nonewline $handle $lef
  close $handle
}
