#!/usr/bin/env python3
"""GDS read-back for the hand-off views."""

import argparse
import collections
import hashlib
import json
import sys

import klayout.db as db


def read_map(path):
    """Pin, label and outline layers of each metal from the flow's layer map."""
    pins, labels, outline = {}, {}, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) < 4 or words[0].startswith("#"):
                continue
            number = (int(words[2]), int(words[3]))
            if words[0] == "NAME" and words[1].endswith("/PIN"):
                labels[words[1][:-4]] = number
            elif words[1] == "PIN,LEFPIN":
                pins[words[0]] = number
            elif words[0] == "DIEAREA":
                outline = number
    return pins, labels, outline


def shape_text(shape):
    """A shape as text. A label keeps its string and placement but not its
    justification, in which the kit's two memory layouts differ for the
    library cells that they share."""
    if shape.is_text():
        return f"text {shape.text_string} {shape.text_trans}"
    return str(shape)


def shape_digests(cell):
    """Per layer, the number of distinct shapes and a digest of them."""
    layout = cell.layout()
    digests = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.size() == 0:
            continue
        texts = sorted({shape_text(shape) for shape in shapes.each()})
        info = layout.get_info(index)
        digest = hashlib.sha1("\n".join(texts).encode()).hexdigest()[:12]
        digests[f"{info.layer}/{info.datatype}"] = f"{len(texts)} {digest}"
    return digests


def child_counts(cell):
    counts = collections.Counter()
    for instance in cell.each_inst():
        counts[instance.cell.name] += instance.size()
    return dict(counts)


def signature(cell):
    """The cell and every cell below it: distinct shapes per layer, children
    and size. Merging can leave a shape twice in a cell, which changes no
    geometry, so repeats count once."""
    layout = cell.layout()
    result = {}
    for index in [cell.cell_index()] + list(cell.called_cells()):
        below = layout.cell(index)
        result[below.name] = {"shapes": shape_digests(below), "children": child_counts(below),
                              "bbox": str(below.dbbox())}
    return result


def first_difference(found, reference):
    for name in sorted(reference):
        if name not in found:
            return f"cell {name} is missing"
        for key in ("shapes", "children", "bbox"):
            if found[name][key] != reference[name][key]:
                return f"cell {name} differs in its {key}: {found[name][key]} against {reference[name][key]}"
    extra = sorted(set(found) - set(reference))
    if extra:
        return f"cells {', '.join(extra[:5])} are not in the reference"
    return None


def placements(layout, top, name, memo):
    """How many times the cell named name stands below top, arrays expanded."""
    if top.name == name:
        return 1
    if top.cell_index() not in memo:
        memo[top.cell_index()] = sum(instance.size() * placements(layout, instance.cell, name, memo)
                                     for instance in top.each_inst())
    return memo[top.cell_index()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--map", required=True, help="the flow's LEF/DEF to GDS layer map")
    parser.add_argument("--expect", action="append", default=[], metavar="CELL=COUNT[@GDS]",
                        help="a cell placed COUNT times, with the same content as in GDS")
    options = parser.parse_args()

    pin_layers, label_layers, outline_layer = read_map(options.map)
    print(f"views gds: reading {options.gds}", file=sys.stderr, flush=True)
    layout = db.Layout()
    layout.read(options.gds)
    result = {"top_cells": [cell.name for cell in layout.top_cells()], "labels": [], "cells": {}}
    if len(layout.top_cells()) != 1:
        json.dump(result, sys.stdout)
        return 0
    top = layout.top_cells()[0]
    result["bbox"] = [top.dbbox().left, top.dbbox().bottom, top.dbbox().right, top.dbbox().top]

    # outline and labels of the top cell
    outline_index = layout.find_layer(*outline_layer)
    result["outline"] = []
    if outline_index is not None:
        for shape in top.shapes(outline_index).each():
            box = shape.dbbox()
            result["outline"].append([box.left, box.bottom, box.right, box.top])
    for metal, number in label_layers.items():
        label_index = layout.find_layer(*number)
        if label_index is None:
            continue
        pin_index = layout.find_layer(*pin_layers[metal]) if metal in pin_layers else None
        pin_region = db.Region(top.shapes(pin_index)) if pin_index is not None else db.Region()
        for shape in top.shapes(label_index).each():
            if not shape.is_text():
                continue
            point = shape.text_dpos
            probe = db.Region(db.Box(shape.text_pos.x - 1, shape.text_pos.y - 1,
                                     shape.text_pos.x + 1, shape.text_pos.y + 1))
            result["labels"].append({"text": shape.text_string, "layer": metal, "x": point.x, "y": point.y,
                                     "on_pin": not (probe & pin_region).is_empty()})

    # empty cells, other than the kit's empty bit-cell frames
    result["empty_cells"] = sorted(cell.name for cell in layout.each_cell()
                                   if cell.is_empty() and "BITKIT" not in cell.name)

    # placed cells against their own GDS
    memo = {}
    for item in options.expect:
        name, _, rest = item.partition("=")
        count, _, reference_path = rest.partition("@")
        entry = {"wanted": int(count)}
        cell = layout.cell(name)
        if cell is None:
            entry["placements"] = 0
        else:
            memo.clear()
            entry["placements"] = placements(layout, top, name, memo)
            entry["empty"] = cell.is_empty()
            if reference_path:
                print(f"views gds: comparing {name} with {reference_path}", file=sys.stderr, flush=True)
                reference = db.Layout()
                reference.read(reference_path)
                reference_cell = reference.cell(name)
                if reference_cell is None:
                    entry["difference"] = f"{reference_path} holds no cell {name}"
                else:
                    entry["difference"] = first_difference(signature(cell), signature(reference_cell))
        result["cells"][name] = entry
    json.dump(result, sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
