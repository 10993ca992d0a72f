"""Streams a level's final DEF to GDS with the cells' own layouts, the partition's included."""

import argparse
import os

import klayout.db as db

# manufacturing grid in database units of 1 nm
GRID = 5


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--map", required=True, help="LEF and DEF layer map")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[], help="cell layouts, read in this order")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.map_file = os.path.abspath(args.map)
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # The DEF reader draws each cell from its LEF. Those views are emptied and the cells' layouts read over
    # them, each later file replacing a cell of the same name, so that a partition's copies of the standard
    # cells stand once.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    replace = db.LoadLayoutOptions()
    replace.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in args.gds:
        layout.read(gds, replace)

    placed = {layout.cell(index).name for index in top.each_child_cell()}
    empty = [name for name in placed if layout.cell(name).is_empty()]
    if empty:
        raise SystemExit(f"cells without a layout: {' '.join(sorted(empty)[:10])}")
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    # The kit's SRAM cell RM_IHPSG13_1P_BLDRV holds a Metal1 pin box 1 nm off the 5 nm grid, which a flat DRC
    # flags in every copy. Pin boxes (datatype 2) are put on the grid, inside their drawn metal.
    snapped = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).datatype != 2:
            continue
        for cell in layout.each_cell():
            for shape in list(cell.shapes(index).each()):
                if shape.is_text():
                    continue
                points = list(shape.polygon.each_point_hull())
                if all(point.x % GRID == 0 and point.y % GRID == 0 for point in points):
                    continue
                shape.polygon = db.Polygon([db.Point(GRID * round(point.x / GRID), GRID * round(point.y / GRID)) for point in points])
                print(f"gds: pin box of {cell.name} on layer {layout.get_info(index)} put on the grid")
                snapped += 1
    print(f"gds: {snapped} pin boxes put on the grid")

    # Without timestamps the same DEF and cell layouts give the same bytes, so that a rebuild of an unchanged
    # layout keeps the GDS that a sign-off run has judged.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.output, save)
    print(f"gds: {args.output}, top cell {top.name}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
