# Extraction of a routed database into one SPEF a corner, each with the
# corner's capacitance scale, in a session of its own: extraction rewrites
# the database's wires in memory (the detailed router then misread them,
# DRT-1010), so a session that goes on to route must not extract.
#
#   DATABASE=X.odb SPEF_PREFIX=P openroad -exit flow/lib/extract.tcl
#
# writes P_slow.spef and P_fast.spef.
source flow/lib/kit.tcl
read_db $::env(DATABASE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
set applied 1.0
foreach corner {slow fast} {
  set scale [dict get $cap_scale $corner]
  set factor [expr {$scale / $applied}]
  adjust_rc -cc_factor $factor -gndc_factor $factor
  set applied $scale
  write_spef $::env(SPEF_PREFIX)_$corner.spef
}
