#!/usr/bin/env python3
"""Strict antenna deck."""

import argparse
import os
import re
import subprocess
import sys
import time
import tomllib
import xml.etree.ElementTree as ElementTree

# The kit's deck counts a gate as protected once any diffusion joins its net,
# on whatever layer. Made stricter as 'signoff help closing' gives it, a
# diffusion counts only on the layers from the one that joins it up, and
# only metal below that layer is charged to the gate.
STRICT_SED = [
    "-e", "s/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ \"d\" => diode, var =>/; "
          "s/area(#{var})/area(d) > 0.16 ? 0 : &/",
]
STRICT_LINES = [
    "put('has_diode', 0)",
    "{ \"d\" => diode, var =>",
    "area(d) > 0.16 ? 0 : area(#{var}) / area",
]

# A marker up to this share over its rule's limit may stand with a reason.
ALLOWANCE = 1.10

# Ratio value that each rule family reports, by layer
METAL_RATIOS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
                "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIA_RATIOS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
              "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}


def write_deck(kit_deck, deck):
    """Apply the stricter edits to the kit's deck and confirm that each took."""
    if not os.path.isfile(kit_deck):
        return f"missing kit deck {kit_deck}"
    script_dir = os.path.dirname(os.path.abspath(kit_deck))
    command = ["sed", *STRICT_SED, "-e", f"s|^ *script_dir = .*|script_dir = '{script_dir}'|", kit_deck]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        return f"sed failed on {kit_deck}: {result.stderr.strip()}"
    with open(kit_deck) as handle:
        original = handle.read().splitlines()
    strict = result.stdout.splitlines()
    changed = sum(1 for old, new in zip(original, strict) if old != new)
    missing = [text for text in STRICT_LINES if text not in result.stdout]
    if f"script_dir = '{script_dir}'" not in result.stdout:
        missing.append("script_dir")
    if missing or changed != 4 or len(original) != len(strict):
        return (f"the stricter edits did not apply to {kit_deck}: {changed} lines changed, 4 expected, "
                f"missing {', '.join(missing) or 'nothing'}")
    os.makedirs(os.path.dirname(os.path.abspath(deck)), exist_ok=True)
    with open(deck, "w") as handle:
        handle.write(result.stdout)
    return None


def read_allowed(path):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    entries = data.get("marker", [])
    for number, entry in enumerate(entries, 1):
        for key in ("level", "rule", "box", "reason"):
            if key not in entry:
                raise ValueError(f"entry {number} has no {key}")
        if len(entry["box"]) != 4 or not str(entry["reason"]).strip():
            raise ValueError(f"entry {number} needs a box of four numbers and a reason")
    return entries


def ratio_of(category, values):
    """The rule's limit name and the marker's ratio, or None where the rule has none."""
    match = re.fullmatch(r"Ant\.([bedf])_(\w+)", category)
    if not match:
        return None
    family, layer = match.groups()
    name = (METAL_RATIOS if family in "be" else VIA_RATIOS).get(layer)
    if name is None or name not in values:
        return None
    return values[name]


def read_report(path, top):
    """Markers of a report: category, limit, gate box in um, ratio."""
    root = ElementTree.parse(path).getroot()
    cell = root.findtext("top-cell")
    if cell != top:
        raise ValueError(f"{path} is for cell {cell}, not {top}")
    limits = {}
    for category in root.find("categories").findall("category"):
        name = category.findtext("name")
        numbers = re.findall(r"\d+(?:\.\d+)?", category.findtext("description") or "")
        limits[name.strip("'")] = float(numbers[-1]) if numbers else None
    if "Ant.i" not in limits:
        raise ValueError(f"{path} lacks the deck's last rule (Ant.i), so the run did not finish")
    markers = []
    for item in root.find("items"):
        category = item.findtext("category").strip("'")
        values = {}
        box = None
        for value in item.find("values"):
            text = value.text or ""
            polygon = re.match(r"polygon: \((.*)\)", text)
            if polygon:
                points = [tuple(float(x) for x in point.split(",")) for point in polygon.group(1).split(";")]
                box = (min(p[0] for p in points), min(p[1] for p in points),
                       max(p[0] for p in points), max(p[1] for p in points))
                continue
            named = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if named:
                values[named.group(1)] = float(named.group(2))
        markers.append({"category": category, "limit": limits.get(category), "box": box,
                        "ratio": ratio_of(category, values)})
    return markers


def covers(entry, level, marker):
    if entry["level"] != level or not marker["category"].startswith(entry["rule"] + "_") or marker["box"] is None:
        return False
    x1, y1, x2, y2 = entry["box"]
    bx1, by1, bx2, by2 = marker["box"]
    return x1 <= bx1 and y1 <= by1 and bx2 <= x2 and by2 <= y2


