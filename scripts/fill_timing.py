#!/usr/bin/env python3
"""Timing with the metal fill as ground."""

import argparse
import concurrent.futures
import glob
import os
import re
import signal
import subprocess
import sys
import time
import tomllib

import klayout.db as kdb

from flat_timing import check_constraints, memories_in

# GDS layer numbers of the metals and the kit's fill datatype
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
FILL_DATATYPE = 22

HERE = os.path.dirname(os.path.abspath(__file__))
RESULT = re.compile(r"^RESULT (\S+) (\S+) (\S+) (setup|hold) (-?\d+\.\d+) (-?\d+\.\d+) (\d+) (\d+)$")
FILL_COUNT = re.compile(r"^FILL (\S+) (\d+)$")
ENDPOINT = re.compile(r"^(\S+) \(([^)]+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
FLAT_ROW = re.compile(r"^(\S+)\s+(\S+)\s+(setup|hold)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(\d+)\s+(\d+)$")
VARIANTS = {"fill": "fill as ground", "bare": "without fill"}


def say(text):
    print(f"fill timing: {text}", flush=True)


def find_one(pattern):
    found = sorted(glob.glob(pattern))
    return found[0] if len(found) == 1 else None, len(found)


def split_pair(item, separator, what):
    key, found, value = item.partition(separator)
    if not found or not key or not value:
        raise SystemExit(f"fill timing: ERROR {what} '{item}' is not KEY{separator}VALUE")
    return key, value


def dump_fill(level, gds, out_path):
    """Write the top cell's fill rectangles on the metals; return counts and problems."""
    problems = []
    layout = kdb.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != level:
        return {}, [f"{gds} has top cells {[cell.name for cell in tops]}, not {level} alone"]
    top = tops[0]
    counts = {}
    with open(out_path, "w") as out:
        out.write(f"units {round(1 / layout.dbu)}\n")
        for name, number in METALS.items():
            index = layout.find_layer(number, FILL_DATATYPE)
            if index is None:
                continue
            for shape in top.shapes(index).each():
                if not (shape.is_box() or ((shape.is_polygon() or shape.is_path()) and shape.polygon.is_box())):
                    problems.append(f"{level}: fill shape on {name} at {shape.bbox()} is not a rectangle")
                    continue
                box = shape.bbox()
                out.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
                counts[name] = counts.get(name, 0) + 1
    if not counts:
        problems.append(f"{level}: no metal fill (datatype {FILL_DATATYPE}) in the top cell of {gds}")
    return counts, problems


def run_session(name, command, environment, log_path, timeout):
    """Run one tool session in its own process group; return exit code, seconds and peak KB."""
    time_path = log_path + ".time"
    if os.path.exists(time_path):
        os.remove(time_path)
    start = time.time()
    try:
        with open(log_path, "w") as log:
            process = subprocess.Popen(["/usr/bin/time", "-f", "%M", "-o", time_path] + command, stdout=log,
                                       stderr=subprocess.STDOUT, env=environment, start_new_session=True)
            try:
                code = process.wait(timeout=timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                code = f"timed out after {timeout} s"
    except OSError as error:
        code = f"cannot start: {error}"
    seconds = time.time() - start
    peak = 0
    if os.path.exists(time_path):
        with open(time_path) as handle:
            numbers = [line.strip() for line in handle if line.strip().isdigit()]
        peak = int(numbers[-1]) if numbers else 0
    return name, code, seconds, peak


def run_all(sessions, jobs, timeout):
    """Run (name, command, environment, log) sessions, at most jobs at once."""
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, jobs)) as pool:
        futures = []
        for name, command, environment, log_path in sessions:
            say(f"starting {name}")
            futures.append(pool.submit(run_session, name, command, environment, log_path, timeout))
        for future in concurrent.futures.as_completed(futures):
            name, code, seconds, peak = future.result()
            say(f"{name} finished in {seconds:.0f} s, {peak / 1e6:.2f} GB peak, exit {code}")
            results[name] = (code, seconds, peak)
    return results


