"""Picture of a placed or routed layout from its DEF: cell area, macros, regions, pins and, if routed, long wires."""

import argparse
import os

import klayout.db as db
import klayout.lay as lay

LEFS = (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram_256x128.lef",
)

# Drawn layers, bottom first: name, fill, frame, dither pattern (0 solid, 1 hollow, 5 hatched).
# At a few hundred pixels a std cell is under a pixel wide, so cells are merged into one
# light area with no outlines, and only the macros keep a frame.
STYLE = [
    ("die", 0xf4f4f4, 0x404040, 0),
    ("cells", 0xc4d0de, 0xc4d0de, 0),
    ("M5", 0xd8a060, 0xd8a060, 0),
    ("M7", 0x9060b0, 0x9060b0, 0),
    ("regions", 0xe0a030, 0xe0a030, 5),
    ("macros", 0xe8b4b4, 0x803030, 0),
    ("pins", 0xd04040, 0xd04040, 0),
]

# physical cells that hold no logic
SKIPPED = ("FILLER", "TAPCELL", "DECAP")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--routed", action="store_true", help="draw the long signal wires of M5 and M7 too")
    parser.add_argument("--long-wire", type=float, default=40.0, help="shortest wire drawn, in um")
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ["FLOW_HOME"], "platforms/asap7"))
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    # supply straps on a layer of their own, apart from the signal wires
    config.special_routing_suffix = ".SPECIAL"
    config.special_routing_datatype = 100
    config.lef_files = [os.path.join(platform, "lef", name) for name in LEFS]
    source = db.Layout()
    source.read(args.def_file, options)
    top = source.top_cell()

    # cell area and macros from the instances of the top cell
    cells = db.Region()
    macros = db.Region()
    for inst in top.each_inst():
        name = inst.cell.name
        if name.startswith("fakeram"):
            macros.insert(inst.bbox())
        elif not name.startswith(SKIPPED) and inst.cell.bbox().width() > 0:
            cells.insert(inst.bbox())
    cells.merge()

    picture = db.Layout()
    picture.dbu = source.dbu
    out = picture.create_cell(top.name)
    shapes = {
        "die": db.Region(top.bbox()),
        "cells": cells,
        "macros": macros,
    }

    def layer_shapes(name):
        index = source.find_layer(db.LayerInfo(name))
        return db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()

    shapes["regions"] = layer_shapes("REGIONS")
    shapes["pins"] = db.Region()
    for layer in ("M4.PIN", "M5.PIN", "M6.PIN", "M7.PIN"):
        index = source.find_layer(db.LayerInfo(layer))
        if index is not None:
            shapes["pins"] += db.Region(top.shapes(index))
    # only the long runs, such as the pass-through bits; the rest would cover the die
    if args.routed:
        long_run = round(args.long_wire / source.dbu)
        for layer in ("M5", "M7"):
            shapes[layer] = db.Region()
            for polygon in layer_shapes(layer).each():
                box = polygon.bbox()
                if max(box.width(), box.height()) >= long_run:
                    shapes[layer].insert(polygon)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    for number, (name, fill, frame, dither) in enumerate(STYLE):
        if name not in shapes:
            continue
        index = picture.layer(number, 0, name)
        out.shapes(index).insert(shapes[name])
    view.show_layout(picture, False)
    view.max_hier()
    view.clear_layers()
    for number, (name, fill, frame, dither) in enumerate(STYLE):
        if name not in shapes:
            continue
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@1"
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = dither
        props.width = 1 if name in ("die", "macros") else 0
        view.insert_layer(view.end_layers(), props)
    view.zoom_fit()
    box = view.box()
    height = round(args.width * box.height() / box.width())
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
