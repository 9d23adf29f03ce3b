# Spare check test databases

import argparse
import os

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--level", default="olc_chan")
parser.add_argument("--far-register", action="store_true", help="a register between the groups, out of reach")
parser.add_argument("--extra-area", type=float, default=0.0, help="um2 of other cells, which lower the share")
parser.add_argument("--drop", default="", help="a kind that group 2 lacks")
parser.add_argument("--scan-spare", action="store_true", help="stitch a spare flop into the chain")
parser.add_argument("--clock-spare", action="store_true", help="clock a spare flop from the tree")
options = parser.parse_args()

# read the kit's technology and cells
db = odb.dbDatabase.create()
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
odb.read_lef(db, os.path.join(lef_dir, "sg13g2_tech.lef"))
odb.read_lef(db, os.path.join(lef_dir, "sg13g2_stdcell.lef"))
chip = odb.dbChip.create(db, db.getTech())
block = odb.dbBlock.create(chip, options.level)
dbu = block.getDbUnitsPerMicron()
block.setDieArea(odb.Rect(0, 0, 600 * dbu, 600 * dbu))


def um(value):
    return int(round(value * dbu))


def add(master_name, name, x, y, status="PLACED"):
    inst = odb.dbInst.create(block, db.findMaster(master_name), name)
    inst.setLocation(um(x), um(y))
    inst.setPlacementStatus(status)
    return inst


def net(name):
    return odb.dbNet.create(block, name)


# a clock buffer and a scan chain of registers around four group sites
clock = net("clk_leaf")
clock.setSigType("CLOCK")
buffer = add("sg13g2_buf_8", "clock_buffer", 300, 560)
buffer.findITerm("X").connect(clock)
scan_in = net("scan_in")
odb.dbBTerm.create(scan_in, "scan_in").setIoType("INPUT")
sites = [(150, 150), (450, 150), (150, 450), (450, 450)]
previous = scan_in
count = 0
for site_x, site_y in sites:
    for row in range(10):
        for column in range(20):
            register = add("sg13g2_sdfrbpq_1", f"u_reg_{count}", site_x - 90 + 9 * column, site_y - 90 + 18 * row)
            register.findITerm("CLK").connect(clock)
            register.findITerm("SCD").connect(previous)
            previous = net(f"u_reg_{count}_q")
            register.findITerm("Q").connect(previous)
            count += 1
for number, kind in enumerate(["and2_1", "nand2b_1", "xor2_1", "nor2_1"] * 20):
    add(f"sg13g2_{kind}", f"u_gate_{number}", 20 + 5 * number, 580)
if options.far_register:
    register = add("sg13g2_sdfrbpq_1", "u_far_register", 300, 300)
    register.findITerm("CLK").connect(clock)
extra = db.findMaster("sg13g2_buf_16")
for number in range(int(options.extra_area / (extra.getWidth() * extra.getHeight() / dbu / dbu))):
    add("sg13g2_buf_16", f"u_extra_{number}", 10 + (number % 50) * 11, 10 + (number // 50) * 4)

# one spare group at each site, tied as the flow ties them
contents = ["sdfrbpq_1", "sdfrbpq_1", "and2_1", "nand2b_1", "xor2_1", "nor2_1", "inv_1", "inv_1", "mux2_1", "buf_1"]
for group, (site_x, site_y) in enumerate(sites):
    low = net(f"spare_{group}_lo_0")
    high = net(f"spare_{group}_hi_0")
    add("sg13g2_tielo", f"spare_{group}_tie_lo_0", site_x, site_y, "FIRM").findITerm("L_LO").connect(low)
    add("sg13g2_tiehi", f"spare_{group}_tie_hi_0", site_x + 2, site_y, "FIRM").findITerm("L_HI").connect(high)
    counts = {}
    x = site_x + 4
    for cell in contents:
        kind = cell.rsplit("_", 1)[0]
        if group == 2 and kind == options.drop:
            continue
        index = counts.get(kind, 0)
        counts[kind] = index + 1
        inst = add(f"sg13g2_{cell}", f"spare_{group}_{kind}_{index}", x, site_y, "FIRM")
        x += inst.getMaster().getWidth() / dbu
        for iterm in inst.getITerms():
            if iterm.isInputSignal():
                iterm.connect(high if iterm.getMTerm().getName() == "RESET_B" else low)

if options.scan_spare:
    spare = block.findInst("spare_1_sdfrbpq_0")
    spare.findITerm("SCD").disconnect()
    spare.findITerm("SCD").connect(block.findNet("u_reg_5_q"))
if options.clock_spare:
    spare = block.findInst("spare_3_sdfrbpq_1")
    spare.findITerm("CLK").disconnect()
    spare.findITerm("CLK").connect(clock)

os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
odb.write_db(db, options.out)
print(f"make_case: {count} registers, {len(sites)} spare groups, written to {options.out}")
