# Supply grid trace test databases: a TopMetal2 strap with the supply pin,
# a TopMetal1 strap across it and a Metal1 rail, joined by vias, and one
# memory on the supply. Each bad case leaves one link out.

import argparse
import os

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--drop", choices=["none", "top_via", "rail_via", "pin", "macro_pin_via", "cell_rail", "split"],
                    default="none")
options = parser.parse_args()

db = odb.dbDatabase.create()
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
odb.read_lef(db, os.path.join(lef_dir, "sg13g2_tech.lef"))
odb.read_lef(db, os.path.join(lef_dir, "sg13g2_stdcell.lef"))
tech = db.getTech()
chip = odb.dbChip.create(db, tech)
block = odb.dbBlock.create(chip, "grid_case")
dbu = block.getDbUnitsPerMicron()
block.setDieArea(odb.Rect(0, 0, 200 * dbu, 200 * dbu))


def um(value):
    return int(round(value * dbu))


def layer(name):
    return tech.findLayer(name)


def via_between(bottom, top):
    """One of the kit's vias from one routing layer to the next."""
    for via in tech.getVias():
        if via.getBottomLayer().getName() == bottom and via.getTopLayer().getName() == top:
            return via
    raise SystemExit(f"no via from {bottom} to {top}")


net = odb.dbNet.create(block, "VSS")
net.setSpecial()
net.setSigType("GROUND")
swire = odb.dbSWire.create(net, "ROUTED")

# the supply pin on a TopMetal2 strap, a TopMetal1 strap across it
odb.dbSBox.create(swire, layer("TopMetal2"), 0, um(100), um(200), um(104), "STRIPE")
if options.drop != "pin":
    bterm = odb.dbBTerm.create(net, "VSS")
    bterm.setSigType("GROUND")
    bpin = odb.dbBPin.create(bterm)
    odb.dbBox.create(bpin, layer("TopMetal2"), 0, um(100), um(2), um(104))
    bpin.setPlacementStatus("FIRM")
odb.dbSBox.create(swire, layer("TopMetal1"), um(50), 0, um(53), um(200), "STRIPE")
if options.drop != "top_via":
    odb.dbSBox.create(swire, via_between("TopMetal1", "TopMetal2"), um(51.5), um(102), "STRIPE")

# a Metal1 rail, joined to the TopMetal1 strap by a stack of vias
odb.dbSBox.create(swire, layer("Metal1"), 0, um(20), um(200), um(20.44), "FOLLOWPIN")
stack = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
for index, (bottom, top) in enumerate(zip(stack, stack[1:])):
    if options.drop == "rail_via" and index == 2:
        continue
    odb.dbSBox.create(swire, via_between(bottom, top), um(51.5), um(20.22), "STRIPE")

# a memory whose ground pin a Metal5 strap joins to the TopMetal1 strap
lib = odb.dbLib.create(db, "case_macros", tech, "/")
master = odb.dbMaster.create(lib, "case_memory")
master.setWidth(um(40))
master.setHeight(um(40))
master.setType("BLOCK")
mterm = odb.dbMTerm.create(master, "VSS!", "INOUT", "GROUND")
mpin = odb.dbMPin.create(mterm)
odb.dbBox.create(mpin, layer("Metal4"), um(10), 0, um(12), um(40))
master.setFrozen()
memory = odb.dbInst.create(block, master, "u_memory")
memory.setLocation(um(100), um(140))
memory.setPlacementStatus("FIRM")
memory.findITerm("VSS!").connect(net)
odb.dbSBox.create(swire, layer("Metal5"), um(50), um(158), um(115), um(160), "STRIPE")
odb.dbSBox.create(swire, via_between("Metal5", "TopMetal1"), um(51.5), um(159), "STRIPE")
if options.drop != "macro_pin_via":
    odb.dbSBox.create(swire, via_between("Metal4", "Metal5"), um(111), um(159), "STRIPE")

# a cell on the rail, or half a row off it
cell = odb.dbInst.create(block, db.findMaster("sg13g2_buf_1"), "u_cell")
cell.setLocation(um(80), um(20.22 + (1.89 if options.drop == "cell_rail" else 0)))
cell.setPlacementStatus("PLACED")
cell.findITerm("VSS").connect(net)

os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
# a second TopMetal2 strap with a pin of its own at both edges, and a Metal1
# rail under it that no via joins to anything: joined only at the package
if options.drop == "split":
    odb.dbSBox.create(swire, layer("TopMetal2"), 0, um(180), um(200), um(184), "STRIPE")
    bpin = odb.dbBPin.create(block.findBTerm("VSS"))
    odb.dbBox.create(bpin, layer("TopMetal2"), 0, um(180), um(2), um(184))
    bpin.setPlacementStatus("FIRM")

odb.write_db(db, options.out)
