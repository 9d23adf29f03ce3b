#!/usr/bin/env python3
"""Utilization, channel and hold buffer targets."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

# The specification's partition utilization. The core was sized for it with
# an allowance of 18% of cell area for the tree and repair, the middle of the
# 15 to 20% seen on this kit. Either end of that range moves the routed figure
# by under one point, so the routed partition must land within one point.
UTILIZATION_TARGET = 52.0
UTILIZATION_TOLERANCE = 1.0

CHANNEL_LIMIT = 25.0
HOLD_SHARE_LIMIT = 8.0

# repair_timing -hold names the buffers it inserts hold1, hold2 and so on.
HOLD_NAME = re.compile(r"hold\d+")

# Utilization counts cells as the floorplan check does: no fill, tap or
# antenna cells. The hold share counts every cell but fill.
NOT_PLACED_CELLS = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL")
FILL = ("CORE_SPACER",)

TOLERANCE = 0.005


def dump(odb_path):
    """Collect the facts of one database (runs inside OpenROAD)."""
    from openroad import Design, Tech

    # Keep the technology object alive while the design reads into it.
    tech = Tech()
    design = Design(tech)
    design.readDb(odb_path)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    def rect(box):
        return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]

    facts = {"database": odb_path, "design": block.getName(), "die": rect(block.getDieArea()),
             "core": rect(block.getCoreArea()), "rows": [rect(row.getBBox()) for row in block.getRows()],
             "blocks": [], "placed_cell_area": 0.0, "cell_area": 0.0, "fill_area": 0.0,
             "hold_count": 0, "hold_area": 0.0, "cells": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            facts["blocks"].append({"name": inst.getName(), "master": master.getName(),
                                    "box": rect(inst.getBBox()), "placed": inst.isPlaced()})
            continue
        kind = master.getType()
        if kind in FILL:
            facts["fill_area"] += area
        else:
            facts["cell_area"] += area
            facts["cells"] += 1
        if kind not in NOT_PLACED_CELLS:
            facts["placed_cell_area"] += area
        if HOLD_NAME.fullmatch(inst.getName()) and kind not in FILL:
            facts["hold_count"] += 1
            facts["hold_area"] += area
    return facts


def read_facts(odb_path, level, out_dir, openroad):
    """Extract the facts of a database in a fresh OpenROAD session."""
    if not os.path.isfile(odb_path):
        raise RuntimeError(f"missing database {odb_path}")
    facts_path = os.path.join(out_dir, f"{level}_facts.json")
    if os.path.exists(facts_path):
        os.remove(facts_path)
    print(f"reading {odb_path}", flush=True)
    command = [openroad, "-python", "-threads", "1", "-exit", os.path.abspath(__file__),
               "--dump", odb_path, "--facts", facts_path]
    with tempfile.TemporaryFile(mode="w+") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
        if result.returncode != 0 or not os.path.exists(facts_path):
            log.seek(0)
            print(log.read()[-3000:])
            raise RuntimeError(f"could not read {odb_path}")
    with open(facts_path) as handle:
        facts = json.load(handle)
    if facts["design"] != level:
        raise RuntimeError(f"{odb_path} holds {facts['design']}, expected {level}")
    return facts


def area_of(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def check_utilization(chan):
    core_area = area_of(chan["core"])
    macro_area = sum(area_of(block["box"]) for block in chan["blocks"])
    utilization = 100 * (chan["placed_cell_area"] + macro_area) / core_area if core_area > 0 else 0.0
    print(f"utilization: cells {chan['placed_cell_area']:.0f} um2, memories {macro_area:.0f} um2, "
          f"core {core_area:.0f} um2")
    ok = core_area > 0 and abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE + TOLERANCE
    print(f"utilization: {utilization:.2f}% of the partition core, target {UTILIZATION_TARGET:g}% "
          f"+/- {UTILIZATION_TOLERANCE:g}: {'PASS' if ok else 'FAIL'}")
    return ok


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def check_channels(top):
    partitions = sorted((block for block in top["blocks"] if block["master"] == "olc_chan"),
                        key=lambda block: block["box"][0])
    problems = []
    if len(partitions) != 4:
        problems.append(f"{len(partitions)} olc_chan instances, planned 4")
    unplaced = [block["name"] for block in partitions if not block["placed"]]
    if unplaced:
        problems.append(f"unplaced: {unplaced}")

    # channels between neighbouring partitions
    for west, east in zip(partitions, partitions[1:]):
        gap = east["box"][0] - west["box"][2]
        beside = overlap(west["box"][1], west["box"][3], east["box"][1], east["box"][3]) > 0
        state = "ok" if beside and 0 <= gap <= CHANNEL_LIMIT + TOLERANCE else "too wide" if beside and gap > 0 else "not in a row"
        print(f"channels: {west['name']} to {east['name']}: {gap:.2f} um ({state})")
        if state != "ok":
            problems.append(f"{west['name']} to {east['name']} {gap:.2f} um, {state}")

    # channel from each partition up to the strip: its nearest rows or macros
    others = [block["box"] for block in top["blocks"] if block["master"] != "olc_chan"] + top["rows"]
    for partition in partitions:
        box = partition["box"]
        above = [other[1] - box[3] for other in others
                 if overlap(box[0], box[2], other[0], other[2]) > 0 and other[3] > box[3] + TOLERANCE]
        if not above:
            print(f"channels: {partition['name']} to the strip: nothing above it")
            problems.append(f"nothing above {partition['name']}")
            continue
        gap = min(above)
        state = "ok" if 0 <= gap <= CHANNEL_LIMIT + TOLERANCE else "too wide" if gap > 0 else "overlaps"
        print(f"channels: {partition['name']} to the strip: {gap:.2f} um ({state})")
        if state != "ok":
            problems.append(f"{partition['name']} to the strip {gap:.2f} um, {state}")

    ok = not problems
    print(f"channels: limit {CHANNEL_LIMIT:g} um: {'PASS' if ok else 'FAIL'}" +
          ("" if ok else f" ({'; '.join(problems)})"))
    return ok


def check_hold_buffers(levels):
    ok = True
    for level, facts in levels:
        share = 100 * facts["hold_area"] / facts["cell_area"] if facts["cell_area"] > 0 else 100.0
        passed = facts["cell_area"] > 0 and share < HOLD_SHARE_LIMIT
        print(f"hold buffers: {level}: {facts['hold_count']} buffers, {facts['hold_area']:.0f} um2 of "
              f"{facts['cell_area']:.0f} um2 of cells without fill, {share:.2f}%: {'ok' if passed else 'over'}")
        if facts["hold_count"] == 0:
            print(f"hold buffers: {level}: NOTE no instance named hold<N>, so no hold repair was found")
        ok = ok and passed
    print(f"hold buffers: under {HOLD_SHARE_LIMIT:g}% of cell area at each level: {'PASS' if ok else 'FAIL'}")
    return ok


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", choices=["utilization", "channels", "hold_buffers"])
    parser.add_argument("--chan-odb")
    parser.add_argument("--top-odb")
    parser.add_argument("--out", help="folder for the facts of each database")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--dump", help="database to read (inside OpenROAD)")
    parser.add_argument("--facts", help="where --dump writes its facts")
    options = parser.parse_args()

    if options.dump:
        with open(options.facts, "w") as handle:
            json.dump(dump(options.dump), handle, indent=1)
        return 0

    name = (options.check or "layout targets").replace("_", " ")
    needs = {"utilization": ["chan"], "channels": ["top"], "hold_buffers": ["chan", "top"]}.get(options.check)
    if needs is None or not options.out:
        parser.error("give --check and --out")
    paths = {"chan": options.chan_odb, "top": options.top_odb}
    os.makedirs(options.out, exist_ok=True)
    levels = []
    try:
        for level in needs:
            if not paths[level]:
                raise RuntimeError(f"no --{level}-odb given")
            if not os.path.isfile(paths[level]):
                raise RuntimeError(f"missing database {paths[level]}")
        for level in needs:
            levels.append((f"olc_{level}", read_facts(paths[level], f"olc_{level}", options.out, options.openroad)))
    except (RuntimeError, subprocess.TimeoutExpired, OSError) as error:
        print(f"{name}: ERROR {error}")
        print(f"{name}: FAIL")
        return 1

    if options.check == "utilization":
        ok = check_utilization(levels[0][1])
    elif options.check == "channels":
        ok = check_channels(levels[0][1])
    else:
        ok = check_hold_buffers(levels)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
