#!/usr/bin/env python3
"""Equivalence of changed RTL copies"""

import argparse
import concurrent.futures
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
# dffunmap leaves plain $dff alone; anything else that holds state is refused.
UNSUPPORTED = ("$dffe", "$sdff", "$adff", "$aldff", "$dffsr", "$dlatch", "$adlatch", "$sr", "$ff", "$mem",
               "$assert", "$assume", "$live", "$fair", "$cover", "$check")


class ProofError(Exception):
    pass


def run(command, log, cwd, timeout):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    return result.returncode


def rtl_files(rtl_dir, extra):
    design = json.loads((ROOT / "design.json").read_text())
    files = [rtl_dir / pathlib.Path(name).name for name in design["files"]]
    return files[:1] + [rtl_dir / name for name in extra] + files[1:]


# Write the changed copy of the RTL
def make_gate_rtl(proof, work):
    gate = work / "gate_rtl"
    if gate.exists():
        shutil.rmtree(gate)
    shutil.copytree(ROOT / "rtl", gate)
    added = []
    for edit in proof.get("edit", []):
        if "clone" in edit:
            source = (gate / edit["clone"]).read_text()
            pattern = rf"\bmodule {re.escape(edit['module'])}\b"
            if len(re.findall(pattern, source)) != 1:
                raise ProofError(f"{edit['clone']} does not define module {edit['module']} once")
            name = f"{edit['as']}.sv"
            (gate / name).write_text(re.sub(pattern, f"module {edit['as']}", source))
            added.append(name)
            continue
        path = gate / edit["file"]
        text = path.read_text()
        found = text.count(edit["old"])
        if found != 1:
            raise ProofError(f"{edit['file']}: the text to change is found {found} times, not once")
        path.write_text(text.replace(edit["old"], edit["new"]))
    return gate, added


# Elaborate one side, cut the named modules to boxes, flatten and unmap flop controls
def elaborate(proof, side, rtl_dir, extra, work, timeout):
    files = " ".join(str(path) for path in rtl_files(rtl_dir, extra))
    lines = [
        f"read_verilog -sv {HERE / 'cells.sv'}",
        f"read_slang --top {proof['root']} --keep-hierarchy --ignore-assertions --ignore-timing "
        f"-I{rtl_dir} {files}",
        f"hierarchy -top {proof['root']}",
    ]
    for module in proof.get("cut", []):
        lines.append(f"blackbox {module} {module}$*")
    lines += ["proc", "flatten", "opt_clean"]
    for port in proof.get("tie_low", []):
        lines += [f"delete -input {proof['root']}/w:{port}", f"cd {proof['root']}", f"connect -set {port} 1'b0",
                  "cd .."]
    lines += ["opt -fast", "dffunmap", "setundef -zero -init", "opt_clean", f"write_json {work / (side + '.json')}"]
    script = work / f"{side}.ys"
    script.write_text("\n".join(lines) + "\n")
    code = run(["yosys", "-q", "-s", str(script)], work / f"{side}.yosys.log", work, timeout)
    if code != 0:
        raise ProofError(f"yosys failed on the {side} side, see {work / (side + '.yosys.log')}")


def clock_names(proof):
    names = proof["clock"]
    return names if isinstance(names, list) else [names]


def public_name(module, bits):
    for name, net in module["netnames"].items():
        if not net.get("hide_name") and net["bits"] == bits:
            return name
    return None


