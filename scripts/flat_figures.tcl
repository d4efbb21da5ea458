# Reads the clock figures that scripts/flat_timing.tcl wrote for one corner
# into a dict of figure -> {value verdict}. A missing file or line is an error.
proc flat_clock_figures {corner} {
  set folder [expr {[info exists ::env(FLAT_TIMING)] ? $::env(FLAT_TIMING) : "build/flat_timing"}]
  set file $folder/skew_$corner.txt
  if {![file exists $file]} {
    error "$file not found (run scripts/flat_timing.tcl first)"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set figures {}
  foreach figure {"insertion delay" "skew within a partition" "skew across the block"} {
    if {![regexp -line "^$figure +(\\S+) ns <= \\S+ +(PASS|MISS)\$" $text -> value verdict]} {
      error "no line for $figure in $file"
    }
    dict set figures $figure [list $value $verdict]
  }
  return $figures
}
