"""Picture of a placed layout from its DEF: cells, macros, regions and pins."""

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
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
    for layer in view.each_layer():
        name = layer.source.split()[0]
        layer.visible = name in SHOWN
        if name in SHOWN:
            layer.fill_color, layer.frame_color = SHOWN[name]
            layer.dither_pattern = 0 if name != "REGIONS" else 5
            layer.width = 1
    view.zoom_fit()
    box = view.box()
    height = round(args.width * box.height() / box.width())
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
