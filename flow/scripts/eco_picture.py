import argparse
import gzip
import re
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="layout picture of an ECO build with its new cells marked")
parser.add_argument("--frozen", required=True, help="DEF of the start database")
parser.add_argument("--eco", required=True, help="DEF of the ECO build")
parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the masters' sizes")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1600)
args = parser.parse_args()


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


sizes = {}
for path in args.lef:
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", read_text(path), re.S | re.M):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))


def components(path):
    text = read_text(path)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    cells = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        cells[name] = (master, int(x) / units, int(y) / units, orient)
    return die, cells


die, frozen = components(args.frozen)
_, eco = components(args.eco)
fill = re.compile(r"^(FILLER|DECAP|TAPCELL)|FILLER")
new = {name: cell for name, cell in eco.items() if name not in frozen and not fill.search(cell[0])}
print(f"picture: {len(new)} new cells")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(["die", "cell", "macro", "new", "marker"], 1)}


def box(x, y, width, height):
    return db.DBox(x, y, x + width, y + height)


top.shapes(layers["die"]).insert(db.DBox(*die))
for name, (master, x, y, orient) in eco.items():
    if master not in sizes or fill.search(master):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    kind = "new" if name in new else "macro" if width * height > 50 else "cell"
    top.shapes(layers[kind]).insert(box(x, y, width, height))
    if kind == "new":
        top.shapes(layers["marker"]).insert(db.DBox(x - 1.0, y - 1.0, x + width + 1.0, y + height + 1.0))

view = lay.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for kind, color, fill_style, frame in [("die", 0x000000, 1, 0x000000), ("cell", 0xc8c8c8, 0, 0xc8c8c8),
                                       ("macro", 0x7fa7d9, 0, 0x3060a0), ("marker", 0xff2020, 1, 0xff0000),
                                       ("new", 0xff0000, 0, 0xff0000)]:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(layers).index(kind) + 1}/0@{index + 1}"
    properties.fill_color = color
    properties.frame_color = frame
    properties.dither_pattern = fill_style
    properties.width = 2 if kind == "marker" else 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_box(db.DBox(*die).enlarged(2, 2))
height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(str(Path(args.out)), args.width, height)
print(f"picture: written {args.out}")
