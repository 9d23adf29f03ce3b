# Spare group picture

import argparse
import json

import klayout.db as kdb
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--facts", required=True, help="the level's facts from scripts/spare_check.py")
parser.add_argument("--layers", required=True, help="the kit's layer properties")
parser.add_argument("--reach", type=float, default=250.0)
parser.add_argument("--out", required=True)
parser.add_argument("lefs", nargs="+")
options = parser.parse_args()

# read the DEF with cell and macro outlines from their LEF
load = kdb.LoadLayoutOptions()
config = kdb.LEFDEFReaderConfiguration()
config.lef_files = options.lefs
config.macro_resolution_mode = 1
load.lefdef_config = config
print(f"spare_picture: reading {options.def_file}", flush=True)
view = lay.LayoutView()
view.load_layout(options.def_file, load, True)
view.load_layer_props(options.layers)
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# group outlines and their reach, each on a layer of its own
with open(options.facts) as handle:
    facts = json.load(handle)
groups = {}
for spare in facts["spares"]:
    groups.setdefault(spare["name"].split("_")[1], []).append(spare["box"])
box_layer = layout.layer(kdb.LayerInfo(1000, 0, "spare groups"))
reach_layer = layout.layer(kdb.LayerInfo(1001, 0, "spare reach"))
dbu = layout.dbu
for boxes in groups.values():
    left = min(box[0] for box in boxes)
    bottom = min(box[1] for box in boxes)
    right = max(box[2] for box in boxes)
    upper = max(box[3] for box in boxes)
    # draw the group larger than it is, or it vanishes at this scale
    x = (left + right) / 2
    y = (bottom + upper) / 2
    top.shapes(box_layer).insert(kdb.DBox(x - 12, y - 12, x + 12, y + 12).to_itype(dbu))
    reach = options.reach
    diamond = kdb.DPolygon([kdb.DPoint(x - reach, y), kdb.DPoint(x, y + reach), kdb.DPoint(x + reach, y),
                            kdb.DPoint(x, y - reach)])
    top.shapes(reach_layer).insert(diamond.to_itype(dbu))
for layer, colour, fill in ((box_layer, 0xff0000, True), (reach_layer, 0xff8000, False)):
    properties = lay.LayerProperties()
    properties.source_layer_index = layer
    properties.fill_color = colour
    properties.frame_color = colour
    properties.width = 2
    properties.dither_pattern = 0 if fill else 1
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(options.out, 1600, 1600)
print(f"spare_picture: {len(groups)} groups drawn, wrote {options.out}")
