#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import random
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = KIT / "sg13g2_stdcell" / "verilog"
SRAM_MODELS = KIT / "sg13g2_sram" / "verilog"

# clock-to-output given to every storage cell, in ns
Q_DELAY = "0.1"

# shift clock of 25 MHz, cycles past the longest chain, fewest bits that fix a length
PERIOD_NS = 40
MARGIN = 200
MIN_COMPARED = 64

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)
REPORT_LINE = re.compile(r"^chain (\d+)\s+(\S+)\s+(\d+) flops\b")


class CheckError(Exception):
    pass


def tokenize(text, source):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{source}:{line}: cannot read {text[position:position + 20]!r}")
        position = match.end()
        if match.lastgroup != "space":
            tokens.append(match.group())
    return tokens


def split_statements(tokens, start):
    statement = []
    index = start
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token == "endmodule":
            return statement, index, True
        statement.append(token)
        if token == ";":
            return statement, index, False
    raise CheckError("module without endmodule")


def parse_range(tokens, index):
    if index < len(tokens) and tokens[index] == "[":
        close = tokens.index("]", index)
        msb, lsb = int(tokens[index + 1]), int(tokens[index + 3])
        return (msb, lsb), close + 1
    return None, index


def bit_name(name, index):
    # The space keeps a bit of a vector apart from an escaped name that ends in [N].
    return f"{name} [{index}]"


def bits_of(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [bit_name(name, bit) for bit in range(msb, lsb + step, step)]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.widths = {}
        self.declarations = []
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        return bits_of(port, self.widths.get(port))

    def expression_bits(self, tokens):
        bits = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in "{},":
                index += 1
                continue
            if token[0].isdigit() or token.startswith("'"):
                size = token.split("'")[0] if "'" in token else ""
                bits.extend([None] * (int(size) if size else 1))
                index += 1
                continue
            if index + 1 < len(tokens) and tokens[index + 1] == "[":
                close = tokens.index("]", index)
                selection = tokens[index + 2:close]
                if len(selection) == 3:
                    bits.extend(bits_of(token, (int(selection[0]), int(selection[2]))))
                else:
                    bits.append(bit_name(token, selection[0]))
                index = close + 1
                continue
            bits.extend(bits_of(token, self.widths.get(token)))
            index += 1
        return bits


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


def parse_netlist(path):
    tokens = tokenize(Path(path).read_text(), path)
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            raise CheckError(f"{path}: expected module, found {tokens[index]!r}")
        module = Module(tokens[index + 1])
        header, index, _ = split_statements(tokens, index)
        module.port_order = [token for token in header[3:] if token not in "(),;"]
        done = False
        while not done:
            statement, index, done = split_statements(tokens, index)
            if statement:
                read_statement(module, statement, path)
        modules[module.name] = module
    return modules


def read_statement(module, statement, path):
    keyword = statement[0]
    if keyword in ("input", "output", "inout", "wire"):
        width, index = parse_range(statement, 1)
        names = [token for token in statement[index:] if token not in ",;"]
        for name in names:
            module.widths[name] = width
            if keyword != "wire":
                module.directions[name] = keyword
        module.declarations.append(statement)
    elif keyword == "assign":
        equal = statement.index("=")
        module.assigns.append((statement[1:equal], statement[equal + 1:-1]))
    else:
        master, name = statement[0], statement[1]
        if statement[2] != "(" or statement[-2] != ")":
            raise CheckError(f"{path}: cannot read the statement {' '.join(statement[:6])} ...")
        pins = {}
        index = 3
        while index < len(statement) - 2:
            if statement[index] == ",":
                index += 1
                continue
            if statement[index] != ".":
                raise CheckError(f"{path}: {name} connects pins by position, not by name")
            pin = statement[index + 1]
            depth = 0
            start = index + 2
            for end in range(start, len(statement)):
                depth += statement[end] == "("
                depth -= statement[end] == ")"
                if depth == 0:
                    break
            pins[pin] = statement[start + 1:end]
            index = end + 1
        module.instances.append(Instance(master, name, pins))


def read_model_ports(path, wanted=None):
    text = Path(path).read_text()
    ports = {}
    for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S):
        name = match.group(1)
        if wanted and name != wanted:
            continue
        directions = {}
        for declaration in re.finditer(r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                       match.group(3), re.M):
            for port in declaration.group(3).split(","):
                directions[port.strip()] = (declaration.group(1), declaration.group(2) or "")
        ports[name] = (match.group(2), directions)
    return ports


