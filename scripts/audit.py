#!/usr/bin/env python3
# Netlist cell audit

import argparse
import collections
import re
import sys

MACROS = ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist", "olc_chan")

DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1",
    "assign", "parameter", "localparam", "defparam", "genvar", "integer", "real", "time",
}
BEHAVIOUR = {
    "always", "always_ff", "always_comb", "always_latch", "initial", "generate", "function",
    "task", "specify", "fork", "case", "if", "for", "begin",
}

TOKEN = re.compile(r'''
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*[\s\S]*?\*/|\(\*[\s\S]*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9][0-9_]*(?:\.[0-9]+)?)
  | (?P<directive>`[A-Za-z_]+[^\n]*)
  | (?P<punct>[()\[\]{};:,.#=+\-*/!~&|^<>?@'])
''', re.VERBOSE)


class NetlistError(Exception):
    pass


def tokens_of(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            yield "word", value[1:], line
        elif kind not in ("space", "comment", "directive"):
            yield kind, value, line
        line += value.count("\n")
        position = match.end()


def read_netlist(path):
    """Return {module: Counter(master -> instances)} in file order."""
    modules = collections.OrderedDict()
    current = None
    statement = []
    for kind, value, line in tokens_of(path):
        if current is None:
            if kind == "word" and value == "module":
                statement = [(kind, value, line)]
                current = ""
            elif kind == "word" and value in ("timescale",):
                continue
            else:
                raise NetlistError(f"{path}:{line}: '{value}' outside a module")
            continue
        if not statement and current and kind == "word" and value in BEHAVIOUR:
            raise NetlistError(f"{path}:{line}: '{value}' in module {current} is not gate-level")
        if kind == "word" and value == "endmodule":
            if statement:
                raise NetlistError(f"{path}:{statement[0][2]}: statement without ';' before endmodule")
            current = None
            continue
        statement.append((kind, value, line))
        if value != ";":
            continue
        words = [token[1] for token in statement]
        first_line = statement[0][2]
        statement = []
        if current == "":
            if words[0] != "module" or len(words) < 2:
                raise NetlistError(f"{path}:{first_line}: cannot read the module header")
            current = words[1]
            if current in modules:
                raise NetlistError(f"{path}:{first_line}: module {current} is defined twice")
            modules[current] = collections.Counter()
            continue
        head = words[0]
        if head in DECLARATIONS:
            continue
        if head in BEHAVIOUR:
            raise NetlistError(f"{path}:{first_line}: '{head}' in module {current} is not gate-level")
        # master [#(...)] name [range] ( ... ) ;
        position = 1
        if position < len(words) and words[position] == "#":
            depth = 0
            position += 1
            while position < len(words):
                if words[position] == "(":
                    depth += 1
                elif words[position] == ")":
                    depth -= 1
                    if depth == 0:
                        position += 1
                        break
                position += 1
        if position + 1 >= len(words) or not re.match(r"[^()\[\];,]", words[position]) \
                or words[position + 1] not in ("(", "["):
            raise NetlistError(f"{path}:{first_line}: cannot read the statement starting '{' '.join(words[:6])}'")
        modules[current][head] += 1
    if current is not None:
        raise NetlistError(f"{path}: module {current or '(unnamed)'} has no endmodule")
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def hierarchy_totals(modules, leaf):
    """Per module, the leaf cells below it with every instance expanded."""
    totals = {}

    def expand(name, trail):
        if name in totals:
            return totals[name]
        if name in trail:
            raise NetlistError(f"module {name} instantiates itself")
        total = collections.Counter()
        for master, count in modules[name].items():
            if master in modules:
                for cell, number in expand(master, trail + (name,)).items():
                    total[cell] += count * number
            elif leaf(master):
                total[master] += count
        totals[name] = total
        return total

    for name in modules:
        expand(name, ())
    return totals


def instance_count(modules, top, target, memo=None):
    """How many times target stands below top, every level expanded."""
    memo = {} if memo is None else memo
    if top == target:
        return 1
    if top not in memo:
        memo[top] = sum(count * instance_count(modules, master, target, memo)
                        for master, count in modules[top].items() if master in modules)
    return memo[top]


def is_buffer(master):
    return re.match(r"sg13g2_buf_\d+$", master) is not None


def is_tie(master):
    return master in ("sg13g2_tiehi", "sg13g2_tielo")


def summary(counter):
    instances = sum(counter.values())
    buffers = sum(count for master, count in counter.items() if is_buffer(master))
    ties = sum(count for master, count in counter.items() if is_tie(master))
    return instances, buffers, ties, instances - buffers - ties


def main():
    parser = argparse.ArgumentParser(description="Check that every netlist uses approved cells only.")
    parser.add_argument("netlists", nargs="+", metavar="NETLIST")
    parser.add_argument("--approved", default="build/cells/approved.txt", help="approved cell list")
    parser.add_argument("--macro", action="append", default=[], metavar="NAME",
                        help="another allowed macro, beside the project's memories and partition")
    parser.add_argument("--units", action="store_true",
                        help="also print the cells below every module, instances expanded")
    options = parser.parse_args()

    try:
        with open(options.approved, encoding="utf-8") as handle:
            approved = {line.strip() for line in handle if line.strip()}
    except OSError as error:
        print(f"audit: ERROR cannot read the approved list: {error}")
        print("audit: FAIL")
        return 1
    if not approved:
        print(f"audit: ERROR {options.approved} is empty")
        print("audit: FAIL")
        return 1
    macros = set(MACROS) | set(options.macro)

    failed = 0
    for path in options.netlists:
        print(f"audit: {path}")
        try:
            modules = read_netlist(path)
        except (OSError, NetlistError) as error:
            print(f"audit: ERROR {error}")
            print(f"audit: {path} FAIL")
            failed += 1
            continue

        # count masters over every module as written
        masters = collections.Counter()
        for counter in modules.values():
            masters.update(counter)
        leaves = collections.Counter({master: count for master, count in masters.items() if master not in modules})
        print(f"  {'instances':>9}  master")
        for master in sorted(leaves):
            if master in approved:
                status = ""
            elif master in macros:
                status = "  (macro)"
            else:
                status = "  NOT APPROVED"
            print(f"  {leaves[master]:9d}  {master}{status}")
        instances, buffers, ties, logic = summary(
            collections.Counter({master: count for master, count in leaves.items() if master in approved}))
        print(f"  standard cells {instances}, buffers {buffers}, ties {ties}, "
              f"without buffers and ties {logic}")

        if options.units:
            totals = hierarchy_totals(modules, lambda master: master in approved)
            used = {master for counter in modules.values() for master in counter}
            tops = [name for name in modules if name not in used]
            copies = collections.Counter({name: 1 for name in tops})
            for name in modules:
                for top in tops:
                    copies[name] += instance_count(modules, top, name) if name != top else 0

            # Merge the copies that the elaborator wrote as modules of their own
            units = collections.defaultdict(lambda: [0, 0, 0])
            for name in modules:
                cells, _, _, logic = summary(totals[name])
                unit = units[name.split("$", 1)[0]]
                unit[0] += copies[name]
                unit[1] += copies[name] * cells
                unit[2] += copies[name] * logic
            print(f"  cells per unit, all copies, each with everything below it (top: {' '.join(tops)})")
            print(f"  {'copies':>6}  {'cells':>9}  {'no buf/tie':>10}  unit")
            for unit, (count, cells, logic) in sorted(units.items(), key=lambda item: -item[1][2]):
                print(f"  {count:6d}  {cells:9d}  {logic:10d}  {unit}")

        bad = sorted(master for master in leaves if master not in approved and master not in macros)
        if not instances and not any(master in macros for master in leaves):
            print(f"audit: ERROR {path} instantiates no cell")
            print(f"audit: {path} FAIL")
            failed += 1
        elif bad:
            for master in bad:
                print(f"audit: ERROR {path}: {leaves[master]} instances of {master}, which is not approved")
            print(f"audit: {path} FAIL ({len(bad)} unapproved masters)")
            failed += 1
        else:
            print(f"audit: {path} PASS ({sum(leaves.values())} instances of {len(leaves)} masters)")

    if failed:
        print(f"audit: FAIL ({failed} of {len(options.netlists)} netlists)")
        return 1
    print(f"audit: PASS ({len(options.netlists)} netlists)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
