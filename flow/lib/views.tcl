source flow/lib/util.tcl
set level $::env(LEVEL)
open_level $level
# After the setup file, whose view list loops over a variable of this name.
set corner $::env(CORNER)
# ECO 1's top is written from its own build folder into a views folder of
# its own.
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/$level"}]
set out [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/views/$level"}]
file mkdir $out/work $out/reports
read_views $corner
read_db $build/final.odb
set ::clock_tree_built 1

# TIMING MODEL
# As for the partition's own views: no driving cell on the inputs, no
# generated clock on an output port and no clock on a feed-through.
set handle [open $::env(SDC)]
set text [read $handle]
close $handle
set kept {}
foreach line [split $text \n] {
  if {![string match "*set_driving_cell*" $line]} {
    lappend kept $line
  }
}
set handle [open $out/work/model_$corner.sdc w]
puts $handle [join $kept \n]
close $handle
read_constraints $out/work/model_$corner.sdc $out/reports/model_${corner}_sdc.txt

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

extract_routed $corner $out/work/model_$corner.spef
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib

# SLOW CORNER ONLY
if {$corner eq "slow"} {
  # NETLIST FOR LVS
  write_verilog -include_pwr_gnd $out/${design}_pg.v

  # ABSTRACT
  write_abstract_lef -bloat_occupied_layers $out/$design.lef

  # The supply pin layer is left open for the chip's straps to land on the
  # supply pins. Its blanket obstruction is replaced by the signal wires and
  # vias that the level routes on that layer.
  set wires {}
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set layer [$shape cget -layer]
        if {$layer ne "NULL" && [$layer getName] eq $supply_pin_layer} {
          set box [$shape cget -shape]
          lappend wires [format "     RECT  %.3f %.3f %.3f %.3f ;" \
            [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        }
      }
    }
  }
  puts "abstract: [llength $wires] signal shapes on $supply_pin_layer"

  set handle [open $out/$design.lef]
  set lef [read $handle]
  close $handle
  set obstruction ""
  if {[llength $wires] > 0} {
    set obstruction "    LAYER $supply_pin_layer ;\n[join $wires \n]\n"
  }
  if {![regsub "\n    LAYER $supply_pin_layer ;\n(     RECT \[^\n\]*\n)+" $lef "\n$obstruction" lef]} {
    error "abstract: no obstruction on $supply_pin_layer in $out/$design.lef"
  }
  set handle [open $out/$design.lef w]
  puts -nonewline $handle $lef
  close $handle
}
