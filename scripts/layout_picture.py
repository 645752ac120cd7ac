"""Draw a placed DEF as a PNG: cells coloured by unit, macros, fence and pins."""

import argparse
import pathlib
import re
import sys

import klayout.db as db
import klayout.lay as lay

PLATFORM = pathlib.Path("/opt/orfs/flow/platforms/asap7")
MACROS = ("fakeram_256x64", "fakeram7_256x32", "fakeram7_64x256")

# unit prefix, colour
UNITS = [
    ("u_poison", 0xE03030),
    ("u_rename", 0x3070E0),
    ("u_checkpoint", 0x30B0E0),
    ("u_drain", 0x30B040),
    ("u_store", 0xE0A020),
    ("u_bank", 0xA050D0),
    ("u_miss", 0xE060B0),
    ("u_ring", 0x806040),
]
OTHER = 0x909090
MACRO = 0x505050
MARKER = 0xFF0000
SIGNAL_PINS = ("M4.PIN", "M5.PIN", "M6.PIN", "M7.PIN")
PIN_MARK = 150


def lef_files():
    files = [PLATFORM / "lef" / "asap7_tech_1x_201209.lef"]
    files += [PLATFORM / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    files += [PLATFORM / "lef" / f"{name}.lef" for name in MACROS]
    return [str(path) for path in files]


def master_sizes():
    """Width and height in um of every LEF macro, from its SIZE statement."""
    sizes = {}
    pattern = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1", re.M | re.S)
    for path in lef_files()[1:]:
        for match in pattern.finditer(pathlib.Path(path).read_text()):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files()
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.instance_property_name = "name"
    config.produce_regions = True
    layout = db.Layout()
    layout.read(str(path), options)
    return layout


def read_markers(path, dbu):
    """Boxes of the global router's congestion report (bbox = (x0, y0) - (x1, y1) in um)."""
    boxes = []
    pattern = re.compile(r"\(\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\)")
    for line in pathlib.Path(path).read_text().splitlines():
        match = pattern.search(line)
        if match:
            x0, y0, x1, y1 = (float(value) / dbu for value in match.groups())
            boxes.append(db.Box(int(x0), int(y0), int(x1), int(y1)))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--markers", help="congestion report of the global router")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    source = read_def(args.def_file)
    top = source.top_cell()
    picture = db.Layout()
    picture.dbu = source.dbu
    canvas = picture.create_cell("picture")
    layers = {}

    def layer(name):
        if name not in layers:
            layers[name] = picture.layer(len(layers) + 1, 0, name)
        return layers[name]

    sizes = master_sizes()
    canvas.shapes(layer("die")).insert(top.bbox())
    for instance in top.each_inst():
        master = instance.cell.name
        if master not in sizes:
            continue
        width, height = sizes[master]
        box = db.Box(0, 0, round(width / source.dbu), round(height / source.dbu)).transformed(instance.trans)
        if master in MACROS:
            canvas.shapes(layer("macro")).insert(box)
            continue
        if master.startswith("TAPCELL"):
            continue
        name = str(instance.property("name") or "")
        unit = next((prefix for prefix, _ in UNITS if name.startswith(prefix)), "other")
        canvas.shapes(layer(unit)).insert(box)

    for index in source.layer_indexes():
        info = source.get_info(index)
        if "REGION" in info.name.upper():
            for shape in top.shapes(index).each():
                canvas.shapes(layer("fence")).insert(shape.bbox())
        elif info.name in SIGNAL_PINS:
            for shape in top.shapes(index).each():
                canvas.shapes(layer("pins")).insert(shape.bbox().enlarged(PIN_MARK, PIN_MARK))

    if args.markers:
        for box in read_markers(args.markers, source.dbu):
            canvas.shapes(layer("congestion")).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(picture, False)
    view.clear_layers()
    colours = {prefix: colour for prefix, colour in UNITS}
    colours.update({"other": OTHER, "macro": MACRO, "congestion": MARKER,
                    "die": 0x000000, "fence": 0xE03030, "pins": 0x000000})
    for name, layer_index in layers.items():
        info = picture.get_info(layer_index)
        node = lay.LayerProperties()
        node.source = f"{info.layer}/{info.datatype}@{index + 1}"
        node.name = name
        node.fill_color = colours[name]
        node.frame_color = colours[name]
        if name in ("die", "fence"):
            node.dither_pattern = 1
            node.width = 2
        elif name == "congestion":
            node.dither_pattern = 1
            node.width = 1
        elif name == "macro":
            node.dither_pattern = 0
        else:
            node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    bbox = top.bbox()
    height = int(args.width * bbox.height() / max(bbox.width(), 1)) + 1
    view.save_image(args.png, args.width, height)
    print(f"wrote {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
