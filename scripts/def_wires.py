#!/usr/bin/env python3
# Nets whose wires differ between two DEFs

import argparse
import re
import sys


def routed_nets(path):
    """Each net's routed segments, in no particular order, and its use."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^NETS (\d+) ;$(.*?)^END NETS$", text, re.M | re.S)
    if not match:
        sys.exit(f"def_wires: ERROR no NETS section in {path}")
    nets = {}
    uses = {}
    for chunk in match.group(2).split(";"):
        words = chunk.split()
        if not words:
            continue
        if words[0] != "-":
            sys.exit(f"def_wires: ERROR unparsed net entry in {path}: {' '.join(words[:6])}")
        # a wire's status (ROUTED, FIXED, COVER) counts as part of it
        wiring = re.split(r"\+ (?=ROUTED|FIXED|COVER)", chunk, maxsplit=1)
        segments = wiring[1].split("NEW") if len(wiring) > 1 else []
        nets[words[1]] = sorted(" ".join(segment.split()) for segment in segments)
        use = re.search(r"\+ USE (\w+)", wiring[0])
        uses[words[1]] = use.group(1) if use else "SIGNAL"
    if len(nets) != int(match.group(1)):
        sys.exit(f"def_wires: ERROR {path} declares {match.group(1)} nets and holds {len(nets)}")
    return nets, uses


def shapes(segments):
    """The segments without their rule tags (TAPER, TAPERRULE name)."""
    bare = []
    for segment in segments:
        words = segment.split()
        kept = []
        skip = False
        for word in words:
            if skip:
                skip = False
            elif word == "TAPERRULE":
                skip = True
            elif word != "TAPER":
                kept.append(word)
        bare.append(" ".join(kept))
    return sorted(bare)


def read_names(path):
    if path is None:
        return set()
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip() and not line.startswith("#")}


parser = argparse.ArgumentParser()
parser.add_argument("start")
parser.add_argument("changed")
parser.add_argument("--list", help="file naming the nets that the change list touches, one a line")
parser.add_argument("--clock-nets", help="file naming further clock nets, one a line")
parser.add_argument("--hold-clocks", action="store_true",
                    help="fail if a clock net outside the list has other wires")
options = parser.parse_args()

start, start_uses = routed_nets(options.start)
changed, changed_uses = routed_nets(options.changed)
listed = read_names(options.list)
clocks = read_names(options.clock_nets)
clocks |= {name for name, use in start_uses.items() if use == "CLOCK"}
clocks |= {name for name, use in changed_uses.items() if use == "CLOCK"}

# Sort every rewired net into the list's, clock nets and other signal
# nets, and tell other shapes from other rule tags on the same shapes.
rewired = sorted(name for name in changed if start.get(name) != changed[name])
removed = sorted(name for name in start if name not in changed)
groups = {"list": [], "clock": [], "signal": []}
kinds = {}
for name in rewired + removed:
    if name in listed:
        groups["list"].append(name)
    elif name in clocks:
        groups["clock"].append(name)
    else:
        groups["signal"].append(name)
    if name in removed:
        kinds[name] = "gone"
    elif name in start and shapes(start[name]) == shapes(changed[name]):
        kinds[name] = "tags"
    else:
        kinds[name] = "shapes"
clock_shapes = sum(1 for name in groups["clock"] if kinds[name] != "tags")

print(f"def_wires: {len(start)} nets in {options.start}, {len(changed)} in {options.changed}")
print(f"def_wires: {len(rewired)} nets with other wires, {len(removed)} nets gone")
print(f"def_wires: {len(clocks & set(start))} clock nets in the start, {len(listed)} nets on the list")
print(f"def_wires: rerouted {len(groups['list'])} of the list, {len(groups['signal'])} other signal, "
      f"{len(groups['clock'])} clock")
print(f"def_wires: clock nets outside the list with other shapes {clock_shapes}, "
      f"with other rule tags only {len(groups['clock']) - clock_shapes}")
for group in ("list", "signal", "clock"):
    for name in groups[group]:
        print(f"rewired {group} {kinds[name]} {name}")

if options.hold_clocks:
    if groups["clock"]:
        print(f"def_wires: FAIL {len(groups['clock'])} clock nets outside the list have other wires, "
              f"first {groups['clock'][0]}")
        sys.exit(1)
    print("def_wires: PASS every clock net outside the list keeps its wires")
