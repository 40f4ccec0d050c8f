import glob
import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lef_files = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += [os.path.join(platform, name) for name in ("fakeram7_64x28.lef", "fakeregfile_128x64.lef")]
partition_lefs = extra_lefs.split() if extra_lefs else []
partitions = [os.path.splitext(os.path.basename(path))[0] for path in partition_lefs]

sizes = {}
for path in lef_files + partition_lefs:
    with open(path) as handle:
        for macro, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", handle.read(),
                                               re.M | re.S):
            sizes[macro] = (float(width), float(height))

with open(def_file) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
die = [int(value) / units for value in
       re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]

# one box a cell, on a layer by kind
kinds = [
    ("die", "#000000", "#ffffff", True),
    ("standard cells", "#8c8c8c", "#8c8c8c", False),
    ("taps", "#d0d0d0", "#d0d0d0", False),
    ("memories", "#b4501a", "#f0a050", False),
    ("partitions", "#1e4f9a", "#a8c4ec", False),
]
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#10284c")
layout = view.cellview(view.create_layout(False)).layout()
layout.dbu = 0.001
picture = layout.create_cell("picture")
layers = {name: layout.layer(number + 1, 0, name) for number, (name, *_) in enumerate(kinds)}
picture.shapes(layers["die"]).insert(pya.DBox(*die))

for name, master, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)",
        components, re.M):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
    if master in partitions:
        kind = "partitions"
        picture.shapes(layers[kind]).insert(pya.DText(name.replace("\\", ""), box.center().x, box.center().y))
    elif master.startswith(("fakeram", "fakeregfile")):
        kind = "memories"
    elif master.startswith("TAPCELL"):
        kind = "taps"
    else:
        kind = "standard cells"
    picture.shapes(layers[kind]).insert(box)

view.select_cell(picture.cell_index(), 0)
view.add_missing_layers()
for layer in view.each_layer():
    name, frame, fill, hollow = kinds[layout.get_info(layer.layer_index()).layer - 1]
    layer.frame_color = int(frame[1:], 16)
    layer.fill_color = int(fill[1:], 16)
    layer.dither_pattern = 1 if hollow else 0
    layer.width = 2 if name in ("die", "partitions") else 0
view.max_hier()
view.zoom_box(pya.DBox(*die).enlarged(1.0, 1.0))
view.save_image(png_file, 800, 800)
