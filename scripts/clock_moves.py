#!/usr/bin/env python3
"""Clock arrival moves of the top between flow stages: each register's and
macro clock pin's arrival at every stage, the spread at each, and each move
split by cause (cells on the sink's path resized, added or taken out; the
sink's distance from its leaf; the clock gate above it), with a picture of
one move. A report for the run records, not a check.

Reads the MAP lines that scripts/clock_map.tcl wrote for each stage (the
slow.log of a clock-map run). Any unparsed line or missing stage is an error
(exit 1)."""

import argparse
import math
import os
import statistics
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_map import colour, fail, is_gate, parse, table, write_png  # noqa: E402


def load(label, path):
    if not os.path.exists(path):
        fail(f"no clock map log {path} for stage {label}")
    with open(path, errors="replace") as handle:
        data = parse(handle.read().splitlines())
    sinks = {}
    for sink in data["sinks"]:
        if sink["arrival"] is None:
            continue
        sinks[(sink["clock"], sink["name"])] = sink
    return {"label": label, "data": data, "sinks": sinks, "mean": data["mean"]}


def spread_rows(stages):
    rows = []
    for clock in ("clk", "ring_clk"):
        row = [clock]
        for stage in stages:
            values = [sink["arrival"] for (c, _), sink in stage["sinks"].items()
                      if c == clock and sink["kind"] == "register"]
            row.append(f"{max(values) - min(values):.3f} ({stage['mean'][clock]:.3f})")
        rows.append(row)
    return rows


def path_cells(sink):
    return {entry[0]: entry[1] for entry in sink["path"]}


def change_kind(before, after):
    """How the cells on a sink's path changed from one stage to the next."""
    old = path_cells(before)
    new = path_cells(after)
    kinds = set()
    for name, master in new.items():
        if name not in old:
            if "clock_slew_buffer" in name:
                kinds.add("slew buffer added")
            elif "clock_pad_buffer" in name:
                kinds.add("pad added")
            else:
                kinds.add("other cell added")
        elif old[name] != master:
            kinds.add("resized")
    for name in old:
        if name not in new:
            kinds.add("pad taken out" if "clock_pad_buffer" in name else "other cell taken out")
    if not kinds:
        return "unchanged"
    if len(kinds) > 1:
        return "several"
    return kinds.pop()


def leaf_distance(sink):
    if not sink["path"]:
        return 0.0
    leaf = sink["path"][0]
    return abs(float(leaf[2]) - sink["x"]) + abs(float(leaf[3]) - sink["y"])


DRIVE = {"sg13g2_buf_1": 1, "sg13g2_buf_2": 2, "sg13g2_buf_4": 4, "sg13g2_buf_8": 8, "sg13g2_buf_16": 16,
         "sg13g2_slgcp_1": 1, "sg13g2_lgcp_1": 1}


def worst_reach(sink):
    """The longest stage on a sink's path in um per unit of drive: each
    driver's distance to the next cell down, over its drive strength."""
    worst = 0.0
    below = (sink["x"], sink["y"])
    for name, master, x, y in sink["path"]:
        x, y = float(x), float(y)
        worst = max(worst, (abs(x - below[0]) + abs(y - below[1])) / DRIVE.get(master, 4))
        below = (x, y)
    return worst


def gate_of(sink):
    for name, master, *_ in sink["path"]:
        if is_gate(master):
            return name
    return "-"


def stats(values):
    if not values:
        return ["0", "-", "-", "-", "-"]
    deviation = statistics.pstdev(values) if len(values) > 1 else 0.0
    return [str(len(values)), f"{min(values):+.3f}", f"{statistics.fmean(values):+.3f}", f"{max(values):+.3f}",
            f"{deviation:.3f}"]


