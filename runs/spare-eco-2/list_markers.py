#!/usr/bin/env python3
# Router markers at the list's nets and at nets under a rule

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("report", help="detailed_route -output_drc report")
parser.add_argument("list", help="the stage's list_nets.txt")
parser.add_argument("--rule-nets", help="rule_nets.tcl output: net, signal type, rule")
options = parser.parse_args()

listed = {line.strip() for line in open(options.list) if line.strip()}
ruled = set()
if options.rule_nets:
    for line in open(options.rule_nets):
        name, _, rule = line.split()
        if rule != "-":
            ruled.add(name)

# read every marker with its sources
with open(options.report) as handle:
    text = handle.read()
markers = re.findall(r"violation type: (.*?)\n\tsrcs: (.*?)\n\tbbox = (.*?) on Layer (\S+)", text)
at_list = []
at_rule = 0
for marker in markers:
    nets = [source[4:] for source in marker[1].split() if source.startswith("net:")]
    if any(name in listed for name in nets):
        at_list.append(marker)
    if any(name in ruled for name in nets):
        at_rule += 1
print(f"markers {len(markers)}, at a net of the list {len(at_list)}")
if options.rule_nets:
    print(f"markers at a net under a non-default rule {at_rule}")
for kind, sources, box, layer in at_list:
    print(f"{kind}: {sources} {box} on {layer}")
