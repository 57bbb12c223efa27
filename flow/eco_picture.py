#!/usr/bin/env python3
# ============================================================================
# eco_picture.py  Picture of the wiring that a metal change drew
# ============================================================================

import argparse
import os

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--box", nargs=4, type=float, required=True, help="x0 y0 x1 y1 in um")
    parser.add_argument("--layers", nargs="+", required=True, help="layer/datatype pairs to compare")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()

    layouts = []
    for path in (arguments.before, arguments.after):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    box = db.Box(*[round(value / layouts[0].dbu) for value in arguments.box])

    picture = db.Layout()
    picture.dbu = layouts[0].dbu
    top = picture.create_cell("change")
    for pair in arguments.layers:
        layer, datatype = (int(value) for value in pair.split("/"))
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            region = db.Region(layout.cell(arguments.top).begin_shapes_rec_touching(index, box)) if index is not None else db.Region()
            regions.append(region & db.Region(box))
        old = picture.layer(layer, datatype)
        new = picture.layer(layer, 100 + datatype)
        top.shapes(old).insert(regions[0] & regions[1])
        top.shapes(new).insert(regions[1] - regions[0])

    shapes = arguments.out + ".gds"
    picture.write(shapes)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.load_layout(shapes, False)
    view.max_hier()
    for info in picture.layer_infos():
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@1"
        changed = info.datatype >= 100
        props.fill_color = 0xd00000 if changed else 0xc8c8c8
        props.frame_color = props.fill_color
        props.dither_pattern = 0
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.zoom_box(db.DBox(*arguments.box))
    height = round(arguments.width * (arguments.box[3] - arguments.box[1]) / (arguments.box[2] - arguments.box[0]))
    view.save_image(arguments.out, arguments.width, height)
    os.remove(shapes)
    print(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
