#!/usr/bin/env python3
# Nets whose wires differ between two DEFs

import argparse
import re
import sys


def routed_nets(path):
    """Each net's routed segments, in no particular order."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^NETS (\d+) ;$(.*?)^END NETS$", text, re.M | re.S)
    if not match:
        sys.exit(f"def_wires: ERROR no NETS section in {path}")
    nets = {}
    for chunk in match.group(2).split(";"):
        words = chunk.split()
        if not words:
            continue
        if words[0] != "-":
            sys.exit(f"def_wires: ERROR unparsed net entry in {path}: {' '.join(words[:6])}")
        wiring = chunk.split("+ ROUTED", 1)
        segments = wiring[1].split("NEW") if len(wiring) > 1 else []
        nets[words[1]] = sorted(" ".join(segment.split()) for segment in segments)
    if len(nets) != int(match.group(1)):
        sys.exit(f"def_wires: ERROR {path} declares {match.group(1)} nets and holds {len(nets)}")
    return nets


parser = argparse.ArgumentParser()
parser.add_argument("start")
parser.add_argument("changed")
options = parser.parse_args()

start = routed_nets(options.start)
changed = routed_nets(options.changed)
rewired = sorted(name for name in changed if start.get(name) != changed[name])
removed = sorted(name for name in start if name not in changed)
print(f"def_wires: {len(start)} nets in {options.start}, {len(changed)} in {options.changed}")
print(f"def_wires: {len(rewired)} nets with other wires, {len(removed)} nets gone")
for name in rewired:
    print(f"rewired {name}")
for name in removed:
    print(f"gone {name}")
