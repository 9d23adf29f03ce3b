"""Trace each supply net of a database from its supply pins.

Usage: openroad -python scripts/grid_trace.py [--cells] DB REPORT NET [NET ...]

The net's special-wire shapes and vias, its supply pins, every supply pin
of each macro on it (memories, partitions) and with --cells of every cell
must form one piece, joined through shapes that overlap on one layer or
through vias. Pins of one net are not joined to each other outside the die:
a grid whose parts meet only at the package is in several pieces, as LVS
sees it. The report lists
each layer's shapes and each macro pin with how many are joined; the exit
status is 1 on any shape or macro pin left out, on a net without pins or
shapes, and 2 on a usage error. Used by the power grid and placement
stages next to OpenROAD's check_power_grid (see flow/grid_check.tcl).
"""

import os
import sys
from collections import defaultdict

import odb

BUCKET = 20000  # database units


class Shapes:
    def __init__(self):
        self.rects = []  # (layer, x0, y0, x1, y1, kind)
        self.parent = []

    def add(self, layer, x0, y0, x1, y1, kind):
        self.rects.append((layer, x0, y0, x1, y1, kind))
        self.parent.append(len(self.parent))
        return len(self.rects) - 1

    def find(self, a):
        parent = self.parent
        while parent[a] != a:
            parent[a] = parent[parent[a]]
            a = parent[a]
        return a

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def join_overlaps(self):
        buckets = defaultdict(list)
        for index, (layer, x0, y0, x1, y1, _) in enumerate(self.rects):
            for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
                for by in range(y0 // BUCKET, y1 // BUCKET + 1):
                    buckets[(layer, bx, by)].append(index)
        for ids in buckets.values():
            ids.sort(key=lambda i: self.rects[i][1])
            for a, ia in enumerate(ids):
                _, _, ay0, ax1, ay1, _ = self.rects[ia]
                for ib in ids[a + 1:]:
                    _, bx0, by0, _, by1, _ = self.rects[ib]
                    if bx0 > ax1:
                        break
                    if by0 <= ay1 and ay0 <= by1:
                        self.union(ia, ib)


def routing(layer):
    return layer is not None and layer.getType() == "ROUTING"


def trace(block, net_name, out, cells):
    net = block.findNet(net_name)
    bterm = block.findBTerm(net_name)
    if net is None or bterm is None:
        out.append(f"ERROR {net_name}: no such net or no supply pin")
        return False
    shapes = Shapes()
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getBlockVia() or sbox.getTechVia()
                origin = sbox.getViaXY()
                ox, oy = origin[0], origin[1]
                ids = [shapes.add(box.getTechLayer().getName(), ox + box.xMin(), oy + box.yMin(),
                                  ox + box.xMax(), oy + box.yMax(), "via")
                       for box in via.getBoxes() if routing(box.getTechLayer())]
                for other in ids[1:]:
                    shapes.union(ids[0], other)
            else:
                shapes.add(sbox.getTechLayer().getName(), sbox.xMin(), sbox.yMin(), sbox.xMax(),
                           sbox.yMax(), "wire")
    sources = [shapes.add(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "pin")
               for bpin in bterm.getBPins() for box in bpin.getBoxes() if routing(box.getTechLayer())]
    macro_pins = []
    cell_pins = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock() and not cells:
            continue
        transform = inst.getTransform()
        for iterm in inst.getITerms():
            if iterm.getNet() is None or iterm.getNet().getName() != net_name:
                continue
            ids = []
            for mpin in iterm.getMTerm().getMPins():
                for box in mpin.getGeometry():
                    if not routing(box.getTechLayer()):
                        continue
                    low, high = odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())
                    transform.apply(low)
                    transform.apply(high)
                    ids.append(shapes.add(box.getTechLayer().getName(), min(low.x(), high.x()),
                                          min(low.y(), high.y()), max(low.x(), high.x()),
                                          max(low.y(), high.y()), "macro"))
            # a pin's shapes are joined inside its cell or macro
            for other in ids[1:]:
                shapes.union(ids[0], other)
            entry = (f"{inst.getName()}/{iterm.getMTerm().getName()}", ids)
            (macro_pins if inst.getMaster().isBlock() else cell_pins).append(entry)
    wires = [i for i, r in enumerate(shapes.rects) if r[5] in ("wire", "via")]
    if not sources or not wires:
        out.append(f"ERROR {net_name}: {len(sources)} supply pin shapes, {len(wires)} wire and via shapes")
        return False
    shapes.join_overlaps()
    # the piece that holds most of the net's shapes is the grid; every other
    # piece is cut off from it
    sizes = {}
    for index in range(len(shapes.rects)):
        root = shapes.find(index)
        sizes[root] = sizes.get(root, 0) + 1
    main = max(sizes, key=sizes.get)
    roots = {main}
    pieces = len(sizes)
    if pieces > 1:
        out.append(f"ERROR {net_name}: in {pieces} pieces; the largest holds {sizes[main]} of {len(shapes.rects)} shapes")
    good = True
    totals, loose, example = defaultdict(int), defaultdict(int), {}
    for i in wires:
        layer = shapes.rects[i][0]
        totals[layer] += 1
        if shapes.find(i) not in roots:
            loose[layer] += 1
            example.setdefault(layer, shapes.rects[i])
    out.append(f"{net_name}: {len(sources)} supply pin shapes, {pieces} piece(s)")
    if pieces > 1:
        good = False
        loose_pins = sum(1 for i in sources if shapes.find(i) not in roots)
        out.append(f"ERROR {net_name}: {loose_pins} of {len(sources)} supply pin shapes are off the largest piece")
    for layer in sorted(totals):
        line = f"  {layer:10s} {totals[layer] - loose[layer]:6d} of {totals[layer]:6d} shapes joined"
        if loose[layer]:
            good = False
            _, x0, y0, x1, y1, _ = example[layer]
            line = (f"ERROR {net_name} {layer}: {loose[layer]} of {totals[layer]} shapes not joined, "
                    f"e.g. ({x0 / 1000:.2f}, {y0 / 1000:.2f}) - ({x1 / 1000:.2f}, {y1 / 1000:.2f})")
        out.append(line)
    if cells:
        loose_cells = [name for name, ids in cell_pins if not any(shapes.find(i) in roots for i in ids)]
        if not cell_pins or loose_cells:
            good = False
            out.append(f"ERROR {net_name}: {len(loose_cells)} of {len(cell_pins)} cell supply pins not joined, "
                       f"e.g. {loose_cells[:5]}")
        else:
            out.append(f"  cell supply pins: {len(cell_pins)} of {len(cell_pins)} joined")
    for name, ids in macro_pins:
        joined = sum(1 for i in ids if shapes.find(i) in roots)
        if not ids or joined == 0:
            good = False
            out.append(f"ERROR {net_name} macro pin {name}: {joined} of {len(ids)} shapes joined")
        else:
            out.append(f"  macro pin {name}: {joined} of {len(ids)} shapes joined")
    return good


def main(argv):
    cells = "--cells" in argv[1:]
    argv = [arg for arg in argv if arg != "--cells"]
    if len(argv) < 4:
        print(__doc__)
        return 2
    db = odb.dbDatabase.create()
    odb.read_db(db, argv[1])
    block = db.getChip().getBlock()
    out = []
    good = all([trace(block, name, out, cells) for name in argv[3:]])
    out.append("grid trace: PASS" if good else "grid trace: FAIL")
    with open(argv[2], "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(line for line in out if not line.startswith("  ")))
    return 0 if good else 1


if __name__ == "__main__":
    # openroad -python turns SystemExit into an error exit, so leave directly
    status = main(sys.argv)
    sys.stdout.flush()
    os._exit(status)
