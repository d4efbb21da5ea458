# The top's DRC runs for over an hour and a half on seven threads (the
# second pass's front-end tables alone took 3,330 s), longer than the
# default time-out.
patience = 4
related_clocks = [["core_clk", "ctl_clk"]]

# The kit's extra rules run on one core each: on the second pass's top GDS
# one of them had not ended after 13,736 s. A release leaves them out
# above 10,000 cells, and so does every run of the top; the partition's
# own runs check them on its GDS, and the top's own wiring and cells go
# unchecked by them (README, Sign-off).
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "mbf_partition"
lef = "build/mbf_partition/mbf_partition.lef"
gds = "build/mbf_partition/final.gds"
lib = { slow = "build/mbf_partition/mbf_partition_slow.lib", typical = "build/mbf_partition/mbf_partition_typ.lib", fast = "build/mbf_partition/mbf_partition_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/mbf_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/mbf_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# The top's chains pass between clock trees through lockup latches
# (scripts/scan_stitch.tcl), one at each change of tree.
[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "scan lockup latches between clock trees in chains 8 and 9"

# AXI4-Lite: the registers are 32-bit words, so the byte offset of each
# address is not read, and BRESP is OKAY or SLVERR, whose low bit is 0
# (doc/interface.rst).
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "word-aligned AXI4-Lite registers ignore the byte offset"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]"]
reason = "the slave answers OKAY or SLVERR only, whose low bit is 0"

# Each raw reset is released through a two-stage synchronizer of its own
# domain; in shift both resets are held high.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clock_root.u_core_reset_sync.first_stage", "u_clock_root.u_core_reset_sync.second_stage"]
modes = ["func"]
reason = "core reset released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["ctl_rst_n"]
to = ["u_clock_root.u_ctl_reset_sync.first_stage", "u_clock_root.u_ctl_reset_sync.second_stage"]
modes = ["func"]
reason = "control reset released through its synchronizer"

# Port budgets that the locked limits leave to the implementation
[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "adc_sample*"
modes = ["shift"]
input_ns = [1.0, 3.4]

[[timing.port]]
name = "line_trigger"
modes = ["shift"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = "status_*"
modes = ["shift"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "coded_*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
