#!/usr/bin/env python3
# Routed clock wire by layer, trunk nets and leaf nets apart
# Usage: clock_layers.py ROUTED.def
import re, sys
from collections import defaultdict
text = open(sys.argv[1]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
comp = {}
for m in re.finditer(r"^\s*- (\S+) (\S+) ", text.split("\nCOMPONENTS",1)[1].split("END COMPONENTS")[0], re.M):
    comp[m.group(1)] = m.group(2)
body = text.split("\nNETS",1)[1].split("END NETS")[0]
tot = {"trunk": defaultdict(float), "leaf": defaultdict(float)}; count = {"trunk":0,"leaf":0}
for chunk in body.split(";"):
    if "+ USE CLOCK" not in chunk or "+ ROUTED" not in chunk: continue
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", chunk.split("+")[0])
    leaf = any(p == "CLK" and not comp.get(i,"").startswith("sg13g2_slgcp") and not comp.get(i,"").startswith("sg13g2_lgcp") for i, p in pins) or any(p in ("A_CLK","B_CLK","clk","ring_clk") for i,p in pins if i != "PIN")
    kind = "leaf" if leaf else "trunk"; count[kind]+=1
    for seg in chunk.split("+ ROUTED",1)[1].split("+ USE")[0].split("NEW"):
        w = seg.split()
        if not w: continue
        px = py = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", seg):
            x = px if x == "*" else int(x); y = py if y == "*" else int(y)
            if px is not None: tot[kind][w[0]] += (abs(x-px)+abs(y-py))/units
            px, py = x, y
for kind in ("trunk","leaf"):
    s = sum(tot[kind].values())
    print("%-5s nets %5d  %7.0f um: %s" % (kind, count[kind], s, ", ".join("%s %.0f%%" % (l, 100*v/s) for l, v in sorted(tot[kind].items()))))
