#!/usr/bin/env python3
"""Floorplan and scan target check."""

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import tempfile

# Placed utilization window for the partition. The core is sized for 52% of
# the routed design, with 18% of cell area allowed for the tree, repair and
# hold buffers, none of which is in at placement. Cells are at most about 80%
# of the placed area, so the placed figure sits up to 0.8 x 0.18 / 1.18 of
# 52%, 6.3 points, below the target. One point above covers the rounding of
# the outline to sites and rows and the buffers of repair_design.
UTILIZATION_BELOW = 7.0
UTILIZATION_ABOVE = 1.0

# Placed utilization window for the top's strip rows. They are sized for
# their target after the tree and repair, with the same 18% allowance, and
# hold no macro, so the placed figure sits up to 0.18 / 1.18 of the target
# (8.4 points at 55%) below it. Buffers of repair_design and the rounding of
# the outline take about one point back.
STRIP_UTILIZATION_BELOW = 8.5
STRIP_UTILIZATION_ABOVE = 1.0

# Lengths in um are compared to this tolerance, the size of a few grid steps.
TOLERANCE = 0.05

# The kit's fanout limit, which binds tie cells too
TIE_FANOUT = 8

# Side pin rules of the top, by port name
TOP_PIN_SIDES = [
    ("west", ["smp_*", "res*"]),
    ("east", ["rdo_*"]),
    ("north", ["ring_*", "clk", "rst_n", "scan_*", "test_mode"]),
]

LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


# facts from the database


def tcl_value(design, name):
    return design.evalTclString(f"set {name}").strip()


def read_settings(design, level, outline):
    """Source the level's flow settings and the shared outline, and return
    those the targets need."""
    design.evalTclString(f"source flow/{level}.cfg.tcl")
    design.evalTclString(f"source {outline}")
    numbers = ["macro_halo", "top_channel", "top_margin", "outline_strip_needed"]
    if level == "olc_chan":
        numbers += ["target_utilization", "rmw_channel_min", "corridor_min", "core_margin_x", "core_margin_y"]
    else:
        numbers += ["strip_utilization"]
    settings = {name: float(tcl_value(design, name)) for name in numbers}
    for name in ["pin_layer", "pin_layer_horizontal", "min_routing_layer", "max_routing_layer",
                 "supply_pin_layer", "scan_cell", "sync_first_stage_pattern"]:
        settings[name] = tcl_value(design, name)
    plan = design.evalTclString(
        'join [lmap group $pin_plan {join [list [lindex $group 0] [lindex $group 1] '
        '[lindex $group 2] [join [lindex $group 3] ,]] " "}] "\\n"')
    settings["pin_plan"] = []
    for line in plan.strip().splitlines():
        side, start, end, ports = line.split()
        settings["pin_plan"].append([side, float(start), float(end), ports.split(",")])
    chains = design.evalTclString('join [lmap chain $scan_chains {join $chain " "}] "\\n"')
    settings["scan_chains"] = [[int(line.split()[0]), line.split()[1]]
                               for line in chains.strip().splitlines()]
    masters = {"olc_chan": "lag_memory", "olc_top": "history_memory"}
    settings["memory_master"] = tcl_value(design, masters[level])
    return settings


def is_buffer(master_name):
    return re.fullmatch(r"sg13g2_(buf|inv)_\d+", master_name) is not None


