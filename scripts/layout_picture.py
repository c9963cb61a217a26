#!/usr/bin/env python3

import argparse
import re
from pathlib import Path

import klayout.db as kdb
import klayout.lay as klay

# DEF STYLE
SIGNAL_COLORS = {
    "M1": 0x7F7F7F,
    "M2": 0x1F5FD0,
    "M3": 0x1A9E3A,
    "M4": 0xF08C00,
    "M5": 0x8E3FC8,
    "M6": 0x00A5B5,
    "M7": 0xC8287A,
}
POWER_COLOR = 0xB4B4B4
CELL_FILL = 0xF4F1E8
CELL_FRAME = 0xC8C0A8
MACRO_FILL = 0xE6EAF2
MACRO_FRAME = 0x303030
OUTLINE_COLOR = 0x000000
MARK_FILL = 0xE00000
MARK_FRAME = 0x600000

SOLID = 0
HOLLOW = 1
VIA_PREFIX = "VIA_"

# Standard cells are a few rows of 0.27 um at most and an SRAM is tens of um
# tall, so any instance taller than this is drawn as a macro.
MACRO_MIN_HEIGHT = 5.0

# Rails on the two lowest layers follow every row and would shade the whole
# cell area, so only straps from M3 up are drawn.
POWER_LOWEST_LAYER = 3


def metal_level(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def add_layer(view, info, fill, frame, pattern=SOLID, width=1, visible=True):
    properties = klay.LayerPropertiesNode()
    properties.source_layer = info.layer
    properties.source_datatype = info.datatype
    properties.source_name = info.name
    properties.name = info.name
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    properties.visible = visible
    view.insert_layer(view.end_layers(), properties)


def draw_def(view, args, wanted):
    layout_db = view.cellview(0).layout()
    top = layout_db.top_cell()
    dbu = layout_db.dbu

    def shown(name):
        return not wanted or any(name.startswith(w) for w in wanted)

    # Cell area and macros
    cell_area = kdb.Region()
    macros = kdb.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith(VIA_PREFIX):
            continue
        box = instance.bbox()
        if box.height() * dbu >= MACRO_MIN_HEIGHT:
            macros.insert(box)
        else:
            cell_area.insert(box)

    # Gaps of a site or two between cells are closed so the area reads as one shape.
    gap = int(0.3 / dbu)
    cell_area = cell_area.merged().sized(gap).sized(-gap)

    cell_layer = kdb.LayerInfo(990, 0, "CELLS")
    macro_layer = kdb.LayerInfo(991, 0, "MACROS")
    mark_layer = kdb.LayerInfo(999, 0, "MARK")
    top.shapes(layout_db.layer(cell_layer)).insert(cell_area)
    top.shapes(layout_db.layer(macro_layer)).insert(macros)

    # Marked instances
    marked = 0
    if args.mark:
        pattern = re.compile(args.mark)
        half = args.mark_size / 2
        marks = top.shapes(layout_db.layer(mark_layer))
        for instance in top.each_inst():
            name = instance.property("name")
            if name is not None and pattern.match(str(name)):
                center = instance.dbbox().center()
                marks.insert(kdb.DBox(center.x - half, center.y - half, center.x + half, center.y + half))
                marked += 1

    # Layer list, bottom to top
    routing = {}
    power = {}
    outline = None
    for index in layout_db.layer_indexes():
        info = layout_db.get_info(index)
        base, _, purpose = info.name.partition(".")
        level = metal_level(base)
        if info.name == "OUTLINE":
            outline = info
        elif level is not None and purpose == "":
            routing[level] = info
        elif level is not None and purpose == "POWER":
            power[level] = info

    view.clear_layers()
    if not args.hide_cells:
        add_layer(view, cell_layer, CELL_FILL, CELL_FILL)
    add_layer(view, macro_layer, MACRO_FILL, MACRO_FILL)
    for level in sorted(power):
        info = power[level]
        add_layer(view, info, POWER_COLOR, POWER_COLOR,
                  visible=level >= POWER_LOWEST_LAYER and shown(info.name))
    for level in sorted(routing):
        info = routing[level]
        color = SIGNAL_COLORS.get(info.name, 0x404040)
        add_layer(view, info, color, color, visible=shown(info.name) if wanted else level >= 2)
    if not args.hide_cells:
        add_layer(view, cell_layer, CELL_FRAME, CELL_FRAME, pattern=HOLLOW)
    add_layer(view, macro_layer, MACRO_FRAME, MACRO_FRAME, pattern=HOLLOW, width=2)
    if outline is not None:
        add_layer(view, outline, OUTLINE_COLOR, OUTLINE_COLOR, pattern=HOLLOW, width=2)
    if marked:
        add_layer(view, mark_layer, MARK_FILL, MARK_FRAME)

    # Cell contents and vias stay hidden, only top-level shapes are drawn.
    view.min_hier_levels = 0
    view.max_hier_levels = 1
    view.set_config("inst-visible", "false")
    return marked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="a DEF, drawn with its LEFs, or a GDS")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", default=[], help="technology LEF first")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--layers", default="", help="layers to show by name (DEF: M4,M5) or number (GDS: 40/,50/); default all")
    parser.add_argument("--mark", help="instances of a DEF whose names match this expression are drawn in red")
    parser.add_argument("--mark-size", type=float, default=3.0, help="side of the square drawn at each marked instance (um)")
    parser.add_argument("--hide-cells", action="store_true", help="leave out the standard-cell area of a DEF")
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
    lefdef.special_routing_suffix = ".POWER"
    lefdef.special_routing_datatype = 5
    lefdef.via_cellname_prefix = VIA_PREFIX
    lefdef.instance_property_name = "name"
    options.lefdef_config = lefdef

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    # Instance frames and their names drew the SRAMs' names over one another
    # along the die edges of a routed top.
    view.set_config("ghost-cells-visible", "false")
    view.set_config("min-inst-label-size", "1000000")
    layout = str(Path(args.layout).resolve())
    wanted = {name for name in args.layers.split(",") if name}
    if layout.endswith(".gds"):
        view.load_layout(layout, True)
        view.max_hier()
        for layer in view.each_layer():
            name = layer.source.split("@")[0].strip()
            if wanted and not any(name.startswith(w) for w in wanted) and "OUTLINE" not in name:
                layer.visible = False
    elif not args.lef:
        parser.error("a DEF needs --lef")
    else:
        view.load_layout(layout, options, True)
        marked = draw_def(view, args, wanted)
        if args.mark:
            if marked == 0:
                parser.error(f"no instance matches {args.mark}")
            print(f"marked {marked} instances")

    box = view.cellview(0).layout().top_cell().dbbox()
    height = int(args.width * box.height() / box.width())
    view.resize(args.width, height)
    view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
    view.save_image(args.png, args.width, height)
    print(f"wrote {args.png} ({args.width} x {height})")


if __name__ == "__main__":
    main()
