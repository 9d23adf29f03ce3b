# Channel partition sign-off configuration
include = ["signoff/olc_chan.limits.toml", "signoff/olc_chan.ports.toml", "signoff/olc_chan.crossings.toml"]
design = "designs/olc_chan.json"

[files]
synth = "build/olc_chan/1_synth.v"
odb = "build/olc_chan/6_final.odb"
gds = "build/olc_chan/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "build/cells/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"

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
lef = "build/cells/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"

# The cell audit must fail on a netlist that holds a removed cell.
[[fault]]
name = "audit_planted_cell"
build = "sed -i 's/^endmodule$/  sg13g2_a21oi_1 planted_cell ();\\nendmodule/' build/olc_chan/1_synth.v"
command = "python3 scripts/audit.py build/olc_chan/1_synth.v"
says = "sg13g2_a21oi_1, which is not approved"
needs = ["build/olc_chan/1_synth.v"]

# Outline frozen at RTL freeze, from the routed cell areas of run route-2
[[goal]]
figure = "die_width_um"
min = 998.875
max = 998.885

[[goal]]
figure = "die_height_um"
min = 1493.095
max = 1493.105

# The GDS is the filled one. The kit's density rules are left out here: the
# partition is placed four times inside the top, whose sign-off runs them on
# the whole block, and alone it misses the global Activ and TopMetal2 figures
# by design (TopMetal2 is the top's, over the partition).
[decks]
density = false
