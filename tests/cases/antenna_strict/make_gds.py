# Strict antenna deck test layouts

import argparse
import os

import klayout.db as kdb

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

# One transistor whose gate (0.13 x 0.5 um, 0.065 um2) is joined through a
# poly pad to Metal1 and Metal2. Rectangles are in um: layer, x1, y1, x2, y2.
GATE = [
    (ACTIV, 0.0, 0.0, 1.0, 0.5),
    (GATPOLY, 0.435, -0.3, 0.565, 0.9),
    (GATPOLY, 0.3, 0.9, 0.7, 1.3),
    (CONT, 0.42, 1.02, 0.58, 1.18),
    (METAL1, 0.3, 0.95, 0.7, 1.25),
    (VIA1, 0.405, 1.005, 0.595, 1.195),
]


def metal2_line(length):
    """A 0.2 um Metal2 line from the gate's pad: 3.08 of ratio per um."""
    return [(METAL2, 0.3, 1.0, 0.7 + length, 1.2)]


# A 1 um2 n+ diffusion diode at x, joined to a Metal2 island above it
def diode(x):
    return [
        (ACTIV, x, 2.0, x + 1.0, 3.0),
        (CONT, x + 0.42, 2.42, x + 0.58, 2.58),
        (METAL1, x + 0.3, 2.3, x + 0.7, 2.7),
        (VIA1, x + 0.405, 2.405, x + 0.595, 2.595),
        (METAL2, x + 0.3, 2.3, x + 0.7, 2.7),
    ]


CASES = {
    # 10 um of Metal2: a ratio near 33
    "clean": GATE + metal2_line(10),
    # 100 um of Metal2: a ratio near 310
    "long_wire": GATE + metal2_line(100),
    # 66 um of Metal2: a ratio near 206, over 200 but within 220
    "near_limit": GATE + metal2_line(66),
    # 100 um of Metal2 with a diode joined on Metal2 at its far end
    "diode_on_metal2": GATE + metal2_line(100) + diode(99.7) + [(METAL2, 100.0, 1.0, 100.5, 2.7)],
    # the same diode joined only through Metal3, which the kit's own deck passes
    "diode_on_metal3": GATE + metal2_line(100) + diode(99.7) + [
        (VIA2, 100.005, 1.005, 100.195, 1.195),
        (VIA2, 100.005, 2.405, 100.195, 2.595),
        (METAL3, 99.95, 0.95, 100.25, 2.65),
    ],
}

parser = argparse.ArgumentParser()
parser.add_argument("case", choices=sorted(CASES))
parser.add_argument("out")
options = parser.parse_args()

# draw the rectangles in one top cell
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("olc_chan")
for layer, x1, y1, x2, y2 in CASES[options.case]:
    index = layout.layer(*layer)
    top.shapes(index).insert(kdb.DBox(x1, y1, x2, y2))

os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
layout.write(options.out)
print(f"wrote {options.out} ({options.case})")
