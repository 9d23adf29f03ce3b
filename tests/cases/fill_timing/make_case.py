#!/usr/bin/env python3
"""Fill timing self-test inputs."""

import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

# Route the block on Metal2 and Metal3 only, so that fill on Metal4 and
# Metal5 lies over its wires without touching them.
DATABASE_SCRIPT = """\
read_lef {platform}/lef/sg13g2_tech.lef
read_lef {platform}/lef/sg13g2_stdcell.lef
read_verilog {here}/tiny.v
link_design tiny
add_global_connection -net VDD -pin_pattern {{^VDD$}} -power
add_global_connection -net VSS -pin_pattern {{^VSS$}} -ground
global_connect
initialize_floorplan -die_area {{0 0 60 60}} -core_area {{10 10 50 50}} -site CoreSite
source {platform}/make_tracks.tcl
place_pins -hor_layers Metal3 -ver_layers Metal2
set x 12
foreach instance [get_cells *] {{
  place_inst -name [get_full_name $instance] -location [list $x 20]
  set x [expr {{$x + 4}}]
}}
detailed_placement
set_routing_layers -signal Metal2-Metal3
global_route
detailed_route -droute_end_iter 5
write_db {out}/6_final.odb
write_verilog {out}/9_final.v
"""


def database(options):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    script = os.path.join(options.out, "write_database.tcl")
    with open(script, "w") as handle:
        handle.write(DATABASE_SCRIPT.format(platform=platform, here=HERE, out=options.out))
    result = subprocess.run([options.openroad, "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                            capture_output=True, text=True, timeout=600)
    with open(os.path.join(options.out, "write_database.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(os.path.join(options.out, "6_final.odb")):
        print(result.stdout[-2000:], result.stderr[-2000:])
        sys.exit("make_case: the small block's database was not written")
    print(f"make_case: wrote {options.out}/6_final.odb and 9_final.v")


def gds(options):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(options.top)
    outline = layout.layer(189, 4)
    top.shapes(outline).insert(kdb.Box(0, 0, 60000, 60000))

    # 2 um squares on a 3 um grid over the core
    count = 0
    if options.fill != "none":
        for number in (50, 67):
            layer = layout.layer(number, 22)
            for x in range(10000, 48000, 3000):
                for y in range(10000, 48000, 3000):
                    top.shapes(layer).insert(kdb.Box(x, y, x + 2000, y + 2000))
                    count += 1
    if options.fill == "step":
        layer = layout.layer(50, 22)
        top.shapes(layer).insert(kdb.Polygon([kdb.Point(52000, 52000), kdb.Point(56000, 52000), kdb.Point(56000, 54000),
                                              kdb.Point(54000, 54000), kdb.Point(54000, 56000), kdb.Point(52000, 56000)]))
        count += 1
    path = os.path.join(options.out, "6_final.gds")
    layout.write(path)
    print(f"make_case: wrote {path} with {count} fill shapes")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["database", "gds"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--top", default="tiny", help="name of the GDS top cell")
    parser.add_argument("--fill", choices=["squares", "none", "step"], default="squares",
                        help="step adds one fill shape that is not a rectangle")
    options = parser.parse_args()
    options.out = os.path.abspath(options.out)
    os.makedirs(options.out, exist_ok=True)
    if options.step == "database":
        database(options)
    else:
        gds(options)


if __name__ == "__main__":
    main()
