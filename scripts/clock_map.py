#!/usr/bin/env python3
"""Clock sink map of the top: arrivals by region of the strip, by tree depth,
behind each clock gate, the macro pins' hang points, the scan chains against
the tree's leaves, and a picture of the sinks coloured by arrival.

Runs scripts/clock_map.tcl in OpenROAD on one database at one corner and
reads its MAP lines. Any line it cannot parse, a missing section or a failed
session is an error (exit 1)."""

import argparse
import os
import statistics
import struct
import subprocess
import sys
import zlib
from collections import defaultdict


def fail(text):
    """Print the verdict line of a failure and exit 1."""
    print(f"clock_map: FAIL {text}")
    sys.exit(1)


SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_map.tcl")


def run_session(options):
    os.makedirs(options.out, exist_ok=True)
    log_path = os.path.join(options.out, f"{options.corner}.log")
    environment = dict(os.environ, LEVEL="olc_top", BUILD_DIR=os.path.join(options.out, options.corner),
                       CELLS_DIR=options.cells_dir, PARTITION_DIR=options.partition_dir, SDC=options.sdc,
                       CORNERS=options.corner, THREADS="1", CLOCK_MAP_DB=options.odb,
                       CLOCK_MAP_SPEF=options.spef or "", CLOCK_MAP_WIRE_RC=options.clock_wire_rc or "")
    command = [options.openroad, "-no_init", "-no_splash", "-threads", "1", "-exit", SCRIPT]
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                timeout=options.timeout)
    with open(log_path, errors="replace") as log:
        lines = log.read().splitlines()
    if result.returncode != 0:
        fail(f"OpenROAD exited {result.returncode}, see {log_path}")
    return lines


def parse(lines):
    data = {"macros": [], "sinks": [], "scan": [], "mean": {}}
    done = False
    for line in lines:
        if not line.startswith("MAP "):
            continue
        fields = line.split()[1:]
        kind = fields[0]
        try:
            if kind == "parasitics":
                data["parasitics"] = " ".join(fields[1:])
            elif kind == "die":
                data["die"] = tuple(float(value) for value in fields[1:5])
            elif kind == "macro":
                data["macros"].append((fields[1], fields[2], *map(float, fields[3:7])))
            elif kind == "mean":
                data["mean"][fields[1]] = float(fields[2])
            elif kind == "sink":
                clock, sink_kind, name, x, y, arrival, root, path = fields[1:9]
                data["sinks"].append({
                    "clock": clock, "kind": sink_kind, "name": name, "x": float(x), "y": float(y),
                    "arrival": None if arrival == "-" else float(arrival), "root": root,
                    "path": [entry.split(":") for entry in path.split(",")] if path else []})
            elif kind == "scan":
                data["scan"].append((fields[1], fields[2], int(fields[3])))
            elif kind == "done":
                done = True
            else:
                raise ValueError(kind)
        except (ValueError, IndexError) as error:
            fail(f"unparsed line ({error}): {line}")
    for key in ("parasitics", "die"):
        if key not in data:
            fail(f"no {key} line in the session's output")
    if not done or not data["sinks"] or set(data["mean"]) != {"clk", "ring_clk"}:
        fail("the session's output is incomplete")
    return data


def summary(values):
    return (len(values), min(values), statistics.fmean(values), max(values), max(values) - min(values))


def table(rows, header):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)),
             "  ".join("-" * width for width in widths)]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    return lines


def is_gate(master):
    return "lgcp" in master


