#!/usr/bin/env python3
"""Per-micron resistance and capacitance of each routing layer as the
flow's extraction gives them: a straight-line fit of each net's total
capacitance and resistance in a SPEF against its routed length in a DEF,
over the nets that lie mostly on one layer. A study for the clock wire
model (run clock-4), not a check."""

import argparse
import re
import sys
from collections import defaultdict

import numpy


def fail(text):
    print(f"wire_fit: FAIL {text}")
    sys.exit(1)


def routed_lengths(path):
    """Each routed net's length per layer in um, and whether it is a clock net."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    nets = re.search(r"^NETS (\d+) ;$(.*?)^END NETS$", text, re.M | re.S)
    if not units or not nets:
        fail(f"no units or no NETS section in {path}")
    scale = int(units.group(1))
    lengths = {}
    for chunk in nets.group(2).split(";"):
        if "+ ROUTED" not in chunk:
            continue
        name = chunk.split()[1].replace("\\", "")
        layers = defaultdict(float)
        wiring = chunk.split("+ ROUTED", 1)[1].split("+ USE")[0]
        for segment in wiring.split("NEW"):
            words = segment.split()
            if not words:
                continue
            previous = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                if previous is not None:
                    layers[words[0]] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / scale
                previous = point
        lengths[name] = (dict(layers), "+ USE CLOCK" in chunk)
    return lengths


def extracted(path):
    """Each net's total capacitance (pF, nominal) and summed resistance (ohm)."""
    with open(path) as handle:
        text = handle.read()
    header, _, body = text.partition("*D_NET ")
    if not body:
        fail(f"no *D_NET in {path}")
    names = dict(re.findall(r"^\*(\d+) (\S+)$", header, re.M))
    values = {}
    for block in ("*D_NET " + body).split("*D_NET ")[1:]:
        head, _, rest = block.partition("\n")
        key, capacitance = head.split()[:2]
        resistance = 0.0
        if "*RES" in rest:
            for line in rest.split("*RES", 1)[1].split("*END")[0].strip().splitlines():
                fields = line.split()
                if len(fields) >= 4:
                    resistance += float(fields[3])
        values[names.get(key.lstrip("*"), key).replace("\\", "")] = (float(capacitance), resistance)
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True, help="the nominal SPEF (C_UNIT 1 PF)")
    parser.add_argument("--share", type=float, default=0.85, help="least share of a net's length on the layer")
    parser.add_argument("--min-length", type=float, default=100.0, help="least routed length, um")
    options = parser.parse_args()
    print(f"wire_fit: reading {options.def_file} and {options.spef}")
    lengths = routed_lengths(options.def_file)
    values = extracted(options.spef)
    print(f"{'layer':8} {'kind':7} {'nets':6} {'C fF/um':>8} {'C offset fF':>11} {'R ohm/um':>9} {'R offset ohm':>12}")
    for layer in ("Metal2", "Metal3", "Metal4", "Metal5"):
        for kind, is_clock in (("signal", False), ("clock", True)):
            rows = []
            for name, (layers, clock) in lengths.items():
                total = sum(layers.values())
                if clock != is_clock or name not in values or total < options.min_length:
                    continue
                if layers.get(layer, 0.0) / total >= options.share:
                    rows.append((total, *values[name]))
            if len(rows) < 10:
                print(f"{layer:8} {kind:7} {len(rows):6} too few to fit")
                continue
            data = numpy.array(rows)
            design = numpy.vstack([data[:, 0], numpy.ones(len(rows))]).T
            capacitance = numpy.linalg.lstsq(design, data[:, 1], rcond=None)[0]
            resistance = numpy.linalg.lstsq(design, data[:, 2], rcond=None)[0]
            print(f"{layer:8} {kind:7} {len(rows):6} {capacitance[0] * 1000:8.4f} {capacitance[1] * 1000:11.1f} "
                  f"{resistance[0]:9.3f} {resistance[1]:12.0f}")
    print("wire_fit: done")


if __name__ == "__main__":
    main()
