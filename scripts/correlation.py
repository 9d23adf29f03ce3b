#!/usr/bin/env python3
"""Flow timing against sign-off's."""

import argparse
import glob
import hashlib
import json
import math
import os
import subprocess
import sys
import textwrap
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECKS = (("max", "setup"), ("min", "hold"))

# Sign-off's per-endpoint list. A record kind or check not named here stops the
# read, so that a change in the list's format is seen and not skipped.
SIGNOFF_RECORDS = {"call", "cell", "cell_arc", "clock", "diode", "end", "loaded", "macro_pin", "nearest", "port",
                   "reference", "register", "sdc", "sink", "slack", "width", "worst"}
SIGNOFF_ROLES = {"max": ("setup", "output setup"), "min": ("hold", "output hold")}


class ReadError(Exception):
    pass


def say(text):
    print(f"correlation: {text}", flush=True)


def named(items, option):
    values = {}
    for item in items:
        name, mark, value = item.partition("=")
        if not mark or not name or not value:
            raise ReadError(f"{option} {item!r} is not NAME=PATH")
        values[name] = os.path.abspath(value)
    return values


def slack_value(text, where):
    try:
        value = float(text)
    except ValueError:
        raise ReadError(f"{where}: slack {text!r} is not a number") from None
    if not math.isfinite(value):
        raise ReadError(f"{where}: slack {text!r} is not finite")
    return value


def keep_worst(slacks, pin, value):
    if pin not in slacks or value < slacks[pin]:
        slacks[pin] = value


def lines_of(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}") from None


def read_flow_list(path):
    design = None
    slacks = {"max": {}, "min": {}}
    ended = False
    lines = lines_of(path)
    if lines[-1] == "":
        lines.pop()
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        where = f"{path}:{number}"
        if ended:
            raise ReadError(f"{where}: line after the end")
        if fields[0] == "design" and len(fields) == 2:
            design = fields[1]
        elif fields[0] == "slack" and len(fields) == 4 and fields[1] in slacks and fields[3]:
            keep_worst(slacks[fields[1]], fields[3], slack_value(fields[2], where))
        elif fields == ["end"]:
            ended = True
        else:
            raise ReadError(f"{where}: unexpected line {line[:100]!r}")
    if not ended:
        raise ReadError(f"{path}: no end line, so the session stopped early")
    if design is None:
        raise ReadError(f"{path}: no design line")
    return design, slacks


def read_signoff_list(path):
    slacks = {"max": {}, "min": {}}
    ended = False
    lines = lines_of(path)
    if lines[-1] == "":
        lines.pop()
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        where = f"{path}:{number}"
        if ended:
            raise ReadError(f"{where}: line after the end")
        if fields[0] not in SIGNOFF_RECORDS:
            raise ReadError(f"{where}: unknown record {fields[0][:40]!r}")
        if fields[0] == "end":
            if len(fields) != 1:
                raise ReadError(f"{where}: end line with fields")
            ended = True
        elif fields[0] == "slack":
            if len(fields) != 7:
                raise ReadError(f"{where}: slack line of {len(fields)} fields, not 7")
            side, role, port, value, pin = fields[1:6]
            if role not in SIGNOFF_ROLES.get(side, ()):
                raise ReadError(f"{where}: unknown check {side} {role!r}")
            if port not in ("0", "1"):
                raise ReadError(f"{where}: port flag {port!r} is not 0 or 1")
            if not pin:
                raise ReadError(f"{where}: slack line without an endpoint")
            keep_worst(slacks[side], pin, slack_value(value, where))
    if not ended:
        raise ReadError(f"{path}: no end line, so the list is cut short")
    for side, check in CHECKS:
        if not slacks[side]:
            raise ReadError(f"{path}: no {check} slack")
    return slacks


def signoff_list(folder, corner):
    pattern = os.path.join(folder, "timing", "func", f"{corner}_*", "sta.tsv")
    found = sorted(glob.glob(pattern))
    if len(found) != 1:
        raise ReadError(f"expected one sign-off list {pattern}, found {len(found)}")
    return found[0]


def signoff_run(folder, database):
    """Sign-off's design name, and whether its recorded layout is the database read."""
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}") from None
    except json.JSONDecodeError as error:
        raise ReadError(f"{path}: not JSON ({error})") from None
    if not isinstance(report, dict) or not isinstance(report.get("top"), str):
        raise ReadError(f"{path}: no top design named")
    layouts = [digest for name, digest in report.get("inputs", {}).items() if name.endswith(".odb")]
    if len(layouts) != 1:
        return report["top"], "not recorded"
    with open(database, "rb") as handle:
        digest = hashlib.file_digest(handle, "sha256").hexdigest()
    return report["top"], "this database" if digest == layouts[0] else "another database"


