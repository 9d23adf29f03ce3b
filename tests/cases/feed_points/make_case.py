# Feed point test databases: a 200 x 100 um die with 4 um TopMetal2 straps
# across it, VSS at y = 10, 50 and 90 um and VDD at y = 30 and 70 um. The
# VDD straps are drawn in two pieces each, overlapping and abutting, and
# must read as one. Each bad case moves, shortens or removes straps.

import argparse
import os

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--change", choices=["none", "moved", "short", "cut", "no_vss"], default="none")
options = parser.parse_args()

db = odb.dbDatabase.create()
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
odb.read_lef(db, os.path.join(lef_dir, "sg13g2_tech.lef"))
tech = db.getTech()
chip = odb.dbChip.create(db, tech)
block = odb.dbBlock.create(chip, "feed_case")
dbu = block.getDbUnitsPerMicron()
block.setDieArea(odb.Rect(0, 0, 200 * dbu, 100 * dbu))
top_metal = tech.findLayer("TopMetal2")


def um(value):
    return int(round(value * dbu))


def supply(name, kind):
    net = odb.dbNet.create(block, name)
    net.setSpecial()
    net.setSigType(kind)
    return odb.dbSWire.create(net, "ROUTED")


def strap(swire, centre, start, end):
    odb.dbSBox.create(swire, top_metal, um(start), um(centre - 2), um(end), um(centre + 2), "STRIPE")


# ground straps, whole
ground = supply("VSS", "GROUND")
if options.change != "no_vss":
    strap(ground, 10, 0, 200)
    if options.change == "cut":
        strap(ground, 50, 20, 180)
    else:
        strap(ground, 50, 0, 200)
    strap(ground, 90, 0, 200)

# power straps, in pieces
power = supply("VDD", "POWER")
strap(power, 30, 0, 120)
strap(power, 30, 110, 200)
upper = 72 if options.change == "moved" else 70
strap(power, upper, 0, 100)
strap(power, upper, 100, 150 if options.change == "short" else 200)

os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
odb.write_db(db, options.out)
