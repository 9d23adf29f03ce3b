#!/usr/bin/env python3
"""Views check self-test inputs: the small block's abstract and timing view."""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

VIEW_SCRIPT = """\
read_liberty {liberty}
read_verilog {here}/tiny.v
link_design tiny
read_spef {here}/tiny.spef
set ::timing_view 1
read_sdc {here}/tiny.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tiny_slow -cell_name tiny {out}/tiny_slow.lib
"""


def abstract(options):
    with open(os.path.join(HERE, "tiny.lef")) as handle:
        text = handle.read()

    # leave a pin out, or close the pin strip
    if options.drop:
        text, count = re.subn(rf"  PIN {re.escape(options.drop)}\n.*?  END {re.escape(options.drop)}\n", "", text,
                              flags=re.S)
        if count != 1:
            sys.exit(f"make_case: no pin {options.drop} in tiny.lef")
    if options.cover_pins:
        text = text.replace("LAYER Metal4 ;\n     RECT  0 0 20 19 ;", "LAYER Metal4 ;\n     RECT  0 0 20 20 ;")
    with open(os.path.join(options.out, "tiny.lef"), "w") as handle:
        handle.write(text)
    print(f"make_case: wrote {options.out}/tiny.lef")


def timing(options):
    shutil.copy(os.path.join(HERE, "tiny.v"), os.path.join(options.out, "tiny.v"))
    shutil.copy(os.path.join(HERE, "tiny.spef"), os.path.join(options.out, "tiny_slow.spef"))

    # write the view with the platform's cells at the cell list's slow corner
    filtered = glob.glob(os.path.join(os.environ["CELLS_DIR"], "sg13g2_stdcell_approved_slow_*.lib"))
    if len(filtered) != 1:
        sys.exit("make_case: no approved slow Liberty in CELLS_DIR")
    liberty = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib",
                           os.path.basename(filtered[0]).replace("_approved_", "_"))
    script = os.path.join(options.out, "write_view.tcl")
    with open(script, "w") as handle:
        handle.write(VIEW_SCRIPT.format(liberty=liberty, here=HERE, out=options.out))
    result = subprocess.run([options.sta, "-no_init", "-no_splash", "-exit", script], capture_output=True, text=True,
                            timeout=300)
    view = os.path.join(options.out, "tiny_slow.lib")
    if result.returncode != 0 or not os.path.exists(view):
        sys.exit(f"make_case: sta could not write the view: {result.stdout[-500:]}{result.stderr[-500:]}")

    # Move one setup arc later, as a view from the wrong corner or
    # parasitics would have it.
    if options.shift:
        with open(view) as handle:
            text = handle.read()
        pattern = (rf'(pin\("{re.escape(options.shift)}"\).*?timing_type : setup_rising;\s*'
                   rf'rise_constraint\(scalar\) \{{\s*values\(")([-\d.]+)')
        match = re.search(pattern, text, re.S)
        if not match:
            sys.exit(f"make_case: no setup arc on {options.shift}")
        value = float(match.group(2)) + options.by
        text = text[:match.start(2)] + f"{value:.5f}" + text[match.end(2):]
        with open(view, "w") as handle:
            handle.write(text)
        print(f"make_case: moved the rise setup arc of {options.shift} from {match.group(2)} to {value:.5f} ns")
    print(f"make_case: wrote {view}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=("abstract", "timing"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--drop", default="", help="leave this pin out of the abstract")
    parser.add_argument("--cover-pins", action="store_true", help="let the pin-layer obstruction cover the pins")
    parser.add_argument("--shift", default="", help="move this input's setup arc")
    parser.add_argument("--by", type=float, default=0.3, help="ns")
    parser.add_argument("--sta", default="sta")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    if options.kind == "abstract":
        abstract(options)
    else:
        timing(options)
    return 0


if __name__ == "__main__":
    sys.exit(main())
