# Strict antenna deck test reports

import argparse
import os

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

# categories in the deck's order, with its descriptions
CATEGORIES = [
    ("Ant.a", "7.1 Ant.a: Max. ratio of GatPoly over field oxide area to connected Gate area: 200.0"),
    ("Ant.c", "7.1 Ant.c: Max. ratio of Cont area to connected Gate area: 20.0"),
]
for metal in METALS:
    CATEGORIES.append((f"Ant.b_{metal}", f"7.1 Ant.b_{metal}: Max. ratio of cumulative {metal} area to connected "
                       "Gate area (without protection diode) = 200.0."))
    CATEGORIES.append((f"Ant.e_{metal}", f"7.1 Ant.e_{metal}: Max. ratio of cumulative {metal} area to connected "
                       "Gate area (with protection diode) = 20000.0."))
for via in VIAS:
    CATEGORIES.append((f"Ant.d_{via}", f"7.1 Ant.d_{via}: Max. ratio of cumulative {via} area to connected "
                       "Gate area (without protection diode) = 20.0."))
    CATEGORIES.append((f"Ant.f_{via}", f"7.1 Ant.f_{via}: Max. ratio of cumulative {via} area to connected "
                       "Gate area (with protection diode) = 500.0."))
CATEGORIES += [
    ("Ant.g", "7.1 Ant.g: Minimum Size of protection diode (um2): 0.16"),
    ("Ant.h", "7.1. Ant.h: dantenna in NWell not allowed."),
    ("Ant.i", "7.1. Ant.i: dpantenna in PWell not allowed."),
]

GATE = "polygon: (0.435,0;0.435,0.5;0.565,0.5;0.565,0)"
NEAR_LIMIT = [GATE, "[#m1_ratio] float: 1.84615384615", "[#m2_ratio] float: 204.307692308",
              "[#sum_m1_m2] float: 206.153846154", "[#has_diode] float: 0"]

CASES = {
    # a run cut short before the deck's last rules
    "unfinished": ([name for name, _ in CATEGORIES if name not in ("Ant.g", "Ant.h", "Ant.i")],
                   [("Ant.b_Metal2", NEAR_LIMIT)]),
    # a diode under the minimum size, a rule without a ratio
    "diode_size": ([name for name, _ in CATEGORIES],
                   [("Ant.g", ["polygon: (10,10;10,10.2;10.2,10.2;10.2,10)"])]),
}

parser = argparse.ArgumentParser()
parser.add_argument("case", choices=sorted(CASES))
parser.add_argument("out")
options = parser.parse_args()
names, items = CASES[options.case]
descriptions = dict(CATEGORIES)

# write the report as the deck's report database does
lines = ['<?xml version="1.0" encoding="utf-8"?>', "<report-database>",
         " <description>DRC Run Report at</description>", " <top-cell>olc_chan</top-cell>", " <categories>"]
for name in names:
    lines += ["  <category>", f"   <name>{name}</name>", f"   <description>{descriptions[name]}</description>",
              "   <categories>", "   </categories>", "  </category>"]
lines += [" </categories>", " <cells>", "  <cell>", "   <name>olc_chan</name>", "  </cell>", " </cells>", " <items>"]
for category, values in items:
    lines += ["  <item>", f"   <category>'{category}'</category>", "   <cell>olc_chan</cell>", "   <values>"]
    lines += [f"    <value>{value}</value>" for value in values]
    lines += ["   </values>", "  </item>"]
lines += [" </items>", "</report-database>"]

os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
with open(options.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"wrote {options.out} ({options.case})")
