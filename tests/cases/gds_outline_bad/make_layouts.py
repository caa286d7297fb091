#!/usr/bin/env python3
"""Write the small layouts of the GDS outline check from the kit's cells."""
import os
import sys

import klayout.db as kdb

TOP = "bp_slice"
SITE = 216
ROW = 1080
SITES = 80
ROWS = 6
DIE = (SITE * SITES, ROW * ROWS)
TAP = "TAPCELL_ASAP7_75t_R"
MOVED_CELL = "INVx1_ASAP7_75t_R"
ROW_CELLS = {
    1: ["NAND2xp5_ASAP7_75t_R", "AO22x1_ASAP7_75t_R", "BUFx2_ASAP7_75t_R"],
    2: ["DFFHQNx1_ASAP7_75t_R", "AO22x1_ASAP7_75t_R"],
    3: ["BUFx2_ASAP7_75t_R", "NAND2xp5_ASAP7_75t_R", "DFFHQNx1_ASAP7_75t_R"],
    4: ["AO22x1_ASAP7_75t_R", "BUFx2_ASAP7_75t_R"],
}
DEF_TEXT = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN {top} ;
UNITS DISTANCE MICRONS 1000 ;
{diearea}END DESIGN
"""


def write_layout(kit_gds, path, moved):
    layout = kdb.Layout()
    layout.read(kit_gds)
    if layout.dbu != 0.00025:
        sys.exit(f"{kit_gds}: database unit {layout.dbu}, not 0.00025")
    top = layout.create_cell(TOP)
    layer = {name: layout.layer(number, datatype) for name, (number, datatype) in {
        "M1": (19, 0), "V1": (21, 0), "M2": (20, 0), "M4": (40, 0), "M4 pin": (40, 251), "M5": (50, 0)}.items()}

    def cell(name):
        found = layout.cell(name)
        if found is None:
            sys.exit(f"no cell {name} in {kit_gds}")
        return found

    # rows 1 to 4, one row free at the south and north edges, taps at both ends
    # and every other row flipped
    for row, names in ROW_CELLS.items():
        y = row * ROW
        flip = row % 2 == 0
        x = 0
        for name in [TAP] + names:
            placed = cell(name)
            trans = kdb.Trans(kdb.Trans.M0, x, y + ROW) if flip else kdb.Trans(x, y)
            top.insert(kdb.CellInstArray(placed.cell_index(), trans))
            x += placed.bbox_per_layer(layout.layer(100, 0)).width()
        tap = cell(TAP)
        x = DIE[0] - tap.bbox_per_layer(layout.layer(100, 0)).width()
        trans = kdb.Trans(kdb.Trans.M0, x, y + ROW) if flip else kdb.Trans(x, y)
        top.insert(kdb.CellInstArray(tap.cell_index(), trans))

    # the last cell of row 1 stands against the east tap. In the bad layout its
    # output pin is moved east by three sites, past the tap and the edge.
    inverter = cell(MOVED_CELL)
    width = inverter.bbox_per_layer(layout.layer(100, 0)).width()
    x = DIE[0] - cell(TAP).bbox_per_layer(layout.layer(100, 0)).width() - width
    top.insert(kdb.CellInstArray(inverter.cell_index(), kdb.Trans(x, ROW)))
    if moved:
        pins = [shape for shape in inverter.shapes(layer["M1"]).each() if shape.is_polygon() and shape.bbox().left > 300]
        if len(pins) != 1:
            sys.exit(f"{MOVED_CELL}: {len(pins)} M1 polygons east of the input, not one")
        pins[0].transform(kdb.Trans(3 * SITE, 0))

    # M1 and M2 rails on the row edges with an array of via stacks
    via = layout.create_cell("VIA12_RAIL")
    for name in ("M1", "V1", "M2"):
        via.shapes(layer[name]).insert(kdb.Box(-36, -36, 36, 36))
    for row in range(1, ROWS):
        y = row * ROW
        for name in ("M1", "M2"):
            top.shapes(layer[name]).insert(kdb.Path([kdb.Point(0, y), kdb.Point(DIE[0], y)], 72))
        top.insert(kdb.CellInstArray(via.cell_index(), kdb.Trans(1080, y), kdb.Vector(2 * 1080, 0), kdb.Vector(0, 0), 8, 1))

    # an M5 strap across the rows, and an M4 pin and its label on the south edge
    top.shapes(layer["M5"]).insert(kdb.Box(DIE[0] // 2 - 240, ROW - 36, DIE[0] // 2 + 240, (ROWS - 1) * ROW + 36))
    top.shapes(layer["M4"]).insert(kdb.Box(8000, 0, 8096, 800))
    top.shapes(layer["M4 pin"]).insert(kdb.Box(8000, 0, 8096, 800))
    top.shapes(layer["M4 pin"]).insert(kdb.Text("clk", kdb.Trans(8048, 0)))

    options = kdb.SaveLayoutOptions()
    options.format = "GDS2"
    options.select_cell(top.cell_index())
    layout.write(path, options)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_layouts.py KIT_GDS FOLDER")
    kit_gds, folder = sys.argv[1:]
    os.makedirs(folder, exist_ok=True)
    write_layout(kit_gds, os.path.join(folder, "good.gds"), moved=False)
    write_layout(kit_gds, os.path.join(folder, "east.gds"), moved=True)
    die = f"DIEAREA ( 0 0 ) ( {DIE[0] // 4} {DIE[1] // 4} ) ;\n"
    with open(os.path.join(folder, "layout.def"), "w") as handle:
        handle.write(DEF_TEXT.format(top=TOP, diearea=die))
    with open(os.path.join(folder, "no_diearea.def"), "w") as handle:
        handle.write(DEF_TEXT.format(top=TOP, diearea=""))


if __name__ == "__main__":
    main()