def run_session(options, level, corner, build, out_dir):
    database = os.path.join(build, f"{options.stage}.odb")
    parasitics = os.path.join(build, f"{options.stage}_{corner}.spef")
    constraints = options.sdc_by_level.get(level, os.path.join(REPOSITORY, "constraints", f"{level}.func.sdc"))
    for path in (database, parasitics, constraints):
        if not os.path.isfile(path):
            raise ReadError(f"missing file {path}")
    listing = os.path.join(out_dir, f"flow_{corner}.tsv")
    log_path = os.path.join(out_dir, f"flow_{corner}.log")
    if os.path.exists(listing):
        os.remove(listing)

    # BUILD_DIR is the output folder, so that the flow setup makes its reports folder there
    environment = dict(os.environ, LEVEL=level, BUILD_DIR=out_dir, CELLS_DIR=options.cells_dir,
                       PARTITION_DIR=options.partition_dir, OUTLINE_DIR=options.outline_dir, SDC=constraints,
                       THREADS=str(options.threads), CORNERS=corner, CORRELATION_ODB=database,
                       CORRELATION_SPEF=parasitics, CORRELATION_LIST=listing)
    command = [options.openroad, "-no_init", "-no_splash", "-threads", str(options.threads), "-exit",
               os.path.join(REPOSITORY, "scripts", "correlation.tcl")]
    say(f"{level} {corner}: reading {database} with {os.path.basename(parasitics)}, log {log_path}")
    start = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, cwd=REPOSITORY, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=options.timeout)
    except subprocess.TimeoutExpired:
        raise ReadError(f"{level} {corner}: session timed out after {options.timeout} s, see {log_path}") from None
    except OSError as error:
        raise ReadError(f"cannot start {options.openroad}: {error.strerror}") from None
    with open(log_path) as log:
        text = log.read().splitlines()
    for line in text:
        if line.startswith("correlation: "):
            print(line, flush=True)
    if result.returncode != 0:
        print("\n".join(text[-15:]))
        raise ReadError(f"{level} {corner}: openroad ended with exit {result.returncode}, see {log_path}")
    say(f"{level} {corner}: session took {time.time() - start:.0f} s")
    return database, listing


def worst(slacks, count):
    return sorted(slacks, key=lambda pin: (slacks[pin], pin))[:count]


def compare(level, corner, check, flow, signoff, options):
    """The flow's worst endpoints and sign-off's worst that the flow ranks lower, side by side."""
    pins = worst(flow, options.paths)
    pins += [pin for pin in worst(signoff, options.paths) if pin not in pins]
    rows = []
    problems = []
    for pin in pins:
        ours, theirs = flow.get(pin), signoff.get(pin)
        difference = None if ours is None or theirs is None else (ours - theirs) * 1000
        rows.append((pin, ours, theirs, difference))
        where = f"{level} {corner} {check}: {pin}"
        if ours is None:
            problems.append(f"{where} is not in the flow's list")
        elif theirs is None:
            problems.append(f"{where} is not in sign-off's list")
        elif abs(difference) > options.limit:
            problems.append(f"{where} reads {ours:.3f} ns in the flow and {theirs:.3f} ns in sign-off, "
                            f"{difference:+.1f} ps, over {options.limit:g} ps")
    listed = largest([(pin, difference) for pin, _, _, difference in rows])
    shared = largest([(pin, (flow[pin] - signoff[pin]) * 1000) for pin in flow if pin in signoff])
    return {"level": level, "corner": corner, "check": check, "rows": rows, "problems": problems,
            "listed": listed, "shared": shared, "counts": (len(flow), len(signoff))}


def largest(differences):
    known = [item for item in differences if item[1] is not None]
    return max(known, key=lambda item: abs(item[1]), default=(None, None))


def table(header, rows, numeric):
    cells = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(text) for text in column) for column in zip(header, *cells)]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(text.rjust(width) if right else text.ljust(width)
                         for text, width, right in zip(row, widths, numeric)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in cells] + [rule]


def heading(text, mark):
    return [text, mark * len(text), ""]


def shown(path):
    relative = os.path.relpath(path, REPOSITORY)
    return path if relative.startswith("..") else relative


def slack_text(value):
    return "missing" if value is None else f"{value:.3f}"


def difference_text(value):
    return "" if value is None else f"{value:+.1f}"


def largest_listed(results):
    return largest([(f"{result['level']} {result['corner']} {result['check']}, {result['listed'][0]}",
                     result["listed"][1]) for result in results])


def paragraph(text):
    return [textwrap.fill(text, width=100, break_on_hyphens=False), ""]