def colour(value, low, high):
    """Blue (early) through green to red (late)."""
    t = 0.0 if high <= low else min(1.0, max(0.0, (value - low) / (high - low)))
    stops = [(0.0, (40, 60, 230)), (0.33, (40, 200, 230)), (0.5, (60, 210, 60)), (0.67, (240, 220, 40)),
             (1.0, (230, 40, 40))]
    for (t0, c0), (t1, c1) in zip(stops, stops[1:]):
        if t <= t1:
            f = (t - t0) / (t1 - t0)
            return tuple(int(a + (b - a) * f) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def picture(data, path, corner, low, high, y_range=None):
    """Registers of both clocks coloured by their arrival less their clock's
    mean (low to high, ns), macro clock pins as black squares, macros
    outlined; a colour bar along the bottom."""
    x0, y0, x1, y1 = data["die"]
    if y_range:
        y0, y1 = y_range
    width = 1600
    scale = width / (x1 - x0)
    plot_height = int((y1 - y0) * scale)
    bar = 40
    height = plot_height + bar
    pixels = bytearray([255] * (width * height * 3))

    def put(px, py, rgb):
        if 0 <= px < width and 0 <= py < height:
            offset = (py * width + px) * 3
            pixels[offset:offset + 3] = bytes(rgb)

    def to_pixel(x, y):
        return int((x - x0) * scale), int((y1 - y) * scale)

    for name, master, mx0, my0, mx1, my1 in data["macros"]:
        ax, ay = to_pixel(mx0, my1)
        bx, by = to_pixel(mx1, my0)
        grey = (150, 150, 150)
        for px in range(ax, bx + 1):
            put(px, ay, grey)
            put(px, by, grey)
        for py in range(ay, by + 1):
            put(ax, py, grey)
            put(bx, py, grey)
    for sink in data["sinks"]:
        if sink["arrival"] is None:
            continue
        px, py = to_pixel(sink["x"], sink["y"])
        if sink["kind"] == "register":
            rgb = colour(sink["arrival"] - data["mean"][sink["clock"]], low, high)
            size = 1
        else:
            rgb = (0, 0, 0)
            size = 4
        for dx in range(-size, size + 1):
            for dy in range(-size, size + 1):
                put(px + dx, py + dy, rgb)
    for px in range(width):
        rgb = colour(low + (high - low) * px / (width - 1), low, high)
        for py in range(plot_height + 10, height):
            put(px, py, rgb)
    write_png(path, width, height, pixels)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--cells-dir", required=True)
    parser.add_argument("--partition-dir", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--bins", type=int, default=10)
    parser.add_argument("--clock-wire-rc", default="",
                        help="estimate clock wires with these per-um values instead of the flow's: "
                             "'HRES HCAP VRES VCAP' (a study of the wire model, not the flow)")
    parser.add_argument("--scale", nargs=2, type=float, metavar=("LOW", "HIGH"), default=(-0.35, 0.35),
                        help="range of the picture's colours, ns from each clock's mean (default -0.35 0.35)")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--from-log", help="read an earlier session's log instead of running one")
    options = parser.parse_args()

    if options.from_log:
        with open(options.from_log, errors="replace") as handle:
            lines = handle.read().splitlines()
        os.makedirs(options.out, exist_ok=True)
    else:
        lines = run_session(options)
    data = parse(lines)
    out = [f"Clock sink map of {options.odb} at the {options.corner} corner", f"Parasitics: {data['parasitics']}", ""]
    registers = [sink for sink in data["sinks"] if sink["kind"] == "register"]
    x0, _, x1, _ = data["die"]

    # by clock
    rows = []
    for clock in ("clk", "ring_clk"):
        values = [sink["arrival"] for sink in registers if sink["clock"] == clock]
        count, low, mean, high, spread = summary(values)
        rows.append([clock, count, f"{low:.3f}", f"{mean:.3f}", f"{high:.3f}", f"{spread:.3f}"])
    out += ["Top registers (ns):"] + table(rows, ["clock", "registers", "min", "mean", "max", "spread"]) + [""]

    # by region of the strip
    step = (x1 - x0) / options.bins
    for clock in ("clk", "ring_clk"):
        rows = []
        for index in range(options.bins):
            values = [sink["arrival"] for sink in registers if sink["clock"] == clock
                      and x0 + index * step <= sink["x"] < x0 + (index + 1) * step]
            if values:
                count, low, mean, high, spread = summary(values)
                rows.append([f"{x0 + index * step:.0f}-{x0 + (index + 1) * step:.0f}", count, f"{low:.3f}",
                             f"{mean:.3f}", f"{high:.3f}", f"{spread:.3f}"])
        out += [f"{clock} registers by region of the strip, x in um:"]
        out += table(rows, ["x", "registers", "min", "mean", "max", "spread"]) + [""]

    # by tree depth and by clock gates on the path
    for clock in ("clk", "ring_clk"):
        by_depth = defaultdict(list)
        by_gates = defaultdict(list)
        for sink in registers:
            if sink["clock"] != clock:
                continue
            gates = sum(1 for entry in sink["path"] if is_gate(entry[1]))
            by_depth[len(sink["path"])].append(sink["arrival"])
            by_gates[gates].append(sink["arrival"])
        rows = []
        for depth in sorted(by_depth):
            count, low, mean, high, spread = summary(by_depth[depth])
            rows.append([depth, count, f"{low:.3f}", f"{mean:.3f}", f"{high:.3f}"])
        out += [f"{clock} registers by cells between the port and the register (tree level):"]
        out += table(rows, ["cells", "registers", "min", "mean", "max"]) + [""]
        rows = []
        for gates in sorted(by_gates):
            count, low, mean, high, spread = summary(by_gates[gates])
            rows.append([gates, count, f"{low:.3f}", f"{mean:.3f}", f"{high:.3f}"])
        out += [f"{clock} registers by clock gates on the path:"]
        out += table(rows, ["gates", "registers", "min", "mean", "max"]) + [""]

    # behind each clock gate
    behind = defaultdict(list)
    gate_place = {}
    for sink in registers:
        for entry in sink["path"]:
            if is_gate(entry[1]):
                behind[(sink["clock"], entry[0])].append(sink["arrival"])
                gate_place[entry[0]] = (float(entry[2]), float(entry[3]))
                break
    rows = []
    for (clock, gate), values in sorted(behind.items(), key=lambda item: statistics.fmean(item[1])):
        count, low, mean, high, spread = summary(values)
        rows.append([clock, gate, f"{gate_place[gate][0]:.0f},{gate_place[gate][1]:.0f}", count, f"{low:.3f}",
                     f"{mean:.3f}", f"{high:.3f}"])
    out += [f"Registers behind each clock gate (the nearest gate on the path), {len(rows)} gates, by mean:"]
    out += table(rows, ["clock", "gate", "at um", "registers", "min", "mean", "max"]) + [""]

    # leaves: spread inside a leaf net against spread between leaves
    leaves = defaultdict(list)
    for sink in registers:
        leaf = sink["path"][0][0] if sink["path"] else "-"
        leaves[(sink["clock"], leaf)].append(sink["arrival"])
    for clock in ("clk", "ring_clk"):
        means = [statistics.fmean(values) for (leaf_clock, leaf), values in leaves.items() if leaf_clock == clock]
        inside = [max(values) - min(values) for (leaf_clock, leaf), values in leaves.items() if leaf_clock == clock]
        out.append(f"{clock}: {len(means)} leaf drivers; leaf means {min(means):.3f} to {max(means):.3f} ns; "
                   f"largest spread inside one leaf {max(inside):.3f} ns, median {statistics.median(inside):.3f} ns")
    out.append("")

    # macro clock pins and their hang points
    rows = []
    for sink in data["sinks"]:
        if sink["kind"] != "macro":
            continue
        hang = "-"
        for entry in sink["path"]:
            if entry[0].startswith("clkbuf") or entry[0].startswith("delaybuf") or entry[0].startswith("clkload"):
                hang = f"{entry[0]} ({float(entry[2]):.0f},{float(entry[3]):.0f})"
                break
        arrival = "-" if sink["arrival"] is None else f"{sink['arrival']:.3f}"
        lead = "-" if sink["arrival"] is None else f"{data['mean'][sink['clock']] - sink['arrival']:.3f}"
        rows.append([sink["name"], sink["clock"], arrival, lead, len(sink["path"]), hang])
    out += ["Macro clock pins (lead = top register mean minus the pin's arrival; a partition pin's lead is",
            "meant to equal its own register latency) and the tree node each hangs from:"]
    out += table(rows, ["pin", "clock", "arrival", "lead", "cells", "hang point"]) + [""]

    # scan chains against the leaves
    leaf_of = {}
    arrival_of = {}
    place_of = {}
    for sink in registers:
        leaf_of[sink["name"]] = sink["path"][0][0] if sink["path"] else "-"
        arrival_of[sink["name"]] = sink["arrival"]
        place_of[sink["name"]] = (sink["x"], sink["y"])
    links = 0
    same_leaf = 0
    buffers = 0
    buffers_other = 0
    late_capture = []
    lengths = []
    for flop, source, count in data["scan"]:
        source_inst = source.rsplit("/", 1)[0]
        if flop not in leaf_of or source_inst not in leaf_of:
            continue
        links += 1
        buffers += count
        lengths.append(abs(place_of[flop][0] - place_of[source_inst][0])
                       + abs(place_of[flop][1] - place_of[source_inst][1]))
        if leaf_of[flop] == leaf_of[source_inst]:
            same_leaf += 1
        else:
            buffers_other += count
        late_capture.append(arrival_of[flop] - arrival_of[source_inst])
    if links == 0:
        fail("no scan link between two top registers")
    out += [f"Scan links between two top registers: {links}; launch and capture on the same leaf: {same_leaf} "
            f"({100.0 * same_leaf / links:.1f}%)",
            f"  buffers on the links: {buffers}, {buffers_other} of them on links between different leaves",
            f"  link length (Manhattan, um): median {statistics.median(lengths):.0f}, max {max(lengths):.0f}",
            f"  capture minus launch clock (ns): median {statistics.median(late_capture):+.3f}, "
            f"max {max(late_capture):+.3f}; links with capture later by more than 0.1 ns: "
            f"{sum(1 for value in late_capture if value > 0.1)}", ""]

    text = "\n".join(out)
    with open(os.path.join(options.out, "clock_map.txt"), "w") as handle:
        handle.write(text + "\n")
    print(text)
    low, high = options.scale
    image = os.path.join(options.out, "clock_sinks.png")
    strip_bottom = min(sink["y"] for sink in registers) - 20
    picture(data, image, options.corner, low, high, y_range=(strip_bottom, data["die"][3]))
    print(f"wrote {image}: colours from {low:+.3f} ns (blue) to {high:+.3f} ns (red) from each clock's mean")
    print(f"clock_map: PASS, {len(registers)} registers and {len(data['sinks']) - len(registers)} macro clock pins mapped")


if __name__ == "__main__":
    main()
