#!/usr/bin/env python3
# Fill a final GDS

import argparse
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

import klayout.db as kdb

# GDS layer numbers of the filled layers, and the kit's fill and no-fill datatypes
LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
DRAWN, PIN, FILL, NO_FILL = 0, 2, 22, 23
OUTLINE = (189, 4)
EDGE_SEAL = (39, 0)
CONT, NWELL, NBURIED, PWELL_BLOCK, TRANS = (6, 0), (31, 0), (32, 0), (46, 21), (26, 0)

# The kit's fill script runs in three independent steps, each switched on
# alone by turning the other two off.
STEPS = {
    "front_end": (["Activ", "GatPoly"], ["no_metal", "no_topmetal"]),
    "metal": (["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"], ["no_activ", "no_topmetal"]),
    "top_metal": (["TopMetal1", "TopMetal2"], ["no_activ", "no_metal"]),
}

# Macros are cut down to a ring of this width in the copy that the kit's
# script reads. Its rules reach 4.9 um at most.
RING = 10.0

# Tiles in um, largest first, within the kit's least and greatest fill
# widths (AFil, MnFil, TM2Fil rules). Metal4 and Metal5 carry few wires, so
# their tiles stand further apart than the rules need, to stay under the
# 60% global limit.
SIZES = [(5.0, 5.0), (5.0, 2.0), (2.0, 5.0), (5.0, 1.0), (1.0, 5.0), (2.0, 2.0), (2.0, 1.0), (1.0, 2.0),
         (1.0, 1.0)]
TILES = {name: SIZES for name in ["Activ"] + METALS[:5]}
TILES.update({name: [(10.0, 5.0), (5.0, 10.0), (5.0, 5.0)] for name in METALS[5:]})
SPACE = {"Activ": 0.42, "Metal1": 0.42, "Metal2": 0.42, "Metal3": 0.42, "Metal4": 1.0, "Metal5": 1.5,
         "TopMetal1": 3.0, "TopMetal2": 3.0}
RULE_SPACE = {name: 0.42 for name in ["Activ"] + METALS[:5]} | {"TopMetal1": 3.0, "TopMetal2": 3.0}
TO_DRAWN = {name: 0.42 for name in METALS[:5]} | {"TopMetal1": 3.0, "TopMetal2": 3.0}


def log(message):
    sys.stdout.write(f"fill: {message}\n")
    sys.stdout.flush()


def fail(message):
    print(f"fill: ERROR {message}", flush=True)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("out")
parser.add_argument("--top", required=True)
parser.add_argument("--work", required=True, help="folder for the run-time copies")
parser.add_argument("--inset", type=float, default=0.0, help="um between the outline and any fill")
parser.add_argument("--metal-inset", type=float, help="um between the outline and metal fill")
parser.add_argument("--skip", action="append", default=[], choices=sorted(LAYERS), help="layer left unfilled")
parser.add_argument("--tiles", action="append", default=[], choices=sorted(TILES),
                    help="layer filled with tiles in place of the kit's script")
parser.add_argument("--top-up", action="append", default=[], choices=sorted(TILES),
                    help="layer filled further with tiles where the kit's script leaves room")
parser.add_argument("--wire-space", type=float, default=0.42,
                    help="um between metal tiles and the wires on Metal1 to Metal5")
parser.add_argument("--jobs", type=int, default=3)
parser.add_argument("--timeout", type=float, default=60.0, help="minutes for each step")
parser.add_argument("--klayout", default="klayout")
options = parser.parse_args()
metal_inset = options.inset if options.metal_inset is None else options.metal_inset

script = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "scripts", "filler.py")
if not os.path.isfile(script):
    fail(f"the kit's fill script {script} is missing")
os.makedirs(options.work, exist_ok=True)

# read the routed GDS
log(f"reading {options.gds}")
layout = kdb.Layout()
layout.read(options.gds)
if not layout.has_cell(options.top):
    fail(f"no cell {options.top} in {options.gds}")
top = layout.cell(options.top)
dbu = layout.dbu
for name, number in LAYERS.items():
    index = layout.find_layer(number, FILL)
    if index is not None and not kdb.Region(top.shapes(index)).is_empty():
        fail(f"{options.gds} already holds {name} fill in {options.top}")
original_cells = {cell.name for cell in layout.each_cell()}


def um(value):
    return round(value / dbu)


def region_of(cell, layer, within=None):
    index = cell.layout().find_layer(*layer)
    if index is None:
        return kdb.Region()
    if within is None:
        return kdb.Region(cell.begin_shapes_rec(index))
    return kdb.Region(kdb.RecursiveShapeIterator(cell.layout(), cell, index, within, True))


