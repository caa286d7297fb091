#!/usr/bin/env python3
"""Fail on any shape of a layout's GDS that lies past the DIEAREA of its DEF."""
import argparse
import math
import re
import sys
import xml.etree.ElementTree as ElementTree
from fractions import Fraction

import klayout.db as kdb

EDGES = ("south", "north", "west", "east")
EXAMPLES = 3


class CheckError(Exception):
    pass


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def microns(value, dbu):
    text = f"{value * dbu:.4f}"
    return text[:-1] if text.endswith("0") else text


def read_die(path):
    """DIEAREA of a DEF as (left, bottom, right, top) in um, and the design name."""
    units = design = None
    statement = ""
    try:
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                if statement or text.startswith("DIEAREA"):
                    statement += " " + text
                    if ";" in text:
                        break
                elif text.startswith("DESIGN "):
                    design = text.split()[1]
                elif text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif re.match(r"(COMPONENTS|NETS|SPECIALNETS|END DESIGN)\b", text):
                    break
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read {path} ({error})")
    if not statement:
        raise CheckError(f"no DIEAREA in {path}")
    if units is None:
        raise CheckError(f"no UNITS DISTANCE MICRONS in {path}")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    rectangle = (len(points) == 2 or (len(points) == 4 and len(xs) == 2 and len(ys) == 2))
    if not rectangle or len(xs) != 2 or len(ys) != 2:
        raise CheckError(f"DIEAREA of {path} is not a rectangle: {statement.strip()}")
    return [Fraction(value, units) for value in (xs[0], ys[0], xs[1], ys[1])], design


def layer_names(path):
    """Layer names of a KLayout layer properties file, by (layer, datatype)."""
    names = {}
    if path is None:
        return names
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read {path} ({error})")
    for properties in root.iter("properties"):
        source = re.match(r"(\d+)/(\d+)", properties.findtext("source", ""))
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", properties.findtext("name", "")).strip()
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = name
    return names


def past_edges(box, die):
    """How far a box reaches past each edge of the die, in database units."""
    reach = {
        "south": die.bottom - box.bottom,
        "north": box.top - die.top,
        "west": die.left - box.left,
        "east": box.right - die.right,
    }
    return {edge: value for edge, value in reach.items() if value > 0}


def check(gds_path, def_path, top_name, names):
    die_um, design = read_die(def_path)
    top_name = top_name or design

    # the reader takes any format that it knows, a DEF too, so the GDS header is
    # checked first
    layout = kdb.Layout()
    try:
        with open(gds_path, "rb") as handle:
            if handle.read(4) != b"\x00\x06\x00\x02":
                raise CheckError(f"{gds_path} is not a GDS file")
        layout.read(gds_path)
    except (RuntimeError, OSError) as error:
        raise CheckError(f"cannot read {gds_path} ({error})")
    top = layout.cell(top_name) if top_name else None
    if top is None:
        raise CheckError(f"no cell {top_name} in {gds_path}")
    if top.bbox().empty():
        raise CheckError(f"cell {top_name} of {gds_path} holds no shape")

    # a shape at a fraction of a database unit past the edge is past it, so the
    # lower edges round up and the upper edges round down
    dbu = Fraction(str(layout.dbu))
    left, bottom, right, top_edge = (value / dbu for value in die_um)
    die = kdb.Box(math.ceil(left), math.ceil(bottom), math.floor(right), math.floor(top_edge))
    outline = " ".join(microns(value, layout.dbu) for value in (die.left, die.bottom, die.right, die.top))

    def layer_label(index):
        info = layout.get_info(index)
        number = f"{info.layer}/{info.datatype}"
        name = names.get((info.layer, info.datatype))
        return f"{name} ({number})" if name else number

    # The iterator descends into every instance, arrays and via cells included,
    # whose box reaches the ring around the outline, and returns each shape there
    # with the transformation of its placement. The ring starts one database unit
    # past each edge, so that a shape that only meets an edge is not taken.
    outer = (top.bbox() + die).enlarged(1, 1)
    ring = kdb.Region(outer) - kdb.Region(die.enlarged(1, 1))

    found = {edge: {} for edge in EDGES}
    shapes_past = 0
    layers_past = set()
    layers_walked = 0
    for index in layout.layer_indexes():
        extent = top.bbox_per_layer(index)
        if extent.empty():
            continue
        layers_walked += 1
        walked = {}
        iterator = kdb.RecursiveShapeIterator(layout, top, index, ring, False)
        while not iterator.at_end():
            shape = iterator.shape()
            box = shape.bbox().transformed(iterator.trans())
            reach = past_edges(box, die)
            if reach:
                shapes_past += 1
                layers_past.add(index)
                kind = "label" if shape.is_text() else "shape"
                cell = layout.cell(iterator.cell_index()).name
                for edge, value in reach.items():
                    walked[edge] = max(walked.get(edge, 0), value)
                    entry = found[edge].setdefault(index, {"count": 0, "reach": 0})
                    entry["count"] += 1
                    if value > entry["reach"]:
                        entry["reach"] = value
                        entry["example"] = (value, kind, box, cell)
            iterator.next()

        # the layer's own extent must reach exactly as far as the walk found
        if walked != past_edges(extent, die):
            raise CheckError(f"the walk of {layer_label(index)} found {walked or 'nothing'} past the edges, "
                             f"but the layer's extent {extent} gives {past_edges(extent, die) or 'nothing'}")

    if not shapes_past:
        extent = top.bbox()
        margins = ", ".join(f"{edge} {microns(value, layout.dbu)}" for edge, value in (
            ("south", extent.bottom - die.bottom), ("north", die.top - extent.top),
            ("west", extent.left - die.left), ("east", die.right - extent.right)))
        return True, (f"no shape of {plural(layers_walked, 'layer')} in {top_name} lies past the outline "
                      f"{outline} um (margins {margins} um)")

    summary = []
    for edge in EDGES:
        if not found[edge]:
            continue
        layers = sorted(found[edge].items(), key=lambda item: (-item[1]["reach"], layer_label(item[0])))
        count = sum(entry["count"] for _, entry in layers)
        reach = layers[0][1]["reach"]
        print(f"{edge} edge: {plural(count, 'shape')} on {plural(len(layers), 'layer')}, "
              f"up to {microns(reach, layout.dbu)} um past")
        for index, entry in layers:
            print(f"    {layer_label(index)}: {plural(entry['count'], 'shape')}, "
                  f"up to {microns(entry['reach'], layout.dbu)} um")
        for index, entry in layers[:EXAMPLES]:
            value, kind, box, cell = entry["example"]
            corners = (box.left, box.bottom) if kind == "label" else (box.left, box.bottom, box.right, box.top)
            print(f"    e.g. {kind} on {layer_label(index)} at {' '.join(microns(corner, layout.dbu) for corner in corners)} "
                  f"in {cell}, {microns(value, layout.dbu)} um past")
        summary.append(f"{microns(reach, layout.dbu)} um past the {edge} edge on {layer_label(layers[0][0])}")
    return False, (f"{plural(shapes_past, 'shape')} on {plural(len(layers_past), 'layer')} past the outline "
                   f"{outline} um: {', '.join(summary)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("--top", help="top cell, by default the DEF's design")
    parser.add_argument("--layers", help="KLayout layer properties file that names the layers")
    arguments = parser.parse_args()

    try:
        passed, detail = check(arguments.gds, arguments.def_file, arguments.top, layer_names(arguments.layers))
    except CheckError as error:
        passed, detail = False, str(error)
    print(f"gds outline: {'PASS' if passed else 'FAIL'}, {detail}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