class Design:
    """Modules of the netlists with the kit's cells and black-box memories"""

    def __init__(self, netlists):
        self.modules = {}
        for path in netlists:
            self.modules.update(parse_netlist(path))
        self.cells = read_model_ports(CELL_MODELS / "sg13g2_stdcell.v")
        self.macros = {}
        for module in self.modules.values():
            for instance in module.instances:
                master = instance.master
                if master in self.modules or master in self.cells or master in self.macros:
                    continue
                model = SRAM_MODELS / f"{master}.v"
                if not model.is_file():
                    raise CheckError(f"{instance.name} is a {master}, which is neither a kit cell, "
                                     "a memory nor a module of the netlists")
                self.macros.update(read_model_ports(model, master))
        self.cones = {}

    def pin_direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].directions.get(pin)
        library = self.cells if master in self.cells else self.macros
        entry = library[master][1].get(pin)
        return entry[0] if entry else None

    def is_scan_cell(self, master):
        return master in self.cells and "SCD" in self.cells[master][1] and "D" in self.cells[master][1]

    def is_cut(self, master, pin):
        """Functional input of a cell that scan_en overrides"""
        if master not in self.cells or "SCE" not in self.cells[master][1]:
            return False
        return pin == "GATE" or (pin == "D" and "SCD" in self.cells[master][1])

    def connections(self, module, instance):
        """(pin bit, net bit, direction) of every connected pin bit"""
        for pin, expression in instance.pins.items():
            direction = self.pin_direction(instance.master, pin)
            if direction is None:
                raise CheckError(f"{module.name}/{instance.name}: {instance.master} has no pin {pin}")
            nets = module.expression_bits(expression)
            if instance.master in self.modules:
                pin_bits = self.modules[instance.master].port_bits(pin)
            elif len(nets) > 1:
                pin_bits = [bit_name(pin, bit) for bit in range(len(nets) - 1, -1, -1)]
            else:
                pin_bits = [pin]
            if nets and len(nets) != len(pin_bits):
                raise CheckError(f"{module.name}/{instance.name}: pin {pin} has {len(pin_bits)} bits, "
                                 f"its connection {len(nets)}")
            for pin_bit, net in zip(pin_bits, nets):
                if net is not None:
                    yield pin_bit, net, direction

    def drivers(self, module):
        if not hasattr(module, "driver"):
            module.input_bits = {bit for port, direction in module.directions.items() if direction == "input"
                                 for bit in module.port_bits(port)}
            module.driver = {}
            for instance in module.instances:
                for pin_bit, net, direction in self.connections(module, instance):
                    if direction == "output":
                        module.driver[net] = (instance, pin_bit)
            for left, right in module.assigns:
                for net, source in zip(module.expression_bits(left), module.expression_bits(right)):
                    module.driver[net] = (None, source)
        return module.driver

    def cone(self, module_name, roots):
        """Instances and input port bits that the given nets depend on.

        The functional input of a scan cell (D) or a clock gate (GATE) is cut:
        with SCE at 1 the cell does not read it, and where SCE is not 1 the
        open input reads as X and shows at scan_out, so the cut hides no fault.
        """
        key = (module_name, frozenset(roots))
        if key in self.cones:
            return self.cones[key]
        module = self.modules[module_name]
        driver = self.drivers(module)
        kept = {}
        inputs = set()
        needed = {}
        seen = set()
        stack = list(roots)
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if net in module.input_bits:
                inputs.add(net)
                continue
            if net not in driver:
                continue
            instance, pin_bit = driver[net]
            if instance is None:
                stack.append(pin_bit)
                continue
            kept[instance.name] = instance
            if instance.master in self.modules:
                needed.setdefault(instance.master, set()).add(pin_bit)
                _, sub_inputs, _ = self.cone(instance.master, {pin_bit})
                follow = sub_inputs
            else:
                follow = None
            for pin, source, direction in self.connections(module, instance):
                if direction != "input":
                    continue
                if self.is_cut(instance.master, pin):
                    continue
                if follow is not None and pin not in follow:
                    continue
                stack.append(source)
        self.cones[key] = (kept, inputs, needed)
        return self.cones[key]

    def write_module(self, module, kept, handle):
        handle.write(f"module {module.name} ({', '.join(module.port_order)});\n")
        for statement in module.declarations:
            handle.write(" " + " ".join(statement) + "\n")
        for left, right in module.assigns:
            handle.write(f" assign {' '.join(left)} = {' '.join(right)} ;\n")
        for instance in module.instances:
            if kept is not None and instance.name not in kept:
                continue
            pins = []
            for pin, expression in instance.pins.items():
                if kept is not None and self.is_cut(instance.master, pin):
                    continue
                pins.append(f".{pin}( {' '.join(expression)} )")
            handle.write(f" {instance.master} {instance.name} ({', '.join(pins)});\n")
        handle.write("endmodule\n\n")

    def write_models(self, work):
        """Kit cell models without their timing checks, which a zero-delay
        shift does not use. Every storage cell gets a clock-to-output delay so
        that no flop behind a deeper branch of the zero-delay clock tree can
        take its neighbour's new value."""
        text = (CELL_MODELS / "sg13g2_stdcell.v").read_text()
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
        text = re.sub(r"\bdelayed_(\w+)", r"\1", text)
        text, count = re.subn(r"\b(buf|not)\s*\((Q|int_fwire_IQN),\s*int_fwire_IQ\)",
                              rf"\1 #({Q_DELAY}) (\2, int_fwire_IQ)", text)
        if count == 0:
            raise CheckError("found no storage cell output in the kit's cell models to delay")
        (work / "cells.v").write_text(text)
        with open(work / "memories.v", "w") as handle:
            for master, (ports, directions) in sorted(self.macros.items()):
                handle.write(f"module {master} ({ports});\n")
                for port, (direction, width) in directions.items():
                    handle.write(f"  {direction} {width} {port};\n")
                handle.write("endmodule\n\n")
        return count


