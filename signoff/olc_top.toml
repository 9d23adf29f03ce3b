# Top-level sign-off configuration
include = ["signoff/olc_top.limits.toml", "signoff/olc_top.crossings.toml", "signoff/olc_top.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/olc_top/1_synth.v"
odb = "build/olc_top/6_final.odb"
gds = "build/olc_top/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "build/cells/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lef = "build/cells/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"

[[macro]]
name = "olc_chan"
lef = "build/olc_chan/olc_chan.lef"
gds = "build/olc_chan/6_final.gds"
lib = { slow = "build/olc_chan/olc_chan_slow.lib", typical = "build/olc_chan/olc_chan_typ.lib", fast = "build/olc_chan/olc_chan_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/olc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/olc_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Outline frozen at RTL freeze, 2:1, from the routed cell areas of run route-2
[[goal]]
figure = "die_width_um"
min = 4075.515
max = 4075.525

[[goal]]
figure = "die_height_um"
min = 2037.755
max = 2037.765

# The extra rule decks are left out, as a release of over 10,000 cells leaves
# them out. They took half an hour of the top's sign-off and ran clean on the
# route-4 layout (862 rules).
# The chip carries one instance of the block, so the kit's density rules hold
# for it, on the filled GDS.
[decks]
extra_rules = false
density = true

# Release 1.1 changes the top's tree, scan order and repair only: its ports,
# pins, pin order and outline stay as in release 1.0. The start layout is
# written from release 1.0's floorplan database by `make start-layout`.
[frozen]
start = "signoff/olc_top.start.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.1 keeps release 1.0's ports, pins, pin order and outline"
