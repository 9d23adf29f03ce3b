#!/usr/bin/env python3
"""Spare cell targets: contents, coverage, area share and isolation."""

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import tempfile

REACH_UM = 250.0
SHARE_RANGE = (1.0, 2.0)

# what each group holds besides one gate of every two-input kind that the
# level's own cells use; the scan flop is the kind of the level's registers
FIXED_KINDS = {"inv": 2, "mux2": 1, "buf": 1}
SCAN_FLOPS = 2

SPARE_NAME = re.compile(r"spare_(\d+)_([a-z0-9_]+?)_(\d+)")
TIE_NAME = re.compile(r"spare_\d+_tie_(lo|hi)_\d+")
NOT_COUNTED = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL")
TOLERANCE = 0.005


def kind_of(master_name):
    """sg13g2_nand2b_1 -> nand2b, sg13g2_tielo -> tie_lo"""
    kind = re.sub(r"^sg13g2_", "", master_name)
    kind = {"tielo": "tie_lo", "tiehi": "tie_hi"}.get(kind, kind)
    return re.sub(r"_\d+$", "", kind)


def dump(odb_path):
    """Collect the facts of one database (runs inside OpenROAD)."""
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(odb_path)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    def centre(box):
        return [(box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu]

    facts = {"database": odb_path, "design": block.getName(), "cell_area": 0.0, "registers": [],
             "two_input_kinds": [], "flop_kinds": {}, "spares": [], "misnamed": []}
    two_input = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in NOT_COUNTED:
            continue
        name = inst.getName()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        facts["cell_area"] += area
        signals = [m for m in master.getMTerms() if m.getSigType() not in ("POWER", "GROUND")]
        inputs = [m.getName() for m in signals if m.getIoType() == "INPUT"]
        outputs = [m.getName() for m in signals if m.getIoType() == "OUTPUT"]
        if name.startswith("spare_"):
            pins = {}
            for iterm in inst.getITerms():
                mterm = iterm.getMTerm()
                if mterm.getSigType() in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                entry = {"direction": mterm.getIoType(), "net": None}
                if net is not None:
                    driver = [i for i in net.getITerms() if i.isOutputSignal()]
                    loads = [f"{i.getInst().getName()}/{i.getMTerm().getName()}" for i in net.getITerms()
                             if i.isInputSignal() and i.getInst().getName() != name]
                    entry.update({"net": net.getName(), "sig_type": net.getSigType(),
                                  "driver": f"{driver[0].getInst().getName()}/{driver[0].getMTerm().getName()}"
                                  if driver else None,
                                  "driver_master": driver[0].getInst().getMaster().getName() if driver else None,
                                  "loads": loads, "ports": [b.getName() for b in net.getBTerms()]})
                pins[mterm.getName()] = entry
            facts["spares"].append({"name": name, "master": master.getName(), "area": area,
                                    "centre": centre(inst.getBBox()),
                                    "box": [inst.getBBox().xMin() / dbu, inst.getBBox().yMin() / dbu,
                                            inst.getBBox().xMax() / dbu, inst.getBBox().yMax() / dbu],
                                    "status": inst.getPlacementStatus(), "pins": pins})
            continue
        if len(inputs) == 2 and len(outputs) == 1:
            two_input.add(kind_of(master.getName()))
        if "CLK" in inputs and ("Q" in outputs or "Q_N" in outputs) and "lgcp" not in master.getName():
            facts["registers"].append([name, *centre(inst.getBBox())])
            kind = kind_of(master.getName())
            facts["flop_kinds"][kind] = facts["flop_kinds"].get(kind, 0) + 1
    facts["two_input_kinds"] = sorted(two_input)

    # design pins on spare tie nets, which would tie design logic to a spare
    for net in block.getNets():
        if not net.getName().startswith("spare_"):
            continue
        for iterm in net.getITerms():
            if not iterm.getInst().getName().startswith("spare_"):
                facts["misnamed"].append(f"design pin {iterm.getInst().getName()}/{iterm.getMTerm().getName()} "
                                         f"on spare net {net.getName()}")
    return facts


def read_facts(odb_path, level, out_dir, openroad):
    """Extract the facts of a database in a fresh OpenROAD session."""
    if not os.path.isfile(odb_path):
        raise RuntimeError(f"missing database {odb_path}")
    facts_path = os.path.join(out_dir, f"{level}_spares.json")
    if os.path.exists(facts_path):
        os.remove(facts_path)
    print(f"spares: reading {odb_path}", flush=True)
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


def isolation(spare):
    """Problems of one spare's pins: every input on a spare tie net, every output open."""
    problems = []
    for pin, entry in sorted(spare["pins"].items()):
        where = f"{spare['name']}/{pin}"
        if entry["direction"] == "OUTPUT":
            if entry["net"] is None:
                continue
            group = spare["name"].split("_")[1]
            tie = TIE_NAME.fullmatch(spare["name"]) is not None
            foreign = [load for load in entry["loads"] if not (tie and load.startswith(f"spare_{group}_"))]
            if foreign or entry["ports"]:
                problems.append(f"{where} drives {(foreign + entry['ports'])[0]}")
            continue
        if entry["net"] is None:
            problems.append(f"{where} is unconnected")
            continue
        if entry["sig_type"] == "CLOCK" or entry["ports"]:
            problems.append(f"{where} is on clock or port net {entry['net']}")
        elif not entry["driver"] or not TIE_NAME.fullmatch(entry["driver"].split("/")[0]):
            label = "on a scan chain" if pin == "SCD" else "on a clock net" if pin == "CLK" else "not tied"
            problems.append(f"{where} {label}: net {entry['net']} driven by {entry['driver'] or 'nothing'}")
    return problems


def judge(level, facts, used):
    print(f"spares: {level}: {len(facts['registers'])} registers, two-input kinds {', '.join(facts['two_input_kinds'])}")
    problems = list(facts["misnamed"])
    groups = {}
    for spare in facts["spares"]:
        match = SPARE_NAME.fullmatch(spare["name"])
        if not match or match.group(2) != kind_of(spare["master"]):
            problems.append(f"{spare['name']} ({spare['master']}) breaks spare_<group>_<kind>_<n>")
            continue
        groups.setdefault(int(match.group(1)), []).append(spare)
        if spare["status"] not in ("FIRM", "LOCKED"):
            problems.append(f"{spare['name']} is {spare['status']}, not fixed")
        if any(fnmatch.fnmatchcase(spare["name"], pattern) for pattern in used):
            print(f"spares: {level}: {spare['name']} is used by a change, so its pins are not checked")
        else:
            problems += isolation(spare)
    if not groups:
        problems.append("no spare group")

    # contents of each group
    if facts["flop_kinds"]:
        scan_kind = max(facts["flop_kinds"], key=facts["flop_kinds"].get)
    else:
        scan_kind = "sdfrbpq"
        problems.append("no register in the design")
    wanted = {kind: 1 for kind in facts["two_input_kinds"]}
    wanted.update(FIXED_KINDS)
    wanted[scan_kind] = SCAN_FLOPS
    centres = {}
    for group, members in sorted(groups.items()):
        counts = {}
        for spare in members:
            kind = kind_of(spare["master"])
            counts[kind] = counts.get(kind, 0) + 1
        lacking = [f"{kind} ({counts.get(kind, 0)} of {count})" for kind, count in sorted(wanted.items())
                   if counts.get(kind, 0) < count]
        if lacking:
            problems.append(f"group {group} lacks {', '.join(lacking)}")
        boxes = [spare["box"] for spare in members]
        centres[group] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                          (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)

    # coverage of every register
    worst = (0.0, None, None)
    uncovered = []
    for name, x, y in facts["registers"]:
        if not centres:
            break
        group, distance = min(((group, abs(x - cx) + abs(y - cy)) for group, (cx, cy) in centres.items()),
                              key=lambda item: item[1])
        if distance > worst[0]:
            worst = (distance, name, group)
        if distance > REACH_UM + TOLERANCE:
            uncovered.append((distance, name, group))
    if centres and facts["registers"]:
        print(f"spares: {level}: farthest register {worst[1]}, {worst[0]:.1f} um from group {worst[2]}")
    for distance, name, group in sorted(uncovered, reverse=True)[:10]:
        problems.append(f"register {name} is {distance:.1f} um from the nearest group ({group}), over {REACH_UM:g} um")
    if len(uncovered) > 10:
        problems.append(f"{len(uncovered)} registers in all are over {REACH_UM:g} um from every group")

    # area share
    spare_area = sum(spare["area"] for spare in facts["spares"])
    share = 100 * spare_area / facts["cell_area"] if facts["cell_area"] > 0 else 0.0
    low, high = SHARE_RANGE
    print(f"spares: {level}: {len(groups)} groups, {len(facts['spares'])} cells, {spare_area:.0f} um2 of "
          f"{facts['cell_area']:.0f} um2 of cells, {share:.2f}%")
    if not low - TOLERANCE <= share <= high + TOLERANCE:
        problems.append(f"spare area {share:.2f}% of the cell area, outside {low:g}% to {high:g}%")

    for problem in problems[:40]:
        print(f"spares: {level}: {problem}")
    print(f"spares: {level}: {'ok' if not problems else f'{len(problems)} problems'}")
    return not problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", default=[], help="NAME=ODB, once for each level")
    parser.add_argument("--out", help="folder for the facts of each database")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--used", action="append", default=[],
                        help="spares that a metal-only change has used (* allowed), whose pins are not checked")
    parser.add_argument("--dump", help="database to read (inside OpenROAD)")
    parser.add_argument("--facts", help="where --dump writes its facts")
    options = parser.parse_args()

    if options.dump:
        with open(options.facts, "w") as handle:
            json.dump(dump(options.dump), handle, indent=1)
        return 0

    if not options.level or not options.out:
        parser.error("give --level NAME=ODB and --out")
    os.makedirs(options.out, exist_ok=True)
    levels = []
    try:
        for entry in options.level:
            level, _, path = entry.partition("=")
            if not path:
                raise RuntimeError(f"--level {entry} is not NAME=ODB")
            levels.append((level, read_facts(path, level, options.out, options.openroad)))
    except (RuntimeError, subprocess.TimeoutExpired, OSError, KeyError, ValueError) as error:
        print(f"spares: ERROR {error}")
        print("spares: FAIL")
        return 1
    results = [judge(level, facts, options.used) for level, facts in levels]
    names = ", ".join(level for level, _ in levels)
    print(f"spares: {names}: reach {REACH_UM:g} um, share {SHARE_RANGE[0]:g}% to {SHARE_RANGE[1]:g}%, "
          f"isolated from chains and clocks: {'PASS' if all(results) else 'FAIL'}")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
