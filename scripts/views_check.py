#!/usr/bin/env python3
"""Read every hand-off view of one level back in the tool that consumes it."""

import argparse
import collections
import concurrent.futures
import glob
import json
import os
import re
import subprocess
import sys

PARTS = ("files", "audit", "lef", "gds", "timing", "sdc")

# Arcs of the view against the full netlist's reading of the same path, in ns
ARC_TOLERANCE = 0.010

# Pin shapes within this many um of their share of the edge, and of the edge
PIN_TOLERANCE = 1.0

# Worst slack and total negative slack, written constraints against the
# project's, in ns
SLACK_TOLERANCE = 0.0005


class Check:
    def __init__(self, level):
        self.level = level
        self.errors = []

    def say(self, text):
        print(f"views check: {self.level}: {text}", flush=True)

    def error(self, text):
        self.errors.append(text)
        print(f"views check: {self.level}: ERROR {text}", flush=True)


def run(command, log_path, environment=None, timeout=3600):
    """Run a command into its log; return the exit code and the log text."""
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    timeout=timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    except OSError as error:
        code = f"cannot start: {error}"
    with open(log_path, errors="replace") as log:
        return code, log.read()


def tcl_values(tclsh, path, names, lists=()):
    """Source a Tcl settings file and return the named variables."""
    script = f"source {{{path}}}\n"
    for name in names:
        script += f"if {{[info exists {name}]}} {{ puts \"VALUE {name} [set {name}]\" }}\n"
    for name in lists:
        script += f"if {{[info exists {name}]}} {{ foreach item ${name} {{ puts \"ITEM {name} [join $item]\" }} }}\n"
    result = subprocess.run([tclsh], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        raise RuntimeError(f"cannot read {path}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if words[0] == "VALUE":
            values[words[1]] = " ".join(words[2:])
        elif words[0] == "ITEM":
            values.setdefault(words[1], []).append(words[2:])
    return values


def port_bits(text):
    """{bit: direction} from a yosys portlist."""
    bits = {}
    for line in text.splitlines():
        match = re.match(r"\s*(input|output|inout)\s+\[(\d+):(\d+)\]\s+(\S+)", line)
        if not match:
            continue
        direction, high, low, name = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
        if high == low == 0:
            bits[name] = direction
        else:
            for index in range(min(high, low), max(high, low) + 1):
                bits[f"{name}[{index}]"] = direction
    return bits


def bus_base(bit):
    return re.sub(r"\[\d+\]$", "", bit)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# Liberty text, as write_timing_model writes it

def liberty_groups(text):
    """Nested (kind, name, attributes, groups) from Liberty text."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = re.findall(r'"[^"]*"|[{};]|[^\s{};]+(?:\s*\([^)]*\))?', text)
    root = ("root", "", {}, [])
    stack = [root]
    statement = []
    for token in tokens:
        if token == "{":
            head = " ".join(statement)
            match = re.match(r"(\w+)\s*\((.*)\)$", head, re.S)
            kind, name = (match.group(1), match.group(2).strip().strip('"')) if match else (head, "")
            group = (kind, name, {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            statement = []
        elif token == "}":
            stack.pop()
            statement = []
        elif token == ";":
            head = " ".join(statement)
            match = re.match(r"(\w+)\s*:\s*(.*)$", head, re.S)
            if match:
                stack[-1][2][match.group(1)] = match.group(2).strip().strip('"')
            else:
                match = re.match(r"(\w+)\s*\((.*)\)$", head, re.S)
                if match:
                    stack[-1][2][match.group(1)] = match.group(2).strip()
            statement = []
        else:
            statement.append(token)
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", text)]


def read_view(path, level):
    """Library attributes and, per pin, its direction and arcs."""
    with open(path) as handle:
        root = liberty_groups(handle.read())
    libraries = [group for group in root[3] if group[0] == "library"]
    if not libraries:
        raise ValueError("no library group")
    library = libraries[0]
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == level]
    if not cells:
        raise ValueError(f"no cell {level}")
    pins = {}

    def visit(group):
        for child in group[3]:
            if child[0] == "pin":
                arcs = []
                for timing in child[3]:
                    if timing[0] != "timing":
                        continue
                    arc = {"kind": timing[2].get("timing_type", ""), "clock": timing[2].get("related_pin", "")}
                    for table in timing[3]:
                        arc[table[0]] = {"index": numbers(table[2].get("index_1", "")),
                                         "values": numbers(table[2].get("values", ""))}
                    arcs.append(arc)
                pins[child[1]] = {"direction": child[2].get("direction", ""), "arcs": arcs,
                                  "capacitance": float(child[2].get("capacitance", "0") or 0)}
            elif child[0] == "bus":
                visit(child)

    visit(cells[0])
    return library[1], library[2], pins


def table_value(table, load):
    """A load table read at a load, linear between its points."""
    index, values = table["index"], table["values"]
    if len(values) == 1:
        return values[0]
    position = 0
    while position < len(index) - 2 and load > index[position + 1]:
        position += 1
    low, high = index[position], index[position + 1]
    return values[position] + (load - low) / (high - low) * (values[position + 1] - values[position])


def probes_of(pins):
    """The lowest and highest bit of every bus and every single port with an arc."""
    groups = collections.defaultdict(list)
    for name, pin in pins.items():
        kinds = {arc["kind"] for arc in pin["arcs"]}
        clocks = sorted({arc["clock"] for arc in pin["arcs"] if arc["clock"]})
        if not clocks or kinds & {"min_clock_tree_path", "max_clock_tree_path"}:
            continue
        if pin["direction"] == "input" and "setup_rising" in kinds:
            kind = "input"
        elif pin["direction"] == "output" and "rising_edge" in kinds:
            kind = "output"
        else:
            continue
        match = re.match(r"(.*)\[(\d+)\]$", name)
        first_load = 0.0
        if kind == "output":
            first_load = next(arc["cell_rise"]["index"][0] for arc in pin["arcs"] if arc["kind"] == "rising_edge")
        groups[match.group(1) if match else name].append((int(match.group(2)) if match else 0, name, kind,
                                                           clocks[0], f"{first_load:g}"))
    chosen = []
    for base in sorted(groups):
        members = sorted(groups[base])
        for member in {members[0], members[-1]}:
            chosen.append(member[1:])
    return sorted(chosen)


def cell_liberty(check, options, corner):
    """The Liberty that times the cells at a corner: the flow platform's, at
    the corner that the cell list was filtered for."""
    filtered = one_file(check, os.path.join(options.cells_dir, f"sg13g2_stdcell_approved_{corner}_*.lib"))
    if not filtered:
        return []
    path = os.path.join(options.cell_liberty_dir, os.path.basename(filtered[0]).replace("_approved_", "_"))
    if not os.path.isfile(path):
        check.error(f"missing Liberty {path}")
        return []
    return [path]


def one_file(check, pattern):
    """The one file that matches, or an error."""
    found = sorted(glob.glob(pattern))
    if len(found) != 1:
        check.error(f"expected one file for {pattern}, found {len(found)}")
        return []
    return found


def json_paths(text):
    start = text.find('{"checks"')
    if start < 0:
        return []
    return json.JSONDecoder().raw_decode(text[start:])[0].get("checks", [])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", required=True, help="the level's views folder")
    parser.add_argument("--partition-views", default="", help="the partition's views folder, for the top")
    parser.add_argument("--design", default="", help="design description naming the RTL files and top")
    parser.add_argument("--ports", default="", help="a yosys port list, instead of reading the RTL")
    parser.add_argument("--config", required=True, help="the level's flow settings")
    parser.add_argument("--outline", required=True, help="the frozen outline")
    parser.add_argument("--tech-lef", default="")
    parser.add_argument("--layer-map", default="")
    parser.add_argument("--cells-dir", default="", help="the cell list's folder")
    parser.add_argument("--cell-liberty-dir", default="", help="the Liberty that the cells are timed with")
    parser.add_argument("--sram-dir", default="", help="the kit's memory folder (lib and gds)")
    parser.add_argument("--source-sdc", action="append", default=[], metavar="MODE=FILE",
                        help="the project's constraints of a mode")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--only", default=",".join(PARTS))
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--tclsh", default="tclsh")
    parser.add_argument("--klayout-python", default=os.environ.get("PYTHON_EXE", "python3"))
    parser.add_argument("--python", default=sys.executable)
    options = parser.parse_args()

    level = options.level
    check = Check(level)
    parts = [part for part in options.only.split(",") if part]
    unknown = sorted(set(parts) - set(PARTS))
    if unknown:
        check.error(f"unknown parts {', '.join(unknown)}")
        print(f"views check: {level} FAIL")
        return 1
    os.makedirs(options.out, exist_ok=True)
    scripts = os.path.dirname(os.path.abspath(__file__))
    views = options.views
    modes = dict(item.split("=", 1) for item in options.source_sdc)

    def view(name):
        return os.path.join(views, name)

    # settings, outline and the RTL's ports
    try:
        settings = tcl_values(options.tclsh, options.config,
                              ["pin_layer", "pin_layer_horizontal", "supply_pin_layer", "macro_masters", "top_margin",
                               "macro_halo", "view_clock_transition"], ["pin_plan"])
        outline = tcl_values(options.tclsh, options.outline,
                             ["outline_width", "outline_height", "outline_top_width", "outline_top_height"])
    except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
        check.error(str(error))
        print(f"views check: {level} FAIL")
        return 1
    macros = settings.get("macro_masters", "").split()
    partition = all(master.startswith("RM_IHPSG13_") for master in macros)
    try:
        width = float(outline["outline_width" if partition else "outline_top_width"])
        height = float(outline["outline_height" if partition else "outline_top_height"])
    except (KeyError, ValueError) as error:
        check.error(f"no outline size in {options.outline}: {error}")
        print(f"views check: {level} FAIL")
        return 1
    check.say(f"outline {width:.2f} x {height:.2f} um, macros {' '.join(macros) or 'none'}")

    if options.ports:
        with open(options.ports) as handle:
            ports = port_bits(handle.read())
    else:
        with open(options.design) as handle:
            design = json.load(handle)
        top = design["top"]
        ports_path = os.path.join(options.out, "rtl_ports.txt")
        libraries = sorted(glob.glob(os.path.join(options.cells_dir, "sg13g2_stdcell_approved_slow_*.lib")))
        libraries += sorted(glob.glob(os.path.join(options.sram_dir, "lib", "RM_IHPSG13_*_slow_*.lib")))
        script = "".join(f"read_liberty -lib {path}; " for path in libraries)
        script += f"read_slang {' '.join(design['files'])} --top {top}; tee -q -o {ports_path} portlist {top}"
        check.say(f"reading the RTL ports of {top} with yosys")
        code, text = run([options.yosys, "-q", "-p", script], os.path.join(options.out, "rtl_ports.log"))
        if code != 0 or not os.path.exists(ports_path):
            check.error(f"yosys could not read the RTL ports (exit {code}): {text.strip()[-300:]}")
            print(f"views check: {level} FAIL")
            return 1
        with open(ports_path) as handle:
            ports = port_bits(handle.read())
    if not ports:
        check.error("no RTL ports read")
        print(f"views check: {level} FAIL")
        return 1
    check.say(f"{len(ports)} port bits in the RTL")

    # where each port's pin goes
    sides = {}
    for group in settings.get("pin_plan", []):
        side, start, end, names = group[0], float(group[1]), float(group[2]), group[3:]
        for name in names:
            sides[name] = (side, start, end)
    if partition:
        side_span = (0.0, height)
    else:
        top_margin, halo = float(settings["top_margin"]), float(settings["macro_halo"])
        side_span = (top_margin + float(outline["outline_height"]) + halo, height - top_margin)

    def plan_of(bit):
        side, start, end = sides[bus_base(bit)]
        low, high = (0.0, width) if side in ("north", "south") else side_span
        layer = settings["pin_layer"] if side in ("north", "south") else settings["pin_layer_horizontal"]
        return side, layer, low + start * (high - low), low + end * (high - low)

    unplanned = sorted({bus_base(bit) for bit in ports if bus_base(bit) not in sides})
    if unplanned:
        check.error(f"ports with no side in the pin plan: {', '.join(unplanned)}")

    def on_edge(side, box):
        """Whether the box touches its edge, and its place along that edge."""
        touches = {"north": abs(box[3] - height), "south": abs(box[1]), "west": abs(box[0]),
                   "east": abs(box[2] - width)}[side] <= PIN_TOLERANCE
        along = (box[0] + box[2]) / 2 if side in ("north", "south") else (box[1] + box[3]) / 2
        return touches, along

    # files and sizes
    files = []
    if {"files", "lef"} & set(parts):
        files.append(f"{level}.lef")
    if {"files", "gds"} & set(parts):
        files.append(f"{level}.gds")
    if {"files", "timing", "audit"} & set(parts):
        files += [f"{level}.v"] + [f"{level}_{corner}.lib" for corner in options.corners]
    if {"files", "timing"} & set(parts):
        files += [f"{level}_{corner}.spef" for corner in options.corners]
    if {"files", "sdc"} & set(parts):
        files += [f"{level}.{mode}.sdc" for mode in modes]
    if {"files", "audit"} & set(parts):
        files += ["approved.txt"] + ([f"{level}_assembled.v"] if not partition else [])
    for name in dict.fromkeys(files):
        path = view(name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            check.error(f"missing view {path}")
        else:
            check.say(f"{os.path.getsize(path):>12,d} bytes  {path}")

    jobs = []

    # abstract in OpenROAD
    if "lef" in parts:
        environment = dict(os.environ, TECH_LEF=options.tech_lef, VIEW_LEF=view(f"{level}.lef"), VIEW_LEVEL=level)
        jobs.append(("lef", [options.openroad, "-no_init", "-no_splash", "-threads", "1", "-exit",
                             os.path.join(scripts, "views_check_lef.tcl")], environment, "lef.log"))

    # layout in KLayout, with each macro against its own layout
    if "gds" in parts:
        counts = collections.Counter()
        if os.path.isfile(view(f"{level}.v")):
            with open(view(f"{level}.v")) as handle:
                for line in handle:
                    match = re.match(r"\s*(\S+)\s+\S+\s*\(", line)
                    if match and match.group(1) in macros:
                        counts[match.group(1)] += 1
        command = [options.klayout_python, os.path.join(scripts, "views_check_gds.py"), view(f"{level}.gds"),
                   "--map", options.layer_map]
        for master in macros:
            if master.startswith("RM_IHPSG13_"):
                reference = os.path.join(options.sram_dir, "gds", f"{master}.gds")
                command += ["--expect", f"{master}={counts[master]}@{reference}"]
            else:
                reference = os.path.join(options.partition_views, f"{master}.gds")
                command += ["--expect", f"{master}={counts[master]}@{reference}"]
                inner = collections.Counter()
                partition_netlist = os.path.join(options.partition_views, f"{master}.v")
                if not os.path.isfile(partition_netlist):
                    check.error(f"gds: missing partition netlist {partition_netlist}")
                    continue
                with open(partition_netlist) as handle:
                    for line in handle:
                        match = re.match(r"\s*(RM_IHPSG13_\S+)\s+\S+\s*\(", line)
                        if match:
                            inner[match.group(1)] += 1
                for memory, number in inner.items():
                    kit = os.path.join(options.sram_dir, "gds", f"{memory}.gds")
                    command += ["--expect", f"{memory}={number * counts[master]}@{kit}"]
        jobs.append(("gds", command, None, "gds.log"))

    # Liberty, netlist and SPEF in sta, one session a corner
    views_read = {}
    if "timing" in parts:
        for corner in options.corners:
            try:
                name, attributes, pins = read_view(view(f"{level}_{corner}.lib"), level)
            except (OSError, ValueError) as error:
                check.error(f"{level}_{corner}.lib: cannot read: {error}")
                continue
            views_read[corner] = (name, attributes, pins)
            libraries = cell_liberty(check, options, corner)
            for master in macros:
                if master.startswith("RM_IHPSG13_"):
                    libraries += one_file(check, os.path.join(options.sram_dir, "lib", f"{master}_{corner}_*.lib"))
                else:
                    libraries.append(os.path.join(options.partition_views, f"{master}_{corner}.lib"))
            probes = probes_of(pins)
            environment = dict(os.environ, VIEW_LEVEL=level, VIEW_CORNER=corner,
                               VIEW_MODEL=view(f"{level}_{corner}.lib"), VIEW_LIBERTY=" ".join(libraries),
                               VIEW_NETLIST=view(f"{level}.v"), VIEW_SPEF=view(f"{level}_{corner}.spef"),
                               VIEW_SDC=modes.get("func", ""), VIEW_CLOCK_TRANSITION=settings.get("view_clock_transition", ""),
                               VIEW_PROBES=" ".join(",".join(probe) for probe in probes))
            jobs.append((f"timing {corner}", [options.sta, "-no_init", "-no_splash", "-threads", "1", "-exit",
                                              os.path.join(scripts, "views_check_timing.tcl")], environment,
                         f"timing_{corner}.log"))

    # written constraints against the project's, on both sign-off corners
    if "sdc" in parts:
        sdc_corners = [corner for corner in ("slow", "fast") if corner in options.corners]
        libraries, spefs = {}, {}
        for corner in sdc_corners:
            libraries[corner] = cell_liberty(check, options, corner)
            for master in macros:
                if master.startswith("RM_IHPSG13_"):
                    libraries[corner] += one_file(check, os.path.join(options.sram_dir, "lib", f"{master}_{corner}_*.lib"))
                else:
                    libraries[corner].append(os.path.join(options.partition_views, f"{master}_{corner}.lib"))
            spefs[corner] = view(f"{level}_{corner}.spef")
        tcl_dict = " ".join(f"{corner} {{{' '.join(paths)}}}" for corner, paths in libraries.items())
        for mode, source in modes.items():
            written = view(f"{level}.{mode}.sdc")
            if os.path.exists(written):
                with open(written) as handle:
                    for number, line in enumerate(handle, 1):
                        if re.match(r"\s*source\b", line) or "/opt/" in line or "at_mean_arrival" in line:
                            check.error(f"{written} line {number} is not self-contained: {line.strip()}")
            for kind, path in (("written", written), ("project", source)):
                environment = dict(os.environ, VIEW_LEVEL=level, VIEW_LIBERTY=tcl_dict, VIEW_NETLIST=view(f"{level}.v"),
                                   VIEW_SPEF=" ".join(f"{corner} {path}" for corner, path in spefs.items()),
                                   VIEW_SDC=path, VIEW_SDC_KIND=kind)
                jobs.append((f"sdc {mode} {kind}", [options.sta, "-no_init", "-no_splash", "-threads", "1", "-exit",
                                                     os.path.join(scripts, "views_check_sdc.tcl")], environment,
                             f"sdc_{mode}_{kind}.log"))

    # cell audit of every netlist here
    if "audit" in parts:
        netlists = [view(f"{level}.v")] + ([view(f"{level}_assembled.v")] if not partition else [])
        jobs.append(("audit", [options.python, os.path.join(scripts, "audit.py"), "--approved", view("approved.txt")]
                     + netlists, None, "audit.log"))

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        futures = {}
        for name, command, environment, log_name in jobs:
            check.say(f"starting {name}")
            futures[pool.submit(run, command, os.path.join(options.out, log_name), environment)] = (name, log_name)
        for future in concurrent.futures.as_completed(futures):
            name, log_name = futures[future]
            code, text = future.result()
            check.say(f"{name} finished, exit {code}, log {os.path.join(options.out, log_name)}")
            results[name] = (code, text)

    # abstract: size, pins by side and layer, supplies, pin access
    if "lef" in parts:
        code, text = results["lef"]
        for line in text.splitlines():
            if "[ERROR" in line or line.startswith("ERROR") or "[WARNING" in line:
                check.error(f"lef: {line.strip()}")
        if code != 0 or "SESSION_DONE" not in text:
            check.error(f"lef: the abstract could not be read (exit {code})")
        else:
            pins = collections.defaultdict(list)
            kinds = {}
            obstructions = []
            for line in text.splitlines():
                words = line.split()
                if words[:1] == ["SIZE"]:
                    size = (float(words[1]), float(words[2]))
                    if abs(size[0] - width) > 0.005 or abs(size[1] - height) > 0.005:
                        check.error(f"lef: size {size[0]:.3f} x {size[1]:.3f} um, the outline {width:.3f} x {height:.3f} um")
                    if words[3] != "BLOCK":
                        check.error(f"lef: class {words[3]}, expected BLOCK")
                    check.say(f"lef: size {size[0]:.3f} x {size[1]:.3f} um, class {words[3]}")
                elif words[:1] == ["PIN"]:
                    kinds[words[1]] = (words[2], words[3])
                    if words[4] != "none":
                        pins[words[1]].append((words[4], [float(value) for value in words[5:9]]))
                elif words[:1] == ["OBS"]:
                    obstructions.append((words[1], [float(value) for value in words[2:6]]))
            signal = {name for name, kind in kinds.items() if kind[1] not in ("POWER", "GROUND")}
            for name in sorted(set(ports) - signal):
                check.error(f"lef: port {name} has no pin")
            for name in sorted(signal - set(ports)):
                check.error(f"lef: pin {name} is no port of the RTL")
            for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
                layers = {layer for layer, _ in pins.get(name, [])}
                if kinds.get(name, ("", ""))[1] != use or layers != {settings["supply_pin_layer"]}:
                    check.error(f"lef: supply pin {name} is {kinds.get(name, ('', 'absent'))[1]} on "
                                f"{' '.join(sorted(layers)) or 'no layer'}, expected {use} on {settings['supply_pin_layer']}")
            placed = 0
            for name in sorted(signal & set(ports)):
                if kinds[name][0] != ports[name].upper():
                    check.error(f"lef: pin {name} is {kinds[name][0]}, the RTL port {ports[name]}")
                if not pins[name]:
                    check.error(f"lef: pin {name} has no shape")
                    continue
                if bus_base(name) not in sides:
                    continue
                side, layer, low, high = plan_of(name)
                for shape_layer, box in pins[name]:
                    touches, along = on_edge(side, box)
                    if shape_layer != layer:
                        check.error(f"lef: pin {name} on {shape_layer}, planned on {layer}")
                    elif not touches:
                        check.error(f"lef: pin {name} at {box} is off the {side} edge")
                    elif not low - PIN_TOLERANCE <= along <= high + PIN_TOLERANCE:
                        check.error(f"lef: pin {name} at {along:.2f} um, its share of the {side} edge is "
                                    f"{low:.2f} to {high:.2f} um")
                    blocked = [obs for obs in obstructions if obs[0] == shape_layer and overlaps(obs[1], box)]
                    if blocked:
                        check.error(f"lef: pin {name} lies under the {shape_layer} obstruction {blocked[0][1]}, "
                                    f"so a router cannot reach it")
                    else:
                        placed += 1
            check.say(f"lef: {len(signal)} signal pins, {placed} shapes on their planned edge, layer and share, "
                      f"open to the router; {len(obstructions)} obstructions")

    # layout: one top cell, outline, labels on pins, merged macros
    if "gds" in parts:
        code, text = results["gds"]
        try:
            layout = json.loads(text[text.index("{"):]) if code == 0 else None
        except ValueError:
            layout = None
        if layout is None:
            check.error(f"gds: the layout could not be read (exit {code}): {text.strip()[-300:]}")
        else:
            if layout["top_cells"] != [level]:
                check.error(f"gds: top cells {layout['top_cells']}, expected {level} alone")
            else:
                die = [0.0, 0.0, width, height]
                outlines = layout["outline"]
                if len(outlines) != 1 or any(abs(a - b) > 0.005 for a, b in zip(outlines[0], die)):
                    check.error(f"gds: outline {outlines}, expected {die}")
                if any(abs(a - b) > 0.005 for a, b in zip(layout["bbox"], die)):
                    check.error(f"gds: the top cell spans {layout['bbox']}, the outline {die}")
                labels = collections.defaultdict(list)
                for label in layout["labels"]:
                    labels[label["text"]].append(label)
                for name in sorted(ports):
                    found = labels.get(name, [])
                    if not found:
                        check.error(f"gds: no label for port {name}")
                        continue
                    if bus_base(name) not in sides:
                        continue
                    side, layer, low, high = plan_of(name)
                    for label in found:
                        point = [label["x"], label["y"], label["x"], label["y"]]
                        touches, along = on_edge(side, point)
                        if label["layer"] != layer or not label["on_pin"] or not touches:
                            check.error(f"gds: label {name} on {label['layer']} at ({label['x']:.2f}, {label['y']:.2f})"
                                        f"{'' if label['on_pin'] else ' beside any pin shape'}, planned on {layer} at "
                                        f"the {side} edge")
                for name in ("VDD", "VSS"):
                    layers = {label["layer"] for label in labels.get(name, []) if label["on_pin"]}
                    if settings["supply_pin_layer"] not in layers:
                        check.error(f"gds: no {name} label on a {settings['supply_pin_layer']} pin")
                strays = sorted(set(labels) - set(ports) - {"VDD", "VSS"})
                if strays:
                    check.error(f"gds: labels that name no port: {', '.join(strays[:10])}")
                check.say(f"gds: one top cell {level}, outline {width:.2f} x {height:.2f} um, "
                          f"{len(layout['labels'])} port labels")
            if layout.get("empty_cells"):
                check.error(f"gds: cells without layout: {', '.join(layout['empty_cells'][:10])}")
            for name, entry in layout["cells"].items():
                if entry["placements"] != entry["wanted"] or entry["wanted"] == 0:
                    check.error(f"gds: {name} placed {entry['placements']} times, the netlist has {entry['wanted']}")
                elif entry.get("empty"):
                    check.error(f"gds: {name} has no layout")
                elif entry.get("difference"):
                    check.error(f"gds: {name} differs from its own layout: {entry['difference']}")
                else:
                    check.say(f"gds: {name} placed {entry['placements']} times, the same as its own layout")

    # Liberty, netlist and SPEF
    if "timing" in parts:
        for corner, (library_name, attributes, pins) in views_read.items():
            code, text = results[f"timing {corner}"]
            prefix = f"timing {corner}"
            for line in text.splitlines():
                if line.startswith("ERROR") or re.match(r"(Error|Warning)\b", line) and "No common period" not in line:
                    check.error(f"{prefix}: {line.strip()}")
            if code != 0 or f"SESSION_DONE {level} {corner}" not in text:
                check.error(f"{prefix}: the session did not finish (exit {code})")
                continue
            if library_name != f"{level}_{corner}":
                check.error(f"{prefix}: library {library_name}, expected {level}_{corner}")

            # operating point of the view against the approved cells of the corner
            cell_library = cell_liberty(check, options, corner)
            if cell_library:
                with open(cell_library[0]) as handle:
                    head = handle.read(20000)
                for key in ("nom_voltage", "nom_temperature"):
                    match = re.search(rf"{key}\s*:\s*([-\d.]+)", head)
                    if match and abs(float(attributes.get(key, "nan")) - float(match.group(1))) > 1e-6:
                        check.error(f"{prefix}: {key} {attributes.get(key)}, the corner's cells {match.group(1)}")

            # ports of the view and the netlist against the RTL
            model, netlist = {}, {}
            for line in text.splitlines():
                words = line.split()
                if words[:1] == ["MODEL_PIN"]:
                    model[words[1]] = words[2]
                elif words[:1] == ["NETLIST_PORT"]:
                    netlist[words[1]] = words[2]
            buses = {bus_base(name) for name in model if name != bus_base(name)}
            model_bits = {name: direction for name, direction in model.items()
                          if name not in buses and name not in ("VDD", "VSS")}
            for label, found in (("view", model_bits), ("netlist", netlist)):
                missing = sorted(set(ports) - set(found))
                extra = sorted(set(found) - set(ports))
                turned = sorted(name for name in set(ports) & set(found) if found[name] != ports[name])
                for problem, names in (("lacks the ports", missing), ("has ports not in the RTL", extra),
                                       ("turns the direction of", turned)):
                    if names:
                        check.error(f"{prefix}: the {label} {problem} {', '.join(names[:8])}"
                                    f"{' ...' if len(names) > 8 else ''}")

            bare = sorted(name for name in ports if name in pins and not pins[name]["arcs"])
            if bare:
                check.error(f"{prefix}: ports without an arc in the view: {', '.join(bare[:8])}")

            # parasitics on every driven net
            unannotated = [line.split()[2] for line in text.splitlines() if line.startswith("UNANNOTATED ")]
            if unannotated:
                check.error(f"{prefix}: {len(unannotated)} driven nets without parasitics in the SPEF, "
                            f"first {', '.join(unannotated[:5])}")
            if not re.search(r"^ANNOTATION unannotated \d+", text, re.M):
                check.error(f"{prefix}: no parasitic annotation report")

            # arcs of the view against the netlist's own reading
            probe_results = {}
            for match in re.finditer(r"^PROBE (\S+) (\S+) (\S+) (\S+) (\S+)\n(.*?)^END_PROBE", text, re.M | re.S):
                kind, port, clock, edge, side = match.groups()[:5]
                try:
                    paths = json_paths(match.group(6))
                except ValueError as error:
                    check.error(f"{prefix}: unreadable path report for {port}: {error}")
                    continue
                probe_results[(port, edge, side)] = paths[0] if paths else None
            rows = []
            for port, kind, clock, _ in probes_of(pins):
                arcs = [arc for arc in pins[port]["arcs"] if arc["clock"] == clock]
                wanted = (("setup_rising", "max"), ("hold_rising", "min")) if kind == "input" else (("rising_edge", "max"),)
                for arc_kind, side in wanted:
                    arc = next((arc for arc in arcs if arc["kind"] == arc_kind), None)
                    for edge in ("rise", "fall"):
                        table = arc and arc.get(f"{edge}_constraint" if kind == "input" else f"cell_{edge}")
                        path = probe_results.get((port, edge, side))
                        if table is None and path is None:
                            continue
                        if table is None or path is None:
                            check.error(f"{prefix}: {port} {edge} {arc_kind}: "
                                        f"{'no arc in the view' if table is None else 'no path in the netlist'}")
                            continue
                        if kind == "input":
                            data = path["data_arrival_time"] - path["source_path"][0]["arrival"]
                            latency = path["target_clock_path"][-1]["arrival"] if path["target_clock_path"] else 0.0
                            margin = path["margin"]
                            netlist_value = (data - latency + margin) if side == "max" else (latency - data + margin)
                            view_value = table["values"][0]
                            where = path["endpoint"]
                        else:
                            # The view keeps the wire between the output's
                            # driver and the pin as the pin's capacitance,
                            # which a timer adds to the load on the pin.
                            netlist_value = path["data_arrival_time"]
                            view_value = table_value(table, table["index"][0] + pins[port]["capacitance"])
                            where = path["startpoint"]
                        netlist_value *= 1e9
                        rows.append((port, edge, arc_kind, view_value, netlist_value, where))
            worst = 0.0
            for port, edge, arc_kind, view_value, netlist_value, where in rows:
                difference = view_value - netlist_value
                worst = max(worst, abs(difference))
                if abs(difference) > ARC_TOLERANCE:
                    check.error(f"{prefix}: {port} {edge} {arc_kind} {view_value:.4f} ns in the view, "
                                f"{netlist_value:.4f} ns in the netlist ({where}), {difference * 1000:+.1f} ps")
            if not rows:
                check.error(f"{prefix}: no arc compared")
            else:
                with open(os.path.join(options.out, f"arcs_{corner}.txt"), "w") as handle:
                    handle.write(f"{'port':24} {'edge':4} {'arc':12} {'view ns':>9} {'netlist ns':>10} {'ps':>6}  path\n")
                    for port, edge, arc_kind, view_value, netlist_value, where in rows:
                        handle.write(f"{port:24} {edge:4} {arc_kind:12} {view_value:9.4f} {netlist_value:10.4f} "
                                     f"{(view_value - netlist_value) * 1000:+6.1f}  {where}\n")
                check.say(f"{prefix}: view {library_name}, {len(model_bits)} pins, netlist {len(netlist)} ports, "
                          f"{len(rows)} arcs within {worst * 1000:.1f} ps of the netlist (tolerance "
                          f"{ARC_TOLERANCE * 1000:.0f} ps)")

    # constraints: the written file times as the project's does
    if "sdc" in parts:
        for mode in modes:
            readings = {}
            for kind in ("written", "project"):
                code, text = results[f"sdc {mode} {kind}"]
                for line in text.splitlines():
                    if line.startswith("ERROR") or re.match(r"(Error|Warning)\b", line) and "No common period" not in line:
                        check.error(f"sdc {mode} {kind}: {line.strip()}")
                if code != 0 or f"SESSION_DONE {level}" not in text:
                    check.error(f"sdc {mode} {kind}: the session did not finish (exit {code})")
                    continue
                readings[kind] = {
                    "clocks": sorted(line for line in text.splitlines() if line.startswith("CLOCK ")),
                    "setup": sorted(line for line in text.splitlines() if line.startswith("SETUP_CHECK ")),
                    "slack": {line.split()[1]: [float(value) for value in line.split()[2:4]]
                              for line in text.splitlines() if line.startswith("SLACK ")},
                }
            if len(readings) != 2:
                continue
            written, project = readings["written"], readings["project"]
            if written["clocks"] != project["clocks"]:
                check.error(f"sdc {mode}: clocks {written['clocks']} against the project's {project['clocks']}")
            if written["setup"] != project["setup"]:
                check.error(f"sdc {mode}: check_setup differs: {len(written['setup'])} lines against "
                            f"{len(project['setup'])}")
            for label in ("setup", "hold"):
                if label not in written["slack"] or label not in project["slack"]:
                    check.error(f"sdc {mode}: no {label} slack")
                    continue
                if any(abs(a - b) > SLACK_TOLERANCE for a, b in zip(written["slack"][label], project["slack"][label])):
                    check.error(f"sdc {mode}: {label} WNS and TNS {written['slack'][label]} ns with the written file, "
                                f"{project['slack'][label]} ns with the project's")
            check.say(f"sdc {mode}: {len(written['clocks'])} clocks, {len(written['setup'])} check_setup lines; "
                      f"setup WNS {written['slack'].get('setup', ['?'])[0]} ns, hold WNS "
                      f"{written['slack'].get('hold', ['?'])[0]} ns, as with the project's constraints")

    if "audit" in parts:
        code, text = results["audit"]
        for line in text.splitlines():
            if line.startswith("audit: ") and ("PASS" in line or "FAIL" in line or "ERROR" in line):
                check.say(line)
        if code != 0:
            check.error(f"audit: the cell audit failed (exit {code})")

    if check.errors:
        print(f"views check: {level} FAIL ({len(check.errors)} problems)")
        return 1
    print(f"views check: {level} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
