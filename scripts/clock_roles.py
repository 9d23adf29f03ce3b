#!/usr/bin/env python3
"""Top clock network by role"""

import argparse
import collections
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_map import write_png  # noqa: E402

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_roles.tcl")

ROLES = [
    ("trunk", "trunk: builder buffers from the port to the leaves, ungated"),
    ("builder_delay", "builder delay buffers (delaybuf)"),
    ("balance_pad", "balance pads of the tree step and the ECO rounds"),
    ("reach_chain", "reach chains of the tree step"),
    ("slew_buffer", "slew buffers of the tree step"),
    ("hang", "hang chains to partition and memory pins"),
    ("gate", "clock gates"),
    ("gated_tree", "buffers behind a clock gate, not leaves"),
    ("leaf", "cluster and leaf drivers (drive register clock pins)"),
    ("dummy_load", "builder dummy loads (clkload)"),
    ("wire", "wire (switching power on the wire capacitance)"),
]


def fail(text):
    print(f"clock_roles: FAIL {text}")
    sys.exit(1)


def run_session(options):
    os.makedirs(options.out, exist_ok=True)
    log_path = os.path.join(options.out, "roles.log")
    if options.reuse and os.path.exists(log_path):
        with open(log_path, errors="replace") as log:
            return log.read().splitlines()
    environment = dict(os.environ, LEVEL="olc_top", BUILD_DIR=os.path.join(options.out, "session"),
                       CELLS_DIR=options.cells_dir, PARTITION_DIR=options.partition_dir, SDC=options.sdc,
                       CORNERS="typ slow", THREADS="1", CLOCK_MAP_DB=options.odb,
                       CLOCK_MAP_SPEF=" ".join(options.spef))
    command = [options.openroad, "-no_init", "-no_splash", "-threads", "1", "-exit", SCRIPT]
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                timeout=options.timeout)
    with open(log_path, errors="replace") as log:
        lines = log.read().splitlines()
    if result.returncode != 0:
        fail(f"OpenROAD exited {result.returncode}, see {log_path}")
    return lines


# colour of each role in the picture
COLOURS = {
    "trunk": (0, 0, 0), "builder_delay": (230, 30, 30), "balance_pad": (245, 150, 0),
    "reach_chain": (150, 0, 200), "slew_buffer": (130, 110, 0), "hang": (0, 160, 0),
    "gate": (0, 80, 255), "gated_tree": (110, 190, 255), "leaf": (170, 170, 170),
}


def picture(cells, die, macros, path):
    """Clock cells as dots coloured by role over the strip that holds them,
    macros outlined, and a key of the roles' colours in ROLES order along
    the bottom."""
    x0, _, x1, _ = die
    ys = [cell["y"] for cell in cells.values()]
    y0, y1 = min(ys) - 40, max(ys) + 40
    width = 1600
    scale = width / (x1 - x0)
    plot_height = int((y1 - y0) * scale)
    key = 40
    height = plot_height + key
    pixels = bytearray([255] * (width * height * 3))

    def put(px, py, rgb):
        if 0 <= px < width and 0 <= py < height:
            offset = (py * width + px) * 3
            pixels[offset:offset + 3] = bytes(rgb)

    def to_pixel(x, y):
        return int((x - x0) * scale), int((y1 - y) * scale)

    for mx0, my0, mx1, my1 in macros:
        ax, ay = to_pixel(mx0, min(my1, y1))
        bx, by = to_pixel(mx1, max(my0, y0))
        for px in range(ax, bx + 1):
            put(px, ay, (150, 150, 150))
            put(px, by, (150, 150, 150))
        for py in range(ay, by + 1):
            put(ax, py, (150, 150, 150))
            put(bx, py, (150, 150, 150))
    order = [role for role, _ in ROLES if role in COLOURS]
    for role in ["leaf", "gated_tree"] + [r for r in order if r not in ("leaf", "gated_tree")]:
        size = 1 if role in ("leaf", "gated_tree") else 2
        for cell in cells.values():
            if cell["role"] != role:
                continue
            px, py = to_pixel(cell["x"], cell["y"])
            for dx in range(-size, size + 1):
                for dy in range(-size, size + 1):
                    put(px + dx, py + dy, COLOURS[role])
    block = width // len(order)
    for index, role in enumerate(order):
        for px in range(index * block + 4, (index + 1) * block - 4):
            for py in range(plot_height + 10, height - 4):
                put(px, py, COLOURS[role])
    write_png(path, width, height, pixels)


def parse_session(lines):
    cells = {}
    registers = collections.defaultdict(list)
    die = None
    macros = []
    done = False
    for line in lines:
        if not line.startswith("ROLES "):
            continue
        fields = line.split()[1:]
        kind = fields[0]
        if kind == "die":
            die = [float(v) for v in fields[1:5]]
        elif kind == "macro":
            macros.append([float(v) for v in fields[2:6]])
        elif kind == "cell":
            name, master, role = fields[1:4]
            caps = fields[7:]
            if len(caps) != 6 or caps[0] != "typ" or "-" in caps:
                fail(f"cell {name} has no capacitance at typical: {' '.join(caps)}")
            cells[name.replace("\\", "")] = {"master": master, "role": role, "wire": float(caps[1]), "pin": float(caps[2]),
                                              "x": float(fields[4]), "y": float(fields[5])}
        elif kind == "register":
            clock, name, total, count = fields[1:5]
            parts = {}
            for part in fields[5:]:
                role, values = part.split("=")
                parts[role] = [float(v) for v in values.split(",")]
            registers[clock].append({"total": [float(v) for v in total.split(",")], "parts": parts,
                                     "cells": int(count)})
        elif kind == "done":
            done = True
    if not done:
        fail("the OpenROAD session did not finish (no done line)")
    if not cells or not registers or die is None:
        fail("the session listed no clock cells, no registers or no die")
    return cells, registers, die, macros


