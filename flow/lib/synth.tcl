yosys -import

set level $::env(LEVEL)
set out build/$level
source flow/lib/kit.tcl

# KIT CELLS AND MACROS
read_liberty -lib $cell_lib(slow)
# SRAMs inside a black box are read only to elaborate its RTL.
set blackbox_macro_masters {}
source flow/$level/setup.tcl
foreach master [concat $macro_masters $blackbox_macro_masters] {
  read_liberty -lib [sram_lib $master slow]
}

# RTL
# The top reads the partition's list too, for the ports of the black box.
# A file named in both lists is read once.
set slang_args {}
foreach list_file $::env(FILES) {
  set handle [open $list_file]
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "//*" $line] && $line ni $slang_args} {
      lappend slang_args {*}$line
    }
  }
  close $handle
}
lappend slang_args --top $design
foreach module $blackbox_modules {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args
hierarchy -check -top $design

# The wrappers instantiate kit cells for clock gating, muxing and the
# feed-through. They must reach the netlist as written.
setattr -set keep 1 t:sg13g2_*
setattr -set keep 1 t:RM_IHPSG13_*

# GENERIC SYNTHESIS
synth -top $design -flatten -run :coarse
yosys proc
flatten
opt_clean

# KEPT REGISTERS
# The RTL marks duplicated registers (regional gate enables, per-lane
# copies) with a keep attribute on the variable. A keep on the wire alone
# does not stop opt_merge from merging the flops behind it, nor wreduce from
# folding the equal bits of one multi-bit flop. The flops that drive such
# wires, or the wires joined to them across a flattened port, are split
# into single bits and each bit is kept. opt_clean first turns the port
# buffers of flatten into plain aliases, which %a follows.
select -set keep_nets w:* a:keep %i %a
simplemap @keep_nets %ci1 {t:$*dff*} %i
setattr -set keep 1 @keep_nets %ci1 w:* %d
tee -q -o $out/reports/synth_kept_nets.txt select -list @keep_nets

synth -top $design -flatten -run coarse:fine
tee -q -o $out/kept_cells.txt select -list t:sg13g2_*
synth -top $design -run fine:check
chformal -remove
opt -purge

# FLOPS
# Register names survive into the netlist for equivalence checking.
splitnets
yosys rename -wire t:*DFF*
set dff_dont_use {}
foreach cell [concat $dont_use_cells {sg13g2_dfrbp_1 sg13g2_dfrbpq_2} $scan_flops] {
  lappend dff_dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib(slow) {*}$dff_dont_use
opt

# LOGIC
# The flow's area script is used, since it maps for delay and gives faster
# logic on this kit than its speed script.
set constraint_file $out/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 0.006"
close $handle
set abc_dont_use {}
foreach cell $dont_use_cells {
  lappend abc_dont_use -dont_use $cell
}
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $cell_lib(slow) {*}$abc_dont_use \
  -constr $constraint_file -D [expr {int($clock_period_ns * 1000)}]

# NETLIST
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# A black box keeps its parameters on the instance, which the netlist
# reader of OpenROAD refuses. The block is built with its defaults, so they
# are dropped.
set handle [open $out/synth.v]
set netlist [read $handle]
close $handle
foreach module $blackbox_modules {
  regsub -all "$module #\\((\\s*\\.\\w+\\(\[^()\]*\\),?)*\\s*\\)" $netlist $module netlist
}
set handle [open $out/synth.v w]
puts -nonewline $handle $netlist
close $handle

# REPORTS
tee -q -o $out/reports/synth_stat.txt stat -liberty $cell_lib(slow)
tee -q -o $out/reports/synth_stat_unbuffered.txt stat -liberty $cell_lib(slow) t:* t:sg13g2_buf_* %d