def report_lines(runs, results, errors, options):
    lines = heading("Flow timing against sign-off", "=")
    lines += paragraph(f"Each table lists the flow's {options.paths} worst endpoints of a check in the functional "
                       f"mode, then any of sign-off's {options.paths} worst that the flow ranks lower. The difference "
                       f"is the flow's slack less sign-off's. A listed endpoint fails when the two differ by more "
                       f"than {options.limit:g} ps or when one side does not time it. The last summary column covers "
                       f"every endpoint that both sides time and is not held to the limit.")
    if runs:
        lines += table(["level", "database", "sign-off run", "sign-off judged"],
                       [[level, shown(database), shown(folder), layout] for level, database, folder, layout in runs],
                       [False] * 4) + [""]
    if results:
        lines += heading("Summary", "-")
        lines += table(["level", "corner", "check", "endpoints (flow / sign-off)", "listed (ps)", "shared (ps)"],
                       [[result["level"], result["corner"], result["check"], "{} / {}".format(*result["counts"]),
                         difference_text(result["listed"][1]), difference_text(result["shared"][1])]
                        for result in results], [False, False, False, True, True, True]) + [""]

    # one table per level, corner and check
    for result in results:
        lines += heading(f"{result['level']}, {result['corner']}, {result['check']}", "-")
        lines += table(["endpoint", "flow (ns)", "sign-off (ns)", "difference (ps)"],
                       [[f"``{pin}``", slack_text(ours), slack_text(theirs), difference_text(difference)]
                        for pin, ours, theirs, difference in result["rows"]], [False, True, True, True]) + [""]
        pin, difference = result["listed"]
        if difference is not None:
            lines += [f"Largest difference {difference:+.1f} ps, at ``{pin}``.", ""]

    lines += heading("Result", "-")
    overall = largest_listed(results)
    if overall[1] is not None:
        lines += paragraph(f"The largest difference among the listed paths is {overall[1]:+.1f} ps ({overall[0]}).")
    if errors:
        lines += ["The comparison fails::", ""] + [f"    {error}" for error in errors] + [""]
    else:
        lines += ["The comparison passes.", ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, metavar="LEVEL=BUILD_DIR",
                        help="a level and the build folder of its final database")
    parser.add_argument("--signoff", action="append", required=True, metavar="LEVEL=FOLDER",
                        help="a level's sign-off report folder")
    parser.add_argument("--sdc", action="append", default=[], metavar="LEVEL=FILE",
                        help="functional constraints, by default constraints/LEVEL.func.sdc")
    parser.add_argument("--cells-dir", required=True)
    parser.add_argument("--partition-dir", required=True)
    parser.add_argument("--outline-dir", required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--stage", default="9_final")
    parser.add_argument("--paths", type=int, default=10, help="worst endpoints listed from each side")
    parser.add_argument("--limit", type=float, default=30.0, help="largest difference allowed (ps)")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    errors = []
    try:
        builds = named(options.level, "--level")
        folders = named(options.signoff, "--signoff")
        options.sdc_by_level = named(options.sdc, "--sdc")
    except ReadError as error:
        say(f"ERROR {error}")
        say("FAIL")
        return 1
    for level in builds:
        if level not in folders:
            errors.append(f"no --signoff folder for {level}")
    for level in folders:
        if level not in builds:
            errors.append(f"no --level build folder for {level}")
    for name in ("cells_dir", "partition_dir", "outline_dir"):
        setattr(options, name, os.path.abspath(getattr(options, name)))
    out = os.path.abspath(options.out)
    os.makedirs(out, exist_ok=True)

    runs = []
    results = []
    for level, build in builds.items():
        if level not in folders:
            continue
        out_dir = os.path.join(out, level)
        os.makedirs(out_dir, exist_ok=True)
        try:
            for corner in options.corners:
                database, listing = run_session(options, level, corner, build, out_dir)
                design, flow = read_flow_list(listing)
                signoff_path = signoff_list(folders[level], corner)
                say(f"{level} {corner}: reading {signoff_path}")
                signoff = read_signoff_list(signoff_path)
                if corner == options.corners[0]:
                    top, layout = signoff_run(folders[level], database)
                    if top != design:
                        raise ReadError(f"{folders[level]} is sign-off of {top}, not of {design} in {database}")
                    runs.append((level, database, folders[level], layout))
                    if layout == "another database":
                        say(f"{level}: NOTE sign-off judged another database than {database}")

                # hold each listed path to the limit
                for side, check in CHECKS:
                    result = compare(level, corner, check, flow[side], signoff[side], options)
                    results.append(result)
                    errors += result["problems"]
                    say(f"{level} {corner} {check}: {len(result['rows'])} paths listed, largest difference "
                        f"{difference_text(result['listed'][1]) or 'none'} ps, "
                        f"{difference_text(result['shared'][1]) or 'none'} ps over every shared endpoint")
        except ReadError as error:
            errors.append(str(error))

    report = os.path.join(out, "correlation.rst")
    document = report_lines(runs, results, errors, options)
    with open(report, "w") as handle:
        handle.write("\n".join(document))
    print("\n".join(document), flush=True)
    say(f"wrote {report}")

    for error in errors:
        say(f"ERROR {error}")
    if errors:
        say(f"FAIL ({len(errors)} {'problem' if len(errors) == 1 else 'problems'})")
        return 1
    overall = largest_listed(results)
    say(f"PASS (largest difference {difference_text(overall[1]) or 'none'} ps, {overall[0]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
