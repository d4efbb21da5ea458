# Every net of a routed database with the instance that drives it, names
# unescaped, for flow/lib/eco_cones.py.
read_db $::env(DATABASE)
set handle [open $::env(NETS) w]
foreach net [[ord::get_db_block] getNets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      puts $handle "[string map {\\ {}} [$net getName]] [string map {\\ {}} [[$iterm getInst] getName]]"
    }
  }
}
close $handle