def clock_port(iterm):
    """Trace a clock pin back through buffers, inverters and gates to a port."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return ""
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = net.getFirstOutput()
        if driver is None:
            return ""
        inst = driver.getInst()
        following = inst.findITerm("CLK") or inst.findITerm("A")
        if following is None:
            return ""
        net = following.getNet()
    return ""


def dump(odb_path, level, limits_path, outline):
    """Collect the facts of one placed database (runs inside OpenROAD)."""
    import tomllib
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(odb_path)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    def rect(box):
        return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]

    settings = read_settings(design, level, outline)
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    facts = {
        "level": level,
        "database": odb_path,
        "settings": settings,
        "limits": {"top_layer": limits["routing"]["top_layer"],
                   "top_supply_layer": limits["routing"]["top_supply_layer"]},
        "die": rect(block.getDieArea()),
        "core": rect(block.getCoreArea()),
        "rows": [rect(row.getBBox()) for row in block.getRows()],
    }

    # cells and macros
    std_area = 0.0
    macro_area = 0.0
    unplaced = 0
    macros = []
    latches = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if not inst.isPlaced():
            unplaced += 1
        if master.isBlock():
            macro_area += area
            macros.append({"name": inst.getName(), "master": master.getName(),
                           "box": rect(inst.getBBox()), "orient": inst.getOrient(),
                           "status": inst.getPlacementStatus()})
            continue
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"):
            continue
        std_area += area
        if re.fullmatch(r"sg13g2_dl\w+", master.getName()):
            latches.append(inst.getName())
    facts.update({"std_cell_area": std_area, "macro_area": macro_area,
                  "unplaced": unplaced, "macros": macros, "latches": latches})

    # the top's strip: rows and cells above the partitions
    if level == "olc_top":
        partition_tops = [m["box"][3] for m in macros if m["master"] == "olc_chan"]
        strip_bottom = max(partition_tops) if partition_tops else 0.0
        strip_rows = sum((row[2] - row[0]) * (row[3] - row[1])
                         for row in facts["rows"] if row[1] >= strip_bottom - TOLERANCE)
        strip_cells = 0.0
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"):
                continue
            if inst.getBBox().yMin() / dbu >= strip_bottom - TOLERANCE:
                strip_cells += master.getWidth() * master.getHeight() / dbu / dbu
        facts.update({"strip_row_area": strip_rows, "strip_cell_area": strip_cells})

    # loads of each tie cell
    tie_loads = []
    for inst in block.getInsts():
        if inst.getMaster().getName() in ("sg13g2_tiehi", "sg13g2_tielo"):
            net = inst.findITerm("L_HI" if inst.getMaster().getName() == "sg13g2_tiehi" else "L_LO").getNet()
            tie_loads.append(0 if net is None else len(net.getITerms()) + len(net.getBTerms()) - 1)
    facts["tie_cells"] = len(tie_loads)
    facts["tie_loads_max"] = max(tie_loads, default=0)

    # signal and supply pins
    pins = []
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                pins.append({"name": bterm.getName(), "sig_type": bterm.getSigType(),
                             "layer": box.getTechLayer().getName(), "box": rect(box)})
    facts["pins"] = pins

    # TopMetal2 straps, for the wide-line spacing rule
    straps = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia() and wire.getTechLayer().getName() == "TopMetal2":
                    straps.append({"net": net.getName(), "box": rect(wire)})
    facts["tm2_straps"] = straps

    # flops by clock domain; spare flops keep their clock tied and stay off the chains
    domains = {}
    first_stage_pattern = settings["sync_first_stage_pattern"]
    for inst in block.getInsts():
        if inst.findITerm("CLK") is None or "lgcp" in inst.getMaster().getName():
            continue
        if inst.getName().startswith("spare_"):
            continue
        if inst.getMaster().isBlock():
            continue
        domains[inst.getName()] = clock_port(inst.findITerm("CLK"))

    def first_stage(inst):
        names = [inst.getName()]
        q_net = inst.findITerm("Q").getNet() if inst.findITerm("Q") else None
        if q_net is not None:
            names.append(q_net.getName())
        if any(fnmatch.fnmatchcase(name, first_stage_pattern) for name in names):
            return True
        d_iterm = inst.findITerm("D")
        d_net = d_iterm.getNet() if d_iterm else None
        driver = d_net.getFirstOutput() if d_net else None
        if driver is None:
            return False
        source = driver.getInst().getName()
        return source in domains and domains[source] != domains[inst.getName()]

    # trace chains from scan_in ports through SCD and Q, buffers and partitions
    scan_ports = {}
    for bterm in block.getBTerms():
        match = re.fullmatch(r"scan_(in|out)\[(\d+)\]", bterm.getName())
        if match:
            scan_ports[(match.group(1), int(match.group(2)))] = bterm
    chains = []
    chained = set()
    for (direction, index), bterm in sorted(scan_ports.items()):
        if direction != "in":
            continue
        chain = {"scan_in": index, "scan_out": None, "length": 0, "domains": [],
                 "partitions": [], "last": "", "last_first_stage": False, "error": ""}
        net = bterm.getNet()
        last = None
        for _ in range(len(domains) + 1000):
            if net is None:
                chain["error"] = "chain stops on an unconnected pin"
                break
            outs = [b.getName() for b in net.getBTerms() if b.getIoType() == "OUTPUT"]
            loads = [i for i in net.getITerms() if i.isInputSignal()]
            scan_loads = [i for i in loads if i.getMTerm().getName() == "SCD"]
            buffers = [i for i in loads if is_buffer(i.getInst().getMaster().getName())]
            hops = [i for i in loads if i.getInst().getMaster().isBlock()
                    and i.getMTerm().getName().startswith("scan_in")]
            if outs:
                match = re.fullmatch(r"scan_out\[(\d+)\]", outs[0])
                chain["scan_out"] = int(match.group(1)) if match else outs[0]
                break
            if len(scan_loads) + len(hops) > 1:
                chain["error"] = f"net {net.getName()} feeds {len(scan_loads) + len(hops)} scan inputs"
                break
            if scan_loads:
                inst = scan_loads[0].getInst()
                if inst.getName() in chained:
                    chain["error"] = f"{inst.getName()} is on two chains"
                    break
                chained.add(inst.getName())
                chain["length"] += 1
                domain = domains.get(inst.getName(), "")
                if domain not in chain["domains"]:
                    chain["domains"].append(domain)
                last = inst
                net = inst.findITerm("Q").getNet()
            elif hops:
                hop = hops[0]
                bit = re.search(r"\[(\d+)\]", hop.getMTerm().getName())
                out_name = f"scan_out[{bit.group(1)}]" if bit else "scan_out"
                chain["partitions"].append(f"{hop.getInst().getName()}/{hop.getMTerm().getName()}")
                net = hop.getInst().findITerm(out_name).getNet()
            elif buffers:
                buffer = buffers[0].getInst()
                net = (buffer.findITerm("X") or buffer.findITerm("Y")).getNet()
            else:
                chain["error"] = f"chain stops at net {net.getName()}"
                break
        if last is not None:
            chain["last"] = last.getName()
            chain["last_first_stage"] = first_stage(last)
        chains.append(chain)
    facts["chains"] = chains
    untied = []
    for name in domains:
        reset = block.findInst(name).findITerm("RESET_B")
        driver = reset.getNet().getFirstOutput() if reset and reset.getNet() else None
        if reset and (driver is None or driver.getInst().getMaster().getName() != "sg13g2_tiehi"):
            untied.append(name)
    facts["reset_untied"] = sorted(untied)[:20]
    facts["flops"] = len(domains)
    facts["unscanned"] = sorted(name for name in domains if block.findInst(name).findITerm("SCD") is None)[:20]
    facts["unchained"] = sorted(name for name in domains if name not in chained)[:20]
    facts["unchained_count"] = len([name for name in domains if name not in chained])
    return facts


# checks on the facts


class Report:
    def __init__(self):
        self.failed = []

    def check(self, name, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if not ok:
            self.failed.append(name)


def overlaps(first, second):
    return (first[0] < second[2] - TOLERANCE and second[0] < first[2] - TOLERANCE
            and first[1] < second[3] - TOLERANCE and second[1] < first[3] - TOLERANCE)


def grown(box, margin):
    return [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]


def pin_side(box, die):
    if abs(box[3] - die[3]) < TOLERANCE:
        return "north"
    if abs(box[1] - die[1]) < TOLERANCE:
        return "south"
    if abs(box[0] - die[0]) < TOLERANCE:
        return "west"
    if abs(box[2] - die[2]) < TOLERANCE:
        return "east"
    return "inside"


def port_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def check_common(facts, report):
    settings = facts["settings"]
    limits = facts["limits"]

    # routing layers against the specification's
    top = limits["top_layer"]
    report.check("routing_layers",
                 settings["max_routing_layer"] == top
                 and LAYER_ORDER.index(settings["min_routing_layer"]) <= LAYER_ORDER.index(top),
                 f"signals on {settings['min_routing_layer']} to {settings['max_routing_layer']}, "
                 f"limit {top}")
    signal_pins = [pin for pin in facts["pins"] if pin["sig_type"] not in ("POWER", "GROUND")]
    high = [pin["name"] for pin in signal_pins if LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(top)]
    report.check("pin_layers", not high, f"{len(signal_pins)} signal pins at or below {top}"
                 + (f", above it: {high[:5]}" if high else ""))
    supply_pins = [pin for pin in facts["pins"] if pin["sig_type"] in ("POWER", "GROUND")]
    wrong = sorted({pin["layer"] for pin in supply_pins} - {limits["top_supply_layer"]})
    report.check("supply_pins", bool(supply_pins) and not wrong,
                 f"{len(supply_pins)} supply pin shapes on {limits['top_supply_layer']}"
                 + (f", others on {wrong}" if wrong else ""))

    # every cell placed, every macro fixed in an allowed place
    report.check("placed", facts["unplaced"] == 0, f"{facts['unplaced']} instances unplaced")
    loose = [m["name"] for m in facts["macros"] if m["status"] not in ("FIRM", "LOCKED")]
    report.check("macros_fixed", not loose, f"{len(facts['macros'])} macros, not fixed: {loose}")
    halo = settings["macro_halo"]
    blocked = []
    for macro in facts["macros"]:
        zone = grown(macro["box"], halo)
        hits = [row for row in facts["rows"] if overlaps(row, zone)]
        if hits:
            blocked.append(macro["name"])
    report.check("halos", not blocked, f"no row within {halo:g} um of a macro"
                 + (f", rows inside the halo of {blocked}" if blocked else ""))

    # scan chains: one domain each, every flop once, no lockups, safe ends
    planned = {index: domain for index, domain in settings["scan_chains"]}
    chains = {chain["scan_in"]: chain for chain in facts["chains"]}
    for index, domain in sorted(planned.items()):
        chain = chains.get(index)
        if chain is None:
            report.check(f"chain_{index}", False, f"no port scan_in[{index}]")
            continue
        problems = []
        if chain["error"]:
            problems.append(chain["error"])
        if chain["scan_out"] != index:
            problems.append(f"ends at scan_out {chain['scan_out']}")
        if chain["domains"] != [domain]:
            problems.append(f"clocks {chain['domains']}, planned {domain}")
        if chain["last_first_stage"]:
            problems.append(f"ends on synchronizer first stage {chain['last']}")
        report.check(f"chain_{index}", not problems,
                     f"{chain['length']} flops on {domain}" + (": " + "; ".join(problems) if problems else ""))
    report.check("chained_flops", facts["unchained_count"] == 0 and not facts["unscanned"],
                 f"{facts['flops']} flops, {facts['unchained_count']} off every chain {facts['unchained'][:5]}, "
                 f"not scan cells {facts['unscanned'][:5]}")
    report.check("resets_tied", not facts["reset_untied"],
                 "every flop's reset pin on a tie-high cell" + (f", not: {facts['reset_untied'][:5]}" if facts["reset_untied"] else ""))
    report.check("no_lockups", not facts["latches"], f"latches other than clock gates: {facts['latches'][:5]}")
    report.check("tie_fanout", facts["tie_loads_max"] <= TIE_FANOUT,
                 f"{facts['tie_cells']} tie cells, at most {facts['tie_loads_max']} loads each, limit {TIE_FANOUT}")
    for chain in facts["chains"]:
        if chain["scan_in"] in planned:
            continue
        ok = not chain["error"] and chain["scan_out"] == chain["scan_in"] and chain["partitions"]
        report.check(f"chain_{chain['scan_in']}", ok,
                     f"through {chain['partitions']}, ends at scan_out {chain['scan_out']}"
                     + (f": {chain['error']}" if chain["error"] else ""))


def check_partition(facts, report):
    settings = facts["settings"]
    die = facts["die"]
    core = facts["core"]
    width = die[2] - die[0]
    height = die[3] - die[1]

    # utilization of the placed partition
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100 * (facts["std_cell_area"] + facts["macro_area"]) / core_area
    target = 100 * settings["target_utilization"]
    report.check("utilization", target - UTILIZATION_BELOW <= utilization <= target + UTILIZATION_ABOVE,
                 f"{utilization:.1f}% of the core, target {target:.0f}% "
                 f"(-{UTILIZATION_BELOW:g}/+{UTILIZATION_ABOVE:g} at placement)")

    # outline that gives a 2:1 top with the strip its logic needs
    strip = (4 * width + 3 * settings["top_channel"] + 2 * settings["top_margin"]) / 2 - height - 2 * settings["top_margin"]
    report.check("outline", strip >= settings["outline_strip_needed"] - TOLERANCE,
                 f"{width:.2f} x {height:.2f} um leaves a {strip:.1f} um strip in a 2:1 top "
                 f"(needed {settings['outline_strip_needed']:.1f})")

    # memories: A over the channel in R0, B in MX flush with the south edge
    memories = sorted((m for m in facts["macros"] if m["master"] == settings["memory_master"]),
                      key=lambda m: m["box"][1])
    if len(memories) != 2:
        report.check("memories", False, f"{len(memories)} lag memories, planned 2")
        return
    memory_b, memory_a = memories
    report.check("memory_b", memory_b["orient"] == "MX" and abs(memory_b["box"][1] - core[1]) < TOLERANCE,
                 f"{memory_b['name']} {memory_b['orient']} at y {memory_b['box'][1]:.2f}, core edge {core[1]:.2f}")
    report.check("memory_a", memory_a["orient"] == "R0",
                 f"{memory_a['name']} {memory_a['orient']} at y {memory_a['box'][1]:.2f}")
    channel = memory_a["box"][1] - memory_b["box"][3] - 2 * settings["macro_halo"]
    report.check("rmw_channel", channel >= settings["rmw_channel_min"] - TOLERANCE,
                 f"{channel:.2f} um between the halos, at least {settings['rmw_channel_min']:g}")
    west = memory_a["box"][0] - settings["macro_halo"] - core[0]
    east = core[2] - memory_a["box"][2] - settings["macro_halo"]
    report.check("corridors", min(west, east) >= settings["corridor_min"] - TOLERANCE,
                 f"{west:.1f} and {east:.1f} um beside memory A, at least {settings['corridor_min']:g}")

    # pins on the north edge, in the planned groups, on the planned layer
    misplaced = []
    signal_pins = [pin for pin in facts["pins"] if pin["sig_type"] not in ("POWER", "GROUND")]
    groups = {}
    for side, start, end, ports in settings["pin_plan"]:
        for port in ports:
            groups[port] = (side, die[0] + start * width, die[0] + end * width)
    for pin in signal_pins:
        base = port_base(pin["name"])
        centre = (pin["box"][0] + pin["box"][2]) / 2
        side, low, high = groups.get(base, ("none", 0, 0))
        if (pin_side(pin["box"], die) != side or pin["layer"] != settings["pin_layer"]
                or not low - TOLERANCE <= centre <= high + TOLERANCE):
            misplaced.append(pin["name"])
    report.check("pin_sides", not misplaced,
                 f"{len(signal_pins)} pins on the north edge in flow order"
                 + (f", misplaced: {misplaced[:8]}" if misplaced else ""))
    clock = [pin for pin in signal_pins if pin["name"] == "clk"]
    middle = clock and abs((clock[0]["box"][0] + clock[0]["box"][2]) / 2 - (die[0] + die[2]) / 2) < 0.1 * width
    report.check("clock_pin", bool(middle), "clk within a tenth of the width of the middle")


def check_top(facts, report):
    settings = facts["settings"]
    die = facts["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    channel = settings["top_channel"]
    margin = settings["top_margin"]

    report.check("aspect", abs(width / height - 2.0) < 0.001, f"{width:.2f} x {height:.2f} um")

    # strip rows at their target after the tree and repair
    utilization = 100 * facts["strip_cell_area"] / facts["strip_row_area"] if facts["strip_row_area"] else 100.0
    target = 100 * settings["strip_utilization"]
    report.check("strip_utilization",
                 target - STRIP_UTILIZATION_BELOW <= utilization <= target + STRIP_UTILIZATION_ABOVE,
                 f"{utilization:.1f}% of the strip's rows, target {target:.0f}% "
                 f"(-{STRIP_UTILIZATION_BELOW:g}/+{STRIP_UTILIZATION_ABOVE:g} at placement)")
    partitions = sorted((m for m in facts["macros"] if m["master"] == "olc_chan"), key=lambda m: m["box"][0])
    if len(partitions) != 4:
        report.check("partitions", False, f"{len(partitions)} partitions, planned 4")
        return
    problems = []
    for index, partition in enumerate(partitions):
        box = partition["box"]
        if abs(box[1] - die[1] - margin) > TOLERANCE or partition["orient"] != "R0":
            problems.append(f"{partition['name']} at y {box[1]:.2f} {partition['orient']}")
        if index == 0 and abs(box[0] - die[0] - margin) > TOLERANCE:
            problems.append(f"west margin {box[0] - die[0]:.2f}")
        if index > 0:
            gap = box[0] - partitions[index - 1]["box"][2]
            if abs(gap - channel) > TOLERANCE or gap > 25.0:
                problems.append(f"channel {gap:.2f} before {partition['name']}")
    east_margin = die[2] - partitions[-1]["box"][2]
    if abs(east_margin - margin) > TOLERANCE:
        problems.append(f"east margin {east_margin:.2f}")
    report.check("partitions", not problems,
                 f"four in a row, {channel:g} um channels (limit 25), {margin:g} um margins"
                 + (": " + "; ".join(problems) if problems else ""))

    strip_bottom = partitions[0]["box"][3]
    memories = sorted((m for m in facts["macros"] if m["master"] == settings["memory_master"]),
                      key=lambda m: m["box"][0])
    problems = []
    if len(memories) != 4:
        problems.append(f"{len(memories)} history memories")
    for memory, partition in zip(memories, partitions):
        centre = (memory["box"][0] + memory["box"][2]) / 2
        if memory["orient"] != "R0" or memory["box"][1] < strip_bottom:
            problems.append(f"{memory['name']} {memory['orient']} at y {memory['box'][1]:.2f}")
        if not partition["box"][0] <= centre <= partition["box"][2]:
            problems.append(f"{memory['name']} not above {partition['name']}")
    report.check("history_memories", not problems, "one above each partition, pins south"
                 + (": " + "; ".join(problems) if problems else ""))

    # pins by edge, west and east ones within the strip
    misplaced = []
    signal_pins = [pin for pin in facts["pins"] if pin["sig_type"] not in ("POWER", "GROUND")]
    for pin in signal_pins:
        side = pin_side(pin["box"], die)
        wanted = [s for s, patterns in TOP_PIN_SIDES if any(fnmatch.fnmatchcase(pin["name"], p) for p in patterns)]
        if not wanted or side != wanted[0]:
            misplaced.append(pin["name"])
        elif side in ("west", "east") and pin["box"][1] < strip_bottom:
            misplaced.append(pin["name"])
    report.check("pin_sides", not misplaced, f"{len(signal_pins)} pins by edge"
                 + (f", misplaced: {misplaced[:8]}" if misplaced else ""))

    # TopMetal2: 5 um beside a line wider than 5 um over a run of 50 um
    straps = facts["tm2_straps"]
    close = []
    for first_index, first in enumerate(straps):
        for second in straps[first_index + 1:]:
            a, b = first["box"], second["box"]
            a_flat = a[2] - a[0] >= a[3] - a[1]
            if a_flat != (b[2] - b[0] >= b[3] - b[1]):
                continue
            along, across = (0, 1) if a_flat else (1, 0)
            widths = (a[across + 2] - a[across], b[across + 2] - b[across])
            run = min(a[along + 2], b[along + 2]) - max(a[along], b[along])
            gap = max(b[across] - a[across + 2], a[across] - b[across + 2])
            if max(widths) > 5.0 and run > 50.0 and 0 < gap < 5.0:
                close.append((first["net"], second["net"], round(gap, 3)))
    report.check("tm2_spacing", bool(straps) and not close, f"{len(straps)} TopMetal2 straps"
                 + (f", closer than 5 um: {close[:4]}" if close else ""))


def run_checks(facts):
    report = Report()
    print(f"checking {facts['level']} in {facts.get('database', 'given facts')}")
    check_common(facts, report)
    if facts["level"] == "olc_chan":
        check_partition(facts, report)
    else:
        check_top(facts, report)
    if report.failed:
        print(f"FLOORPLAN CHECK FAILED: {', '.join(report.failed)}")
        return False
    print("FLOORPLAN CHECK PASSED")
    return True


def load_case(folder, name):
    """Read a case, applying its patch to the case it is based on."""
    with open(os.path.join(folder, name)) as handle:
        case = json.load(handle)
    if "base" not in case:
        return case
    facts = load_case(folder, case["base"])["facts"]
    for change in case["patch"]:
        keys = [int(key) if key.isdigit() else key for key in change["path"].split("/")]
        target = facts
        for key in keys[:-1]:
            target = target[key]
        if change["op"] == "set":
            target[keys[-1]] = change["value"]
        else:
            target[keys[-1]].append(change["value"])
    case["facts"] = facts
    return case


def self_test(folder):
    """Run every case; a bad case must fail exactly the checks it names."""
    names = sorted(name for name in os.listdir(folder) if name.endswith(".json"))
    if not names:
        print(f"no cases in {folder}")
        return False
    passed = True
    for name in names:
        case = load_case(folder, name)
        print(f"--- case {name}: expect {case['expect']}")
        report_ok = run_checks(case["facts"])
        failed = run_failed(case["facts"])
        if case["expect"] == "pass":
            ok = report_ok
        else:
            ok = not report_ok and sorted(failed) == sorted(case["failed_checks"])
        print(f"--- case {name}: {'as expected' if ok else 'NOT as expected'} (failed {failed})")
        passed = passed and ok
    print("SELF-TEST PASSED" if passed else "SELF-TEST FAILED")
    return passed


def run_failed(facts):
    report = Report()
    saved = sys.stdout
    sys.stdout = open(os.devnull, "w")
    try:
        check_common(facts, report)
        if facts["level"] == "olc_chan":
            check_partition(facts, report)
        else:
            check_top(facts, report)
    finally:
        sys.stdout.close()
        sys.stdout = saved
    return report.failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["olc_chan", "olc_top"])
    parser.add_argument("--odb")
    parser.add_argument("--limits")
    parser.add_argument("--outline", help="the outline that both floorplans read")
    parser.add_argument("--facts", help="check a facts file instead of a database")
    parser.add_argument("--dump", help="write the facts of --odb to this file (inside OpenROAD)")
    parser.add_argument("--self-test", help="folder of cases")
    args = parser.parse_args()

    if args.dump:
        facts = dump(args.odb, args.level, args.limits, args.outline)
        with open(args.dump, "w") as handle:
            json.dump(facts, handle, indent=1)
        return 0
    if args.self_test:
        return 0 if self_test(args.self_test) else 1
    if args.facts:
        with open(args.facts) as handle:
            facts = json.load(handle)
        return 0 if run_checks(facts) else 1
    if not (args.level and args.odb and args.limits and args.outline):
        parser.error("give --level, --odb, --limits and --outline, or --facts, or --self-test")
    if not os.path.exists(args.odb):
        print(f"FAIL database {args.odb} is missing")
        return 1

    # extract the facts in OpenROAD, then judge them here
    facts_path = os.path.join(os.path.dirname(args.odb), "reports", "floorplan_facts.json")
    os.makedirs(os.path.dirname(facts_path), exist_ok=True)
    if os.path.exists(facts_path):
        os.remove(facts_path)
    print(f"reading {args.odb}")
    command = ["openroad", "-python", "-exit", os.path.abspath(__file__), "--level", args.level,
               "--odb", args.odb, "--limits", args.limits, "--outline", args.outline, "--dump", facts_path]
    with tempfile.TemporaryFile(mode="w+") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
        if result.returncode != 0 or not os.path.exists(facts_path):
            log.seek(0)
            print(log.read()[-3000:])
            print("FAIL extraction did not finish")
            return 1
    with open(facts_path) as handle:
        facts = json.load(handle)
    return 0 if run_checks(facts) else 1


if __name__ == "__main__":
    sys.exit(main())
