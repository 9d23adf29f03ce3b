# TopMetal2 spacing test layouts

import argparse
import os

import klayout.db as kdb

TOPMETAL2 = (134, 0)
TOPMETAL2_FILL = (134, 22)
INDUCTOR = (27, 0)

# Each case is a list of rectangles in um: layer, x1, y1, x2, y2.
GOOD = [
    # a 10 um strap with a 4 um one exactly 5 um away over 400 um
    (TOPMETAL2, 0, 0, 400, 10),
    (TOPMETAL2, 0, 15, 400, 19),
    # two 4 um straps 2 um apart: neither is wide
    (TOPMETAL2, 0, 40, 400, 44),
    (TOPMETAL2, 0, 46, 400, 50),
    # two 6 um straps 3 um apart, side by side for 50 um only
    (TOPMETAL2, 0, 80, 100, 86),
    (TOPMETAL2, 50, 89, 150, 95),
    # a 10 um ring around a 4 um strap 6 um inside it
    (TOPMETAL2, 500, 0, 900, 10),
    (TOPMETAL2, 500, 190, 900, 200),
    (TOPMETAL2, 500, 0, 510, 200),
    (TOPMETAL2, 890, 0, 900, 200),
    (TOPMETAL2, 516, 20, 520, 180),
    # two 6 um straps 3 um apart inside an inductor region
    (TOPMETAL2, 0, 300, 200, 306),
    (TOPMETAL2, 0, 309, 200, 315),
    (INDUCTOR, -5, 295, 205, 320),
    # fill tiles of 10 x 5 um 3 um beside a 10 um strap: each runs 10 um only
    (TOPMETAL2, 0, 400, 400, 410),
    (TOPMETAL2_FILL, 0, 413, 10, 418),
    (TOPMETAL2_FILL, 13, 413, 23, 418),
    (TOPMETAL2_FILL, 26, 413, 36, 418),
]

CASES = {
    "good": GOOD,
    # two 6 um straps 4 um apart over 100 um
    "wide_close": [
        (TOPMETAL2, 0, 0, 300, 6),
        (TOPMETAL2, 100, 10, 200, 16),
    ],
    # a 10 um ring with a 3 um strap 3 um inside it over 160 um
    "ring_close": [
        (TOPMETAL2, 500, 0, 900, 10),
        (TOPMETAL2, 500, 190, 900, 200),
        (TOPMETAL2, 500, 0, 510, 200),
        (TOPMETAL2, 890, 0, 900, 200),
        (TOPMETAL2, 513, 20, 516, 180),
    ],
    # a fill bar 3 um beside a 10 um strap over 100 um
    "fill_close": [
        (TOPMETAL2, 0, 0, 400, 10),
        (TOPMETAL2_FILL, 100, 13, 200, 18),
    ],
    "empty": [
        (INDUCTOR, 0, 0, 10, 10),
    ],
}

parser = argparse.ArgumentParser()
parser.add_argument("case", choices=sorted(CASES))
parser.add_argument("out")
options = parser.parse_args()

# draw the rectangles in one top cell
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("olc_top")
for layer, x1, y1, x2, y2 in CASES[options.case]:
    index = layout.layer(*layer)
    top.shapes(index).insert(kdb.DBox(x1, y1, x2, y2))

os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
layout.write(options.out)
print(f"wrote {options.out} ({options.case})")
