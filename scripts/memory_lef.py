#!/usr/bin/env python3
"""Memory LEF for antenna repair."""

import argparse
import os
import re
import sys
from functools import lru_cache

# The router's antenna check leaves out a macro pin's own wiring
# (ANTENNAPARTIALMETALAREA and ANTENNAMAXAREACAR), so each input's gate area
# is written smaller by the share of the limit that this wiring already uses.
# A net whose only gates are memory inputs of the same ratio then reads
# exactly its true cumulative ratio; where other gates share the net, the
# correction is diluted and the flow's diodes at the memory pins cover it.

SCALE = {"": 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}


def number(text):
    match = re.fullmatch(r"([0-9.eE+-]+)([munpf]?)", text)
    if not match:
        raise ValueError(f"not a number: {text}")
    return float(match.group(1)) * SCALE[match.group(2)]


def read_cdl(path):
    """Subcircuits of a CDL netlist: ports and element lines."""
    lines = []
    with open(path) as handle:
        for raw in handle:
            raw = raw.rstrip("\n")
            if raw.startswith("+") and lines:
                lines[-1] += " " + raw[1:]
            else:
                lines.append(raw)
    subcircuits = {}
    current = None
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("*"):
            continue
        keyword = words[0].upper()
        if keyword == ".SUBCKT":
            current = words[1]
            subcircuits[current] = {"ports": words[2:], "elements": []}
        elif keyword == ".ENDS":
            current = None
        elif current:
            subcircuits[current]["elements"].append(words)
    return subcircuits


def gate_areas(subcircuits, top):
    """Gate area in um2 on each port of the top cell, through the hierarchy.

    Only gates on the port's own net count: the first gates that a wire on
    the pin charges. LVS resistors (lvsres) join their two nets.
    """
    @lru_cache(maxsize=None)
    def port_area(name, port):
        circuit = subcircuits[name]
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for words in circuit["elements"]:
            if words[0][0].upper() == "R" and "lvsres" in words:
                first, second = root(words[1]), root(words[2])
                if first != second:
                    parent[first] = second
        target = root(port)
        area = 0.0
        for words in circuit["elements"]:
            kind = words[0][0].upper()
            if kind == "M" and root(words[2]) == target:
                values = dict(word.split("=", 1) for word in words[6:] if "=" in word)
                area += number(values["w"]) * number(values["l"]) * float(values.get("m", "1")) * 1e12
            elif kind == "X":
                if "/" in words:
                    split = words.index("/")
                    nets, child = words[1:split], words[split + 1]
                else:
                    nets, child = words[1:-1], words[-1]
                if child not in subcircuits:
                    continue
                for net, child_port in zip(nets, subcircuits[child]["ports"]):
                    if root(net) == target:
                        area += port_area(child, child_port)
        return area

    if top not in subcircuits:
        raise ValueError(f"no subcircuit {top}")
    return {port.replace("<", "[").replace(">", "]"): port_area(top, port) for port in subcircuits[top]["ports"]}


def metal_limit(tech_lef):
    """The cumulative metal ratio that the technology LEF allows without a diode."""
    with open(tech_lef) as handle:
        text = handle.read()
    limits = []
    for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", text, re.S | re.M):
        if re.search(r"TYPE\s+ROUTING", body):
            limits += [float(value) for value in re.findall(r"ANTENNACUMAREARATIO ([\d.]+)", body)]
    if not limits:
        raise ValueError(f"no ANTENNACUMAREARATIO on a routing layer in {tech_lef}")
    return min(limits)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the kit's memory LEF")
    parser.add_argument("--cdl", required=True, help="the kit's memory netlist")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        limit = metal_limit(options.tech_lef)
        with open(options.lef) as handle:
            lines = handle.read().split("\n")
        macro = next(line.split()[1] for line in lines if line.startswith("MACRO "))
        areas = gate_areas(read_cdl(options.cdl), macro)
    except (OSError, ValueError, StopIteration, KeyError) as error:
        print(f"memory_lef: ERROR {error}")
        print("memory_lef: FAIL")
        return 1
    print(f"memory_lef: {macro}, metal ratio limit {limit:g}, gate areas of {len(areas)} ports from {options.cdl}")

    # find each input pin's block of lines
    output = [f"# Written by scripts/memory_lef.py from {os.path.basename(options.lef)}: input gate areas reduced by",
              f"# the memory's own cumulative metal ratio against {limit:g}; geometry unchanged."]
    errors = 0
    factors = []
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"  PIN (\S+)$", line)
        if not match:
            output.append(line)
            index += 1
            continue
        pin = match.group(1)
        end = lines.index(f"  END {pin}", index)
        block = lines[index:end + 1]
        index = end + 1
        if not any("DIRECTION INPUT" in text for text in block):
            output += block
            continue
        gates = [float(value) for text in block for value in re.findall(r"ANTENNAGATEAREA ([\d.]+)", text)]
        ratios = [float(value) for text in block for value in re.findall(r"ANTENNAMAXAREACAR ([\d.]+)", text)]
        netlist_area = areas.get(pin)
        if not gates or netlist_area is None or abs(max(gates) - netlist_area) > 0.01 * netlist_area:
            found = "none" if netlist_area is None else f"{netlist_area:.5g}"
            print(f"memory_lef: ERROR {pin}: gate area {max(gates, default=0):g} in the LEF, {found} in the netlist")
            errors += 1
            output += block
            continue
        factor = 1.0 - max(ratios, default=0.0) / limit
        if factor <= 0:
            print(f"memory_lef: ERROR {pin}: own ratio {max(ratios):g} is over the limit")
            errors += 1
            output += block
            continue
        factors.append((factor, pin))
        output += [re.sub(r"ANTENNAGATEAREA ([\d.]+)", lambda found: f"ANTENNAGATEAREA {float(found.group(1)) * factor:.6f}",
                          text) for text in block]

    if errors or not factors:
        print(f"memory_lef: FAIL, {errors} pins in error, {len(factors)} inputs written")
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    with open(options.out, "w") as handle:
        handle.write("\n".join(output))
    low, high = min(factors), max(factors)
    print(f"memory_lef: PASS, wrote {options.out}: {len(factors)} inputs, gate area scaled by {low[0]:.3f} ({low[1]}) "
          f"to {high[0]:.3f} ({high[1]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