def read_report(path):
    chains = {}
    lines = Path(path).read_text().splitlines()
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = REPORT_LINE.match(line)
        if not match:
            raise CheckError(f"{path}:{number}: cannot read {line!r}")
        chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not chains:
        raise CheckError(f"{path} lists no chain")
    return chains


def trace_chain(design, module_name, port_bit, path):
    """Module path and chain index behind a scan_out bit, through buffers"""
    module = design.modules[module_name]
    driver = design.drivers(module)
    net = port_bit
    for _ in range(1000):
        if net not in driver:
            return None
        instance, pin_bit = driver[net]
        if instance is None:
            net = pin_bit
        elif instance.master in design.modules:
            if not pin_bit.startswith("scan_out ["):
                return None
            return trace_chain(design, instance.master, pin_bit, path + [instance.name])
        elif re.fullmatch(r"sg13g2_buf_\d+", instance.master):
            net = module.expression_bits(instance.pins["A"])[0]
        elif design.is_scan_cell(instance.master):
            return module_name, path, int(port_bit.split("[")[1].rstrip("]"))
        else:
            return None
    return None


def count_scan_cells(design, module_name):
    """Scan cells on chains and spare scan flops, which stay off every chain"""
    total = spares = 0
    for instance in design.modules[module_name].instances:
        if instance.master in design.modules:
            inner, inner_spares = count_scan_cells(design, instance.master)
            total += inner
            spares += inner_spares
        elif design.is_scan_cell(instance.master):
            if instance.name.lstrip("\\").startswith("spare_"):
                spares += 1
            else:
                total += 1
    return total, spares


