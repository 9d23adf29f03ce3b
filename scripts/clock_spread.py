#!/usr/bin/env python3
"""Clock spread of the top's final layout."""

import argparse
import concurrent.futures
import os
import sys

import hold_map
from hold_map import MapError

CORNERS = ("slow", "fast")
CLOCKS = ("clk", "ring_clk")

# limits in ns, the defaults of the options below
SPREAD_LIMIT = 0.30
PARTITION_WINDOW = 0.10
MEMORY_LEAD = 0.50
MEMORY_LEAD_TOLERANCE = 0.10

# Each figure is written with four decimals, so sums of them may differ from
# the written result by a few units in the last place.
ROUNDING = 0.0005


def run_sessions(options):
    """Run hold_map.tcl without the buffer map, one session per corner, and return the joined output."""
    if "{corner}" not in options.spef:
        raise MapError(f"--spef {options.spef} has no {{corner}} in its name")
    needed = [options.odb, options.sdc]
    for corner in CORNERS:
        needed.append(options.spef.format(corner=corner))
        needed += [os.path.join(options.partition_dir, f"olc_chan_{corner}.{kind}") for kind in ("lib", "latency")]
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing:
        raise MapError("missing " + ", ".join(missing))

    # both corners side by side
    os.makedirs(options.out, exist_ok=True)
    session_options = argparse.Namespace(**vars(options), stage=[])
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        futures = []
        for corner in CORNERS:
            print(f"clock_spread: starting the {corner} session on {options.odb}", flush=True)
            futures.append(pool.submit(hold_map.run_session, session_options, corner, False, options.out))
        for future in concurrent.futures.as_completed(futures):
            corner, code, seconds, log_path, lines = future.result()
            print(f"clock_spread: {corner} session ended ({code}) after {seconds:.0f} s, log {log_path}", flush=True)
            results[corner] = (code, log_path, lines)
    for corner in CORNERS:
        code, log_path, lines = results[corner]
        if code != 0:
            tail = "\n".join(lines[-15:])
            raise MapError(f"the {corner} session failed ({code}), see {log_path}:\n{tail}")

    # keep the joined output, which --from-log reads again
    joined = [line for corner in CORNERS for line in results[corner][2]]
    joined_path = os.path.join(options.out, "sessions.log")
    with open(joined_path, "w") as handle:
        handle.write("\n".join(joined) + "\n")
    print(f"clock_spread: session output in {joined_path}", flush=True)
    return joined, joined_path


def split_sessions(lines, source):
    """Cut the joined output after each MAP done line, keyed by that line's corner."""
    sessions = {}
    chunk = []
    for line in lines:
        chunk.append(line)
        if line.startswith("MAP done "):
            corner = line.split()[2] if len(line.split()) == 3 else ""
            if corner not in CORNERS:
                raise MapError(f"unparsed line in {source}: {line}")
            if corner in sessions:
                raise MapError(f"two {corner} sessions in {source}")
            sessions[corner] = chunk
            chunk = []
    if any(line.startswith("MAP ") for line in chunk):
        raise MapError(f"the session's output is incomplete: {source} ends without a MAP done line")
    for corner in CORNERS:
        if corner not in sessions:
            raise MapError(f"no {corner} session in {source}, so no figures at {corner}")
    return sessions


def read_corner(corner, lines, source):
    """Parse one corner's facts and check that every section is there."""
    facts = hold_map.parse_facts(corner, lines, source)
    hold_map.check_session(corner, facts)
    if not facts["parasitics"][0][0].startswith("extracted"):
        raise MapError(f"{corner}: the arrivals were timed on estimated parasitics, not extracted ones")
    for kind in ("registers", "partition", "memory"):
        for row in facts[kind]:
            if row[0] != corner:
                raise MapError(f"{corner}: a {kind} line of the {row[0]} corner in the {corner} session")
    if len(facts["registers"]) != len(CLOCKS):
        raise MapError(f"{corner}: {len(facts['registers'])} register lines, expected one per clock")
    pairs = {(row[1], row[2]) for row in facts["partition"]}
    instances = {instance for instance, _ in pairs}
    if pairs != {(instance, clock) for instance in instances for clock in CLOCKS}:
        raise MapError(f"{corner}: a partition lacks the arrival of one of its clocks")
    return facts


def verdict(ok):
    return "PASS" if ok else "FAIL"


