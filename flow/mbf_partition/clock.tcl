# FEED-THROUGH
# The adc_clk gate and buffers stand in a column between adc_clk on the
# south edge and adc_clk_out on the north edge, fixed before placement,
# so that the forwarded clock is delayed alike in every instance. The cts
# stage sources this file again and leaves them where they stand.
if {$flow_stage ne "place"} {
  return
}
lassign [pin_center $feedthrough_clock] x y_low
lassign [pin_center $sample_clock] x y_high
set chain {}
set net [[[block] findBTerm $sample_clock] getNet]
while {[set inst [driver_instance $net]] ne "NULL"} {
  set chain [linsert $chain 0 $inst]
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ne "test_mode"} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || [$net getBTerms] ne ""} {
    break
  }
}
set step [expr {($y_high - $y_low) / ([llength $chain] + 1)}]
foreach inst $chain index [lsearch -all $chain *] {
  fix_cell_at $inst [expr {$x - 20.0}] [expr {$y_low + ($index + 1) * $step}]
}
