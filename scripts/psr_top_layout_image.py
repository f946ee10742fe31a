"""Small picture of a placed psr_top for the README, drawn from its DEF."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

# drawn layer: (frame colour, fill colour, dither pattern)
STYLE = {
    "cells": (0x8090a0, 0xa0b0c0, 0),
    "sram": (0x806000, 0xe0b040, 0),
    "partition": (0x305080, 0xc8d8ec, 0),
    "blockage": (0xc03030, 0xe08080, 5),
    "grid": (0x60a060, 0x60a060, 1),
    "pins": (0x102080, 0x102080, 0),
    "clock": (0xd02020, 0xd02020, 0),
}

# nets of the H-tree, drawn over the rest when the DEF is routed
CLOCK_NETS = ("htree_", "clk_root")


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: psr_top_layout_image.py DEF PNG LEF...")
    def_file, png_file = sys.argv[1], sys.argv[2]
    lef_files = [os.path.abspath(name) for name in sys.argv[3:]]

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_net_names = True
    config.net_property_name = "net"
    options.lefdef_config = config
    source = db.Layout()
    source.read(def_file, options)
    top = source.top_cell()

    picture = db.Layout()
    picture.dbu = source.dbu
    canvas = picture.create_cell("psr_top")
    layers = {name: picture.layer(index + 1, 0, name) for index, name in enumerate(STYLE)}

    # instances by kind
    counts = {"cells": 0, "sram": 0, "partition": 0}
    for instance in top.each_inst():
        name = instance.cell.name
        if name == "psr_channel":
            kind = "partition"
        elif name.startswith("fakeram"):
            kind = "sram"
        elif "_ASAP7_75t_" in name and not name.startswith(("TAPCELL", "FILLER", "DECAP")):
            kind = "cells"
        else:
            continue
        canvas.shapes(layers[kind]).insert(instance.bbox())
        counts[kind] += 1
    if not counts["partition"] or not counts["sram"]:
        sys.exit(f"{def_file}: partitions or SRAMs missing from the picture, LEFs not read")

    # blockages, upper grid and pins from the top cell's own shapes
    for info_index in source.layer_indexes():
        info = source.get_info(info_index)
        label = info.name or ""
        target = None
        if label == "PLACEMENT_BLK":
            target = "blockage"
        elif label in ("M8", "M9"):
            target = "grid"
        elif label.endswith(".PIN"):
            target = "pins"
        elif label in ("M6", "M7"):
            for shape in top.shapes(info_index).each():
                if str(shape.property("net") or "").startswith(CLOCK_NETS):
                    canvas.shapes(layers["clock"]).insert(shape.bbox().enlarged(300))
        if target:
            for shape in top.shapes(info_index).each():
                canvas.shapes(layers[target]).insert(shape.bbox().enlarged(400 if target == "pins" else 0))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(picture, False)
    view.add_missing_layers()
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        name = picture.get_info(node.layer_index()).name
        frame, fill, pattern = STYLE[name]
        node.frame_color = frame
        node.fill_color = fill
        node.dither_pattern = pattern
        view.set_layer_properties(iterator, node)
        iterator.next()
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_file, 640, 640)
    print(f"{png_file}: {counts['cells']} cells, {counts['sram']} SRAMs, {counts['partition']} partitions")


if __name__ == "__main__":
    main()
