# Layout target test databases

import argparse
import os

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=["olc_chan", "olc_top"], required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--utilization", type=float, default=0.52)
parser.add_argument("--hold-share", type=float, default=0.02, help="of the cells without fill")
parser.add_argument("--fill", type=float, default=20000.0, help="um2 of fill cells")
parser.add_argument("--partitions", type=int, default=4)
parser.add_argument("--channel", type=float, default=20.0)
parser.add_argument("--wide-channel", type=float, default=0.0, help="added to the channel before u_chan2")
parser.add_argument("--strip-gap", type=float, default=12.68)
options = parser.parse_args()

# read the kit's technology and cells
db = odb.dbDatabase.create()
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
odb.read_lef(db, os.path.join(lef_dir, "sg13g2_tech.lef"))
cells = odb.read_lef(db, os.path.join(lef_dir, "sg13g2_stdcell.lef"))
tech = db.getTech()
site = cells.findSite("CoreSite")
chip = odb.dbChip.create(db, tech)
block = odb.dbBlock.create(chip, options.level)
dbu = block.getDbUnitsPerMicron()
macros = odb.dbLib.create(db, "case_macros", tech, "/")


def um(value):
    return int(round(value * dbu))


def macro(name, width, height):
    master = odb.dbMaster.create(macros, name)
    master.setWidth(um(width))
    master.setHeight(um(height))
    master.setType("BLOCK")
    master.setFrozen()
    return master


def place(master, name, x, y, status="PLACED"):
    inst = odb.dbInst.create(block, master, name)
    inst.setLocation(um(x), um(y))
    inst.setPlacementStatus(status)
    return inst


def area(master_name):
    master = db.findMaster(master_name)
    return master.getWidth() * master.getHeight() / dbu / dbu


# add logic, hold buffers, antenna cells and fill in a corner of the core
def add_cells(logic_area, x, y):
    hold_count = round(options.hold_share * logic_area / area("sg13g2_buf_1"))
    flop_count = round((logic_area - hold_count * area("sg13g2_buf_1") - 10 * area("sg13g2_antennanp"))
                       / area("sg13g2_dfrbpq_1"))
    for index in range(flop_count):
        place(db.findMaster("sg13g2_dfrbpq_1"), f"_{index}_", x, y)
    for index in range(hold_count):
        place(db.findMaster("sg13g2_buf_1"), f"hold{index + 1}", x, y)
    for index in range(10):
        place(db.findMaster("sg13g2_antennanp"), f"ANTENNA_{index}", x, y)
    for index in range(round(options.fill / area("sg13g2_fill_8"))):
        place(db.findMaster("sg13g2_fill_8"), f"FILLER_{index}", x, y)
    print(f"{options.level}: {flop_count} flops, {hold_count} hold buffers")


if options.level == "olc_chan":
    # partition: a 300 um square core with two memories
    block.setDieArea(odb.Rect(0, 0, um(310), um(310)))
    block.setCoreArea(odb.Rect(um(5), um(5), um(305), um(305)))
    memory = macro("RM_CASE_256x64", 100, 60)
    place(memory, "u_memory_a", 100, 200, "FIRM")
    place(memory, "u_memory_b", 100, 5, "FIRM")
    add_cells(options.utilization * 300 * 300 - 2 * 100 * 60, 5, 5)
else:
    # top: partitions in a row, the strip's rows and history memories above
    partition = macro("olc_chan", 200, 300)
    x = 10.0
    for index in range(options.partitions):
        place(partition, f"u_chan{index}", x, 10, "FIRM")
        x += 200 + options.channel + (options.wide_channel if index == 1 else 0.0)
    width = x - options.channel + 10
    block.setDieArea(odb.Rect(0, 0, um(width), um(500)))
    block.setCoreArea(odb.Rect(um(10), um(10), um(width - 10), um(490)))
    row_bottom = 310 + options.strip_gap
    site_count = int((width - 20) * dbu / site.getWidth())
    for index in range(20):
        odb.dbRow.create(block, f"ROW_{index}", site, um(10), um(row_bottom) + index * site.getHeight(),
                         "R0" if index % 2 == 0 else "MX", "HORIZONTAL", site_count, site.getWidth())
    history = macro("RM_CASE_512x32", 150, 80)
    for index in range(options.partitions):
        place(history, f"u_history{index}", 40 + index * 220, 400, "FIRM")
    add_cells(20000, 10, row_bottom)

os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
odb.write_db(db, options.out)
print(f"wrote {options.out}")
