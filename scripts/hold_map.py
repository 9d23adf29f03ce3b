#!/usr/bin/env python3
"""Hold buffer map and clock arrivals of the top."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "hold_map.tcl")

STAGE_NAMES = {"place": "placement", "cts": "clock tree", "grt": "global route",
               "eco": "ECO round 1", "eco2": "ECO round 2", "unknown": "not in a stage database"}

GROUPS = [("partition_output", "(a) partition outputs into the strip"),
          ("memory_input", "(b) history memory inputs"),
          ("scan", "(c) scan paths"),
          ("port_input", "(d) top input ports"),
          ("partition_input", "(e) partition inputs"),
          ("register", "(f) other top paths"),
          ("none", "no timing endpoint")]

START_NAMES = {"partition": "partition output", "scan": "scan port or scan_out", "port": "input port",
               "memory": "memory output", "cell": "top cell", "none": "no driver"}

NUMBER = r"-?\d+(?:\.\d+)?(?:e-?\d+)?"
FACTS = {
    "parasitics": re.compile(r"^(extracted \S+|placement)$"),
    "stage": re.compile(r"^(\S+) (\S+) (\d+)$"),
    "hold": re.compile(rf"^(\S+) (\S+) ({NUMBER}) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\d+) (\S+)$"),
    "cell_area": re.compile(rf"^({NUMBER}) (\d+)$"),
    "lead": re.compile(rf"^({NUMBER})$"),
    "registers": re.compile(rf"^(\S+) (\S+) (\d+) ({NUMBER}) ({NUMBER}) ({NUMBER})$"),
    "partition": re.compile(rf"^(\S+) (\S+) (\S+) ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})$"),
    "memory": re.compile(rf"^(\S+) (\S+) (\S+) ({NUMBER}) ({NUMBER})$"),
    "done": re.compile(r"^(\S+)$"),
}


class MapError(Exception):
    pass


def run_session(options, corner, map_buffers, out_dir):
    """Run one corner's OpenROAD session and return its log lines."""
    session_dir = os.path.join(out_dir, corner)
    os.makedirs(session_dir, exist_ok=True)
    log_path = os.path.join(out_dir, f"{corner}.log")
    spef = options.spef.format(corner=corner) if options.spef else ""
    environment = dict(os.environ, LEVEL="olc_top", BUILD_DIR=session_dir, CELLS_DIR=options.cells_dir,
                       PARTITION_DIR=options.partition_dir, SDC=options.sdc, CORNERS=corner, THREADS="1",
                       HOLD_MAP_DB=options.odb, HOLD_MAP_SPEF=spef, HOLD_MAP_BUFFERS="1" if map_buffers else "0",
                       HOLD_MAP_STAGES=" ".join(options.stage))
    command = [options.openroad, "-no_init", "-no_splash", "-threads", "1", "-exit", SCRIPT]
    start = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    timeout=options.timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = f"timed out after {options.timeout} s"
    except OSError as error:
        code = f"cannot start {options.openroad}: {error}"
    with open(log_path, errors="replace") as log:
        lines = log.read().splitlines()
    return corner, code, time.time() - start, log_path, lines


def parse_facts(corner, lines, log_path):
    """Sort the session's MAP lines by kind; any other MAP line is an error."""
    facts = {kind: [] for kind in FACTS}
    for line in lines:
        if not line.startswith("MAP "):
            continue
        kind, _, rest = line[4:].partition(" ")
        pattern = FACTS.get(kind)
        match = pattern.match(rest) if pattern else None
        if not match:
            raise MapError(f"{corner}: unparsed line in {log_path}: {line}")
        facts[kind].append(match.groups())
    if facts["done"] != [(corner,)]:
        raise MapError(f"{corner}: the session did not finish, see {log_path}")
    return facts


def check_session(corner, facts):
    if len(facts["parasitics"]) != 1 or len(facts["lead"]) != 1:
        raise MapError(f"{corner}: the session did not state its parasitics and memory clock lead once each")
    clocks = {row[1] for row in facts["registers"] if row[0] == corner}
    if clocks != {"clk", "ring_clk"}:
        raise MapError(f"{corner}: register arrivals for {sorted(clocks)}, expected clk and ring_clk")
    partitions = {(row[1], row[2]) for row in facts["partition"]}
    if not partitions or len(partitions) != len(facts["partition"]):
        raise MapError(f"{corner}: no partition clock pins, or a pin measured twice")
    if not facts["memory"]:
        raise MapError(f"{corner}: no history memory clock pins")