def move_report(before, after, clock):
    """Each register's move against its clock's mean move, grouped by cause."""
    moves = {}
    for key, sink in after["sinks"].items():
        if key[0] != clock or sink["kind"] != "register" or key not in before["sinks"]:
            continue
        old = before["sinks"][key]
        moves[key] = ((sink["arrival"] - after["mean"][clock]) - (old["arrival"] - before["mean"][clock]),
                      old, sink)
    lines = [f"{clock} registers, {before['label']} -> {after['label']}: move against the mean move "
             f"({after['mean'][clock] - before['mean'][clock]:+.3f} ns), ns", ""]
    header = ["group", "registers", "min", "mean", "max", "std dev"]

    by_kind = defaultdict(list)
    for move, old, new in moves.values():
        by_kind[change_kind(old, new)].append(move)
    rows = [["all", *stats([entry[0] for entry in moves.values()])]]
    rows += [[kind, *stats(values)] for kind, values in sorted(by_kind.items())]
    lines += ["By change of the cells on the path:"] + table(rows, header) + [""]

    bins = [(0, 50), (50, 150), (150, 300), (300, 600), (600, math.inf)]
    by_distance = defaultdict(list)
    for move, old, new in moves.values():
        distance = leaf_distance(new)
        for low, high in bins:
            if low <= distance < high:
                by_distance[(low, high)].append(move)
    rows = [[f"{low:.0f}-{high:.0f} um" if high != math.inf else f"over {low:.0f} um", *stats(by_distance[(low, high)])]
            for low, high in bins]
    lines += ["By distance from the register to its leaf driver:"] + table(rows, header) + [""]

    bins = [(0, 25), (25, 50), (50, 100), (100, 200), (200, math.inf)]
    by_reach = defaultdict(list)
    for move, old, new in moves.values():
        reach = worst_reach(new)
        for low, high in bins:
            if low <= reach < high:
                by_reach[(low, high)].append(move)
    rows = [[f"{low:.0f}-{high:.0f}" if high != math.inf else f"over {low:.0f}", *stats(by_reach[(low, high)])]
            for low, high in bins]
    lines += ["By the longest stage on the path, um of wire per unit of drive:"] + table(rows, header) + [""]

    by_gate = defaultdict(list)
    for move, old, new in moves.values():
        by_gate[gate_of(new)].append((move, new["x"]))
    rows = []
    for gate, entries in by_gate.items():
        values = [entry[0] for entry in entries]
        xs = [entry[1] for entry in entries]
        rows.append([gate, *stats(values), f"{max(xs) - min(xs):.0f}"])
    rows.sort(key=lambda row: -abs(float(row[3])) if row[3] != "-" else 0)
    lines += ["Clock gates by mean move (the ten largest; '-' is no gate), x span of their registers in um:"]
    lines += table(rows[:10], ["gate", *header[1:], "x span"]) + [""]
    return lines, moves


def macro_rows(stages):
    rows = []
    keys = sorted(key for key, sink in stages[0]["sinks"].items() if sink["kind"] == "macro")
    for key in keys:
        row = [key[1], key[0]]
        for stage in stages:
            sink = stage["sinks"].get(key)
            row.append("-" if sink is None else f"{stage['mean'][key[0]] - sink['arrival']:.3f}")
        rows.append(row)
    return rows


def picture(stage, moves, path, low, high):
    x0, y0, x1, y1 = stage["data"]["die"]
    ys = [entry[2]["y"] for entry in moves.values()]
    y0, y1 = min(ys) - 40, max(ys) + 40
    width = 1600
    scale = width / (x1 - x0)
    plot_height = int((y1 - y0) * scale)
    height = plot_height + 40
    pixels = bytearray([255] * (width * height * 3))

    def put(px, py, rgb):
        if 0 <= px < width and 0 <= py < height:
            offset = (py * width + px) * 3
            pixels[offset:offset + 3] = bytes(rgb)

    for move, old, new in moves.values():
        px, py = int((new["x"] - x0) * scale), int((y1 - new["y"]) * scale)
        rgb = colour(move, low, high)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                put(px + dx, py + dy, rgb)
    for px in range(width):
        rgb = colour(low + (high - low) * px / (width - 1), low, high)
        for py in range(plot_height + 10, height):
            put(px, py, rgb)
    write_png(path, width, height, pixels)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", action="append", required=True, metavar="LABEL=LOG",
                        help="a stage's label and its clock map log, in flow order")
    parser.add_argument("--move", action="append", default=[], metavar="FROM:TO",
                        help="a move to split by cause (labels); the first is pictured")
    parser.add_argument("--scale", nargs=2, type=float, default=(-0.2, 0.2), metavar=("LOW", "HIGH"))
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    stages = []
    for entry in options.stage:
        if "=" not in entry:
            fail(f"stage {entry} is not LABEL=LOG")
        label, path = entry.split("=", 1)
        print(f"clock_moves: reading {label} from {path}")
        stages.append(load(label, path))
    by_label = {stage["label"]: stage for stage in stages}

    lines = ["Top clock arrivals at slow by stage", "",
             "Register spread in ns (mean in brackets):"]
    lines += table(spread_rows(stages), ["clock"] + [stage["label"] for stage in stages]) + [""]
    lines += ["Macro clock pins' lead on their clock's register mean, ns:"]
    lines += table(macro_rows(stages), ["pin", "clock"] + [stage["label"] for stage in stages]) + [""]

    os.makedirs(options.out, exist_ok=True)
    for index, move in enumerate(options.move):
        first, _, second = move.partition(":")
        if first not in by_label or second not in by_label:
            fail(f"move {move} names a stage that was not given")
        for clock in ("clk", "ring_clk"):
            report, moves = move_report(by_label[first], by_label[second], clock)
            lines += report
            if index == 0 and clock == "clk":
                image = os.path.join(options.out, f"clk_move_{first}_{second}.png")
                picture(by_label[second], moves, image, *options.scale)
                lines += [f"Picture: {os.path.basename(image)}, clk registers coloured by this move from "
                          f"{options.scale[0]:+.2f} (blue) to {options.scale[1]:+.2f} ns (red)", ""]

    with open(os.path.join(options.out, "clock_moves.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"clock_moves: PASS, {len(stages)} stages, {len(options.move)} moves")


if __name__ == "__main__":
    main()
