#!/usr/bin/env python3
# Approved cell list

import argparse
import itertools
import os
import re
import sys

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")

# The specification's removals, used only as a check on the derived set.
EXPECTED_REMOVED = {
    "sg13g2_a21oi_1", "sg13g2_a21oi_2", "sg13g2_a221oi_1", "sg13g2_a22oi_1",
    "sg13g2_o21ai_1",
    "sg13g2_mux4_1",
    "sg13g2_nand3_1", "sg13g2_nand3b_1", "sg13g2_nand4_1",
    "sg13g2_nor3_1", "sg13g2_nor4_1",
    "sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1",
    "sg13g2_dlhq_1", "sg13g2_dlhr_1", "sg13g2_dlhrq_1", "sg13g2_dllr_1",
    "sg13g2_dllrq_1",
    "sg13g2_sdfbbp_1",
}

# A plain buffer whose smallest-table delay exceeds the fastest buffer's by
# this factor is a delay cell. The kit's buffers lie within 15% of each other
# and its slowest-starting delay cell is 2.4 times the fastest buffer.
DELAY_CELL_RATIO = 1.5


class LibertyError(Exception):
    pass


# Liberty reader

TOKEN = re.compile(r'''
    (?P<comment>/\*[\s\S]*?\*/ | //[^\n]*)
  | (?P<space>(?:\\\r?\n|[ \t\r\n])+)
  | (?P<string>"(?:[^"\\]|\\[\s\S])*")
  | (?P<punct>[{}():;,])
  | (?P<word>[^\s{}():;,"\\]+)
''', re.VERBOSE)


class Group:
    def __init__(self, kind, args, line, start):
        self.kind = kind
        self.args = args
        self.line = line
        self.start = start
        self.end = None
        self.attrs = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def attr(self, key, default=None):
        values = self.attrs.get(key)
        return values[0] if values else default

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"{path}:{line}: unexpected character {text[position]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "string":
            tokens.append(("word", value[1:-1], line, match.start()))
        elif kind in ("punct", "word"):
            tokens.append((kind if kind == "word" else value, value, line, match.start()))
        line += value.count("\n")
        position = match.end()
    tokens.append(("eof", "", line, len(text)))
    return tokens


def parse_liberty(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    tokens = tokenize(text, path)
    index = 0

    def fail(message, token):
        raise LibertyError(f"{path}:{token[2]}: {message}")

    def expect(kind):
        nonlocal index
        token = tokens[index]
        if token[0] != kind:
            fail(f"expected '{kind}', found '{token[1] or token[0]}'", token)
        index += 1
        return token

    def parse_body(group):
        nonlocal index
        while True:
            token = tokens[index]
            if token[0] == "}":
                index += 1
                group.end = token[3] + 1
                return
            if token[0] == "eof":
                fail(f"group '{group.kind}' opened on line {group.line} is not closed", token)
            if token[0] == ";":
                index += 1
                continue
            name = expect("word")
            follow = tokens[index]
            if follow[0] == ":":
                index += 1
                values = []
                while tokens[index][0] == "word" and (not values or tokens[index][2] == name[2]):
                    values.append(tokens[index][1])
                    index += 1
                if not values:
                    fail(f"attribute '{name[1]}' has no value", tokens[index])
                if tokens[index][0] == ";":
                    index += 1
                group.attrs.setdefault(name[1], []).append(" ".join(values))
            elif follow[0] == "(":
                index += 1
                args = []
                while tokens[index][0] != ")":
                    if tokens[index][0] == "word":
                        args.append(tokens[index][1])
                    elif tokens[index][0] != ",":
                        fail(f"unexpected '{tokens[index][1]}' in the arguments of '{name[1]}'", tokens[index])
                    index += 1
                index += 1
                if tokens[index][0] == "{":
                    index += 1
                    child = Group(name[1], args, name[2], name[3])
                    parse_body(child)
                    group.groups.append(child)
                else:
                    if tokens[index][0] == ";":
                        index += 1
                    group.attrs.setdefault(name[1], []).append(",".join(args))
            else:
                fail(f"expected ':' or '(' after '{name[1]}'", follow)

    root = Group("file", [], 1, 0)
    while tokens[index][0] != "eof":
        name = expect("word")
        expect("(")
        args = []
        while tokens[index][0] != ")":
            if tokens[index][0] == "word":
                args.append(tokens[index][1])
            index += 1
        index += 1
        expect("{")
        group = Group(name[1], args, name[2], name[3])
        parse_body(group)
        root.groups.append(group)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path}: expected one library group, found {len(libraries)}")
    return text, libraries[0]


