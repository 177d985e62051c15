"""Stream the routed DEF to GDS with the kit's cell layouts; cells without a layout stay empty."""

import argparse
import os
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--tech", required=True, help="KLayout technology file, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--empty", default="fakeram_.*", help="cells that may have no layout")
    args = parser.parse_args()

    # The technology's LEF paths are relative, and KLayout takes them from the
    # DEF's folder, so they are replaced by the absolute ones given here.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False

    routed = db.Layout()
    routed.read(args.def_file, options)
    top = routed.top_cell()

    merged = db.Layout()
    merged.dbu = routed.dbu
    for path in args.cells:
        merged.read(path)
    macros = lef_macros(args.lef)

    out_top = merged.create_cell(top.name)
    for layer in routed.layer_indexes():
        shapes = top.shapes(layer)
        if not shapes.is_empty():
            out_top.shapes(merged.layer(routed.get_info(layer))).insert(shapes)

    # Library cells come from the cell GDS, vias from the DEF, and macros
    # without a layout stay as empty cells under their own name.
    mapped = {}
    empty = set()
    missing = set()
    for index in top.each_child_cell():
        cell = routed.cell(index)
        name = cell.name
        if merged.cell(name) is not None and name in macros:
            mapped[index] = merged.cell(name).cell_index()
        elif name in macros:
            if not re.fullmatch(args.empty, name):
                missing.add(name)
            mapped[index] = merged.create_cell(name).cell_index()
            empty.add(name)
        else:
            target = merged.create_cell(name)
            target.copy_tree(cell)
            mapped[index] = target.cell_index()
    if missing:
        sys.exit("no layout for cells: " + " ".join(sorted(missing)))

    count = 0
    for instance in top.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = mapped[instance.cell_index]
        out_top.insert(array)
        count += 1

    # only the design's own top remains at the top
    for cell in list(merged.top_cells()):
        if cell.cell_index() != out_top.cell_index():
            merged.prune_cell(cell.cell_index(), -1)

    # No dates in the library and cell headers, so the same DEF always gives the same bytes.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(args.gds_file, options)
    print("gds: %d instances, %d cells, empty: %s" % (count, merged.cells(), " ".join(sorted(empty)) or "none"))


if __name__ == "__main__":
    main()
