include = "signoff/mbf_partition.limits.toml"
design = "designs/mbf_partition.json"

[files]
synth = "build/mbf_partition/synth.v"
odb = "build/mbf_partition/final.odb"
gds = "build/mbf_partition/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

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
