source flow/lib/util.tcl
source flow/lib/kit.tcl
source flow/mbf_partition/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef [sram_lef $master]
}
read_db build/mbf_partition/3_place.odb

# SRAM0 turned on its side, which the floorplan check must refuse.
set sram [lindex [macro_instances] 0]
$sram setPlacementStatus PLACED
$sram setOrient R90

# One load of the first sample port's buffer moved to the port side, so
# that the port has no buffer of its own.
set port_net [[[block] findBTerm {adc_sample[0]}] getNet]
set port_buffer [[lindex [$port_net getITerms] 0] getInst]
set buffered_net [[$port_buffer findITerm X] getNet]
foreach iterm [$buffered_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $port_net
    break
  }
}

# scan_out[1]'s port buffer taken off the last flop of chain 1 and tied to
# scan_in[1]'s net, so that the chain ends without reaching its port while
# the flop still drives a functional output.
set out_net [[[block] findBTerm {scan_out[1]}] getNet]
set out_buffer [[lindex [$out_net getITerms] 0] getInst]
set out_input [$out_buffer findITerm A]
$out_input disconnect
$out_input connect [[[block] findBTerm {scan_in[1]}] getNet]

file mkdir build/check_floorplan_selftest
write_db build/check_floorplan_selftest/broken.odb
