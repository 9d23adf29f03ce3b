#!/usr/bin/env python3
"""Flat timing across the hierarchy."""

import argparse
import concurrent.futures
import fnmatch
import glob
import os
import re
import subprocess
import sys
import time
import tomllib

# The specification's on-chip variation, early and late, on cells and nets
DERATE = 0.05

RESULT = re.compile(r"^RESULT (\S+) (\S+) (setup|hold) (\S+) (\S+) (\d+) (\d+)$")
REFERENCE = re.compile(r"^REFERENCE (\S+) (\S+) (\S+) (\S+) (\S+) (-?[\d.]+) (\d+) (-?[\d.]+) (\S+) (\d+)$")
ENDPOINT = re.compile(r"^(\S+) \(([^)]+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)")


def find_one(pattern):
    found = sorted(glob.glob(pattern))
    return found[0] if len(found) == 1 else None, len(found)


def memories_in(netlists):
    masters = set()
    for path in netlists:
        with open(path, encoding="utf-8", errors="replace") as handle:
            for line in handle:
                match = re.match(r"\s*(RM_IHPSG13_\w+)\s", line)
                if match:
                    masters.add(match.group(1))
    return sorted(masters)


def clock_limits(limits, mode):
    """[(patterns, hold, setup)] for the mode, first match binding."""
    entries = []
    for entry in limits.get("timing", {}).get("clock", []):
        if "uncertainty_ns" not in entry:
            continue
        modes = entry.get("modes")
        if modes and mode not in modes:
            continue
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        hold, setup = entry["uncertainty_ns"]
        entries.append((names, hold, setup))
    return entries


def check_constraints(sdc_path, mode, limits):
    """Problems with the uncertainty and derates that the session applied."""
    problems = []
    with open(sdc_path) as handle:
        text = handle.read()
    clocks = re.findall(r"^create_clock -name (\S+)", text, re.M)
    if not clocks:
        problems.append("no clock in the constraints")
    entries = clock_limits(limits, mode)
    for clock in clocks:
        bound = next((entry for entry in entries if any(fnmatch.fnmatchcase(clock, name) for name in entry[0])), None)
        if bound is None:
            problems.append(f"no uncertainty limit for clock {clock} in mode {mode}")
            continue
        for side, least in (("hold", bound[1]), ("setup", bound[2])):
            values = [float(value) for value in re.findall(
                rf"^set_clock_uncertainty -{side} (\S+) {re.escape(clock)}$", text, re.M)]
            if not values or min(values) < least - 1e-6:
                problems.append(f"clock {clock} {side} uncertainty {values or 'unset'}, at least {least} ns")
    # A derate line without an object type covers cells and nets alike.
    derates = {"early": {}, "late": {}}
    for line in re.findall(r"^set_timing_derate .*$", text, re.M):
        words = line.split()
        if any(word.startswith(("[", "-data", "-clock")) for word in words[1:-1]):
            continue
        kinds = [word[1:] for word in words if word in ("-cell_delay", "-net_delay")] or ["cell_delay", "net_delay"]
        for side in ("early", "late"):
            if f"-{side}" in words:
                for kind in kinds:
                    derates[side][kind] = float(words[-1])
    for side, wanted in (("early", 1 - DERATE), ("late", 1 + DERATE)):
        for kind in ("cell_delay", "net_delay"):
            value = derates[side].get(kind)
            short = value is None or (value > wanted + 1e-6 if side == "early" else value < wanted - 1e-6)
            if short:
                problems.append(f"{side} {kind.replace('_', ' ')} derate {value}, wanted {wanted:.2f}")
    return problems


