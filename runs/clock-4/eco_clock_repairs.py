#!/usr/bin/env python3
# ECO clock repairs with each upsized driver's reach
# Usage: eco_clock_repairs.py logs/eco.log logs/eco2.log 7_route.def > eco_clock_repairs.txt
import re, sys
log = open(sys.argv[1]).read().splitlines() + ["ROUND2"] + open(sys.argv[2]).read().splitlines()
text = open(sys.argv[3]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
comp = {}
for m in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text.split("\nCOMPONENTS",1)[1].split("END COMPONENTS")[0], re.M):
    comp[m.group(1).replace("\\","")] = (m.group(2), int(m.group(3))/units, int(m.group(4))/units)
nets = {}
body = text.split("\nNETS",1)[1].split("END NETS")[0]
for chunk in body.split(";"):
    w = chunk.split()
    if len(w) < 2 or w[0] != '-': continue
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", chunk.split("+")[0])
    nets[w[1].replace("\\","")] = [(i.replace("\\",""), p) for i, p in pins]
print("Clock repairs of release-4's ECO rounds (flow/eco.tcl: clock slew rule 0.16 ns at slow on the")
print("extracted wires). For each upsized driver, its size and reach on the routed database before the")
print("ECO: the farthest load's Manhattan distance from the driver, and that over its drive strength.")
print("Written by runs/clock-4/eco_clock_repairs.py from logs/eco.log, logs/eco2.log and 7_route.def of run release-4.")
print()
round_name = "1"
print("%-5s %-36s %-16s %6s %7s %8s" % ("round", "net", "driver", "slew", "far um", "um/unit"))
for line in log:
    if line == "ROUND2": round_name = "2"; continue
    m = re.match(r"clock net (\S+): ([\d.]+) ns at its loads, upsizing (\S+) to (\S+)", line)
    if m:
        net, slew, inst, new = [g.replace("\\","") for g in m.groups()]
        old, x, y = comp[inst]
        far = max(abs(comp[i][1]-x)+abs(comp[i][2]-y) for i, p in nets[net] if i != inst and i in comp)
        drive = int(old.rsplit("_",1)[1])
        print("%-5s %-36s %-16s %6s %7.0f %8.0f" % (round_name, net, old.replace("sg13g2_","")+">"+new.replace("sg13g2_","").replace("buf_",""), slew, far, far/drive))
    m = re.match(r"clock pin (\S+): ([\d.]+) ns, driven from (\S+) beside it", line)
    if m:
        print("%-5s %-36s %-16s %6s" % (round_name, m.group(1).replace("\\",""), "own buffer", m.group(2)))
