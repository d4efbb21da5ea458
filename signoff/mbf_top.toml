include = ["signoff/mbf_top.limits.toml", "signoff/mbf_top_common.toml"]
design = "designs/mbf_top.json"

[files]
synth = "build/mbf_top/synth.v"
odb = "build/mbf_top/final.odb"
gds = "build/mbf_top/final.gds"

[[extra_bench]]
top = "mbf_scan_enable_tb"
files = ["tb/mbf_scan_enable_tb.sv"]
inc = ["tb"]
plusargs = ["+test=table_scan", "+test=history_scan"]
