#!/usr/bin/env python3

import argparse
import re
from pathlib import Path

import klayout.db as kdb
import klayout.lay as klay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="a DEF, drawn with its LEFs, or a GDS")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", default=[], help="technology LEF first")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--layers", default="", help="layers to show by name (DEF: M1,M4) or number (GDS: 40/,50/); default all")
    parser.add_argument("--mark", help="instances of a DEF whose names match this expression are drawn in red")
    args = parser.parse_args()

    options = kdb.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = [str(Path(p).resolve()) for p in args.lef]
    lefdef.read_lef_with_def = False
    lefdef.produce_cell_outlines = True
    lefdef.cell_outline_layer = "OUTLINE"
    lefdef.macro_resolution_mode = 1
    lefdef.produce_labels = False
    lefdef.produce_lef_labels = False
    lefdef.produce_placement_blockages = True
    lefdef.placement_blockage_layer = "PLACEMENT_BLK"
    lefdef.instance_property_name = "name"
    options.lefdef_config = lefdef

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    layout = str(Path(args.layout).resolve())
    if layout.endswith(".gds"):
        view.load_layout(layout, True)
    elif not args.lef:
        parser.error("a DEF needs --lef")
    else:
        view.load_layout(layout, options, True)
    view.max_hier()

    wanted = {name for name in args.layers.split(",") if name}
    for layer in view.each_layer():
        name = layer.source.split("@")[0].strip()
        if wanted and not any(name.startswith(w) for w in wanted) and "OUTLINE" not in name:
            layer.visible = False

    # Marked instances get a box each on a layer of their own, drawn last.
    if args.mark:
        layout_db = view.cellview(0).layout()
        top = layout_db.top_cell()
        marker = layout_db.layer(kdb.LayerInfo(999, 0, "MARK"))
        pattern = re.compile(args.mark)
        marked = 0
        for instance in top.each_inst():
            name = instance.property("name")
            if name is not None and pattern.match(str(name)):
                top.shapes(marker).insert(instance.bbox().enlarged(400))
                marked += 1
        if marked == 0:
            parser.error(f"no instance matches {args.mark}")
        view.add_missing_layers()
        for layer in view.each_layer():
            if layer.source.startswith("MARK") or "999/0" in layer.source:
                layer.fill_color = 0xE00000
                layer.frame_color = 0xE00000
                layer.dither_pattern = 0
                layer.visible = True
        print(f"marked {marked} instances")

    box = view.cellview(0).layout().top_cell().dbbox()
    height = int(args.width * box.height() / box.width())
    view.resize(args.width, height)
    view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
    view.save_image(args.png, args.width, height)
    print(f"wrote {args.png} ({args.width} x {height})")


if __name__ == "__main__":
    main()