def run_session(sta, script, mode, corner, environment, out_dir, timeout):
    log_path = os.path.join(out_dir, f"{mode}_{corner}.log")
    start = time.time()
    command = [sta, "-no_init", "-no_splash", "-threads", "1", "-exit", script]
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment, timeout=timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "timeout"
    except OSError as error:
        code = f"cannot start {sta}: {error}"
    return mode, corner, code, time.time() - start, log_path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--chan-netlist", required=True)
    parser.add_argument("--top-spef", default="")
    parser.add_argument("--chan-spef", required=True)
    parser.add_argument("--no-top-spef", action="store_true",
                        help="development only: time the top's nets without parasitics")
    parser.add_argument("--cells-dir", required=True, help="folder of the approved Liberty")
    parser.add_argument("--cell-lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lib"),
                        help="folder of the flow platform's cell Liberty")
    parser.add_argument("--sram-lib-dir", required=True)
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--partitions", nargs="+", default=[f"u_chan{index}" for index in range(4)])
    parser.add_argument("--limits", required=True)
    parser.add_argument("--arrival-helper", default="/opt/signoff/sdc.tcl",
                        help="sign-off's mean clock arrival procedures, which the SDC sources")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sta", default="sta", help="sta or openroad")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--paths", type=int, default=10, help="worst endpoints listed per group")
    options = parser.parse_args()

    failures = []
    modes = []
    for item in options.sdc:
        mode, _, path = item.partition("=")
        modes.append((mode, path))

    # inputs
    # A SPEF path may hold {corner}, for parasitics extracted or scaled per corner.
    spefs = [options.chan_spef] + ([options.top_spef] if options.top_spef else [])
    needed = [options.top_netlist, options.chan_netlist, options.limits, options.arrival_helper]
    needed += [path for _, path in modes]
    needed += [spef.replace("{corner}", corner) for spef in spefs for corner in options.corners]
    if options.no_top_spef:
        print("flat timing: NOTE development run without the top's SPEF, which can never pass sign-off")
        if options.top_spef:
            failures.append("--top-spef and --no-top-spef together")
    elif not options.top_spef:
        failures.append("no top SPEF given")
    for path in needed:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            failures.append(f"missing file {path}")
    libraries = {}
    memories = []
    if not failures:
        memories = memories_in([options.top_netlist, options.chan_netlist])
        print(f"flat timing: memories {', '.join(memories) or 'none'}")
        for corner in options.corners:
            # Time the cells with the flow platform's Liberty, as sign-off and the
            # flow do, at the corner that the cell list was filtered for. The
            # filtered copy comes from a later revision whose pin capacitance
            # ranges read setup up to 0.30 ns worse.
            filtered, count = find_one(os.path.join(options.cells_dir, f"sg13g2_stdcell_approved_{corner}_*.lib"))
            if filtered is None:
                failures.append(f"expected one approved Liberty file for {corner} in {options.cells_dir}, found {count}")
                continue
            platform_name = os.path.basename(filtered).replace("_approved_", "_")
            patterns = [os.path.join(options.cell_lib_dir, platform_name)]
            patterns += [os.path.join(options.sram_lib_dir, f"{master}_{corner}_*.lib") for master in memories]
            libraries[corner] = []
            for pattern in patterns:
                path, count = find_one(pattern)
                if path is None:
                    failures.append(f"expected one Liberty file for {pattern}, found {count}")
                libraries[corner].append(path)
    if failures:
        for failure in failures:
            print(f"flat timing: ERROR {failure}")
        print("flat timing: FAIL")
        return 1
    with open(options.limits, "rb") as handle:
        limits = tomllib.load(handle)

    # one session per corner and mode
    os.makedirs(options.out, exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
    sessions = []
    for mode, sdc in modes:
        for corner in options.corners:
            environment = dict(os.environ, FLAT_CORNER=corner, FLAT_MODE=mode, FLAT_SDC=sdc, FLAT_OUT=options.out,
                               FLAT_PARTITIONS=" ".join(options.partitions), FLAT_PATHS=str(options.paths),
                               FLAT_LIBERTY=" ".join(libraries[corner]), FLAT_TOP_NETLIST=options.top_netlist,
                               FLAT_MEMORIES=" ".join(memories), FLAT_ARRIVAL_HELPER=options.arrival_helper,
                               FLAT_CHAN_NETLIST=options.chan_netlist, FLAT_CHAN_SPEF=options.chan_spef.replace("{corner}", corner),
                               FLAT_TOP_SPEF="" if options.no_top_spef else options.top_spef.replace("{corner}", corner))
            sessions.append((mode, corner, environment))
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        futures = []
        for mode, corner, environment in sessions:
            print(f"flat timing: starting {mode} {corner}", flush=True)
            futures.append(pool.submit(run_session, options.sta, script, mode, corner, environment,
                                       options.out, options.timeout))
        for future in concurrent.futures.as_completed(futures):
            mode, corner, code, seconds, log_path = future.result()
            print(f"flat timing: {mode} {corner} finished in {seconds:.0f} s, exit {code}, log {log_path}", flush=True)
            results[(mode, corner)] = (code, log_path)

    # collect each session's figures and errors
    rows = []
    references = []
    for mode, sdc in modes:
        for corner in options.corners:
            code, log_path = results[(mode, corner)]
            with open(log_path, errors="replace") as handle:
                lines = handle.read().splitlines()
            for line in lines:
                if line.startswith(("ERROR ", "NOTE ", "linked ", "flat design", "parasitics:")):
                    print(f"  {mode} {corner}: {line}")
                if line.startswith("ERROR "):
                    failures.append(f"{mode} {corner}: {line[6:]}")
            found = [match for match in map(REFERENCE.match, lines)
                     if match and match.group(1) == mode and match.group(2) == corner]
            references += found
            if code == 0 and not found:
                failures.append(f"{mode} {corner}: no port budget reference reported")
            if not any(line.startswith(f"SESSION {mode} {corner} ") for line in lines):
                failures.append(f"{mode} {corner}: session did not finish (exit {code}), see {log_path}")
            found = {}
            for line in lines:
                match = RESULT.match(line)
                if match and match.group(1) == mode and match.group(2) == corner:
                    found[match.group(3)] = match
            for side in ("setup", "hold"):
                if side not in found:
                    failures.append(f"{mode} {corner}: no {side} result")
                    continue
                match = found[side]
                wns, tns, failing, ends = float(match.group(4)), float(match.group(5)), int(match.group(6)), int(match.group(7))
                rows.append((mode, corner, side, wns, tns, failing, ends))
                if wns < 0 or failing > 0:
                    failures.append(f"{mode} {corner}: {side} WNS {wns:.3f} ns, {failing} failing endpoints")
            sdc_written = os.path.join(options.out, f"{mode}_{corner}.sdc")
            if os.path.exists(sdc_written):
                for problem in check_constraints(sdc_written, mode, limits):
                    failures.append(f"{mode} {corner}: {problem}")
            elif code == 0:
                failures.append(f"{mode} {corner}: the session wrote no constraints")

    # port budget references, with the mean over every register beside the top's own
    if references:
        print()
        print(f"{'mode':6} {'corner':6} {'clock':9} {'top mean':>9} {'registers':>9} {'all mean':>9} "
              f"{'arrival':>8} {'budgets':>7}  reference")
        for match in references:
            mode, corner, clock, reference, arrival, top_mean, count, every_mean, nearest, budgets = match.groups()
            print(f"{mode:6} {corner:6} {clock:9} {float(top_mean):9.3f} {int(count):9d} {float(every_mean):9.3f} "
                  f"{arrival:>8} {int(budgets):7d}  {reference}")

    # table of slack
    print()
    print(f"{'mode':6} {'corner':6} {'check':6} {'WNS (ns)':>9} {'TNS (ns)':>11} {'failing':>8} {'endpoints':>10}")
    for mode, corner, side, wns, tns, failing, ends in rows:
        print(f"{mode:6} {corner:6} {side:6} {wns:9.3f} {tns:11.3f} {failing:8d} {ends:10d}")

    # worst endpoints of each session and check
    for mode, _ in modes:
        for corner in options.corners:
            report_path = os.path.join(options.out, f"{mode}_{corner}.rpt")
            if not os.path.exists(report_path):
                continue
            side = None
            worst = {"setup": [], "hold": []}
            with open(report_path) as handle:
                for line in handle:
                    match = RESULT.match(line.strip())
                    if match:
                        side = match.group(3)
                    match = ENDPOINT.match(line)
                    if match and side:
                        worst[side].append((float(match.group(5)), match.group(1)))
            for check in ("setup", "hold"):
                listed = sorted(set(worst[check]))[:5]
                if listed:
                    print(f"worst {check} endpoints, {mode} {corner} (paths in {report_path}):")
                    for slack, endpoint in listed:
                        print(f"  {slack:8.3f}  {endpoint}")

    if failures:
        print()
        for failure in failures[:40]:
            print(f"flat timing: ERROR {failure}")
        if len(failures) > 40:
            print(f"flat timing: ... and {len(failures) - 40} more")
        print(f"flat timing: FAIL ({len(failures)} problems)")
        return 1
    print("flat timing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