def read_lines(path):
    with open(path, errors="replace") as handle:
        return handle.read().splitlines()


def endpoint_rows(report_path, side, failures, label):
    """Endpoints of one check from a session's report, in report order."""
    rows = []
    current = None
    in_table = False
    previous = ""
    for line in read_lines(report_path):
        heading, previous = previous, line
        match = RESULT.match(line)
        if match:
            current = match.group(4)
            continue
        if line.startswith("RESULT"):
            failures.append(f"{label}: unparsed report line: {line}")
            continue
        if line.startswith("-----") and heading.startswith("Endpoint") and current:
            in_table = True
            continue
        if in_table:
            if not line.strip():
                in_table = False
                continue
            match = ENDPOINT.match(line)
            if not match:
                failures.append(f"{label}: unparsed report line: {line}")
                continue
            if current == side:
                rows.append((float(match.group(5)), match.group(1)))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, metavar="NAME=ODB,GDS,NETLIST")
    parser.add_argument("--liberty", action="append", default=[], metavar="NAME=FILE",
                        help="more Liberty for a level, such as a partition's timing view; may hold {corner}")
    parser.add_argument("--sdc", action="append", required=True, metavar="NAME:MODE=FILE")
    parser.add_argument("--limits", action="append", required=True, metavar="NAME=FILE")
    parser.add_argument("--flat", metavar="TOP:PARTITION", help="time the flat design too, by flat_timing.py")
    parser.add_argument("--cells-dir", required=True, help="folder of the approved Liberty")
    parser.add_argument("--cell-lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lib"))
    parser.add_argument("--sram-lib-dir", required=True)
    parser.add_argument("--arrival-helper", default="/opt/signoff/sdc.tcl")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--without", action="store_true", help="also time each session without the fill")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    parser.add_argument("--paths", type=int, default=10)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    started = time.time()
    failures = []

    # levels and their inputs
    levels = {}
    for item in options.level:
        name, files = split_pair(item, "=", "--level")
        parts = files.split(",")
        if len(parts) != 3:
            raise SystemExit(f"fill timing: ERROR --level {item} does not name a database, a GDS and a netlist")
        levels[name] = dict(zip(("odb", "gds", "netlist"), parts))
    modes = {name: [] for name in levels}
    for item in options.sdc:
        key, path = split_pair(item, "=", "--sdc")
        name, mode = split_pair(key, ":", "--sdc")
        if name not in levels:
            raise SystemExit(f"fill timing: ERROR --sdc {item} names no level")
        modes[name].append((mode, path))
    limits = dict(split_pair(item, "=", "--limits") for item in options.limits)
    extras = {name: [] for name in levels}
    for item in options.liberty:
        name, pattern = split_pair(item, "=", "--liberty")
        if name not in levels:
            raise SystemExit(f"fill timing: ERROR --liberty {item} names no level")
        extras[name].append(pattern)
    flat = None
    if options.flat:
        flat = split_pair(options.flat, ":", "--flat")
        for name in flat:
            if name not in levels:
                raise SystemExit(f"fill timing: ERROR --flat {options.flat} names no level {name}")

    # every input must be there before any session starts
    needed = [options.arrival_helper, os.path.join(HERE, "fill_extract.tcl"), os.path.join(HERE, "fill_timing.tcl")]
    for name, files in levels.items():
        needed += list(files.values())
        needed += [path for _, path in modes[name]]
        if not modes[name]:
            failures.append(f"{name}: no constraints given")
        if name not in limits:
            failures.append(f"{name}: no limits file given")
        else:
            needed.append(limits[name])
    for path in needed:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            failures.append(f"missing file {path}")
    libraries = {}
    if not failures:
        for name, files in levels.items():
            memories = memories_in([files["netlist"]])
            for corner in options.corners:
                filtered, count = find_one(os.path.join(options.cells_dir, f"sg13g2_stdcell_approved_{corner}_*.lib"))
                if filtered is None:
                    failures.append(f"expected one approved Liberty file for {corner} in {options.cells_dir}, found {count}")
                    continue
                patterns = [os.path.join(options.cell_lib_dir, os.path.basename(filtered).replace("_approved_", "_"))]
                patterns += [os.path.join(options.sram_lib_dir, f"{master}_{corner}_*.lib") for master in memories]
                patterns += [pattern.replace("{corner}", corner) for pattern in extras[name]]
                libraries[(name, corner)] = []
                for pattern in patterns:
                    path, count = find_one(pattern)
                    if path is None:
                        failures.append(f"{name} {corner}: missing Liberty {pattern} (found {count})")
                    else:
                        libraries[(name, corner)].append(path)
    if failures:
        for failure in failures:
            say(f"ERROR {failure}")
        say("FAIL")
        return 1
    os.makedirs(options.out, exist_ok=True)
    variants = ["fill", "bare"] if options.without else ["fill"]

    # the fill of each level's top cell
    fill_counts = {}
    for name, files in levels.items():
        say(f"reading the fill of {files['gds']}")
        counts, problems = dump_fill(name, files["gds"], os.path.join(options.out, f"{name}.fill"))
        fill_counts[name] = counts
        failures += problems
        if counts:
            say(f"{name}: " + ", ".join(f"{layer} {count}" for layer, count in counts.items()))
    if failures:
        for failure in failures:
            say(f"ERROR {failure}")
        say("FAIL")
        return 1

    # one extraction per level and variant
    openroad = [options.openroad, "-no_init", "-no_splash", "-threads", "1", "-exit"]
    sessions = []
    for name, files in levels.items():
        for variant in variants:
            environment = dict(os.environ, FILL_ODB=files["odb"], FILL_SPEF=os.path.join(options.out, f"{name}_{variant}"),
                               FILL_SHAPES=os.path.join(options.out, f"{name}.fill") if variant == "fill" else "")
            sessions.append((f"extract {name} {variant}", openroad + [os.path.join(HERE, "fill_extract.tcl")], environment,
                             os.path.join(options.out, f"extract_{name}_{variant}.log")))
    timings = run_all(sessions, options.jobs, options.timeout)
    for name in levels:
        for variant in variants:
            session = f"extract {name} {variant}"
            code = timings[session][0]
            log_path = os.path.join(options.out, f"extract_{name}_{variant}.log")
            lines = read_lines(log_path)
            for line in lines:
                if line.startswith("ERROR"):
                    failures.append(f"{session}: {line[6:]}")
            if code != 0 or f"EXTRACTED {os.path.join(options.out, f'{name}_{variant}')}" not in lines:
                failures.append(f"{session}: the session did not finish (exit {code}), see {log_path}")
                continue
            if variant == "fill":
                added = {}
                for line in lines:
                    if line.startswith("FILL "):
                        match = FILL_COUNT.match(line)
                        if match:
                            added[match.group(1)] = int(match.group(2))
                        else:
                            failures.append(f"{session}: unparsed line: {line}")
                if added != fill_counts[name]:
                    failures.append(f"{session}: added {added}, the GDS holds {fill_counts[name]}")
            for corner in options.corners:
                spef = os.path.join(options.out, f"{name}_{variant}_{corner}.spef")
                if not os.path.isfile(spef) or os.path.getsize(spef) == 0:
                    failures.append(f"{session}: missing SPEF {spef}")
    if failures:
        for failure in failures:
            say(f"ERROR {failure}")
        say("FAIL")
        return 1

    # one timing session per level, mode, corner and variant
    sessions = []
    for name, files in levels.items():
        for mode, sdc in modes[name]:
            for corner in options.corners:
                for variant in variants:
                    stem = os.path.join(options.out, f"{name}_{mode}_{corner}_{variant}")
                    environment = dict(os.environ, FILL_LEVEL=name, FILL_MODE=mode, FILL_CORNER=corner, FILL_ODB=files["odb"],
                                       FILL_SPEF=os.path.join(options.out, f"{name}_{variant}_{corner}.spef"),
                                       FILL_LIBERTY=" ".join(libraries[(name, corner)]), FILL_SDC=sdc,
                                       FILL_REPORT=stem + ".rpt", FILL_SDC_OUT=stem + ".sdc", FILL_PATHS=str(options.paths))
                    sessions.append((f"{name} {mode} {corner} {variant}", openroad + [os.path.join(HERE, "fill_timing.tcl")],
                                     environment, stem + ".log"))
    timings.update(run_all(sessions, options.jobs, options.timeout))

    # collect each session's figures
    rows = {}
    worst = {}
    for name in levels:
        with open(limits[name], "rb") as handle:
            level_limits = tomllib.load(handle)
        for mode, _ in modes[name]:
            for corner in options.corners:
                for variant in variants:
                    label = f"{name} {mode} {corner} {variant}"
                    stem = os.path.join(options.out, f"{name}_{mode}_{corner}_{variant}")
                    code = timings[label][0]
                    lines = read_lines(stem + ".log")
                    found = {}
                    for line in lines:
                        if line.startswith("ERROR"):
                            failures.append(f"{label}: {line[6:]}")
                        elif line.startswith("RESULT"):
                            match = RESULT.match(line)
                            if not match or match.group(1, 2, 3) != (name, mode, corner):
                                failures.append(f"{label}: unparsed line: {line}")
                            else:
                                found[match.group(4)] = match
                    if code != 0 or f"SESSION {name} {mode} {corner} DONE" not in lines:
                        failures.append(f"{label}: the session did not finish (exit {code}), see {stem}.log")
                    for side in ("setup", "hold"):
                        if side not in found:
                            failures.append(f"{label}: no {side} result")
                            continue
                        match = found[side]
                        wns, tns, failing, ends = (float(match.group(5)), float(match.group(6)), int(match.group(7)),
                                                   int(match.group(8)))
                        rows[(name, mode, corner, side, variant)] = (wns, tns, failing, ends)
                        if variant == "fill" and (wns < 0 or failing > 0):
                            failures.append(f"{label}: {side} WNS {wns:.3f} ns, {failing} failing endpoints")
                    if os.path.exists(stem + ".rpt"):
                        setup_rows = endpoint_rows(stem + ".rpt", "setup", failures, label)
                        if variant == "fill":
                            worst[(name, mode, corner)] = setup_rows
                    elif code == 0:
                        failures.append(f"{label}: the session wrote no report")
                    if os.path.exists(stem + ".sdc"):
                        for problem in check_constraints(stem + ".sdc", mode, level_limits):
                            failures.append(f"{label}: {problem}")
                    elif code == 0:
                        failures.append(f"{label}: the session wrote no constraints")

    # the flat design from both levels' fill extractions
    if flat:
        top, partition = flat
        for variant in variants:
            label = f"flat {variant}"
            folder = os.path.join(options.out, f"flat_{variant}")
            command = [sys.executable, os.path.join(HERE, "flat_timing.py"), "--sta", options.sta,
                       "--jobs", str(options.jobs), "--timeout", str(options.timeout),
                       "--top-netlist", levels[top]["netlist"], "--chan-netlist", levels[partition]["netlist"],
                       "--top-spef", os.path.join(options.out, f"{top}_{variant}_{{corner}}.spef"),
                       "--chan-spef", os.path.join(options.out, f"{partition}_{variant}_{{corner}}.spef"),
                       "--cells-dir", options.cells_dir, "--cell-lib-dir", options.cell_lib_dir,
                       "--sram-lib-dir", options.sram_lib_dir, "--arrival-helper", options.arrival_helper,
                       "--limits", limits[top], "--out", folder, "--corners", *options.corners]
            for mode, sdc in modes[top]:
                command += ["--sdc", f"{mode}={sdc}"]
            say(f"starting {label}, {len(modes[top]) * len(options.corners)} sessions by flat_timing.py")
            name, code, seconds, peak = run_session(label, command, dict(os.environ), folder + ".log",
                                                    options.timeout * len(modes[top]) * len(options.corners))
            say(f"{label} finished in {seconds:.0f} s, {peak / 1e6:.2f} GB peak, exit {code}")
            timings[label] = (code, seconds, peak)
            lines = read_lines(folder + ".log")
            table = False
            for line in lines:
                if line.startswith("mode ") and "WNS" in line:
                    table = True
                    continue
                if table:
                    match = FLAT_ROW.match(line)
                    if not match:
                        table = False
                        continue
                    mode, corner, side = match.group(1, 2, 3)
                    rows[("flat", mode, corner, side, variant)] = (float(match.group(4)), float(match.group(5)),
                                                                   int(match.group(6)), int(match.group(7)))
            verdict = [line for line in lines if line.startswith("flat timing: PASS") or line.startswith("flat timing: FAIL")]
            if variant == "fill":
                for line in lines:
                    if line.startswith("flat timing: ERROR"):
                        failures.append(f"{label}: {line[19:]}")
                if code != 0 or not verdict or not verdict[-1].endswith("PASS"):
                    failures.append(f"{label}: flat_timing.py did not pass (exit {code}), see {folder}.log")
            elif not verdict:
                failures.append(f"{label}: flat_timing.py gave no verdict (exit {code}), see {folder}.log")
            for mode, _ in modes[top]:
                for corner in options.corners:
                    for side in ("setup", "hold"):
                        if ("flat", mode, corner, side, variant) not in rows:
                            failures.append(f"{label}: no {side} result for {mode} {corner}")

    # table of slack, with and without the fill
    lines = []
    header = f"{'level':9} {'mode':6} {'corner':6} {'check':6} {'WNS (ns)':>9} {'TNS (ns)':>9} {'failing':>8} {'endpoints':>9}"
    if options.without:
        header += f" {'without':>9} {'change':>7}"
    lines.append(header)
    for name in list(levels) + (["flat"] if flat else []):
        for mode in [mode for mode, _ in modes[flat[0] if name == "flat" else name]]:
            for corner in options.corners:
                for side in ("setup", "hold"):
                    row = rows.get((name, mode, corner, side, "fill"))
                    if row is None:
                        continue
                    text = f"{name:9} {mode:6} {corner:6} {side:6} {row[0]:9.3f} {row[1]:9.3f} {row[2]:8d} {row[3]:9d}"
                    bare = rows.get((name, mode, corner, side, "bare"))
                    if options.without and bare:
                        text += f" {bare[0]:9.3f} {row[0] - bare[0]:+7.3f}"
                    lines.append(text)
    for (name, mode, corner), endpoints in worst.items():
        if corner != options.corners[0] or not endpoints:
            continue
        lines.append("")
        lines.append(f"worst setup endpoints with the fill, {name} {mode} {corner}:")
        for slack, endpoint in sorted(endpoints)[:5]:
            lines.append(f"  {slack:8.3f}  {endpoint}")
    lines.append("")
    lines.append("sessions: " + ", ".join(f"{name} {timing[1]:.0f} s {timing[2] / 1e6:.2f} GB"
                                          for name, timing in sorted(timings.items())))
    lines.append(f"whole check: {time.time() - started:.0f} s, at most {options.jobs} sessions at once")
    print()
    print("\n".join(lines))
    with open(os.path.join(options.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    if failures:
        print()
        for failure in failures[:40]:
            say(f"ERROR {failure}")
        if len(failures) > 40:
            say(f"... and {len(failures) - 40} more")
        say(f"FAIL ({len(failures)} problems)")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