# The kit's script fills only inside a seal ring. A run-time copy gets a
# frame on the seal ring layer, whose hole is the area to fill.
outline = top.bbox()
area = kdb.Region(outline.enlarged(-um(options.inset)))
metal_area = kdb.Region(outline.enlarged(-um(metal_inset)))
marked = kdb.Layout()
marked.read(options.gds)
marked_top = marked.cell(options.top)
marked_top.shapes(marked.layer(*EDGE_SEAL)).insert(kdb.Region(outline.enlarged(um(RING))) - area)
log(f"fill {options.inset:g} um inside the outline, metal fill {metal_inset:g} um")

# Mark no-fill areas. Front-end fill stays off every placed cell, and a
# macro or partition gets no fill of a metal that it draws.
outline_layer = layout.find_layer(*OUTLINE)
cells = kdb.Region()
blocked = {name: kdb.Region() for name in LAYERS}
macros = {}
for instance in top.each_inst():
    child = instance.cell
    if outline_layer is None or child.bbox_per_layer(outline_layer).empty():
        continue
    for transform in instance.cell_inst.each_cplx_trans():
        box = kdb.Region(child.bbox()).transformed(transform)
        cells += box
        if not child.name.startswith("sg13g2_"):
            macros[child.name] = macros.get(child.name, 0) + 1
            for name, number in LAYERS.items():
                index = layout.find_layer(number, DRAWN)
                if index is not None and not child.bbox_per_layer(index).empty():
                    blocked[name] += box
cells.merge()
blocked["Activ"] += cells
blocked["GatPoly"] += cells
for name in METALS:
    blocked[name] += area - metal_area
log(f"{cells.count()} cell areas kept free of front-end fill; macros {macros}")
for name, region in blocked.items():
    region.merge()
    if not region.is_empty():
        marked_top.shapes(marked.layer(LAYERS[name], NO_FILL)).insert(region)

# Keep only a ring of each macro's layout in the copy. Every layer that a
# macro draws is kept free of fill over it, so the fill comes out the same,
# and the front-end step no longer flattens the memories' bit cells.
for name in macros:
    macro = marked.cell(name)
    ring = kdb.Region(macro.bbox()) - kdb.Region(macro.bbox().enlarged(-um(RING)))
    kept = {index: kdb.Region(macro.begin_shapes_rec(index)) & ring for index in marked.layer_indexes()}
    macro.clear_insts()
    macro.clear_shapes()
    for index, region in kept.items():
        macro.shapes(index).insert(region)
for cell in list(marked.top_cells()):
    if cell.name != options.top:
        marked.prune_cell(cell.cell_index(), -1)

# Split the rings into polygons that a GDS record can hold
marked_gds = os.path.join(options.work, "marked.gds")
save = kdb.SaveLayoutOptions()
save.gds2_max_vertex_count = 4000
marked.write(marked_gds, save)


# Run one step of the kit's script on the marked copy, with its time and memory
def run_step(step):
    result = os.path.join(options.work, f"{step}.gds")
    timing = os.path.join(options.work, f"{step}.time")
    log_file = os.path.join(options.work, f"{step}.log")
    environment = dict(os.environ, PDK="ihp-sg13g2",
                       KLAYOUT_PATH=os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout"))
    command = ["/usr/bin/time", "-f", "%e s, %M KB peak", "-o", timing, options.klayout, "-n", "sg13g2", "-zz",
               "-r", script, "-rd", f"output_file={result}"]
    for switch in STEPS[step][1]:
        command += ["-rd", switch]
    command.append(marked_gds)
    log(f"{step}: started")
    with open(log_file, "w") as output:
        try:
            code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment,
                                  timeout=options.timeout * 60).returncode
        except subprocess.TimeoutExpired:
            return step, f"did not end within {options.timeout:g} minutes, see {log_file}"
    if code != 0 or not os.path.isfile(result):
        return step, f"the kit's script stopped (exit {code}), see {log_file}"
    with open(timing) as measured:
        log(f"{step}: {measured.read().strip()}")
    return step, None


# A step runs unless tiles or nothing take the place of all its layers
steps = [step for step, (names, _) in STEPS.items() if set(names) - set(options.tiles) - set(options.skip)]
with ThreadPoolExecutor(max_workers=options.jobs) as pool:
    problems = [f"{step}: {problem}" for step, problem in pool.map(run_step, steps) if problem]
if problems:
    fail("; ".join(problems))

