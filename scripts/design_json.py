#!/usr/bin/env python3
"""Design descriptions"""
# Writes design.json (olc_top) and designs/olc_chan.json from the RTL folder.
# Both files are generated: edit this script, then run `make design-json`.

import json
import pathlib
import re

ROOT = pathlib.Path(__file__).resolve().parent.parent

BENCH = ["tb/olc_tb_pkg.sv", "tb/olc_ring_pkg.sv", "tb/olc_ref.sv", "tb/olc_ring_bfm.sv", "tb/olc_rdo_sink.sv", "tb/olc_tb.sv"]
RUNS = ["+test=workload", "+test=replay", "+test=delays", "+test=slots", "+test=epochs", "+test=ring",
        "+test=commit", "+test=backpressure", "+test=reset_clk +verilator+rand+reset+2 +verilator+seed+7",
        "+test=reset_ring", "+test=reset_both +verilator+rand+reset+2 +verilator+seed+11"]
LAG_MEMORY = "RM_IHPSG13_1P_256x64_c2_bm_bist"
HISTORY_MEMORY = "RM_IHPSG13_2P_512x32_c2_bm_bist"


def modules():
    found = {}
    for path in sorted((ROOT / "rtl").glob("*.sv")):
        text = path.read_text()
        match = re.search(r"^\s*(?:module|package)\s+(\w+)", text, re.M)
        found[match[1]] = (path.relative_to(ROOT).as_posix(), text)
    return found


def below(found, top):
    seen, stack = set(), [top]
    while stack:
        name = stack.pop()
        if name in seen:
            continue
        seen.add(name)
        text = re.sub(r"//.*", "", found[name][1])
        stack += [other for other in found if other != name and re.search(rf"\b{other}\b", text)]
    return seen


def ordered(found, names):
    # put the package first so every unit sees it
    files = [found[name][0] for name in sorted(names)]
    files.sort(key=lambda path: path != "rtl/olc_pkg.sv")
    return files


def description(top, files, bench_files, macros, level):
    return {
        "top": top,
        "files": files,
        "inc": [],
        "clocks": [{"port": "clk", "period_ns": 8.51, "target_ns": 8.51},
                   {"port": "ring_clk", "period_ns": 25.0, "target_ns": 25.0}],
        "reset": {"port": "rst_n", "active": "low", "sync": level == "olc_chan"},
        "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": level == "olc_chan"}],
        "bench": {"top": "olc_tb", "files": bench_files, "inc": [], "data": ["tests/cases/replay"],
                  "seconds": 40, "plusargs": RUNS, "timescale": "1ns/1ps"},
        "spec": "doc/plan.rst",
        "model": "model/olc_model.py",
        "macros": macros,
        "platform": "ihp-sg13g2",
        "flow": {"config": f"flow/{level}.cfg.tcl",
                 "sdc": [f"constraints/{level}.func.sdc"]},
        "goal": {"figure": "bench_sample_rate_msps", "claimed": 117.5},
        "lineage": {"kind": "own", "documents": []},
    }


def main():
    found = modules()
    chan = below(found, "olc_chan")
    rest = below(found, "olc_top") - chan

    # write the top
    top = description("olc_top", ordered(found, chan | rest), BENCH, [LAG_MEMORY, HISTORY_MEMORY, "olc_chan"], "olc_top")
    (ROOT / "design.json").write_text(json.dumps(top, indent=2) + "\n")
    print(f"design.json: {len(top['files'])} RTL files")

    # write the partition, tested where it stands in the top
    part = description("olc_chan", ordered(found, chan), ordered(found, rest - {"olc_pkg"}) + BENCH, [LAG_MEMORY], "olc_chan")
    part["bench"]["instance"] = "dut.u_chan0"
    (ROOT / "designs").mkdir(exist_ok=True)
    (ROOT / "designs" / "olc_chan.json").write_text(json.dumps(part, indent=2) + "\n")
    print(f"designs/olc_chan.json: {len(part['files'])} RTL files, {len(part['bench']['files'])} bench files")


if __name__ == "__main__":
    main()
