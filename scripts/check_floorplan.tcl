source flow/lib/util.tcl
set level $::env(LEVEL)
source flow/lib/kit.tcl
source flow/$level/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef [sram_lef $master]
}
foreach {lef libs} [array get macro_views] {
  read_lef $lef
}
read_db $::env(DATABASE)

set misses {}
proc miss {text} {
  lappend ::misses $text
  puts "MISS $text"
}

# TARGETS
set target_utilization 0.52
set target_layer(mbf_partition) Metal5
set target_layer(mbf_top) TopMetal1
set forbidden_layers {TopMetal2}
array set target_sides {
  mbf_partition {adc_sample* north adc_clk_out north * south}
  mbf_top {adc_sample* north adc_clk_out* north coded_* east * south}
}
array set clock_ports {
  mbf_partition {core_clk adc_clk adc_clk_out}
  mbf_top {core_clk ctl_clk adc_clk_out*}
}
array set clock_pin_place {
  mbf_partition middle
  mbf_top west
}

# UTILIZATION
# Synthesized cell area over the core free of macros and halos, both
# stored by the floorplan stage. The free area is measured again here.
set synth_area [block_figure synth_area]
set free_area [row_area]
set utilization [expr {$synth_area / $free_area}]
if {abs($free_area - [block_figure free_area]) > 1.0} {
  miss [format "free core area %.0f um2 differs from the floorplan's %.0f um2" $free_area [block_figure free_area]]
}
if {$level eq "mbf_partition"} {
  if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    miss [format "utilization %.1f%% is not within %.0f points of %.0f%%" [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}] [expr {100 * $target_utilization}]]
  }
} elseif {$utilization > $target_utilization} {
  miss [format "utilization %.1f%% exceeds %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}

# MACROS
set macros [macro_instances]
foreach inst $macros {
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MX MY R180}} {
    miss "[$inst getName] is rotated ($orientation)"
  }
}
if {[info exists sram_orientations]} {
  foreach inst $macros orientation $sram_orientations {
    if {$inst ne "" && [$inst getOrient] ne $orientation} {
      miss "[$inst getName] is [$inst getOrient], planned $orientation"
    }
  }
}
if {[info exists macro_orientations]} {
  foreach {pattern orientation} $macro_orientations {
    foreach inst $macros {
      if {[string match $pattern [[$inst getMaster] getName]] && [$inst getOrient] ne $orientation} {
        miss "[$inst getName] is [$inst getOrient], planned $orientation"
      }
    }
  }
}

# KEEP-OUTS
# No standard cell may sit inside a macro's halo.
set halo [dbu $macro_halo]
set margin [dbu 0.01]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo + $margin}] [expr {[$box yMin] - $halo + $margin}] \
    [expr {[$box xMax] + $halo - $margin}] [expr {[$box yMax] + $halo - $margin}] [$inst getName]]
}
set intruders 0
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isCore]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1 name
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr intruders
      if {$intruders <= 5} {
        miss "[$inst getName] lies in the halo of $name"
      }
    }
  }
}
if {$intruders > 5} {
  miss "$intruders cells in all lie in macro halos"
}

# PINS
set die [[block] getDieArea]
set ordered {}
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    miss "pin $name is not placed"
    continue
  }
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } else {
    set side inside
  }
  foreach {pattern wanted} $target_sides($level) {
    if {[string match $pattern $name]} {
      break
    }
  }
  if {$side ne $wanted} {
    miss "pin $name is on the $side edge, planned $wanted"
  }
  if {[string match "adc_sample*" $name]} {
    lappend ordered [list $name $x]
  }
  if {$name eq $clock_port} {
    set clock_x [expr {double($x - [$die xMin]) / [$die dx]}]
  }
}

# Samples run in element order from west to east.
set previous -1
set reversals 0
foreach entry [lsort -dictionary -index 0 $ordered] {
  lassign $entry name x
  if {$x <= $previous} {
    incr reversals
    if {$reversals <= 5} {
      miss "pin $name is not east of the bit before it"
    }
  }
  set previous $x
}
if {![info exists clock_x]} {
  miss "no clock pin $clock_port"
} elseif {$clock_pin_place($level) eq "middle" && abs($clock_x - 0.5) > 0.05} {
  miss [format "clock pin %s at %.0f%% of the south edge, planned mid-edge" $clock_port [expr {100 * $clock_x}]]
} elseif {$clock_pin_place($level) eq "west" && $clock_x > 0.1} {
  miss [format "clock pin %s at %.0f%% of the south edge, planned at the west end" $clock_port [expr {100 * $clock_x}]]
}

