include = "signoff/mbf_partition.limits.toml"
design = "designs/mbf_partition.json"
# adc_clk is core_clk divided by five in the top, one edge ahead of each capture edge.
related_clocks = [["core_clk", "adc_clk"]]

[files]
synth = "build/mbf_partition/synth.v"
odb = "build/mbf_partition/final.odb"
gds = "build/mbf_partition/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The beam table is not in the partition. Its entry serves the top-level
# bench, in which the partition is tested where it stands.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/mbf_partition.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/mbf_partition.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# The scan-enable bench repeats the main bench's scan_en lines without its
# shift probe, and counts for mutants and coverage only.
[[extra_bench]]
top = "mbf_scan_enable_tb"
files = ["rtl/common/mbf_sync.sv", "rtl/common/mbf_clock_gate.sv", "rtl/common/mbf_clock_mux.sv", "rtl/common/mbf_beam_table_ram.sv", "rtl/top/mbf_clock_root.sv", "rtl/top/mbf_sequencer.sv", "rtl/top/mbf_table_port.sv", "rtl/top/mbf_beam_engine.sv", "rtl/top/mbf_code_generator.sv", "rtl/top/mbf_channel_combiner.sv", "rtl/top/mbf_registers.sv", "rtl/top/mbf_axi_slave.sv", "rtl/top/mbf_top.sv", "tb/mbf_scan_enable_tb.sv"]
inc = ["tb"]
plusargs = ["+test=table_scan", "+test=history_scan"]

# Partition port budgets, derived in the constraints note
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "adc_sample*"
modes = ["func"]
input_ns = [1.0, 3.8]
against = "pin"

[[timing.port]]
name = "adc_sample*"
modes = ["shift"]
input_ns = [1.0, 3.8]

[[timing.port]]
name = "load_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "seq_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "sample_strobe"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "sum_*"
modes = ["func", "shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 4.0]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage", "u_reset_sync.second_stage"]
modes = ["func"]
reason = "the top's core reset, released again by the partition's own synchronizer"
