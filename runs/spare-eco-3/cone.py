#!/usr/bin/env python3
"""Fan-out cone of one net in a DEF: follows every input pin through its
cell's outputs until a register, a clock gate or a port ends it, and prints
the nets of the cone and the pins that end it (run spare-eco-3)."""
import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_LO", "L_HI"}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cone.py DEF NET")
    text = open(sys.argv[1]).read()
    start = text.index("\nNETS ")
    nets = text[start:text.index("END NETS", start)]
    net_pins = {}
    outputs = {}
    for match in re.finditer(r"\n    - (\S+)((?:\s+\( \S+ \S+ \))+)", nets):
        pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        net_pins[match.group(1)] = pins
        for inst, pin in pins:
            if pin in OUTPUTS:
                outputs.setdefault(inst, []).append(match.group(1))
    if sys.argv[2] not in net_pins:
        sys.exit(f"cone.py: no net {sys.argv[2]}")
    front = [sys.argv[2]]
    seen = {sys.argv[2]}
    ends = set()
    while front:
        following = []
        for net in front:
            for inst, pin in net_pins[net]:
                if pin in OUTPUTS:
                    continue
                if inst.endswith("_reg") or "u_gate" in inst or inst == "PIN":
                    ends.add(f"{inst}/{pin}")
                    continue
                for out in outputs.get(inst, []):
                    if out not in seen:
                        seen.add(out)
                        following.append(out)
        front = following
    print(f"cone of {sys.argv[2]}: {len(seen)} nets, ended by {len(ends)} pins")
    for end in sorted(ends):
        print(f"  {end}")


main()
