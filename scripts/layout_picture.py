"""Draw a placed DEF as a plain floorplan picture (PNG) with KLayout."""

import argparse

import klayout.db as db
import klayout.lay as lay

KINDS = [
    # name, layer, fill colour, frame colour, dither pattern
    ("logic", 1, 0xB0B0B0, 0x909090, 0),
    ("tap", 2, 0x606060, 0x606060, 0),
    ("flop", 3, 0x3A6FD8, 0x3A6FD8, 0),
    ("gate", 4, 0xE03030, 0xE03030, 0),
    ("sram", 5, 0xF2B441, 0x8A5A00, 0),
    ("strap", 6, 0x2E9E4F, 0x2E9E4F, 0),
    ("pin", 7, 0xD00000, 0xD00000, 0),
    ("core", 8, 0xFFFFFF, 0x000000, 1),
]


def kind_of(cell_name):
    if cell_name.startswith("fakeram"):
        return "sram"
    if cell_name.startswith(("SDF", "DFF")):
        return "flop"
    if cell_name.startswith("ICG"):
        return "gate"
    if cell_name.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "tap"
    return "logic"


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Cells are drawn as boxes by kind (logic, scan flops, clock gates, taps, SRAMs), "
               "with the M5 supply straps and the pins on top.")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("out_path", metavar="OUT.png")
    parser.add_argument("width", metavar="WIDTH_PX", type=int)
    parser.add_argument("lefs", metavar="LEF", nargs="+", help="technology LEF first")
    arguments = parser.parse_args()
    def_path, out_path, width = arguments.def_path, arguments.out_path, arguments.width

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = arguments.lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    options.lefdef_config = config
    source = db.Layout()
    source.read(def_path, options)
    top = source.top_cell()

    picture = db.Layout()
    picture.dbu = source.dbu
    canvas = picture.create_cell("PICTURE")
    layers = {name: picture.layer(number, 0) for name, number, *_ in KINDS}

    # INSTANCES
    for inst in top.each_inst():
        canvas.shapes(layers[kind_of(inst.cell.name)]).insert(inst.bbox())

    # STRAPS AND PINS
    # Supply pins are the long M5 straps, signal pins are short stubs.
    strap_length = int(5.0 / source.dbu)
    for layer_index in source.layer_indexes():
        name = source.get_info(layer_index).name or ""
        if not name.startswith("M5"):
            continue
        for shape in top.shapes(layer_index).each():
            if not (shape.is_box() or shape.is_path() or shape.is_polygon()):
                continue
            box = shape.bbox()
            long_shape = max(box.width(), box.height()) > strap_length
            target = layers["strap"] if long_shape else layers["pin"]
            canvas.shapes(target).insert(shape.polygon)

    canvas.shapes(layers["core"]).insert(top.bbox())

    # RENDER
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    for name, number, fill, frame, dither in KINDS:
        node = lay.LayerProperties()
        node.source = f"{number}/0@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    box = canvas.dbbox()
    height = max(1, int(width * box.height() / box.width()))
    view.save_image(out_path, width, height)


if __name__ == "__main__":
    main()
