#!/usr/bin/env python3
"""TopMetal2 wide-line spacing."""

import argparse
import os
import sys

import klayout.db as kdb

# The kit's TM2.bR: 5 um beside a TopMetal2 line wider than 5 um where the
# two run side by side for more than 50 um. The kit leaves it out of its
# regular deck and does not apply it inside inductor regions.
SPACE = 5.0
WIDE = 5.0
RUN = 50.0
TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)

# Fill is metal like any line, so it is checked with the drawn lines.
TOPMETAL2_FILL = (134, 22)

# Neighbours of wide lines are listed out to this distance.
NEAREST_RANGE = 20.0


def region_of(layout, top, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return kdb.Region()
    return kdb.Region(top.begin_shapes_rec(index))


# Shielding stays off: a wide line's own edge on the checked layer would
# otherwise hide its neighbour when both lines are wide.
def spacing_pairs(lines, wide, limit, dbu):
    return lines.separation_check(wide, round(limit / dbu), False, kdb.Metrics.Euclidian, None,
                                  round(RUN / dbu) + 1, None, False)


def run_of(pair):
    """Length over which the second edge runs beside the first."""
    first, second = pair.first, pair.second
    length = first.length()
    if length == 0:
        return 0.0
    along = [((point.x - first.p1.x) * first.dx() + (point.y - first.p1.y) * first.dy()) / length
             for point in (second.p1, second.p2)]
    return max(0.0, min(length, max(along)) - max(0.0, min(along)))


def unique(pairs):
    """Each place once, although the check finds it from both lines."""
    found = {}
    for pair in pairs:
        key = (pair.bbox().to_s(), pair.distance())
        found.setdefault(key, pair)
    return sorted(found.values(), key=lambda pair: pair.distance())


def describe(pair, dbu):
    box = pair.bbox()
    return (f"{pair.distance() * dbu:.3f} um at ({box.center().x * dbu:.2f}, {box.center().y * dbu:.2f}), "
            f"side by side for {run_of(pair) * dbu:.1f} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, if the file has more than one")
    parser.add_argument("--list", type=int, default=10, help="violations listed")
    options = parser.parse_args()

    if not os.path.isfile(options.gds):
        print(f"tm2 spacing: ERROR missing file {options.gds}")
        print("tm2 spacing: FAIL")
        return 1

    # read TopMetal2, its fill and the inductor marker only
    load = kdb.LoadLayoutOptions()
    mapping = kdb.LayerMap()
    for logical, layer in enumerate((TOPMETAL2, TOPMETAL2_FILL, INDUCTOR)):
        mapping.map(kdb.LayerInfo(*layer), logical)
    load.layer_map = mapping
    load.create_other_layers = False
    layout = kdb.Layout()
    print(f"tm2 spacing: reading {options.gds}", flush=True)
    try:
        layout.read(options.gds, load)
    except RuntimeError as error:
        print(f"tm2 spacing: ERROR cannot read {options.gds}: {error}")
        print("tm2 spacing: FAIL")
        return 1
    tops = [cell for cell in layout.top_cells() if options.top in (None, cell.name)]
    if len(tops) != 1:
        names = [cell.name for cell in layout.top_cells()]
        print(f"tm2 spacing: ERROR top cells {names}, give --top" if not options.top
              else f"tm2 spacing: ERROR no top cell {options.top} among {names}")
        print("tm2 spacing: FAIL")
        return 1
    top = tops[0]
    dbu = layout.dbu

    # wide lines survive an undersize by half the width
    fill = region_of(layout, top, TOPMETAL2_FILL)
    lines = (region_of(layout, top, TOPMETAL2) + fill) - region_of(layout, top, INDUCTOR)
    lines.merge()
    half = round(WIDE / 2 / dbu)
    wide = lines.sized(-half).sized(half)
    print(f"tm2 spacing: top cell {top.name}, {lines.count()} TopMetal2 shapes on "
          f"{TOPMETAL2[0]}/{TOPMETAL2[1]} and {TOPMETAL2_FILL[0]}/{TOPMETAL2_FILL[1]} ({fill.count()} of fill), "
          f"{wide.count()} wider than {WIDE:g} um")
    if lines.is_empty():
        print("tm2 spacing: ERROR no TopMetal2 shapes to check")
        print("tm2 spacing: FAIL")
        return 1

    # nearest neighbours of wide lines, then the rule itself
    nearby = unique(spacing_pairs(lines, wide, NEAREST_RANGE, dbu).each())
    if nearby:
        print(f"tm2 spacing: nearest line beside a wide line over {RUN:g} um: {describe(nearby[0], dbu)}")
    else:
        print(f"tm2 spacing: no line within {NEAREST_RANGE:g} um of a wide line over {RUN:g} um")
    violations = unique(spacing_pairs(lines, wide, SPACE, dbu).each())
    for pair in violations[:options.list]:
        print(f"tm2 spacing: ERROR {describe(pair, dbu)}, under {SPACE:g} um")
    if len(violations) > options.list:
        print(f"tm2 spacing: ... and {len(violations) - options.list} more")
    if violations:
        print(f"tm2 spacing: FAIL ({len(violations)} places under {SPACE:g} um beside a line wider than "
              f"{WIDE:g} um over {RUN:g} um)")
        return 1
    print(f"tm2 spacing: PASS (at least {SPACE:g} um beside every line wider than {WIDE:g} um over {RUN:g} um)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