# Boolean functions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&|+^])")


def parse_function(expression, pins):
    """Return an evaluator for a Liberty function over named pins."""
    tokens = []
    position = 0
    expression = expression.strip()
    while position < len(expression):
        match = FUNCTION_TOKEN.match(expression, position)
        if not match:
            raise LibertyError(f"cannot read function '{expression}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(expression) and expression[position].isspace():
            position += 1
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            node = lambda values, inner=inner: not inner(values)
        elif token == "(":
            node = or_term()
            if take() != ")":
                raise LibertyError(f"unbalanced parentheses in '{expression}'")
        elif token in ("0", "1"):
            node = lambda values, constant=(token == "1"): constant
        elif token and re.match(r"[A-Za-z_]", token):
            if token not in pins:
                raise LibertyError(f"function '{expression}' names unknown pin '{token}'")
            node = lambda values, pin=token: values[pin]
        else:
            raise LibertyError(f"unexpected '{token}' in '{expression}'")
        while peek() == "'":
            take()
            node = lambda values, inner=node: not inner(values)
        return node

    def xor_term():
        node = primary()
        while peek() == "^":
            take()
            right = primary()
            node = lambda values, left=node, right=right: left(values) != right(values)
        return node

    def and_term():
        node = xor_term()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("*", "&"):
                take()
            right = xor_term()
            node = lambda values, left=node, right=right: left(values) and right(values)
        return node

    def or_term():
        node = and_term()
        while peek() in ("+", "|"):
            take()
            right = and_term()
            node = lambda values, left=node, right=right: left(values) or right(values)
        return node

    result = or_term()
    if peek() is not None:
        raise LibertyError(f"trailing '{peek()}' in '{expression}'")
    return result


def truth_table(function, inputs):
    return [bool(function(dict(zip(inputs, bits))))
            for bits in itertools.product((False, True), repeat=len(inputs))]


def unateness(table, inputs):
    """Per input: +1 positive unate, -1 negative unate, 0 binate or unused."""
    result = {}
    count = len(inputs)
    for position, pin in enumerate(inputs):
        mask = 1 << (count - 1 - position)
        rising = falling = False
        for row in range(len(table)):
            if row & mask:
                continue
            low, high = table[row], table[row | mask]
            rising |= (not low and high)
            falling |= (low and not high)
        result[pin] = 1 if rising and not falling else -1 if falling and not rising else 0
    return result


def is_wide_mux(table, inputs):
    """True if some two or more inputs select among four or more data inputs."""
    count = len(inputs)
    for selects in range(2, count):
        if count - selects < 2 ** selects:
            continue
        for select_pins in itertools.combinations(range(count), selects):
            data_pins = [pin for pin in range(count) if pin not in select_pins]
            chosen = set()
            for code in range(2 ** selects):
                candidates = []
                for data in data_pins:
                    matches = True
                    for row in range(len(table)):
                        bits = [(row >> (count - 1 - pin)) & 1 for pin in range(count)]
                        if sum(bits[pin] << index for index, pin in enumerate(select_pins)) != code:
                            continue
                        if table[row] != bool(bits[data]):
                            matches = False
                            break
                    if matches:
                        candidates.append(data)
                if not candidates:
                    break
                chosen.add(candidates[0])
            else:
                if len(chosen) == 2 ** selects:
                    return True
    return False


# Classification

def drive_strength(name):
    # The Liberty holds no drive attribute, so the drive is read from the
    # kit's name suffix (sg13g2_nand3_1 has drive 1).
    match = re.search(r"_(\d+)$", name)
    if not match:
        raise LibertyError(f"{name}: no drive suffix in the cell name")
    return int(match.group(1))


def first_delay(pin):
    delays = []
    for timing in pin.children("timing"):
        for kind in ("cell_rise", "cell_fall"):
            for table in timing.children(kind):
                values = table.attr("values")
                if values:
                    delays.append(float(re.split(r"[,\s]+", values.strip())[0]))
    return max(delays) if delays else None


def classify(cell, fastest_buffer):
    """Return (keep, reason) for one cell."""
    name = cell.name()
    pins = {pin.name(): pin for pin in cell.children("pin")}
    inputs = [pin for pin, group in pins.items() if group.attr("direction") == "input"]
    outputs = [pin for pin, group in pins.items() if group.attr("direction") in ("output", "inout")]

    # fill, decap and antenna cells
    if cell.attr("is_filler_cell") == "true":
        return True, "fill"
    if cell.attr("is_decap_cell") == "true":
        return True, "decap"
    if pins and not outputs and not cell.children("ff") and not cell.children("latch"):
        return True, "antenna diode (inputs only)"

    # clock gates and other state
    if cell.attr("clock_gating_integrated_cell"):
        gate_pins = [pin for pin, group in pins.items() if group.attr("clock_gate_enable_pin") == "true"]
        if not gate_pins or not any(group.attr("clock_gate_out_pin") == "true" for group in pins.values()):
            raise LibertyError(f"{name}: clock gate without enable or gated output pin")
        return True, "integrated clock gate"
    if cell.children("latch") or cell.children("statetable"):
        return False, "latch that is not a clock gate"
    flops = cell.children("ff")
    if flops:
        if any(flop.attr("preset") for flop in flops):
            return False, "flop with asynchronous set"
        return True, "flop"

    # combinational cells
    if not outputs:
        raise LibertyError(f"{name}: no pins to classify")
    for pin in outputs:
        group = pins[pin]
        if group.attr("function") is None and group.attr("driver_type") != "bus_hold":
            raise LibertyError(f"{name}: output pin {pin} has no function")
    functional = [pin for pin in outputs if pins[pin].attr("function") is not None]
    if not functional:
        return True, "bus holder"
    if any(pins[pin].attr("three_state") for pin in functional):
        return True, "three-state driver"
    if len(functional) != 1:
        return True, "multi-output"
    output = functional[0]
    function = parse_function(pins[output].attr("function"), set(inputs))
    table = truth_table(function, inputs)
    if len(set(table)) == 1:
        return True, "tie"
    count = len(inputs)
    unate = unateness(table, inputs)
    negative = sum(1 for value in unate.values() if value < 0)

    if count == 1 and table == [False, True]:
        delay = first_delay(pins[output])
        if delay is None:
            raise LibertyError(f"{name}: buffer without delay tables")
        if delay > DELAY_CELL_RATIO * fastest_buffer:
            return False, f"delay cell ({delay:.3f} ns against {fastest_buffer:.3f} ns for the fastest buffer)"
        return True, "buffer"

    if count >= 3 and is_wide_mux(table, inputs):
        return False, "mux of four or more inputs"

    zeros = table.count(False)
    ones = table.count(True)
    single_stage = (zeros == 1 or ones == 1) and all(unate.values())
    if single_stage and count >= 3 and 2 * negative > count:
        kind = "NAND" if zeros == 1 else "NOR"
        if drive_strength(name) == 1:
            return False, f"drive-1 {kind} of {count} inputs"
        return True, f"{kind} of {count} inputs, drive {drive_strength(name)}"
    if count >= 3 and negative == count and not single_stage:
        return False, f"AOI/OAI of {count} inputs"
    return True, "combinational"


def fastest_buffer_delay(library):
    delays = []
    for cell in library.children("cell"):
        pins = {pin.name(): pin for pin in cell.children("pin")}
        outputs = [group for group in pins.values() if group.attr("direction") == "output"]
        inputs = [pin for pin, group in pins.items() if group.attr("direction") == "input"]
        if len(outputs) != 1 or len(inputs) != 1 or outputs[0].attr("three_state"):
            continue
        if outputs[0].attr("function", "").strip().strip("()") == inputs[0]:
            delay = first_delay(outputs[0])
            if delay is not None:
                delays.append(delay)
    if not delays:
        raise LibertyError("no buffer found to compare delay cells against")
    return min(delays)


def filtered_text(text, library, removed):
    spans = sorted((cell.start, cell.end) for cell in library.children("cell") if cell.name() in removed)
    pieces = []
    position = 0
    for start, end in spans:
        line_start = text.rfind("\n", 0, start) + 1
        if text[line_start:start].strip() == "":
            start = line_start
        if text.startswith("\n", end):
            end += 1
        pieces.append(text[position:start])
        position = end
    pieces.append(text[position:])
    return "".join(pieces)


def read_expectation(path):
    names = set()
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                names.add(line)
    return names


def main():
    parser = argparse.ArgumentParser(description="Derive the approved cell list from the kit's Liberty.")
    parser.add_argument("--liberty", nargs="+", metavar="FILE",
                        help="Liberty files, one per corner (default: the kit's slow, typical and fast files)")
    parser.add_argument("--out", default="build/cells", help="output folder")
    parser.add_argument("--expect", metavar="FILE",
                        help="file of expected removals, one name a line (default: the specification's list)")
    options = parser.parse_args()

    if options.liberty:
        files = options.liberty
    else:
        pdk = os.environ.get("PDK_ROOT")
        if not pdk:
            print("cell_list: PDK_ROOT is not set", file=sys.stderr)
            return 1
        folder = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib")
        files = [os.path.join(folder, f"sg13g2_stdcell_{corner}.lib") for corner in CORNERS]
    expected = read_expectation(options.expect) if options.expect else EXPECTED_REMOVED

    errors = []
    results = {}
    texts = {}
    for path in files:
        match = re.search(r"sg13g2_stdcell_(.+)\.lib$", os.path.basename(path))
        if not match:
            errors.append(f"{path}: cannot tell the corner from the file name")
            continue
        corner = match.group(1)
        print(f"cell_list: reading {path}")
        try:
            text, library = parse_liberty(path)
            fastest = fastest_buffer_delay(library)
            verdicts = {}
            for cell in library.children("cell"):
                if cell.name() in verdicts:
                    raise LibertyError(f"{path}: cell {cell.name()} is defined twice")
                try:
                    verdicts[cell.name()] = classify(cell, fastest)
                except LibertyError as error:
                    errors.append(f"{path}: {error}")
        except (OSError, LibertyError) as error:
            errors.append(str(error))
            continue
        if not verdicts:
            errors.append(f"{path}: no cells")
        results[corner] = verdicts
        texts[corner] = (text, library)

    # check the corners against each other
    corners = list(results)
    if corners:
        reference = corners[0]
        for corner in corners[1:]:
            if set(results[corner]) != set(results[reference]):
                difference = sorted(set(results[corner]) ^ set(results[reference]))
                errors.append(f"corners {reference} and {corner} hold different cells: {' '.join(difference)}")
                continue
            for name, (keep, _) in results[corner].items():
                if keep != results[reference][name][0]:
                    errors.append(f"{name} is kept at one corner and removed at another ({reference}, {corner})")

    if errors:
        for error in errors:
            print(f"cell_list: ERROR {error}", file=sys.stderr)
        print("cell_list: FAIL", file=sys.stderr)
        return 1

    verdicts = results[corners[0]]
    removed = {name for name, (keep, _) in verdicts.items() if not keep}
    approved = sorted(set(verdicts) - removed)
    for name in sorted(removed):
        print(f"cell_list: remove {name:24s} {verdicts[name][1]}")
    print(f"cell_list: {len(approved)} cells approved, {len(removed)} removed")

    # compare with the expected removals
    unexpected = sorted(removed - expected)
    missing = sorted(expected - removed)
    for name in unexpected:
        print(f"cell_list: ERROR {name} is removed ({verdicts[name][1]}) but is not an expected removal", file=sys.stderr)
    for name in missing:
        reason = f"kept as {verdicts[name][1]}" if name in verdicts else "not in the Liberty"
        print(f"cell_list: ERROR {name} is an expected removal but is {reason}", file=sys.stderr)
    if unexpected or missing:
        print("cell_list: FAIL", file=sys.stderr)
        return 1

    # write lists and filtered Liberty
    os.makedirs(options.out, exist_ok=True)
    with open(os.path.join(options.out, "approved.txt"), "w", encoding="utf-8") as handle:
        handle.write("".join(f"{name}\n" for name in approved))
    with open(os.path.join(options.out, "dont_use.txt"), "w", encoding="utf-8") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(removed)))
    for corner in corners:
        text, library = texts[corner]
        output = filtered_text(text, library, removed)
        path = os.path.join(options.out, f"sg13g2_stdcell_approved_{corner}.lib")
        with open(path, "w", encoding="utf-8") as handle:
            handle.write(output)
        _, check = parse_liberty(path)
        left = sorted(cell.name() for cell in check.children("cell"))
        if left != approved:
            print(f"cell_list: ERROR {path} does not hold exactly the approved cells", file=sys.stderr)
            print("cell_list: FAIL", file=sys.stderr)
            return 1
        print(f"cell_list: wrote {path}")
    print("cell_list: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