def judge(sessions, options):
    facts = {corner: read_corner(corner, sessions[corner], options.source) for corner in CORNERS}
    partitions = {corner: sorted((row[1], row[2]) for row in facts[corner]["partition"]) for corner in CORNERS}
    if partitions["slow"] != partitions["fast"]:
        raise MapError("the slow and fast sessions measured different partition clock pins")
    print("clock_spread: parasitics " + ", ".join(f"{corner} {facts[corner]['parasitics'][0][0]}"
                                                    for corner in CORNERS))
    misses = []
    count = 0

    # top register means, and the spread at slow
    means = {}
    print(f"clock_spread: top register arrivals, spread limit {options.spread_limit:.2f} ns at slow")
    for corner in CORNERS:
        for _, clock, registers, low, high, mean in sorted(facts[corner]["registers"], key=lambda row: row[1]):
            low, high, mean = float(low), float(high), float(mean)
            if int(registers) == 0 or not low <= mean <= high:
                raise MapError(f"{corner}: the {clock} register figures are not a minimum, maximum and mean")
            means[(corner, clock)] = mean
            if corner != "slow":
                continue
            spread = high - low
            ok = spread <= options.spread_limit + 1e-9
            count += 1
            print(f"  {corner} {clock}: {registers} registers, {low:.3f} to {high:.3f} ns, mean {mean:.3f} ns, "
                  f"spread {spread:.3f} ns (limit {options.spread_limit:.2f}): {verdict(ok)}")
            if not ok:
                misses.append(f"{corner} {clock} spread {spread:.3f} ns")

    # partitions against the top, both corners
    print(f"clock_spread: partition register means against the top's, limit +/-{options.partition_window:.2f} ns")
    for corner in CORNERS:
        for _, instance, clock, pin, latency, registers, difference in sorted(facts[corner]["partition"]):
            pin, latency, registers = float(pin), float(latency), float(registers)
            top_mean = means[(corner, clock)]
            if abs(pin + latency - registers) > ROUNDING or \
                    abs(registers - top_mean - float(difference)) > ROUNDING:
                raise MapError(f"{corner}: the figures of {instance} {clock} do not add up")
            offset = registers - top_mean
            ok = abs(offset) <= options.partition_window + 1e-9
            count += 1
            print(f"  {corner} {instance} {clock}: pin {pin:.3f} + latency {latency:.3f} = {registers:.3f} ns, "
                  f"top {top_mean:.3f} ns, diff {offset:+.3f} ns (limit {options.partition_window:.2f}): "
                  f"{verdict(ok)}")
            if not ok:
                misses.append(f"{corner} {instance} {clock} diff {offset:+.3f} ns")

    # history memory clock leads at slow
    low = options.memory_lead - options.memory_lead_tolerance
    high = options.memory_lead + options.memory_lead_tolerance
    top_mean = means[("slow", "clk")]
    print(f"clock_spread: history memory clock leads at slow, window {low:.2f} to {high:.2f} ns "
          f"(the flow aims at {float(facts['slow']['lead'][0][0]):.3f} ns)")
    for _, pin, clock, arrival, lead in sorted(facts["slow"]["memory"]):
        arrival = float(arrival)
        if clock != "clk" or abs(top_mean - arrival - float(lead)) > ROUNDING:
            raise MapError(f"slow: the figures of {pin} do not add up")
        lead = top_mean - arrival
        ok = low - 1e-9 <= lead <= high + 1e-9
        count += 1
        print(f"  slow {pin}: arrival {arrival:.3f} ns, lead {lead:.3f} ns (window {low:.2f} to {high:.2f}): "
              f"{verdict(ok)}")
        if not ok:
            misses.append(f"slow {pin} lead {lead:.3f} ns")
    return count, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="the top's final database")
    parser.add_argument("--spef", required=True, help="extracted parasitics with {corner} in the name")
    parser.add_argument("--cells-dir", required=True)
    parser.add_argument("--partition-dir", required=True, help="folder of the partition's timing views")
    parser.add_argument("--sdc", required=True, help="the top's functional constraints")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", required=True)
    parser.add_argument("--spread-limit", type=float, default=SPREAD_LIMIT,
                        help="top register spread of each clock at slow, ns")
    parser.add_argument("--partition-window", type=float, default=PARTITION_WINDOW,
                        help="partition register mean against the top's, ns either way")
    parser.add_argument("--memory-lead", type=float, default=MEMORY_LEAD,
                        help="history memory clock lead at slow, ns")
    parser.add_argument("--memory-lead-tolerance", type=float, default=MEMORY_LEAD_TOLERANCE,
                        help="allowed difference from --memory-lead, ns")
    parser.add_argument("--from-log", help="judge the joined output of earlier sessions instead of running them")
    options = parser.parse_args()

    try:
        if options.from_log:
            with open(options.from_log, errors="replace") as handle:
                lines = handle.read().splitlines()
            options.source = options.from_log
        else:
            lines, options.source = run_sessions(options)
        count, misses = judge(split_sessions(lines, options.source), options)
    except (MapError, OSError) as error:
        print(f"clock_spread: FAIL {error}")
        return 1
    if misses:
        print(f"clock_spread: FAIL ({len(misses)} of {count} figures out of their limits: {'; '.join(misses)})")
        return 1
    print(f"clock_spread: PASS ({count} figures within their limits)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