# Collect each step's new fill as plain shapes. The kit's script places
# fill cells of its own, which the database does not know. Each result is
# kept open, since a region read from a layout still refers to it.
fill = {name: kdb.Region() for name in LAYERS}
results = []
for step in steps:
    names = [name for name in STEPS[step][0] if name not in options.tiles]
    filled = kdb.Layout()
    filled.read(os.path.join(options.work, f"{step}.gds"))
    results.append(filled)
    new_cells = [cell.cell_index() for cell in filled.each_cell() if cell.name not in original_cells]
    for name in names:
        index = filled.find_layer(LAYERS[name], FILL)
        if index is not None and new_cells:
            shapes = filled.cell(options.top).begin_shapes_rec(index)
            shapes.unselect_all_cells()
            shapes.select_cells(new_cells)
            fill[name] = kdb.Region(shapes)
        log(f"{name}: {fill[name].count()} shapes from the kit's script")


# Fill what is left with tiles from the largest down, each kept clear of
# the tiles before it
def tile(region, name):
    scratch = kdb.Layout()
    scratch.dbu = dbu
    holder = scratch.create_cell("holder")
    layer = scratch.layer(LAYERS[name], FILL)
    space = um(SPACE[name])
    for width, height in TILES[name]:
        piece = scratch.create_cell(f"tile_{width:g}x{height:g}")
        footprint = kdb.Box(0, 0, um(width), um(height))
        piece.shapes(layer).insert(footprint)
        left, unfilled = kdb.Region(), kdb.Region()
        holder.fill_region(region, piece.cell_index(), footprint, kdb.Vector(um(width) + space, 0),
                           kdb.Vector(0, um(height) + space), None, left, kdb.Vector(space, space), unfilled)
        region = left + unfilled
    results.append(scratch)
    tiles = kdb.Region(holder.begin_shapes_rec(layer))

    # Drop one tile of each pair closer than the rule. Each polygon of a
    # pass gets a lattice of its own, and two lattices can meet closer.
    close = tiles.space_check(um(RULE_SPACE[name]), False, kdb.Metrics.Euclidian)
    return tiles - tiles.interacting(close.second_edges())


# Keep the front-end top-up as far from the devices as the kit's own script.
# It can go only where no cell is, so only the shapes near there are read.
def front_end_room():
    room = area - blocked["Activ"]
    window = room.sized(um(RING))
    near = (region_of(marked_top, (1, DRAWN), window) + region_of(marked_top, (1, 20), window)).sized(um(0.42))
    near += (region_of(marked_top, CONT, window) + region_of(marked_top, (5, DRAWN), window)
             + fill["GatPoly"]).sized(um(1.1))
    for well, distance in ((NWELL, 1.0), (NBURIED, 1.0), (PWELL_BLOCK, 1.5)):
        shapes = region_of(marked_top, well, window).merged()
        near += shapes.sized(um(distance)) - shapes.sized(-um(distance))
    near += region_of(marked_top, TRANS, window).sized(um(1.0)) + fill["Activ"].sized(um(SPACE["Activ"]))
    return room - near


def metal_room(name):
    number = LAYERS[name]
    to_drawn = TO_DRAWN[name] if name.startswith("Top") else max(TO_DRAWN[name], options.wire_space)
    near = (region_of(marked_top, (number, DRAWN)) + region_of(marked_top, (number, PIN))).sized(um(to_drawn))
    near += fill[name].sized(um(SPACE[name]))
    near += region_of(marked_top, TRANS).sized(um(4.9 if name.startswith("Top") else 1.0))
    return metal_area - near - blocked[name]


for name in options.tiles + options.top_up:
    start = time.time()
    room = front_end_room() if name == "Activ" else metal_room(name)
    added = tile(room, name)
    fill[name] += added
    log(f"{name}: {added.count()} tiles, {added.area() * dbu * dbu / 1e6:.4f} mm2 ({time.time() - start:.0f} s)")

# Write the fill into the top cell of the routed GDS. A layer that was to
# be filled and got nothing points to a broken run.
total = 0
for name, shapes in fill.items():
    if name in options.skip:
        log(f"{name}: {shapes.count()} shapes left out")
        continue
    if shapes.is_empty():
        fail(f"{name}: no fill placed")
    top.shapes(layout.layer(LAYERS[name], FILL)).insert(shapes)
    total += shapes.count()
    log(f"{name}: {shapes.count()} shapes, {shapes.area() * dbu * dbu / 1e6:.4f} mm2, "
        f"{100 * shapes.area() / outline.area():.2f}% of the outline")
layout.write(options.out)
log(f"wrote {options.out} with {total} fill shapes in {options.top}")
