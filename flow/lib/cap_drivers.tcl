# DRIVERS AT THE CAPACITANCE LIMIT
# repair_design leaves a long net at its driver's capacitance limit when
# it cannot rebuffer it on extracted parasitics: at the top, an inverter
# into a fixed register, a hold delay cell and a clock delay cell stayed
# at their 300 fF limit through both ECO rounds ("Nets repaired 3" with no
# cell changed), and sign-off read up to 304.3 fF. Each pin that
# report_check_types lists over its limit is taken once: its driver
# becomes the next drive strength of its family, or, where there is none
# (delay cells, macros), gets a buffer behind it. A pin under the limit
# but within the repair's margin is not found here. Returns the cells
# changed or added.
proc capacitance_violators {file} {
  return [limit_violators $file -max_capacitance [sta::max_capacitance_violation_count]]
}

proc limit_violators {file check count} {
  tee -quiet -file $file [list report_check_types $check -violators]
  set handle [open $file]
  set text [read $handle]
  close $handle
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+)\s+\(VIOLATED\)} $line -> pin limit cap slack]} {
      lappend pins [list $pin $limit $cap]
    } elseif {[regexp {VIOLATED} $line]} {
      error "capacitance drivers: unparsed line: $line"
    }
  }
  if {[llength $pins] != $count} {
    error "capacitance drivers: [llength $pins] pins read for $check, $count counted"
  }
  return $pins
}

proc find_instance {name} {
  # The report prints names without the database's escapes.
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[block] findInst [string map {\[ \\\[ \] \\\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "capacitance drivers: no instance $name"
  }
  return $inst
}

# A pin over its slew limit is mended at the driver of its net: each
# violator is taken to that driver's output pin, once.
proc slew_violators {file} {
  set drivers {}
  foreach violator [limit_violators $file -max_slew [sta::max_slew_violation_count]] {
    lassign $violator pin_name limit slew
    set inst [find_instance [file dirname $pin_name]]
    set net [[$inst findITerm [file tail $pin_name]] getNet]
    if {$net eq "NULL"} {
      error "capacitance drivers: $pin_name has no net"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {$driver eq ""} {
      continue
    }
    set driver [string map {\\ {}} $driver]
    if {![dict exists $drivers $driver]} {
      dict set drivers $driver [list $driver $limit $slew]
    }
  }
  return [dict values $drivers]
}

proc repair_capacitance_drivers {scratch} {
  set changed {}
  set done {}
  foreach violator [concat [capacitance_violators $scratch] [slew_violators $scratch]] {
    lassign $violator pin_name limit cap
    if {$pin_name in $done} {
      continue
    }
    lappend done $pin_name
    set inst_name [file dirname $pin_name]
    set inst [find_instance $inst_name]
    set master [[$inst getMaster] getName]
    set bigger ""
    if {[regexp {^(.*)_(\d+)$} $master -> family drive]} {
      foreach size {2 3 4 8 16} {
        set candidate_name ${family}_$size
        if {$size > $drive && $candidate_name ni $::dont_use_cells} {
          set candidate [[ord::get_db] findMaster $candidate_name]
          if {$candidate ne "NULL"} {
            set bigger $candidate
            break
          }
        }
      }
    }
    if {$bigger ne ""} {
      $inst swapMaster $bigger
      puts [format "capacitance drivers: %s %.3f against %.3f, %s to %s" $pin_name $cap $limit $master [$bigger getName]]
      lappend changed $inst_name
    } else {
      set iterm [$inst findITerm [file tail $pin_name]]
      set net [$iterm getNet]
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [$inst getLocation] x y
      }
      set buffer_name [string map {/ _ . _ \[ _ \] _} $pin_name]_cap
      insert_buffer -net [$net getName] -buffer_cell $::capacitance_buffer -buffer_name $buffer_name \
        -net_name ${buffer_name}_net -location [list [microns $x] [microns $y]]
      puts [format "capacitance drivers: %s %.3f against %.3f, %s behind it" $pin_name $cap $limit $::capacitance_buffer]
      lappend changed $buffer_name
    }
  }
  return $changed
}