def read_power(power_dir):
    group = set()
    clocks_log = os.path.join(power_dir, "clocks.log")
    table = os.path.join(power_dir, "instances.tsv")
    for path in (clocks_log, table):
        if not os.path.exists(path):
            fail(f"no {path}")
    with open(clocks_log, errors="replace") as log:
        for line in log:
            if line.startswith("GROUP clock "):
                group.add(line.split()[2])
    if not group:
        fail(f"{clocks_log} names no clock group")
    power = {}
    with open(table) as rows:
        header = rows.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {table}: {header}")
        for row in rows:
            fields = row.rstrip("\n").split("\t")
            if fields[0] in group:
                power[fields[0]] = (fields[1], *[float(v) for v in fields[2:6]])
    missing = group - set(power)
    if missing:
        fail(f"{len(missing)} clock group instances have no power row, e.g. {sorted(missing)[0]}")
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", nargs=2, required=True, help="typical and slow extracted files")
    parser.add_argument("--power-dir", required=True)
    parser.add_argument("--cells-dir", required=True)
    parser.add_argument("--partition-dir", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--reuse", action="store_true", help="read an earlier session's log in --out")
    options = parser.parse_args()

    cells, registers, die, macros = parse_session(run_session(options))
    power = read_power(options.power_dir)

    # Split each driver's switching power by its output net's wire and pin
    # capacitance at typical, the wire's part going to the role wire. The
    # builder's dummy loads drive no net, so the session does not list them.
    kinds = collections.defaultdict(collections.Counter)
    watts = collections.defaultdict(float)
    total = 0.0
    for name, (master, internal, switching, leakage, whole) in power.items():
        plain = name.replace("\\", "")
        cell = cells.get(plain)
        if cell is None:
            if plain.startswith("clkload"):
                role = "dummy_load"
                wire_share = 0.0
            else:
                fail(f"clock group instance {name} ({master}) is not on the tree")
        else:
            role = cell["role"]
            caps = cell["wire"] + cell["pin"]
            wire_share = cell["wire"] / caps if caps > 0 else 0.0
        kinds[role][master.replace("sg13g2_", "")] += 1
        watts[role] += internal + leakage + switching * (1 - wire_share)
        watts["wire"] += switching * wire_share
        total += whole
    known = {role for role, _ in ROLES}
    for role in list(watts) + list(kinds):
        if role not in known:
            fail(f"role {role} has no row")

    lines = [f"Clock network of the top by role: {options.label} (written by scripts/clock_roles.py)",
             f"Database {options.odb}; power from {options.power_dir} (sign-off's workload, typical);",
             f"delay from the extracted files {' and '.join(options.spef)}.",
             "Delay: mean over each clock's registers of the delay in the role's cells (wire: in the nets),",
             "typical / slow, ns, and its share of the mean insertion at slow.", ""]
    clocks = sorted(registers)
    head = f"{'role':<14} {'cells':>5} {'power mW':>9} {'share':>6}  " + "  ".join(
        f"{clock + ' typ/slow ns':>22}" for clock in clocks) + "  kinds"
    lines.append(head)
    lines.append("-" * len(head))
    means = {}
    for clock in clocks:
        regs = registers[clock]
        means[clock] = [sum(r["total"][c] for r in regs) / len(regs) for c in (0, 1)]
    for role, text in ROLES:
        count = sum(kinds[role].values())
        delays = []
        for clock in clocks:
            regs = registers[clock]
            typ = sum(r["parts"].get(role, [0, 0])[0] for r in regs) / len(regs)
            slow = sum(r["parts"].get(role, [0, 0])[1] for r in regs) / len(regs)
            delays.append(f"{typ:6.3f} / {slow:6.3f} {100 * slow / means[clock][1]:4.0f}%")
        kind_text = ", ".join(f"{k} {v}" for k, v in sorted(kinds[role].items())) or "-"
        lines.append(f"{role:<14} {count:>5} {watts[role] * 1e3:9.3f} {100 * watts[role] / total:5.1f}%  "
                     + "  ".join(f"{d:>22}" for d in delays) + f"  {kind_text}")
    lines.append("-" * len(head))
    lines.append(f"{'total':<14} {len(power):>5} {total * 1e3:9.3f} {100.0:5.1f}%  " + "  ".join(
        f"{means[c][0]:6.3f} / {means[c][1]:6.3f}  100%" for c in clocks))
    lines.append("")
    for clock in clocks:
        regs = registers[clock]
        depth = sum(r["cells"] for r in regs) / len(regs)
        lines.append(f"{clock}: {len(regs)} registers, mean {depth:.1f} cells from the port, "
                     f"mean insertion {means[clock][0]:.3f} ns typical, {means[clock][1]:.3f} ns slow")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(options.out, "clock_roles.txt"), "w") as report:
        report.write(text)
    print(text, end="")
    picture(cells, die, macros, os.path.join(options.out, "clock_roles.png"))
    print(f"clock_roles: picture {os.path.join(options.out, 'clock_roles.png')}, key from the left: "
          + ", ".join(role for role, _ in ROLES if role in COLOURS))


if __name__ == "__main__":
    main()
