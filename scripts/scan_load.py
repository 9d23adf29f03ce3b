#!/usr/bin/env python3
"""Scan links and load margin of one level on its final layout."""

import argparse
import os
import subprocess
import sys

# A link joins two neighbouring flops of one chain, or a chain's end flop
# and its scan port. Its length is the Manhattan distance between the two
# centres, as the clock map measures it.
LINK_LIMIT = 1000.0

# load over its limit at the slow corner, the limit being the Liberty's or
# the constraints', whichever binds
LOAD_SHARE_LIMIT = 0.90

# the timer's smallest load slack against the listed one, fF
AGREEMENT = 0.01

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_load.tcl")


class CheckError(Exception):
    pass


def run_session(options):
    for path in (options.odb, options.spef):
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")
    os.makedirs(options.out, exist_ok=True)
    log_path = os.path.join(options.out, f"{options.level}.log")
    environment = dict(os.environ, LEVEL=options.level, BUILD_DIR=os.path.join(options.out, options.level),
                       CELLS_DIR=options.cells_dir, PARTITION_DIR=options.partition_dir, SDC=options.sdc,
                       CORNERS="slow", THREADS="1", SCAN_LOAD_DB=options.odb, SCAN_LOAD_SPEF=options.spef)
    command = [options.openroad, "-no_init", "-no_splash", "-threads", "1", "-exit", SCRIPT]
    print(f"reading {options.odb} with {options.spef}", flush=True)
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    timeout=options.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"OpenROAD timed out after {options.timeout} s, see {log_path}")
    if result.returncode != 0:
        raise CheckError(f"OpenROAD exited {result.returncode}, see {log_path}")
    with open(log_path, errors="replace") as log:
        return log.read().splitlines()


def parse(lines):
    data = {"chains": {}, "links": [], "loads": [], "spares": [], "broken": []}
    for line in lines:
        if not line.startswith("SCAN "):
            continue
        fields = line.split()[1:]
        kind = fields[0] if fields else ""
        try:
            if kind == "level":
                data["level"] = fields[1]
                data["design"] = fields[2]
            elif kind == "parasitics":
                data["parasitics"] = fields[1]
            elif kind == "broken":
                data["broken"].append((int(fields[1]), " ".join(fields[2:])))
            elif kind == "chain":
                data["chains"][int(fields[1])] = (fields[2], int(fields[3]))
            elif kind == "link":
                index, source, x1, y1, target, x2, y2, buffers = fields[1:9]
                source, target = (name.replace("\\", "") for name in (source, target))
                data["links"].append({"chain": int(index), "from": source, "to": target,
                                      "length": abs(float(x1) - float(x2)) + abs(float(y1) - float(y2)),
                                      "buffers": int(buffers)})
            elif kind == "load":
                pin, master, load, limit, fanout, wire = fields[1:7]
                data["loads"].append({"pin": pin, "master": master, "load": float(load), "limit": float(limit),
                                      "fanout": fanout, "wire": wire})
            elif kind == "spare":
                pin, load, limit = fields[1:4]
                data["spares"].append({"pin": pin, "load": float(load), "limit": float(limit)})
            elif kind == "loads":
                data["load_lines"] = int(fields[1])
            elif kind == "worst_slack":
                data["worst_slack"] = (float(fields[1]), float(fields[2]))
            elif kind == "done":
                data["done"] = True
            else:
                raise ValueError(f"kind {kind!r}")
        except (ValueError, IndexError) as error:
            raise CheckError(f"unparsed line ({error}): {line}")
    if not data.get("done"):
        raise CheckError("the session's output is incomplete (no done line)")
    for key in ("level", "parasitics", "load_lines", "worst_slack"):
        if key not in data:
            raise CheckError(f"no {key} line in the session's output")
    return data


def check_source(data, expected_level):
    level = data["level"]
    if level != expected_level or data["design"] != expected_level:
        raise CheckError(f"the database holds {data['design']} read as {level}, expected {expected_level}")
    if data["parasitics"] != "extracted":
        raise CheckError("the loads were not read with extracted parasitics")


def is_port_link(link):
    return link["from"].startswith("port:") or link["to"].startswith("port:")