def judge(level, markers, allowed, used):
    """Print each gate with its worst marker and verdict, return the number of errors."""
    errors = 0
    gates = {}
    for marker in markers:
        place = "no polygon" if marker["box"] is None else "({:.3f}, {:.3f})".format(*marker["box"][:2])
        ratio, limit = marker["ratio"], marker["limit"]
        if ratio is None or limit is None:
            print(f"ERROR {level} {marker['category']} gate at {place}: no ratio to judge")
            errors += 1
            continue
        family, layer = marker["category"].split("_", 1)
        key = (marker["box"], family)
        if key not in gates:
            gates[key] = dict(marker, family=family, layer=layer, place=place)
        elif ratio > gates[key]["ratio"]:
            gates[key].update(ratio=ratio, limit=limit)
    for gate in gates.values():
        ratio, limit = gate["ratio"], gate["limit"]
        head = f"{level} {gate['family']} gate at {gate['place']} from {gate['layer']} up"
        if ratio > ALLOWANCE * limit:
            print(f"ERROR {head}: ratio {ratio:.2f} over {ALLOWANCE * limit:g}")
            errors += 1
            continue
        entries = [index for index, entry in enumerate(allowed) if covers(entry, level, gate)]
        if not entries:
            print(f"ERROR {head}: ratio {ratio:.2f} over {limit:g} and not listed")
            errors += 1
            continue
        used.update(entries)
        print(f"listed {head}: ratio {ratio:.2f} over {limit:g}, {allowed[entries[0]]['reason']}")
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", default=[], metavar="CELL=GDS",
                        help="a top cell and its GDS, run side by side with the others")
    parser.add_argument("--report", action="append", default=[], metavar="CELL=LYRDB",
                        help="judge a report already written instead of running the deck")
    parser.add_argument("--allowed", required=True, help="markers allowed to stand, with reasons")
    parser.add_argument("--kit-deck", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                        "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"))
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--threads", type=int, default=4, help="threads of each deck run")
    parser.add_argument("--timeout", type=int, default=10800, help="seconds for each deck run")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    if not options.level and not options.report:
        print("antenna: FAIL, no layout or report to judge")
        return 1
    try:
        allowed = read_allowed(options.allowed)
    except (OSError, tomllib.TOMLDecodeError, ValueError) as error:
        print(f"ERROR cannot read {options.allowed}: {error}")
        print("antenna: FAIL")
        return 1
    os.makedirs(options.out, exist_ok=True)
    errors = 0
    reports = {}
    for pair in options.report:
        cell, path = pair.split("=", 1)
        reports[cell] = path

    # write the strict deck and start one run per level
    runs = {}
    if options.level:
        deck = os.path.join(options.out, "strict.drc")
        problem = write_deck(options.kit_deck, deck)
        if problem:
            print(f"ERROR {problem}")
            print("antenna: FAIL")
            return 1
        print(f"antenna: wrote {deck} from {options.kit_deck}")
        for pair in options.level:
            cell, gds = pair.split("=", 1)
            if not os.path.isfile(gds):
                print(f"ERROR missing file {gds}")
                errors += 1
                continue
            report = os.path.join(options.out, f"{cell}.lyrdb")
            log_path = os.path.join(options.out, f"{cell}.log")
            if os.path.exists(report):
                os.remove(report)
            command = [options.klayout, "-b", "-r", deck, "-rd", f"input={os.path.abspath(gds)}",
                       "-rd", f"topcell={cell}", "-rd", f"report={os.path.abspath(report)}",
                       "-rd", f"threads={options.threads}"]
            print(f"antenna: {cell}: {' '.join(command)} (log {log_path})", flush=True)
            try:
                process = subprocess.Popen(command, stdout=open(log_path, "w"), stderr=subprocess.STDOUT)
            except OSError as error:
                print(f"ERROR cannot run {options.klayout}: {error}")
                errors += 1
                continue
            runs[cell] = (process, report, log_path, time.time())

    # wait for every run
    for cell, (process, report, log_path, start) in runs.items():
        try:
            code = process.wait(timeout=max(1, options.timeout - (time.time() - start)))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            print(f"ERROR {cell}: the deck ran past {options.timeout} s, log {log_path}")
            errors += 1
            continue
        print(f"antenna: {cell}: deck ended with exit {code} after {time.time() - start:.0f} s", flush=True)
        if code != 0:
            print(f"ERROR {cell}: the deck failed (exit {code}), log {log_path}")
            errors += 1
            continue
        reports[cell] = report

    # judge each report against the allowed markers
    used = set()
    for cell, report in reports.items():
        try:
            markers = read_report(report, cell)
        except (OSError, ElementTree.ParseError, ValueError, AttributeError, TypeError) as error:
            print(f"ERROR {cell}: cannot read {report}: {error}")
            errors += 1
            continue
        gates = {marker["box"] for marker in markers}
        print(f"antenna: {cell}: {len(markers)} markers on {len(gates)} gates in {report}")
        errors += judge(cell, markers, allowed, used)
    for index, entry in enumerate(allowed):
        if index not in used and entry["level"] in reports:
            print(f"note: allowed marker {entry['level']} {entry['rule']} in {entry['box']} no longer occurs")

    print(f"antenna: {'FAIL' if errors else 'PASS'} ({errors} errors)")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