def write_bench(folder, top, pattern, width, clocks):
    inputs = []
    for port in top.port_order:
        if top.directions[port] != "input" or port in clocks or port == "scan_in":
            continue
        size = len(top.port_bits(port))
        value = f"{size}'b1" if port in ("scan_en", "test_mode") else f"{{{size}{{1'bx}}}}"
        inputs.append(f".{port}({value})")
    connections = ", ".join(inputs + [f".{clock}(clock)" for clock in clocks]
                            + [".scan_in(scan_in)", ".scan_out(scan_out)"])
    with open(folder / "pattern.mem", "w") as handle:
        for row in pattern:
            handle.write(row + "\n")
    (folder / "bench.v").write_text(f"""`timescale 1ns/10ps
module scan_bench;
  reg clock;
  reg [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] pattern [0:{len(pattern) - 1}];
  integer cycle;
  integer out;

  {top.name} dut ({connections});

  initial begin
    $readmemb("{folder}/pattern.mem", pattern);
    out = $fopen("{folder}/scan_out.txt", "w");
    clock = 1'b0;
    for (cycle = 0; cycle < {len(pattern)}; cycle = cycle + 1) begin
      #{PERIOD_NS // 4} scan_in = pattern[cycle];
      #1 $fwrite(out, "%b\\n", scan_out);
      #{PERIOD_NS // 4 - 1} clock = 1'b1;
      #{PERIOD_NS // 2} clock = 1'b0;
      if (cycle % 250 == 249) begin
        $display("%0d", cycle + 1);
        $fflush;
      end
    end
    $fclose(out);
    $finish;
  end
endmodule
""")


def write_netlist(design, top_name, chains, path, full):
    """Netlist of the modules, each cut to the cone of the given chains' outputs"""
    with open(path, "w") as handle:
        if full:
            for module in design.modules.values():
                design.write_module(module, None, handle)
            return {}
        roots = {top_name: {bit_name("scan_out", chain) for chain in chains}}
        order = [top_name]
        kept = {}
        while len(kept) < len(order):
            name = next(name for name in order if name not in kept)
            kept[name], _, needed = design.cone(name, roots[name])
            for sub, outputs in needed.items():
                if sub in kept:
                    raise CheckError(f"{sub} is instantiated at more than one level")
                if sub not in roots:
                    roots[sub] = set()
                    order.append(sub)
                roots[sub] |= outputs
        for name in reversed(order):
            design.write_module(design.modules[name], kept[name], handle)
        return {name: len(kept[name]) for name in order}


def measure(outputs, pattern):
    """Chain length at which the output repeats the pattern, else None"""
    cycles = len(pattern)
    for length in range(0, cycles - MIN_COMPARED + 1):
        if outputs[length:] == pattern[:cycles - length]:
            return length
    return None


def judge(outputs, sent, length):
    length_seen = measure(outputs, sent)
    if length is None:
        return length_seen, "FAIL, scan_out is not driven by a chain"
    if length_seen == length:
        return length_seen, "ok"
    if length_seen is not None:
        return length_seen, f"FAIL, length {length_seen} against {length} in the report"
    window = outputs[length:]
    unknown = sum(1 for value in window if value not in "01")
    if unknown:
        return None, f"FAIL, {unknown} unknown bits after {length} shifts"
    wrong = sum(1 for value, wanted in zip(window, sent) if value != wanted)
    return None, f"FAIL, {wrong} of {len(window)} bits mismatch after {length} shifts"


