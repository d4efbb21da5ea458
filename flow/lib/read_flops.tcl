# READ REGISTERS AT THE PINS
# Each flop that an SRAM output drives is moved to that output's pin,
# just outside the halo on the side the pins face, before legalization.
# An output pin of the macro allows 64 fF, which a flop left where global
# placement put it exceeded (132 fF at the slow corner in the second pass).
set moved 0
foreach inst [macro_instances] {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set facing_down [expr {abs($y - [$box yMin]) < abs($y - [$box yMax])}]
    foreach load [[$iterm getNet] getITerms] {
      set cell [$load getInst]
      if {[$load isInputSignal] && [[$cell getMaster] isSequential] && ![$cell isFixed]} {
        set height [[$cell getMaster] getHeight]
        if {$facing_down} {
          set y_cell [expr {[$box yMin] - [dbu $macro_halo] - $height}]
        } else {
          set y_cell [expr {[$box yMax] + [dbu $macro_halo]}]
        }
        $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] $y_cell
        incr moved
      }
    }
  }
}
puts "read flops: $moved moved to their SRAM output pins"