def judge_links(data):
    failures = []
    level = data["level"]
    for index, reason in data["broken"]:
        failures.append(f"chain {index} {reason}")
    if not data["chains"]:
        raise CheckError("no scan chain traced")

    # links of each chain, between flops and at its ports
    print(f"{level}: scan chains")
    print(f"  {'chain':>5} {'clock':9} {'flops':>6} {'scan_in (um)':>12} {'scan_out (um)':>13} "
          f"{'longest link (um)':>18}  between")
    longest = None
    longest_port = None
    for index in sorted(data["chains"]):
        clock, flops = data["chains"][index]
        chain_links = [link for link in data["links"] if link["chain"] == index]
        links = [link for link in chain_links if not is_port_link(link)]
        if flops > 1 and len(links) != flops - 1:
            failures.append(f"chain {index} has {flops} flops but {len(links)} links between them")
        ends = {}
        for side, port in (("from", f"port:scan_in[{index}]"), ("to", f"port:scan_out[{index}]")):
            found = [link for link in chain_links if link[side] == port]
            if flops > 0 and len(found) != 1:
                raise CheckError(f"chain {index} has {len(found)} links {side} {port}, expected 1")
            ends[port] = found[0] if found else None
        for link in ends.values():
            if link is not None and (longest_port is None or link["length"] > longest_port["length"]):
                longest_port = link
        lengths = [f"{link['length']:.0f}" if link else "-" for link in ends.values()]
        if links:
            worst = max(links, key=lambda link: link["length"])
            between = f"{worst['length']:>18.0f}  {worst['from']} to {worst['to']}"
            if longest is None or worst["length"] > longest["length"]:
                longest = worst
        else:
            between = f"{'-':>18}"
        print(f"  {index:>5} {clock:9} {flops:>6} {lengths[0]:>12} {lengths[1]:>13} {between}")
    if longest is None:
        raise CheckError("no link between two flops")
    if longest_port is None:
        raise CheckError("no link between a flop and a scan port")

    # verdicts, flop links and then port links
    for name, kind, worst in (("scan link", False, longest), ("scan port link", True, longest_port)):
        over = [link for link in data["links"] if is_port_link(link) == kind and link["length"] > LINK_LIMIT]
        verdict = "FAIL" if over else "PASS"
        print(f"{level}: longest {name} {worst['length']:.0f} um (chain {worst['chain']}, {worst['from']} to "
              f"{worst['to']}), {len(over)} over {LINK_LIMIT:.0f} um: {verdict}")
        if over:
            failures.append(f"{len(over)} {name}s over {LINK_LIMIT:.0f} um, the longest {worst['length']:.0f} um")
    return failures


def judge_loads(data):
    failures = []
    level = data["level"]

    # loads against their limits, spare cells left out
    loads = [entry for entry in data["loads"] if entry["limit"] > 0]
    if not loads:
        raise CheckError("no load line in the session's output")
    if len(data["loads"]) + len(data["spares"]) != data["load_lines"]:
        raise CheckError(f"{data['load_lines']} loads checked, {len(data['loads']) + len(data['spares'])} listed")
    for entry in loads:
        entry["share"] = entry["load"] / entry["limit"]
    loads.sort(key=lambda entry: -entry["share"])
    listed_slack = min(entry["limit"] - entry["load"] for entry in data["loads"] + data["spares"])
    timer_slack, timer_limit = data["worst_slack"]
    if abs(listed_slack - timer_slack) > AGREEMENT:
        raise CheckError(f"the listed smallest load slack {listed_slack:.2f} fF differs from the timer's "
                         f"{timer_slack:.2f} fF (limit {timer_limit:.1f} fF)")
    print(f"{level}: loads nearest their limits at slow ({len(loads)} drivers, spare cells left out)")
    print(f"  {'pin':52} {'cell':24} {'load fF':>8} {'limit':>7} {'share':>6} {'fanout':>6} {'wire fF':>8}")
    for entry in loads[:10]:
        print(f"  {entry['pin']:52} {entry['master']:24} {entry['load']:>8.1f} {entry['limit']:>7.1f} "
              f"{100 * entry['share']:>5.1f}% {entry['fanout']:>6} {entry['wire']:>8}")
    heavy = [entry for entry in loads if entry["share"] > LOAD_SHARE_LIMIT]
    worst = loads[0]
    verdict = "FAIL" if heavy else "PASS"
    print(f"{level}: worst load {worst['load']:.1f} of {worst['limit']:.1f} fF ({100 * worst['share']:.1f}%) at "
          f"{worst['pin']}, {len(heavy)} over {100 * LOAD_SHARE_LIMIT:.0f}%: {verdict}")
    if heavy:
        failures.append(f"{len(heavy)} loads over {100 * LOAD_SHARE_LIMIT:.0f}% of their limit, the worst "
                        f"{100 * worst['share']:.1f}% at {worst['pin']}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["olc_chan", "olc_top"])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True, help="the slow corner's extracted parasitics")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--cells-dir", required=True)
    parser.add_argument("--partition-dir", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--from-log", help="judge a session's saved output instead of running one")
    options = parser.parse_args()
    try:
        if options.from_log:
            with open(options.from_log, errors="replace") as log:
                lines = log.read().splitlines()
        else:
            lines = run_session(options)
        data = parse(lines)
        check_source(data, options.level)
        failures = judge_links(data) + judge_loads(data)
    except (CheckError, OSError) as error:
        print(f"scan_load: {options.level} FAIL {error}")
        return 1
    if failures:
        for failure in failures:
            print(f"  {failure}")
        print(f"scan_load: {options.level} FAIL ({len(failures)} misses)")
        return 1
    print(f"scan_load: {options.level} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
