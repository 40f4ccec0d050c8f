#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

from check_floorplan import Design, read_lef_sizes

SPARE_NAME = re.compile(r"^spare_(\d+)_(\S+)$")


def fail(message):
    sys.exit(f"spare_map: FAIL {message}")


def read_spares(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = Design.section(text, "COMPONENTS")
    if not units or not section:
        fail(f"{path} has no units or no components")
    spares = []
    for entry in section.split(";"):
        name = re.match(r"\s*- (\S+) (\S+)", entry)
        if not name or not name[1].startswith("spare_"):
            continue
        match = SPARE_NAME.match(name[1])
        if not match:
            fail(f"{name[1]} is named as a spare but carries no cluster number")
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place:
            fail(f"spare {name[1]} is not placed")
        spares.append((int(match[1]), name[1], name[2], int(place[2]) / int(units[1]),
                       int(place[3]) / int(units[1]), place[4]))
    if not spares:
        fail(f"{path} holds no spare cells")
    return sorted(spares, key=lambda spare: (spare[0], spare[4], spare[3]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes, _, _ = read_lef_sizes(sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))))
    spares = read_spares(arguments.def_file)
    unknown = sorted({master for *_, master, _, _, _ in spares if master not in sizes})
    if unknown:
        fail(f"spare masters in no LEF: {' '.join(unknown)}")

    area = sum(sizes[master][0] * sizes[master][1] for _, _, master, *_ in spares)
    clusters = len({cluster for cluster, *_ in spares})
    summary = f"{arguments.level}: {clusters} clusters, {len(spares)} cells, {area:.3f} um2"
    with open(arguments.out, "w") as handle:
        handle.write(f"# {summary}\n")
        handle.write("# cluster instance master x_um y_um orientation\n")
        for cluster, name, master, x, y, orient in spares:
            handle.write(f"{cluster} {name} {master} {x:.3f} {y:.3f} {orient}\n")
    print(f"spare_map: {summary}")


if __name__ == "__main__":
    main()
