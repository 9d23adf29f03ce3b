# Channel partition sign-off configuration
include = ["signoff/olc_chan.limits.toml", "signoff/olc_chan.ports.toml"]
design = "designs/olc_chan.json"

[files]
synth = "build/olc_chan/1_synth.v"
odb = "build/olc_chan/6_final.odb"
gds = "build/olc_chan/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/olc_chan.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/olc_chan.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# The top's history memories stand in the bench around the partition.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