def run(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in args.netlist:
        if not Path(path).is_file():
            raise CheckError(f"missing netlist {path}")
    if not (CELL_MODELS / "sg13g2_stdcell.v").is_file():
        raise CheckError(f"missing the kit's cell models in {CELL_MODELS}")

    # read the netlists and the chain reports
    print(f"scan_shift: reading {', '.join(args.netlist)}", flush=True)
    design = Design(args.netlist)
    if args.top not in design.modules:
        raise CheckError(f"no module {args.top} in the netlists")
    top = design.modules[args.top]
    reports = {}
    for entry in args.chains:
        module_name, _, path = entry.partition("=")
        if not Path(path).is_file():
            raise CheckError(f"missing chain report {path}")
        reports[module_name] = read_report(path)
    for port in ["scan_in", "scan_out", "scan_en", "test_mode"] + args.clocks:
        if port not in top.directions:
            raise CheckError(f"{args.top} has no port {port}")
    width = len(top.port_bits("scan_out"))
    if len(top.port_bits("scan_in")) != width:
        raise CheckError("scan_in and scan_out differ in width")

    # expected length of every chain at the ports
    expected = []
    reached = set()
    for index in range(width):
        found = trace_chain(design, args.top, bit_name("scan_out", index), [])
        if found is None:
            expected.append((f"scan_out[{index}]", "-", None))
            continue
        module_name, path, chain = found
        if module_name not in reports or chain not in reports[module_name]:
            raise CheckError(f"no chain report gives chain {chain} of {module_name}")
        reached.add((module_name, chain))
        clock, length = reports[module_name][chain]
        expected.append((f"{'/'.join(path) or module_name} {chain}", clock, length))
    for module_name, chains in reports.items():
        for chain in chains:
            if (module_name, chain) not in reached:
                raise CheckError(f"chain {chain} of {module_name} in its report reaches no scan_out port")

    # Share the chains out over the jobs by instance, not by chain, because
    # chains of one partition instance share most of their cone.
    jobs = 1 if args.full else max(1, min(args.jobs, width))
    units = {}
    for chain, (source, _, _) in enumerate(expected):
        units.setdefault(source.rsplit(" ", 1)[0], []).append(chain)
    groups = [[] for _ in range(jobs)]
    for unit in sorted(units.values(), key=lambda unit: -sum(expected[chain][2] or 0 for chain in unit)):
        min(groups, key=lambda group: sum(expected[chain][2] or 0 for chain in group)).extend(unit)
    groups = [sorted(group) for group in groups if group]
    models = work / "cells.v"
    delayed = design.write_models(work)
    print(f"scan_shift: {delayed} storage cell outputs of the kit's models delayed by {Q_DELAY} ns", flush=True)

    # prepare one simulation for each group
    generator = random.Random(args.seed)
    sent = {}
    simulations = []
    for number, group in enumerate(groups):
        folder = work / f"job{number}"
        folder.mkdir(exist_ok=True)
        kept = write_netlist(design, args.top, group, folder / "netlist.v", args.full)
        cycles = max(expected[chain][2] or 0 for chain in group) + MARGIN
        columns = {chain: "".join(generator.choice("01") for _ in range(cycles)) for chain in range(width)}
        sent.update({chain: columns[chain] for chain in group})
        pattern = ["".join(columns[bit][cycle] for bit in range(width - 1, -1, -1)) for cycle in range(cycles)]
        write_bench(folder, top, pattern, width, args.clocks)
        cut = ", ".join(f"{name} {count}" for name, count in kept.items()) or "every instance"
        print(f"scan_shift: job {number}: chains {','.join(map(str, group))}, {cycles} cycles, "
              f"instances kept: {cut}", flush=True)
        simulations.append((folder, group, cycles))

    # build and run the simulations side by side
    start = time.time()
    processes = []
    for folder, group, cycles in simulations:
        for log in ("build.log", "run.log", "scan_out.txt"):
            (folder / log).unlink(missing_ok=True)
        command = (f"iverilog -g2005 -s scan_bench -o {folder}/bench.vvp {folder}/bench.v {folder}/netlist.v "
                   f"{work}/memories.v {models} {CELL_MODELS}/sg13g2_udp.v >{folder}/build.log 2>&1 "
                   f"&& vvp -n {folder}/bench.vvp >{folder}/run.log 2>&1")
        processes.append(subprocess.Popen(["bash", "-c", command], start_new_session=True))
    print(f"scan_shift: simulating {len(processes)} jobs at scan_en = 1, test_mode = 1", flush=True)
    reported = time.time()
    while any(process.poll() is None for process in processes):
        time.sleep(1)
        if time.time() - start > args.timeout:
            for process in processes:
                if process.poll() is None:
                    os.killpg(process.pid, signal.SIGKILL)
            raise CheckError(f"the simulations ran past {args.timeout} s")
        if time.time() - reported >= 30:
            reported = time.time()
            progress = []
            for number, (folder, _, cycles) in enumerate(simulations):
                lines = (folder / "run.log").read_text().split() if (folder / "run.log").is_file() else []
                done = lines[-1] if lines and lines[-1].isdigit() else "0"
                progress.append(f"job {number} {done}/{cycles}")
            print(f"scan_shift: {time.time() - start:.0f} s, cycles done: {', '.join(progress)}", flush=True)
    for process, (folder, _, _) in zip(processes, simulations):
        if process.returncode != 0:
            log = []
            for name in ("build.log", "run.log"):
                if (folder / name).is_file():
                    log += (folder / name).read_text().splitlines()
            errors = [line for line in log if "sorry: ifnone" not in line]
            raise CheckError(f"simulation in {folder} failed: " + " | ".join(errors[:5]))
    print(f"scan_shift: simulated in {time.time() - start:.0f} s", flush=True)

    # compare each chain's output with its input
    failures = []
    measured_total = 0
    lines = {}
    for folder, group, cycles in simulations:
        rows = (folder / "scan_out.txt").read_text().split() if (folder / "scan_out.txt").is_file() else []
        if len(rows) != cycles or any(len(row) != width for row in rows):
            raise CheckError(f"the simulation in {folder} wrote {len(rows)} of {cycles} cycles of scan_out")
        for chain in group:
            outputs = "".join(row[width - 1 - chain] for row in rows)
            source, clock, length = expected[chain]
            length_seen, result = judge(outputs, sent[chain], length)
            measured_total += length_seen or 0
            if result != "ok":
                failures.append(f"chain {chain}: {result[6:]}")
            shown = "-" if length_seen is None else str(length_seen)
            lines[chain] = (f"{chain:>5}  {source:<18} {clock:<9} {length if length is not None else '-':>6} "
                            f"{shown:>8}  {result}")
    print(f"{'chain':>5}  {'source':<18} {'clock':<9} {'report':>6} {'measured':>8}  result")
    for chain in sorted(lines):
        print(lines[chain])
    failures.sort(key=lambda failure: int(failure.split()[1].rstrip(":")))

    scan_cells, spare_cells = count_scan_cells(design, args.top)
    print(f"scan_shift: {scan_cells} scan cells in {args.top}, {measured_total} measured on its chains, "
          f"{spare_cells} spare flops left off them")
    if not failures and scan_cells != measured_total:
        failures.append(f"{scan_cells - measured_total} scan cells are on no chain")
    return failures


def check(args):
    try:
        failures = run(args)
    except (CheckError, OSError, subprocess.TimeoutExpired) as error:
        failures = [f"ERROR {error}"]
    for failure in failures:
        print(f"scan_shift: {failure}")
    print(f"SCAN SHIFT {'FAIL' if failures else 'PASS'} {args.top}")
    return failures


def self_test(args):
    """Run every case of the folder; each must pass or fail as its line says"""
    folder = Path(args.self_test)
    cases = []
    for line in (folder / "expect.txt").read_text().splitlines():
        if line.strip():
            name, _, expected = line.partition(" ")
            cases.append((name, expected.strip()))
    results = []
    for name, expected in cases:
        print(f"--- case {name}: expect {expected}", flush=True)
        netlist = folder / name
        module = re.search(r"^module\s+(\w+)", netlist.read_text(), re.M).group(1)
        case_args = argparse.Namespace(**vars(args))
        case_args.top = module
        case_args.netlist = [str(netlist)]
        case_args.chains = [f"{module}={folder / 'chains.txt'}"]
        case_args.work = str(Path(args.work) / Path(name).stem)
        failures = check(case_args)
        if expected == "pass":
            ok = not failures
        else:
            ok = any(re.search(expected, failure) for failure in failures)
        print(f"--- case {name}: {'as expected' if ok else 'NOT as expected'}", flush=True)
        results.append(ok)
    passed = all(results) and len(results) > 0
    print(f"scan_shift self-test: {sum(results)} passed, {len(results) - sum(results)} failed")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--top", help="module to simulate")
    parser.add_argument("--netlist", action="append", help="netlist file, repeated for submodules")
    parser.add_argument("--chains", action="append", help="MODULE=REPORT, the flow's chain report")
    parser.add_argument("--clocks", default="clk,ring_clk", help="clock ports, driven together")
    parser.add_argument("--work", required=True, help="folder for the benches and their logs")
    parser.add_argument("--jobs", type=int, default=3, help="simulations run side by side")
    parser.add_argument("--full", action="store_true", help="simulate every cell in one job, not only the scan path")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--self-test", help="folder of cases with expect.txt")
    args = parser.parse_args()
    args.clocks = [clock for clock in args.clocks.split(",") if clock]

    if args.self_test:
        return 0 if self_test(args) else 1
    if not (args.top and args.netlist and args.chains):
        parser.error("give --top, --netlist and --chains, or --self-test")
    return 1 if check(args) else 0


if __name__ == "__main__":
    sys.exit(main())
