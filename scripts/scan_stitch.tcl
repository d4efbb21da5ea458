# SCAN FLOPS
set chain_flops {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] in $scan_flops} {
    set box [$inst getBBox]
    lappend chain_flops [list $inst [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}
set chain_count [llength $scan_chain_ports]
if {[llength $chain_flops] < 2 * $chain_count} {
  error "scan: [llength $chain_flops] scan flops for $chain_count chains"
}

# Flops of one column in strips, taken in alternate directions, from
# south to north or back.
proc serpentine {flops strip direction} {
  set strips [dict create]
  foreach flop $flops {
    dict lappend strips [expr {int(floor([lindex $flop 2] / $strip))}] $flop
  }
  set keys [lsort -integer [dict keys $strips]]
  if {$direction eq "south"} {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set row [lsort -real -index 1 [dict get $strips $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

# CHAIN ORDER
# The flops are cut by x into as many groups as chains, of equal count. A
# chain runs north through the west half of its group and back south
# through the east half, so that both of its ends lie near the scan pins.
set strip [expr {3 * $row_height}]
set by_x [lsort -real -index 1 $chain_flops]
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  set first [expr {$k * [llength $by_x] / $chain_count}]
  set last [expr {($k + 1) * [llength $by_x] / $chain_count - 1}]
  set group [lrange $by_x $first $last]
  set half [expr {[llength $group] / 2}]
  set order [concat [serpentine [lrange $group 0 [expr {$half - 1}]] $strip north] \
                    [serpentine [lrange $group $half end] $strip south]]

  # A synchronizer's first stage may go metastable, so it never drives a
  # scan output. It trades places with the flop before it.
  set end [lindex $order end]
  if {[string match *first_stage* [[lindex $end 0] getName]]} {
    set order [lreplace $order end-1 end $end [lindex $order end-1]]
  }
  lappend chains [lmap flop $order {lindex $flop 0}]
}

# CLOCK TREES
# A flop's tree is the cell or port that drives its clock net at placement:
# a regional gate, the control clock mux or the clock port. Where a level
# asks for lockup latches, each chain takes its flops tree by tree, in the
# order in which the trees first appear along it, so that it changes tree
# as seldom as it can, and a latch stands at each change.
proc clock_tree_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  error "scan: no clock driver for [$inst getName]"
}

set lockup_latches {}
if {[info exists scan_lockup_latch] && $scan_lockup_latch ne ""} {
  set grouped {}
  foreach chain $chains {
    set trees {}
    set members [dict create]
    foreach inst $chain {
      set tree [clock_tree_of $inst]
      if {$tree ni $trees} {
        lappend trees $tree
      }
      dict lappend members $tree $inst
    }
    set order {}
    foreach tree $trees {
      lappend order {*}[dict get $members $tree]
    }
    set end [lindex $order end]
    if {[string match *first_stage* [$end getName]]} {
      set order [lreplace $order end-1 end $end [lindex $order end-1]]
    }
    lappend grouped $order
  }
  set chains $grouped
}

# SCAN ENABLE
# Every scan enable hangs on the net behind scan_en's own port buffer.
set enable_net [[[block] findBTerm scan_en] getNet]
set enable_loads [$enable_net getITerms]
if {[llength $enable_loads] == 1 && [[[[lindex $enable_loads 0] getInst] getMaster] getName] eq [lindex $min_buffer 0]} {
  set enable_buffer [[lindex $enable_loads 0] getInst]
  set enable_net [[$enable_buffer findITerm [lindex $min_buffer 2]] getNet]
}

# STITCH
# The RTL ties scan_out low. That tie is cut, and the last flop of each
# chain drives the port through a buffer of its own. scan_in reaches the
# first flop through one as well.
proc scan_port_buffer {name input output x y} {
  set master [[ord::get_db] findMaster [lindex $::min_buffer 0]]
  set inst [odb::dbInst_create [block] $master $name]
  [$inst findITerm [lindex $::min_buffer 1]] connect $input
  [$inst findITerm [lindex $::min_buffer 2]] connect $output
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

set lengths {}
foreach chain $chains port $scan_chain_ports {
  set in_bterm [[block] findBTerm "scan_in\[$port\]"]
  set out_bterm [[block] findBTerm "scan_out\[$port\]"]
  set x_in [lindex [pin_center "scan_in\[$port\]"] 0]
  set x_out [lindex [pin_center "scan_out\[$port\]"] 0]
  set y_low [microns [[[block] getCoreArea] yMin]]

  set net [odb::dbNet_create [block] "scan_chain${port}_in"]
  scan_port_buffer "scan_in${port}_port_buffer" [$in_bterm getNet] $net $x_in $y_low
  set previous NULL
  foreach inst $chain {
    # LOCKUP LATCH
    # Open while the launching tree's clock is low, so the bit moves on at
    # that tree's falling edge and the next tree captures it a whole cycle
    # after launch, whatever the skew between the two trees.
    if {$previous ne "NULL" && [info exists scan_lockup_latch] && $scan_lockup_latch ne "" &&
        [clock_tree_of $previous] ne [clock_tree_of $inst]} {
      lassign $scan_lockup_latch master d_pin gate_pin reset_pin q_pin
      set name "scan_lockup${port}_[llength $lockup_latches]"
      set latch [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
      [$latch findITerm $d_pin] connect $net
      [$latch findITerm $gate_pin] connect [[$previous findITerm CLK] getNet]
      set tie [odb::dbInst_create [block] [[ord::get_db] findMaster [lindex $tie_high 0]] "${name}_tie"]
      set tie_net [odb::dbNet_create [block] "${name}_reset"]
      [$tie findITerm [lindex $tie_high 1]] connect $tie_net
      [$latch findITerm $reset_pin] connect $tie_net
      set net [odb::dbNet_create [block] "${name}_q"]
      [$latch findITerm $q_pin] connect $net
      set box [$previous getBBox]
      foreach cell [list $latch $tie] {
        $cell setLocation [$box xMin] [$box yMin]
        $cell setPlacementStatus PLACED
      }
      lappend lockup_latches [list $name [clock_tree_of $previous] [clock_tree_of $inst]]
    }
    [$inst findITerm SCD] connect $net
    [$inst findITerm SCE] connect $enable_net
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [block] "scan_chain${port}_[$inst getId]"]
      [$inst findITerm Q] connect $net
    }
    set previous $inst
  }

  $out_bterm disconnect
  set port_net [odb::dbNet_create [block] "scan_out${port}_port"]
  $out_bterm connect $port_net
  scan_port_buffer "scan_out${port}_port_buffer" $net $port_net $x_out $y_low

  lappend lengths [llength $chain]
}

set handle [open $out/reports/scan_chains.txt w]
puts $handle [format "%-8s %-12s %-12s %8s %s" chain "scan in" "scan out" flops "last flop"]
foreach chain $chains port $scan_chain_ports length $lengths {
  puts $handle [format "%-8s %-12s %-12s %8d %s" chain$port "scan_in\[$port\]" "scan_out\[$port\]" $length [[lindex $chain end] getName]]
}
puts $handle ""
puts $handle [format "%-20s %-32s %s" "lockup latch" "from tree" "to tree"]
foreach latch $lockup_latches {
  puts $handle [format "%-20s %-32s %s" {*}$latch]
}
close $handle
puts "scan: chains of [join $lengths { and }] flops"