def table(rows, header, align):
    """Format rows as columns: align is a string of l and r, one per column."""
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    lines = []
    for index, row in enumerate(cells):
        parts = [value.ljust(width) if side == "l" else value.rjust(width)
                 for value, width, side in zip(row, widths, align)]
        lines.append("  ".join(parts).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def hold_report(facts, stages, partitions):
    holds = facts["hold"]
    cell_area, counted = facts["cell_area"][0]
    cell_area = float(cell_area)
    if int(counted) != len(holds):
        raise MapError(f"the session counted {counted} hold buffers but listed {len(holds)}")
    total_area = sum(float(row[2]) for row in holds)

    def share(area):
        return f"{100 * area / cell_area:.2f}"

    lines = [f"Hold buffers: {len(holds)} cells, {total_area:.0f} um2, {share(total_area)}% of "
             f"{cell_area:.0f} um2 of cell area (fill excluded)", ""]

    # by stage
    stage_order = [stage for stage, _, _ in stages]
    if any(row[3] == "unknown" for row in holds):
        stage_order.append("unknown")
    rows = []
    for stage in stage_order:
        chosen = [row for row in holds if row[3] == stage]
        area = sum(float(row[2]) for row in chosen)
        rows.append([STAGE_NAMES.get(stage, stage), len(chosen), f"{area:.0f}", share(area)])
    rows.append(["total", len(holds), f"{total_area:.0f}", share(total_area)])
    lines += ["Added by stage (the first stage database that holds the name):"]
    lines += table(rows, ["stage", "buffers", "area um2", "% cells"], "lrrr") + [""]

    # by endpoint group, split by stage
    used_stages = [stage for stage in stage_order if any(row[3] == stage for row in holds)]
    rows = []
    for group, label in GROUPS:
        chosen = [row for row in holds if row[4] == group]
        if group == "none" and not chosen:
            continue
        area = sum(float(row[2]) for row in chosen)
        rows.append([label, len(chosen), f"{area:.0f}", share(area)] +
                    [sum(1 for row in chosen if row[3] == stage) for stage in used_stages])
    unknown = [row for row in holds if row[4] not in dict(GROUPS)]
    if unknown:
        raise MapError(f"{len(unknown)} hold buffers in no group, such as {unknown[0][0]}")
    lines += ["By the endpoint group that each buffer protects:"]
    lines += table(rows, ["group", "buffers", "area um2", "% cells"] + used_stages,
                   "lrrr" + "r" * len(used_stages)) + [""]

    # partition outputs and inputs by partition
    partitions = sorted({row[5] for row in holds if row[5] != "-"} | set(partitions))
    if partitions:
        rows = [[name, sum(1 for row in holds if row[5] == name and row[4] == "partition_output"),
                 sum(1 for row in holds if row[5] == name and row[4] == "partition_input")]
                for name in partitions]
        lines += ["Groups (a) and (e) by partition:"]
        lines += table(rows, ["partition", "(a) outputs", "(e) inputs"], "lrr") + [""]

    # chain starts against the endpoint kinds reached
    combinations = {}
    for row in holds:
        key = (START_NAMES.get(row[6], row[6]), row[8])
        combinations[key] = combinations.get(key, 0) + 1
    rows = [[start, ends, count] for (start, ends), count in sorted(combinations.items(), key=lambda item: -item[1])]
    lines += ["Chain starts against the endpoint kinds that each buffer reaches:"]
    lines += table(rows, ["chain start", "endpoints", "buffers"], "llr") + [""]
    return lines


def arrival_report(corner_facts, corners, window):
    lines = ["Clock arrivals (ns) in the functional view. A partition's registers are its clock pin's",
             "arrival plus the register latency that its timing view records for the corner.", ""]

    # top registers
    rows = []
    means = {}
    for corner in corners:
        for row in sorted(corner_facts[corner]["registers"], key=lambda row: row[1]):
            _, clock, count, low, high, mean = row
            means[(corner, clock)] = float(mean)
            rows.append([corner, clock, count, f"{float(low):.3f}", f"{float(high):.3f}", f"{float(mean):.3f}",
                         f"{float(high) - float(low):.3f}"])
    lines += ["Top registers:"]
    lines += table(rows, ["corner", "clock", "registers", "min", "max", "mean", "spread"], "llrrrrr") + [""]

    # partitions against the top
    keys = sorted({(row[1], row[2]) for corner in corners for row in corner_facts[corner]["partition"]})
    header = ["partition", "clock"]
    for corner in corners:
        header += [f"{corner} pin", f"{corner} regs", f"{corner} diff"]
    rows = []
    within = {corner: 0 for corner in corners}
    for instance, clock in keys:
        row = [instance, clock]
        for corner in corners:
            found = [entry for entry in corner_facts[corner]["partition"] if (entry[1], entry[2]) == (instance, clock)]
            if len(found) != 1:
                raise MapError(f"{corner}: no arrival for {instance}/{clock}")
            _, _, _, pin, latency, registers, difference = found[0]
            row += [f"{float(pin):.3f}", f"{float(registers):.3f}", f"{float(difference):+.3f}"]
            within[corner] += abs(float(difference)) <= window
        rows.append(row)
    lines += ["Partition registers against the top's (diff = partition mean minus top mean):"]
    lines += table(rows, header, "ll" + "r" * (len(header) - 2))
    lines += [f"Within {window:.2f} ns of the top's mean: " +
              ", ".join(f"{within[corner]} of {len(keys)} at {corner}" for corner in corners), ""]

    # history memory clock pins
    pins = sorted({row[1] for corner in corners for row in corner_facts[corner]["memory"]})
    header = ["memory clock pin"]
    for corner in corners:
        header += [f"{corner} arrival", f"{corner} lead"]
    rows = []
    for pin in pins:
        row = [pin]
        for corner in corners:
            found = [entry for entry in corner_facts[corner]["memory"] if entry[1] == pin]
            if len(found) != 1:
                raise MapError(f"{corner}: no arrival for {pin}")
            row += [f"{float(found[0][3]):.3f}", f"{float(found[0][4]):.3f}"]
        rows.append(row)
    designed = float(corner_facts[corners[0]]["lead"][0][0])
    lines += ["History memory clock pins ahead of the top's clk registers",
              f"(lead = top mean minus arrival, designed lead {designed:.3f} ns at slow):"]
    lines += table(rows, header, "l" + "r" * (len(header) - 1)) + [""]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="top database")
    parser.add_argument("--spef", default="",
                        help="parasitics per corner with {corner} in the name; empty estimates them from placement")
    parser.add_argument("--stage", action="append", default=[],
                        help="label=database, in flow order, to tell which stage added each buffer")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--cells-dir", required=True)
    parser.add_argument("--partition-dir", required=True)
    parser.add_argument("--sdc", default="constraints/olc_top.func.sdc")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--window", type=float, default=0.10, help="partition-to-top window to count, ns")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    report_path = os.path.join(options.out, "hold_map.txt")
    buffers_path = os.path.join(options.out, "hold_buffers.txt")
    for path in (report_path, buffers_path):
        if os.path.exists(path):
            os.remove(path)

    try:
        # inputs
        stages = []
        for entry in options.stage:
            label, _, path = entry.partition("=")
            if not label or not path:
                raise MapError(f"stage {entry} is not label=database")
            stages.append((label, path, None))
        needed = [options.odb, options.sdc] + [path for _, path, _ in stages]
        if options.spef:
            if "{corner}" not in options.spef:
                raise MapError(f"--spef {options.spef} has no {{corner}} in its name")
            needed += [options.spef.format(corner=corner) for corner in options.corners]
        needed += [os.path.join(options.partition_dir, f"olc_chan_{corner}.latency") for corner in options.corners]
        missing = [path for path in needed if not os.path.isfile(path)]
        if missing:
            hint = " (an empty --spef estimates the parasitics instead)" if any(
                path.endswith(".spef") for path in missing) else ""
            raise MapError("missing " + ", ".join(missing) + hint)

        # one session per corner, the first also maps the buffers
        print(f"hold map: {options.odb}, parasitics "
              f"{options.spef or 'estimated from placement'}", flush=True)
        results = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
            futures = []
            for index, corner in enumerate(options.corners):
                print(f"hold map: starting the {corner} session", flush=True)
                futures.append(pool.submit(run_session, options, corner, index == 0, options.out))
            for future in concurrent.futures.as_completed(futures):
                corner, code, seconds, log_path, lines = future.result()
                print(f"hold map: {corner} session ended ({code}) after {seconds:.0f} s, log {log_path}", flush=True)
                if code != 0:
                    tail = "\n".join(lines[-15:])
                    raise MapError(f"{corner} session failed ({code}), see {log_path}:\n{tail}")
                results[corner] = parse_facts(corner, lines, log_path)
        for corner in options.corners:
            check_session(corner, results[corner])

        mapped = results[options.corners[0]]
        found = {row[0]: int(row[2]) for row in mapped["stage"]}
        stages = [(label, path, found.get(label)) for label, path, _ in stages]
        if any(count is None for _, _, count in stages):
            raise MapError("a stage database was not read")
        if not mapped["cell_area"]:
            raise MapError("the session wrote no cell area")

        # report
        parasitics = "; ".join(f"{corner}: {results[corner]['parasitics'][0][0]}" for corner in options.corners)
        lines = [f"Hold map of {options.odb}", f"Parasitics: {parasitics}", ""]
        if stages:
            lines += ["Stage databases: " + ", ".join(f"{label} {path} ({count} hold buffers)"
                                                      for label, path, count in stages), ""]
        lines += hold_report(mapped, stages, {row[1] for row in mapped["partition"]})
        lines += arrival_report(results, options.corners, options.window)
    except MapError as error:
        print(f"hold map: ERROR {error}")
        print("hold map: FAIL")
        return 1

    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(buffers_path, "w") as handle:
        handle.write("# Written by scripts/hold_map.py from " + options.odb + "\n")
        handle.write("# name master area_um2 stage group partition start_kind start endpoint_kinds "
                     "endpoints first_endpoint\n")
        for row in mapped["hold"]:
            handle.write(" ".join(row) + "\n")
    print("\n".join(lines))
    print(f"hold map: report {report_path}, buffer list {buffers_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
