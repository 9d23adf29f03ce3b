#!/usr/bin/env python3
"""Per-micron values of the clock's trunk nets as extracted: a least-squares
fit of each trunk net's capacitance and summed resistance against its routed
length on Metal4, on Metal5 and on the other layers, with a constant for its
vias and pins. A trunk net reaches no register or macro clock pin. A study
for the clock wire model (run clock-5), not a check.

Usage: scripts/trunk_fit.py ROUTED.def NOMINAL.spef"""

import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wire_fit import extracted, fail, routed_lengths  # noqa: E402

SINK_PINS = ("CLK", "A_CLK", "B_CLK", "clk", "ring_clk")


def trunk_nets(path):
    """Names of the clock nets that reach no register or macro clock pin."""
    with open(path) as handle:
        text = handle.read()
    components = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS")[0]
    masters = dict(re.findall(r"^\s*- (\S+) (\S+) ", components, re.M))
    nets = text.split("\nNETS", 1)[1].split("END NETS")[0]
    names = set()
    for chunk in nets.split(";"):
        words = chunk.split()
        if "+ USE CLOCK" not in chunk or len(words) < 2:
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", chunk.split("+")[0])
        if not any(pin in SINK_PINS and not masters.get(inst, "").startswith(("sg13g2_slgcp", "sg13g2_lgcp"))
                   for inst, pin in pins):
            names.add(words[1].replace("\\", ""))
    return names


def main():
    if len(sys.argv) != 3:
        fail(__doc__.splitlines()[-1])
    def_file, spef = sys.argv[1:]
    print(f"trunk_fit: reading {def_file} and {spef}")
    lengths = routed_lengths(def_file)
    values = extracted(spef)
    rows = []
    for name in trunk_nets(def_file):
        if name not in lengths or name not in values:
            continue
        layers = lengths[name][0]
        total = sum(layers.values())
        if total < 100.0:
            continue
        other = total - layers.get("Metal4", 0.0) - layers.get("Metal5", 0.0)
        rows.append([layers.get("Metal4", 0.0), layers.get("Metal5", 0.0), other, 1.0, *values[name]])
    if len(rows) < 20:
        fail(f"only {len(rows)} trunk nets over 100 um")
    data = numpy.array(rows)
    capacitance = numpy.linalg.lstsq(data[:, :4], data[:, 4], rcond=None)[0]
    resistance = numpy.linalg.lstsq(data[:, :4], data[:, 5], rcond=None)[0]
    misses = numpy.abs(data[:, :4] @ capacitance - data[:, 4]) / data[:, 4]
    print(f"trunk nets over 100 um: {len(rows)}")
    print("C fF/um: Metal4 %.4f, Metal5 %.4f, other layers %.4f, and %.1f fF a net"
          % tuple(value * 1000 for value in capacitance))
    print("R ohm/um: Metal4 %.3f, Metal5 %.3f, other layers %.3f, and %.0f ohm a net" % tuple(resistance))
    print("capacitance fit: median miss %.1f%%, 90%% of nets within %.1f%%"
          % (100 * numpy.median(misses), 100 * numpy.percentile(misses, 90)))


if __name__ == "__main__":
    main()