# Turn gated flops into flops with an enable, and every box and other-clock flop into a cut point
def convert(proof, side, work):
    design = json.loads((work / f"{side}.json").read_text())
    module = design["modules"][proof["root"]]
    ports = module["ports"]
    clocks = set()
    for name in clock_names(proof):
        if name not in ports:
            raise ProofError(f"{proof['root']} has no port {name}")
        clocks.add(ports[name]["bits"][0])
    cells = module["cells"]

    gates = {}
    for name, cell in cells.items():
        if cell["type"] == "sg13g2_slgcp_1":
            connections = cell["connections"]
            if connections["SCE"] != ["0"]:
                raise ProofError(f"{side}: clock gate {name} has its test enable free; tie it low")
            gates[connections["GCLK"][0]] = (name, connections["CLK"][0], connections["GATE"][0])

    kept = {}
    cuts = {"in": {}, "out": {}}
    converted = 0
    for name, cell in cells.items():
        kind = cell["type"]
        if kind == "sg13g2_slgcp_1":
            continue
        if kind.startswith(UNSUPPORTED) or (kind.startswith("$") and ("latch" in kind or "mem" in kind)):
            raise ProofError(f"{side}: cell {name} of type {kind} is not supported")
        if kind == "$dff":
            flop_clock = cell["connections"]["CLK"][0]
            if cell["parameters"].get("CLK_POLARITY", "1").lstrip("0") != "1":
                raise ProofError(f"{side}: flop {name} takes the falling edge")
            if flop_clock in clocks:
                kept[name] = cell
                continue
            if flop_clock in gates and gates[flop_clock][1] in clocks:
                cell = dict(cell)
                cell["type"] = "$dffe"
                cell["parameters"] = dict(cell["parameters"], EN_POLARITY="1")
                cell["port_directions"] = dict(cell["port_directions"], EN="input")
                cell["connections"] = dict(cell["connections"], CLK=[gates[flop_clock][1]], EN=[gates[flop_clock][2]])
                kept[name] = cell
                converted += 1
                continue
            if flop_clock in gates:
                raise ProofError(f"{side}: flop {name} sits behind a gate of another clock")
            signal = public_name(module, cell["connections"]["Q"])
            if signal is None:
                raise ProofError(f"{side}: flop {name} of another clock has no named output")
            cuts["in"][f"cut:{signal}"] = cell["connections"]["Q"]
            cuts["out"][f"cut:{signal}:d"] = cell["connections"]["D"]
            continue
        if kind.startswith("$"):
            kept[name] = cell
            continue
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"][port]
            if direction == "output":
                cuts["in"][f"cut:{name}:{port}"] = bits
            elif direction == "input":
                cuts["out"][f"cut:{name}:{port}"] = bits
            else:
                raise ProofError(f"{side}: box {name} has an inout port {port}")

    # Check that every kept flop runs on a proof clock and no gated clock goes anywhere else
    for name, cell in kept.items():
        if "CLK" in cell["connections"] and cell["connections"]["CLK"][0] not in clocks:
            raise ProofError(f"{side}: {name} is clocked by something other than {', '.join(clock_names(proof))}")
        for port, bits in cell["connections"].items():
            if any(bit in gates for bit in bits):
                raise ProofError(f"{side}: gated clock reaches {name} pin {port}")
    for port, bits in list(cuts["out"].items()) + [(port, net["bits"]) for port, net in ports.items()]:
        if any(bit in gates for bit in bits):
            raise ProofError(f"{side}: gated clock reaches port {port}")

    for port, bits in cuts["in"].items():
        ports[port] = {"direction": "input", "bits": bits}
    for port, bits in cuts["out"].items():
        ports[port] = {"direction": "output", "bits": bits}
    module["cells"] = kept
    design["modules"] = {side: module}
    (work / f"{side}.cut.json").write_text(json.dumps(design))
    return converted, len(cuts["in"]) + len(cuts["out"])


# Group the named signals that are flop outputs alone, by the bits they carry
def flop_names(side, work):
    design = json.loads((work / f"{side}.cut.json").read_text())
    module = design["modules"][side]
    flop_bits = set()
    for cell in module["cells"].values():
        if cell["type"] in ("$dff", "$dffe"):
            flop_bits.update(cell["connections"]["Q"])
    groups = {}
    for name, net in module["netnames"].items():
        if not net.get("hide_name") and net["bits"] and all(bit in flop_bits for bit in net["bits"]):
            groups.setdefault(tuple(net["bits"]), set()).add(name)
    return {min(names): names for names in groups.values()}


def escaped(name):
    return "\\" + name + " "


# State the invariants that make the miter inductive: every flop equals its
# counterpart, except those named, which the written relations cover instead.
def write_invariants(proof, work):
    gold = flop_names("gold", work)
    gate = flop_names("gate", work)
    design = json.loads((work / "gold.cut.json").read_text())["modules"]["gold"]["netnames"]
    differ_bits = set()
    for name in proof.get("differ", []):
        if name not in design or not any(name in names for names in gold.values()):
            raise ProofError(f"no flop {name} on the gold side")
        differ_bits.update(design[name]["bits"])
    lines = []
    if not proof.get("inductive", True):
        gold = {}
    for name in sorted(gold.keys() & gate.keys()):
        if not differ_bits.intersection(design[name]["bits"]):
            lines.append(f"    assert ({escaped('gold.' + name)}== {escaped('gate.' + name)});")
    for relation in proof.get("invariants", []) if proof.get("inductive", True) else []:
        lines.append(f"    assert ({substitute(relation)});")
    block = "\n".join(substitute(line) for line in proof.get("environment", []))
    block += "\n  always @* begin\n" + "\n".join(lines) + "\n  end\n"
    return block, len(lines)


