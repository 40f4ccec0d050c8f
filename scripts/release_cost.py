#!/usr/bin/env python3
"""Cost of a release against an earlier one, as a reStructuredText table.

Each --run LABEL=BUILD names a build folder after `make signoff`, from which
the table reads signoff/LEVEL/report.json (the whole runs' figures),
own/srg_top-utilisation.txt (starting utilisation of the partitions),
flat/clock_report.txt (the route clock's insertion, skew and tap spread)
and route/LEVEL/final.def (the spare cells, spare_* components, against
the LEF sizes of the kit's cells).
A missing file, level or figure stops the script with an error: nothing is
left blank or taken as zero.

    scripts/release_cost.py --run 1.0=OLD_BUILD --run 1.1=NEW_BUILD
"""
import argparse
import json
import os
import re
import sys

LEVELS = ("plane_slice", "path_unit", "srg_top")
CORNERS = ("SS", "TT", "FF")


def fail(message):
    sys.exit(f"release_cost: {message}")


def read(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        return handle.read()


def figures(build, level):
    path = os.path.join(build, "signoff", level, "report.json")
    report = json.loads(read(path))
    values = report.get("figures")
    if not isinstance(values, dict):
        fail(f"{path} has no figures")
    return report.get("verdict", "?"), values


def figure(values, name, where):
    if name not in values or values[name] is None:
        fail(f"{where} has no figure {name}")
    return float(values[name])


def starting_utilisation(build):
    path = os.path.join(build, "own", "srg_top-utilisation.txt")
    found = dict(re.findall(r"^(\w+): starting utilisation ([0-9.]+)", read(path), re.M))
    for level in ("plane_slice", "path_unit"):
        if level not in found:
            fail(f"{path} gives no starting utilisation of {level}")
    return {level: float(value) for level, value in found.items()}


def clock_report(build):
    path = os.path.join(build, "flat", "clock_report.txt")
    text = read(path)
    insertion = re.search(r"^clk_route\s+all\s+insertion\s+([0-9.]+) ps", text, re.M)
    skew = re.search(r"^clk_route\s+all\s+skew\s+([0-9.]+) ps", text, re.M)
    spread = re.search(r"^clk_route\s+tap spread ([0-9.]+) ps", text, re.M)
    if not (insertion and skew and spread):
        fail(f"{path} lacks the route clock's insertion, skew or tap spread")
    return float(insertion.group(1)), float(skew.group(1)), float(spread.group(1))


def lef_areas():
    folder = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    areas = {}
    for vt in ("L", "R", "SL"):
        text = read(os.path.join(folder, f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([0-9.]+) BY ([0-9.]+)", text, re.M | re.S):
            areas[name] = float(width) * float(height)
    return areas


def spares(build, level, areas):
    """clusters, cells and area of the spare_* components in the final DEF"""
    path = os.path.join(build, "route", level, "final.def")
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", read(path), re.M | re.S)
    if not components:
        fail(f"{path} has no COMPONENTS section")
    cells = re.findall(r"^\s*- (spare_(\d+)_\S+) (\S+)", components.group(1), re.M)
    for name, _, master in cells:
        if master not in areas:
            fail(f"{path}: spare {name} is a {master}, which the kit's LEFs do not size")
    return (len({cluster for _, cluster, _ in cells}), len(cells),
            sum(areas[master] for _, _, master in cells))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", action="append", required=True, metavar="LABEL=BUILD")
    arguments = parser.parse_args()
    runs = []
    for item in arguments.run:
        if "=" not in item:
            fail(f"--run {item} is not LABEL=BUILD")
        label, build = item.split("=", 1)
        runs.append((label, build))

    rows = []
    areas = lef_areas()
    for level in LEVELS:
        per_run = []
        for label, build in runs:
            verdict, values = figures(build, level)
            where = f"{build} {level}"
            entry = {
                "verdict": verdict,
                "cells": f"{int(figure(values, 'synth_cells', where)):,}",
                "area": f"{figure(values, 'cell_area_um2', where):,.1f}",
                "power": f"{figure(values, 'power_mw', where):.2f}",
            }
            for corner in CORNERS:
                setup = figure(values, f"setup_slack_func_{corner}_ns", where) * 1000
                hold = figure(values, f"hold_slack_func_{corner}_ns", where) * 1000
                entry[corner] = f"{setup:+.1f} / {hold:+.1f}"
            clusters, count, spare_area = spares(build, level, areas)
            entry["spares"] = (f"{clusters} / {count} / {spare_area:.1f} / "
                               f"{100 * spare_area / figure(values, 'cell_area_um2', where):.2f}%")
            per_run.append(entry)
        for key, title in (("verdict", "verdict"), ("cells", "cells (synthesis)"),
                           ("area", "cell area, um2"),
                           ("spares", "spares: clusters / cells / um2 / share of cell area"), ("SS", "setup / hold, SS, ps"),
                           ("TT", "setup / hold, TT, ps"), ("FF", "setup / hold, FF, ps"),
                           ("power", "power at TT, mW")):
            rows.append([level, title] + [entry[key] for entry in per_run])
        if level != "srg_top":
            rows.append([level, "starting utilisation"]
                        + [f"{100 * starting_utilisation(build)[level]:.2f}%" for _, build in runs])
    for index, title in enumerate(("insertion, ps", "skew, ps", "tap spread, ps")):
        rows.append(["clk_route", title] + [f"{clock_report(build)[index]:.1f}" for _, build in runs])

    header = ["level", "figure"] + [f"release {label}" for label, _ in runs]
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(f".. generated by scripts/release_cost.py from {', '.join(label for label, _ in runs)}")
    print()
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
