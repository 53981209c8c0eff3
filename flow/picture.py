import argparse
import os

import klayout.db as db
import klayout.lay as lay

# what each layer shows: the outlines of die and cells, the macros and slices by the M4 that they
# block, and the ports; wires and the supply grid are left out
STYLES = {
    "OUTLINE": {"frame": 0x8A99AA, "fill": 0xD5DCE4, "pattern": 1},
    "M4.OBS": {"frame": 0x1F3A5F, "fill": 0x7F9CC8, "pattern": 0, "width": 3},
    "M5.PIN": {"frame": 0xC0392B, "fill": 0xC0392B, "pattern": 0},
    "M4.PIN": {"frame": 0xC0392B, "fill": 0xC0392B, "pattern": 0},
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()

    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.macro_resolution_mode = 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(arguments.layout, options, True)
    view.max_hier()

    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        style = STYLES.get(properties.source.split(" ")[0])
        properties.visible = style is not None
        if style:
            properties.frame_color = style["frame"]
            properties.fill_color = style["fill"]
            properties.dither_pattern = style["pattern"]
            properties.width = style.get("width", 1)
        view.set_layer_properties(layer, properties)
        layer.next()

    view.zoom_fit()
    box = view.cellview(0).layout().top_cell().dbbox()
    height = round(arguments.width * box.height() / box.width())
    view.save_image(arguments.output, arguments.width, height)


if __name__ == "__main__":
    main()