# Replace {gold.NAME}, {gate.NAME} and {in.PORT} by the miter's escaped names
def substitute(text):
    text = re.sub(r"\{((?:gold|gate)\.[^}]+)\}", lambda match: escaped(match.group(1)), text)
    return re.sub(r"\{in\.([^}]+)\}", lambda match: escaped("in_" + match.group(1)), text)


def write_sby(proof, work, seconds):
    engine = proof.get("engine", "smtbmc z3")
    depth = proof.get("depth", 4)
    # Two clocks run on the solver's global clock, with their edges free.
    multiclock = "multiclock on\n" if len(clock_names(proof)) > 1 else ""
    text = f"""[options]
mode prove
depth {depth}
aigsmt z3
{multiclock}timeout {seconds}

[engines]
{engine}

[script]
read_verilog -formal miter.v
prep -top miter

[files]
{work / 'miter.v'}
"""
    (work / "proof.sby").write_text(text)


def prove(proof, work, timeout):
    start = time.time()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    gate_rtl, added = make_gate_rtl(proof, work)
    elaborate(proof, "gold", ROOT / "rtl", [], work, timeout)
    elaborate(proof, "gate", gate_rtl, added, work, timeout)
    counts = convert(proof, "gold", work)
    convert(proof, "gate", work)
    (work / "miter.ys").write_text(
        f"read_json {work / 'gold.cut.json'}\nread_json {work / 'gate.cut.json'}\n"
        "miter -equiv -flatten -make_assert gold gate miter\nhierarchy -top miter\n"
        f"write_verilog -noattr {work / 'miter.v'}\n")
    if run(["yosys", "-q", "-s", str(work / "miter.ys")], work / "miter.log", work, timeout) != 0:
        raise ProofError(f"the miter did not build (ports of the two sides differ?), see {work / 'miter.log'}")
    if proof.get("inductive", True) or proof.get("environment"):
        block, count = write_invariants(proof, work)
        text = (work / "miter.v").read_text()
        end = text.rindex("endmodule")
        # An unknown name must stop the proof, not become a free wire.
        (work / "miter.v").write_text("`default_nettype none\n" + text[:end] + block + text[end:])
    write_sby(proof, work, timeout)
    try:
        run(["sby", "-f", "proof.sby"], work / "sby.log", work, timeout + 120)
    except subprocess.TimeoutExpired:
        return "TIMEOUT", time.time() - start, counts
    status = (work / "proof" / "status")
    verdict = status.read_text().split()[0] if status.exists() else "ERROR"
    return verdict, time.time() - start, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("proofs", type=pathlib.Path)
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build" / "formal")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one proof, unless the proof sets more")
    parser.add_argument("--only", action="append", help="run the named proofs alone")
    parser.add_argument("--expect", choices=("equal", "differ"), help="run the proofs with this outcome alone")
    options = parser.parse_args()

    proofs = tomllib.loads(options.proofs.read_text())["proof"]
    if options.expect:
        proofs = [proof for proof in proofs if proof.get("expect") == options.expect]
    if options.only:
        proofs = [proof for proof in proofs if proof["name"] in options.only]
        if not proofs:
            sys.exit(f"equiv: no proof named {', '.join(options.only)}")
    for proof in proofs:
        if proof.get("expect") not in ("equal", "differ"):
            sys.exit(f"equiv: proof {proof['name']} must expect equal or differ")

    # Start the proofs with the longest time-outs first, so that they do not
    # wait behind the short ones for a job
    proofs.sort(key=lambda proof: -proof.get("timeout", 0))

    def job(proof):
        work = options.work.resolve() / proof["name"]
        timeout = max(options.timeout, proof.get("timeout", 0))
        try:
            verdict, seconds, counts = prove(proof, work, timeout)
        except (ProofError, subprocess.TimeoutExpired, OSError, KeyError, ValueError) as error:
            return proof, "ERROR", 0.0, f"{type(error).__name__}: {error}"
        note = f"{counts[0]} gated flops, {counts[1]} cut pins; see {work / 'sby.log'}"
        return proof, verdict, seconds, note

    failed = 0
    print(f"equiv: {len(proofs)} proofs, {options.jobs} at a time, {options.timeout} s each at most", flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for proof, verdict, seconds, note in pool.map(job, proofs):
            wanted = "PASS" if proof["expect"] == "equal" else "FAIL"
            good = verdict == wanted
            failed += not good
            meaning = {"PASS": "proved equal", "FAIL": "counterexample found"}.get(verdict, f"undecided ({verdict})")
            print(f"equiv: {proof['name']}: {meaning} in {seconds:.0f} s, "
                  f"{'as expected' if good else 'NOT as expected'} ({note})", flush=True)
    print(f"equiv: {len(proofs) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
