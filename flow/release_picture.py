import argparse
import re

import klayout.db as db
import klayout.lay as lay

# drawn layers: (layer, fill, frame, dither pattern)
STYLE = {
    "die": (1, 0xffffff, 0x404040, 1),
    "partition": (2, 0xdde6f0, 0x2f5597, 0),
    "macro": (3, 0x9a9a9a, 0x505050, 0),
    "tree": (4, 0xd03030, 0xd03030, 0),
    "buffer": (5, 0x202020, 0x202020, 0),
}
TREE_WIDTH_UM = 0.8
BUFFER_UM = 2.4


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    """die box, placed components and the routed segments of htree_* nets"""
    units = 1000.0
    die = None
    components = []
    segments = []
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / units for word in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if placed:
                    components.append((words[1], words[2], float(placed.group(1)) / units,
                                       float(placed.group(2)) / units, placed.group(3)))
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1] if words[1].startswith("htree_") else None
                if net is None:
                    continue
                wire = re.search(r"(?:ROUTED|NEW) (\S+) ((?:\( [-\d*]+ [-\d*]+(?: [-\d]+)? \) ?)+)", line)
                if wire:
                    points = re.findall(r"\( ([-\d*]+) ([-\d*]+)", wire.group(2))
                    x = y = None
                    path_points = []
                    for px, py in points:
                        x = x if px == "*" else float(px) / units
                        y = y if py == "*" else float(py) / units
                        path_points.append((x, y))
                    for start, end in zip(path_points, path_points[1:]):
                        segments.append((start, end))
    return die, components, segments


def place_box(x, y, orient, width, height):
    """a component's box in its parent, from its placement and orientation"""
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def inner_box(box, parent, orient):
    """a box in a partition's own coordinates, in the top, for N, FN, S and FS"""
    x1, y1, x2, y2 = box
    px1, py1, px2, py2 = parent
    if orient in ("FN", "S"):
        x1, x2 = px2 - x2, px2 - x1
    else:
        x1, x2 = px1 + x1, px1 + x2
    if orient in ("FS", "S"):
        y1, y2 = py2 - y2, py2 - y1
    else:
        y1, y2 = py1 + y1, py1 + y2
    return x1, y1, x2, y2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's routed DEF")
    parser.add_argument("--partition", action="append", default=[], help="MASTER=DEF of a partition")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--pixels", type=int, default=720)
    arguments = parser.parse_args()

    sizes = lef_sizes(arguments.lef)
    partition_macros = {}
    for item in arguments.partition:
        master, path = item.split("=", 1)
        _, components, _ = read_def(path)
        partition_macros[master] = [place_box(x, y, orient, *sizes[cell])
                                    for _, cell, x, y, orient in components if cell in sizes]
    die, components, segments = read_def(arguments.top)
    if die is None:
        raise SystemExit(f"release_picture: no DIEAREA in {arguments.top}")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {name: layout.layer(number, 0) for name, (number, *_) in STYLE.items()}

    def add_box(name, box):
        top.shapes(layers[name]).insert(db.DBox(*box))

    add_box("die", die)
    partitions = 0
    for name, cell, x, y, orient in components:
        if cell in partition_macros:
            parent = place_box(x, y, orient, *sizes[cell])
            add_box("partition", parent)
            partitions += 1
            for macro in partition_macros[cell]:
                add_box("macro", inner_box(macro, parent, orient))
        elif cell in sizes:
            add_box("macro", place_box(x, y, orient, *sizes[cell]))
        elif name.startswith("htree_"):
            half = BUFFER_UM / 2
            add_box("buffer", (x - half, y - half, x + half, y + half))
    if partitions == 0 or not segments:
        raise SystemExit("release_picture: no partition or no H-tree wire found")
    half = TREE_WIDTH_UM / 2
    for (x1, y1), (x2, y2) in segments:
        add_box("tree", (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for name, (number, fill, frame, dither) in STYLE.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = 2 if name in ("partition", "die") else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    width = arguments.pixels
    height = int(width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(arguments.out, width, height)
    print(f"release_picture: {partitions} partitions, {len(segments)} tree segments, {arguments.out}")


if __name__ == "__main__":
    main()