# PORT BUFFERS
# Every switching port drives, or is driven by, a buffer of its own, which
# hold repair may have made a delay cell. At the top every north port's
# buffer stands in the port band above the partitions. Clock ports, ports
# without loads and ports tied to a constant are left out.
set band_bottom [[[block] getCoreArea] yMax]
foreach inst $macros {
  if {[string match mbf_* [[$inst getMaster] getName]]} {
    set band_bottom [expr {min($band_bottom, [[$inst getBBox] yMax])}]
  }
}
set unbuffered 0
set outside_band 0
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set clock 0
  foreach pattern $clock_ports($level) {
    if {[string match $pattern $name]} {
      set clock 1
    }
  }
  if {$clock} {
    continue
  }
  set iterms {}
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend iterms $iterm
    }
  }
  set inst [[lindex $iterms 0] getInst]
  if {[llength $iterms] == 1 && [string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[llength $iterms] != 1 || !([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
    incr unbuffered
    if {$unbuffered <= 5} {
      miss "port $name has no buffer of its own"
    }
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  if {$level eq "mbf_top" && [$pin_box yMax] == [$die yMax] && [[$inst getBBox] yMin] < $band_bottom} {
    incr outside_band
    if {$outside_band <= 5} {
      miss "buffer [$inst getName] of north port $name lies below the port band"
    }
  }
}
if {$unbuffered > 5} {
  miss "$unbuffered ports in all have no buffer of their own"
}
if {$outside_band > 5} {
  miss "$outside_band north port buffers in all lie below the port band"
}

# SCAN
set flops 0
set plain {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [string match sg13g2_*df* [$master getName]]} {
    incr flops
    if {[$master getName] ni $scan_flops} {
      lappend plain [$inst getName]
    }
  }
}
if {[llength $plain] > 0} {
  miss "[llength $plain] of $flops flops are not scan flops, first [lindex $plain 0]"
}
# Chains are counted once they are stitched.
set chains 0
set dft [[block] getDft]
if {$dft ne "NULL"} {
  set chains [llength [$dft getScanChains]]
}
if {$chains > 0 && $chains != $scan_chain_count} {
  miss "$chains scan chains, planned $scan_chain_count"
}

# Loads of a net, seen through buffers and hold delay cells. Antenna
# diodes are no loads.
proc buffered_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_antenna* $master]} {
      continue
    }
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[buffered_loads $output]
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

# A stitched level traces every chain from scan_in[k] through the flops'
# scan inputs to scan_out[k]. Each scan flop lies on exactly one chain, the
# chains differ by one flop at most, none ends on a synchronizer's first
# stage, and every scan enable is driven from scan_en.
if {[info exists scan_chain_ports]} {
  if {[llength $scan_chain_ports] != $scan_chain_count} {
    miss "[llength $scan_chain_ports] scan chain ports, planned $scan_chain_count chains"
  }
  set on_chain [dict create]
  set lengths {}
  foreach port $scan_chain_ports {
    set net [[[block] findBTerm "scan_in\[$port\]"] getNet]
    set length 0
    set last ""
    while 1 {
      set next {}
      set reached_port 0
      # The last flop may also drive a functional output port, so any one
      # of its port loads may be the chain's scan_out.
      foreach load [buffered_loads $net] {
        if {[string match *dbBTerm* $load]} {
          if {[$load getName] eq "scan_out\[$port\]"} {
            set reached_port 1
          }
        } elseif {[[$load getMTerm] getName] eq "SCD"} {
          lappend next [$load getInst]
        }
      }
      if {[llength $next] == 0} {
        break
      }
      if {[llength $next] > 1} {
        miss "chain $port forks after $length flops"
        break
      }
      set inst [lindex $next 0]
      if {[dict exists $on_chain [$inst getName]]} {
        miss "chain $port meets [$inst getName] twice"
        break
      }
      dict set on_chain [$inst getName] $port
      set last [$inst getName]
      set net [[$inst findITerm Q] getNet]
      incr length
    }
    if {!$reached_port} {
      miss "chain $port ends after $length flops without reaching scan_out\[$port\]"
    }
    if {[string match *first_stage* $last]} {
      miss "chain $port ends on synchronizer stage $last"
    }
    lappend lengths $length
  }
  set lengths [lsort -integer $lengths]
  if {[lindex $lengths end] - [lindex $lengths 0] > 1} {
    miss "chain lengths [join $lengths { and }] are not balanced"
  }
  if {[dict size $on_chain] != $flops} {
    miss "[expr {$flops - [dict size $on_chain]}] of $flops scan flops are on no chain"
  }
  set enable_net [[[block] findBTerm scan_en] getNet]
  set enabled 0
  foreach load [buffered_loads $enable_net] {
    if {![string match *dbBTerm* $load] && [[$load getMTerm] getName] eq "SCE"} {
      incr enabled
    }
  }
  if {$enabled != $flops} {
    miss "scan_en reaches $enabled of $flops scan enables"
  }
  puts "scan chains: [join $lengths { and }] flops"
}

# ROUTING LAYERS
if {$max_routing_layer ne $target_layer($level)} {
  miss "top routing layer is $max_routing_layer, planned $target_layer($level)"
}
foreach net [[block] getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer in $forbidden_layers} {
        miss "supply net [$net getName] has a shape on $layer"
        break
      }
    }
  }
}
foreach bterm [[block] getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] in $forbidden_layers} {
        miss "pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}

# VERDICT
puts [format "check_floorplan %s: utilization %.1f%%, %d macros, %d flops, %d misses" $level [expr {100 * $utilization}] [llength $macros] $flops [llength $misses]]
if {[llength $misses] > 0} {
  exit 1
}
