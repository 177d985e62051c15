"""Picture of a placed or routed layout from its DEF: cells, macros, regions, pins and, if routed, wires."""

import argparse
import os

import klayout.db as db
import klayout.lay as lay

SHOWN = {
    "OUTLINE": (0x4a7fb0, 0x1f3f5f),
    "M4.OBS": (0xc8c8c8, 0x505050),
    "REGIONS": (0xe0a030, 0xe0a030),
    "M4.PIN": (0xd04040, 0xd04040),
    "M5.PIN": (0xd04040, 0xd04040),
    "M6.PIN": (0xd04040, 0xd04040),
    "M7.PIN": (0xd04040, 0xd04040),
}

# upper signal layers and the top straps of a routed layout, faint, drawn below the outlines
WIRES = {
    "M3": (0xb8d8b0, 0xb8d8b0),
    "M4": (0xa8c8e8, 0xa8c8e8),
    "M5": (0xe8c8a0, 0xe8c8a0),
    "M6": (0xd0b0e0, 0xd0b0e0),
    "M7": (0xe0a0a0, 0xe0a0a0),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--routed", action="store_true", help="draw the wires of M3 to M7 too")
    args = parser.parse_args()

    lef_dir = os.path.join(os.environ.get("PLATFORM_DIR", os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")), "lef")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.lef_files = [os.path.join(lef_dir, name) for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x64.lef",
        "fakeram_256x128.lef")]

    view = lay.LayoutView()
    view.load_layout(args.def_file, options, True)
    view.max_hier()
    view.add_missing_layers()
    view.set_config("background-color", "#ffffff")
    shown = dict(WIRES, **SHOWN) if args.routed else SHOWN
    for layer in view.each_layer():
        name = layer.source.split()[0]
        layer.visible = name in shown
        if name in shown:
            layer.fill_color, layer.frame_color = shown[name]
            layer.dither_pattern = 0 if name != "REGIONS" else 5
            layer.width = 1
            # with fillers every row is full, so outlines are drawn hollow over the wires
            if args.routed and name == "OUTLINE":
                layer.dither_pattern = 1
    view.zoom_fit()
    box = view.box()
    height = round(args.width * box.height() / box.width())
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
