import os
import re
import sys

import klayout.db as kdb


def main():
    def_file = os.environ["STREAM_DEF"]
    gds_file = os.environ["STREAM_GDS"]
    top_name = os.environ["STREAM_TOP"]
    tech_file = os.environ["STREAM_TECH"]
    lef_files = [os.path.abspath(path) for path in os.environ["STREAM_LEFS"].split()]
    cell_gds = os.environ["STREAM_CELLS"].split()
    may_be_empty = re.compile(os.environ.get("STREAM_EMPTY", "^$"))

    # the technology's layer map, with the LEF files given by absolute path: the
    # technology file names them relative to the DEF's folder, and a missing one
    # costs every via with no more than a warning.
    tech = kdb.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False

    layout = kdb.Layout()
    layout.read(def_file, options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"no cell {top_name} in {def_file}")

    # the cells that the DEF reader built from LEF are emptied and filled from the
    # cells' own layouts. The vias that it built stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in cell_gds:
        layout.read(path)

    merged = kdb.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(top_name)
    merged_top.copy_tree(top)

    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            if may_be_empty.match(cell.name):
                print(f"empty cell {cell.name}, allowed")
            else:
                print(f"error: cell {cell.name} has no layout")
                errors += 1
        elif cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
            print(f"error: cell {cell.name} is placed nowhere")
            errors += 1

    merged.write(gds_file)
    print(f"wrote {gds_file}: {merged.cells()} cells, {errors} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
