"""Supply feed points at the die edge."""

import argparse
import os
import sys
import tomllib

import odb

EDGE_NAMES = {"horizontal": ("west", "east"), "vertical": ("south", "north")}


def strap_shapes(block, net_name, layer_name):
    """Rectangles of one net's special wiring on one layer, in database units."""
    net = block.findNet(net_name)
    if net is None:
        return None
    boxes = []
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia() or sbox.getTechLayer().getName() != layer_name:
                continue
            boxes.append((sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))
    return boxes


def merge_straps(boxes):
    """Join pieces that share a track and touch along it into whole straps."""
    tracks = {}
    for x0, y0, x1, y1 in boxes:
        if x1 - x0 >= y1 - y0:
            key = ("horizontal", y0, y1)
            span = (x0, x1)
        else:
            key = ("vertical", x0, x1)
            span = (y0, y1)
        tracks.setdefault(key, []).append(span)
    straps = []
    for (direction, low, high), spans in tracks.items():
        spans.sort()
        start, end = spans[0]
        for next_start, next_end in spans[1:]:
            if next_start <= end:
                end = max(end, next_end)
                continue
            straps.append((direction, low, high, start, end))
            start, end = next_start, next_end
        straps.append((direction, low, high, start, end))
    return sorted(straps, key=lambda strap: (strap[1], strap[3]))


def feed_points(strap, die, dbu):
    """Points at the ends of a strap that reach the die edge, inset by half its width."""
    direction, low, high, start, end = strap
    width = high - low
    centre = (low + high) / 2.0
    if direction == "horizontal":
        edge_low, edge_high = die.xMin(), die.xMax()
    else:
        edge_low, edge_high = die.yMin(), die.yMax()
    points = []
    first, second = EDGE_NAMES[direction]
    if start <= edge_low:
        points.append((first, start + width / 2.0))
    if end >= edge_high:
        points.append((second, end - width / 2.0))
    located = []
    for edge, along in points:
        x, y = (along, centre) if direction == "horizontal" else (centre, along)
        located.append((edge, round(x / dbu, 3), round(y / dbu, 3)))
    return located


def read_list(path, layer_name):
    """{net: set of (x, y)} from an existing list, or None where there is none."""
    if not os.path.exists(path):
        return None
    try:
        with open(path, "rb") as handle:
            listed = tomllib.load(handle)
    except (OSError, ValueError):
        return None
    sources = listed.get("power", {}).get("sources", {})
    found = {}
    for net, points in sources.items():
        found[net] = {(round(float(x), 3), round(float(y), 3)) for layer, x, y in points if layer == layer_name}
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True, help="list of sources to write, compared first with what it holds")
    parser.add_argument("--layer", default="TopMetal2")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--command", default="make power-feed", help="command named in the list's first line")
    options = parser.parse_args()
    problems = []

    # read the database
    if not os.path.exists(options.odb):
        print(f"feed points: ERROR missing database {options.odb}")
        print("feed points: FAIL")
        return 1
    print(f"feed points: reading {options.odb}", flush=True)
    db = odb.dbDatabase.create()
    odb.read_db(db, options.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    # find each net's straps and their ends on the die edge
    lines = []
    sources = {}
    for net_name in options.nets:
        boxes = strap_shapes(block, net_name, options.layer)
        if boxes is None:
            problems.append(f"{net_name}: no such net")
            continue
        if not boxes:
            problems.append(f"{net_name}: no {options.layer} straps")
            continue
        straps = merge_straps(boxes)
        points = []
        edges = {}
        for strap in straps:
            direction, low, high = strap[:3]
            ends = feed_points(strap, die, dbu)
            across = "y" if direction == "horizontal" else "x"
            if not ends:
                problems.append(f"{net_name}: {direction} strap at {across} = {low / dbu:.3f} to {high / dbu:.3f} um "
                                f"reaches no die edge")
                continue
            if len(ends) == 1:
                missed = [edge for edge in EDGE_NAMES[direction] if edge != ends[0][0]][0]
                print(f"feed points: NOTE {net_name} strap at {across} = {low / dbu:.3f} um stops short of the "
                      f"{missed} edge and is fed at its {ends[0][0]} end only")
            for edge, x, y in ends:
                edges[edge] = edges.get(edge, 0) + 1
                points.append((x, y))
        widths = sorted({(strap[2] - strap[1]) / dbu for strap in straps})
        directions = sorted({strap[0] for strap in straps})
        per_edge = ", ".join(f"{count} on the {edge} edge" for edge, count in sorted(edges.items()))
        summary = (f"{net_name}: {len(straps)} {'/'.join(directions)} {options.layer} straps "
                   f"{'/'.join(f'{width:g}' for width in widths)} um wide, {len(points)} points ({per_edge})")
        print(f"feed points: {summary}")
        lines.append(f"# {summary}")
        sources[net_name] = points

    # compare with the list that sign-off reads now
    previous = read_list(options.out, options.layer)
    if previous is None:
        problems.append(f"{options.out} held no readable list: written anew, review it and commit it")
    else:
        for net_name, points in sources.items():
            now = set(points)
            before = previous.get(net_name, set())
            for x, y in sorted(now - before):
                problems.append(f"{net_name}: strap end ({x:.3f}, {y:.3f}) is not in {options.out}")
            for x, y in sorted(before - now):
                problems.append(f"{net_name}: ({x:.3f}, {y:.3f}) in {options.out} is no strap end")
            if now == before:
                print(f"feed points: {net_name} matches the {len(before)} points in {options.out}")

    # write the list, in the database's order
    written = bool(sources)
    if written:
        os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
        with open(options.out, "w") as handle:
            handle.write(f"# Generated by {options.command} (scripts/feed_points.py on {options.odb}), not edited\n")
            handle.write("\n".join(lines) + "\n\n[power.sources]\n")
            for net_name, points in sources.items():
                handle.write(f"{net_name} = [\n")
                for x, y in points:
                    handle.write(f'  ["{options.layer}", {x:.3f}, {y:.3f}],\n')
                handle.write("]\n")
        print(f"feed points: wrote {options.out}")

    for problem in problems:
        print(f"feed points: ERROR {problem}")
    if problems:
        rewritten = "; the list is rewritten, check and commit it" if written else ""
        print(f"feed points: FAIL ({len(problems)} problems{rewritten})")
        return 1
    print("feed points: PASS (the list matches every strap end on the die edge)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
