#!/usr/bin/env python3
"""Correlation self-test inputs."""

import argparse
import json
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

DATABASE_SCRIPT = """\
read_lef {platform}/lef/sg13g2_tech.lef
read_lef {platform}/lef/sg13g2_stdcell.lef
read_verilog {here}/tiny.v
link_design tiny
initialize_floorplan -die_area {{0 0 40 40}} -core_area {{5 5 35 35}} -site CoreSite
source {platform}/make_tracks.tcl
write_db {out}/9_final.odb
"""


def database(options):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    script = os.path.join(options.out, "write_database.tcl")
    with open(script, "w") as handle:
        handle.write(DATABASE_SCRIPT.format(platform=platform, here=HERE, out=options.out))
    result = subprocess.run([options.openroad, "-no_init", "-no_splash", "-exit", script], capture_output=True,
                            text=True, timeout=300)
    if result.returncode != 0 or not os.path.exists(os.path.join(options.out, "9_final.odb")):
        print(result.stdout[-2000:], result.stderr[-2000:])
        sys.exit("make_case: the small block's database was not written")
    shutil.copy(os.path.join(HERE, "tiny.spef"), os.path.join(options.out, "9_final_slow.spef"))
    print(f"make_case: wrote {options.out}/9_final.odb and 9_final_slow.spef")


def signoff(options):
    with open(os.path.join(HERE, "sta_slow.tsv")) as handle:
        lines = handle.read().splitlines()

    # move or drop an endpoint's slack lines (SIDE:PIN)
    for item in options.move:
        target, _, shift = item.rpartition("=")
        side, _, pin = target.partition(":")
        moved = 0
        for index, line in enumerate(lines):
            fields = line.split("\t")
            if fields[0] == "slack" and fields[1] == side and fields[5] == pin:
                fields[4] = f"{float(fields[4]) + float(shift) / 1000:.6f}"
                lines[index] = "\t".join(fields)
                moved += 1
        if moved == 0:
            sys.exit(f"make_case: no {side} slack of {pin} in sta_slow.tsv")
    for item in options.drop:
        side, _, pin = item.partition(":")
        kept = [line for line in lines if line.split("\t")[:2] != ["slack", side] or line.split("\t")[5] != pin]
        if len(kept) == len(lines):
            sys.exit(f"make_case: no {side} slack of {pin} in sta_slow.tsv")
        lines = kept

    # add lines ahead of the end, or cut the end off
    end = lines.index("end")
    lines[end:end] = [line.replace("\\t", "\t") for line in options.add]
    if options.cut:
        lines.remove("end")

    folder = os.path.join(options.out, "timing", "func", "slow_1p08V_125C")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "sta.tsv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(options.out, "report.json"), "w") as handle:
        json.dump({"name": options.top, "top": options.top, "verdict": "PASS", "inputs": {}}, handle, indent=1)
    print(f"make_case: wrote {folder}/sta.tsv")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["database", "signoff"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--move", action="append", default=[], metavar="SIDE:PIN=PS")
    parser.add_argument("--drop", action="append", default=[], metavar="SIDE:PIN")
    parser.add_argument("--add", action="append", default=[], metavar="LINE", help="a line, fields split by \\t")
    parser.add_argument("--cut", action="store_true", help="leave the end line out")
    parser.add_argument("--top", default="tiny")
    options = parser.parse_args()
    options.out = os.path.abspath(options.out)
    os.makedirs(options.out, exist_ok=True)
    if options.step == "database":
        database(options)
    else:
        signoff(options)


if __name__ == "__main__":
    main()
