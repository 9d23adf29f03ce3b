#!/usr/bin/env python3
"""How far a block timing view's arcs moved between two Liberty files of the
same cell (for example release 1.0's and 1.1's views of the top, one corner).

Each arc is a pin's timing group (related pin, timing type) and its table
(cell_rise, rise_constraint, ...). For each timing type the largest move of
any table entry is reported with its arc. An arc in one file only, a table of
another size or a group that cannot be read is an error (exit 1)."""

import argparse
import re
import sys
from collections import defaultdict


def fail(text):
    """Print the verdict line of a failure and exit 1."""
    print(f"liberty_diff: FAIL {text}")
    sys.exit(1)


TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def read_arcs(path):
    """(pin, related pin, timing type, table) -> list of floats."""
    text = open(path).read()
    arcs = {}
    for pin_match in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M):
        pin = pin_match.group(1)
        start = pin_match.end()
        depth = 1
        index = start
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        body = text[start:index]
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            depth = 1
            end = timing.end()
            while depth and end < len(body):
                if body[end] == "{":
                    depth += 1
                elif body[end] == "}":
                    depth -= 1
                end += 1
            group = body[timing.end():end]
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            if not kind:
                fail(f"{path}: a timing group of pin {pin} has no timing_type")
            for table in TABLES:
                found = re.search(table + r"\([^)]*\)\s*\{(.*?)\}", group, re.S)
                if not found:
                    continue
                values = re.search(r'values\(([^)]*)\)', found.group(1), re.S)
                if not values:
                    fail(f"{path}: {pin} {table} has no values")
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                                                                 values.group(1))]
                key = (pin, related.group(1) if related else "-", kind.group(1), table)
                if key in arcs:
                    fail(f"{path}: two tables for {key}")
                arcs[key] = numbers
    if not arcs:
        fail(f"{path}: no timing arcs read")
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--exclude", action="append", default=[], metavar="PATTERN",
                        help="leave out pins whose name matches this regular expression (repeatable)")
    options = parser.parse_args()
    old = read_arcs(options.old)
    new = read_arcs(options.new)
    for pattern in options.exclude:
        old = {key: value for key, value in old.items() if not re.match(pattern, key[0])}
        new = {key: value for key, value in new.items() if not re.match(pattern, key[0])}
    only = sorted(set(old) ^ set(new))
    if only:
        for key in only[:20]:
            print(f"only in {'old' if key in old else 'new'}: {key}")
        fail(f"{len(only)} arcs are in one file only")
    worst = defaultdict(lambda: (0.0, None, 0.0))
    for key in sorted(old):
        if len(old[key]) != len(new[key]):
            fail(f"{key} has {len(old[key])} entries in the old file, {len(new[key])} in the new")
        move = max((b - a for a, b in zip(old[key], new[key])), key=abs)
        kind = key[2]
        if abs(move) >= abs(worst[kind][0]):
            worst[kind] = (move, key, max(abs(b - a) for a, b in zip(old[key], new[key])))
    counts = defaultdict(int)
    for key in old:
        counts[key[2]] += 1
    print(f"Timing view arcs, {options.old} -> {options.new}: {len(old)} tables in both")
    print(f"{'timing type':24} {'tables':>6} {'largest move ns':>16}  arc")
    for kind in sorted(counts):
        move, key, _ = worst[kind]
        pin, related, _, table = key
        print(f"{kind:24} {counts[kind]:>6} {move:>+16.3f}  {pin} from {related}, {table}")
    print(f"liberty_diff: PASS, {len(old)} tables compared")


if __name__ == "__main__":
    main()
