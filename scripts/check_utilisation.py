#!/usr/bin/env python3

from layout_files import CannotRun, Parser, level_argument, read_levels, run

NAME = "utilisation"


def share_of_core(design):
    x0, y0, x1, y1 = design.core()
    core_area = (x1 - x0) * (y1 - y0)
    cells = sum(item.master.area for item in design.components if item.master.kind in ("logic", "tap"))
    macros = sum(item.master.area for item in design.components if item.master.kind == "macro")
    left_out = sum(1 for item in design.components if item.master.kind in ("fill", "decap"))
    return x1 - x0, y1 - y0, core_area, cells, macros, left_out, (cells + macros) / core_area


def utilisation(level, design, target, limit, failures):
    width, height, core_area, cells, macros, left_out, share = share_of_core(design)
    print(f"{level}: core {width:.3f} x {height:.3f} um, {core_area:.1f} um2")
    print(f"{level}: cells and taps {cells:.1f} um2, macros {macros:.1f} um2, {left_out} fill and decap cells left out")
    print(f"{level}: utilisation {share:.3f} (target {target:.2f} at the floorplan, limit {limit:.2f})")
    if share > limit:
        failures.append(f"utilisation of {level} is {share:.3f}, above {limit:.2f}")


# the spares-stage database, with synthesised cells at their scan size, spares, taps and macros and no buffers
def start(level, design, target, tolerance, failures):
    width, height, core_area, cells, macros, left_out, share = share_of_core(design)
    if any(item.x is None for item in design.components if item.master.kind in ("tap", "macro")):
        raise CannotRun(f"{level}: taps or macros are not placed, so {design.path} is not a floorplan")
    print(f"{level}: start core {width:.3f} x {height:.3f} um, cells and taps {cells:.1f} um2, macros {macros:.1f} um2")
    print(f"{level}: starting utilisation {share:.4f} (target {target:.2f} within {tolerance:.2f})")
    if abs(share - target) > tolerance + 1e-9:
        failures.append(f"starting utilisation of {level} is {share:.4f}, more than {tolerance:.2f} from {target:.2f}")


def channels(design, slice_master, band_master, widest, failures):
    slices = sorted((item for item in design.components if item.master.name == slice_master),
                    key=lambda item: (item.y is None, item.y, item.x))
    bands = [item for item in design.components if item.master.name == band_master]
    if not slices or len(bands) != 1:
        raise CannotRun(f"the top {design.path} has {len(slices)} instances of {slice_master} and "
                        f"{len(bands)} of {band_master}, where it needs slices and exactly one band")
    unplaced = [item.name for item in slices + bands if item.x is None]
    if unplaced:
        raise CannotRun(f"partitions {', '.join(unplaced)} are not placed")

    # slices whose outlines share a height range form a row
    rows = []
    for item in slices:
        box = item.box()
        row = next((row for row in rows if box[1] < row[0][1][3] and row[0][1][1] < box[3]), None)
        if row is None:
            rows.append([(item, box)])
        else:
            row.append((item, box))

    band = bands[0]
    band_box = band.box()
    found = []
    for row in rows:
        row.sort(key=lambda entry: entry[1][0])
        for (left, left_box), (right, right_box) in zip(row, row[1:]):
            found.append((f"{left.name} | {right.name}", right_box[0] - left_box[2]))
        for item, box in row:
            if box[1] + box[3] > band_box[1] + band_box[3]:
                found.append((f"{item.name} | {band.name}", box[1] - band_box[3]))
            else:
                found.append((f"{band.name} | {item.name}", band_box[1] - box[3]))
    print(f"top: {len(slices)} slices in {len(rows)} rows, band {band.name}")
    for name, width in found:
        print(f"channel {name}: {width:.3f} um")
        if width > widest + 1e-6:
            failures.append(f"channel {name} is {width:.3f} um wide, above {widest:g} um")
        elif width < -1e-6:
            failures.append(f"channel {name} is {width:.3f} um, so the outlines overlap")


def main():
    parser = Parser(NAME)
    parser.add_argument("--def", dest="levels", action="append", type=level_argument, default=[],
                        metavar="LEVEL=DEF", help="a partition's DEF")
    parser.add_argument("--start", action="append", type=level_argument, default=[], metavar="LEVEL=DEF",
                        help="a partition's DEF after the spares stage, for its starting utilisation")
    parser.add_argument("--top", metavar="DEF", help="the top's DEF, for the channels")
    parser.add_argument("--lef", action="append", default=[], help="partition abstracts and other LEFs")
    parser.add_argument("--limit", type=float, default=0.70)
    parser.add_argument("--target", type=float, default=0.56)
    parser.add_argument("--tolerance", type=float, default=0.01, help="of the starting utilisation")
    parser.add_argument("--channel", type=float, default=10.0, help="widest channel in um")
    parser.add_argument("--slice", default="plane_slice")
    parser.add_argument("--band", default="path_unit")
    arguments = parser.parse_args()

    def check():
        if not arguments.levels and not arguments.top and not arguments.start:
            raise CannotRun("no DEF was given")
        failures = []
        pairs = arguments.levels + ([("top", arguments.top)] if arguments.top else [])
        designs = read_levels(pairs, arguments.lef)
        starts = read_levels(arguments.start, arguments.lef)
        for level, _ in arguments.start:
            start(level, starts[level], arguments.target, arguments.tolerance, failures)
        for level, _ in arguments.levels:
            utilisation(level, designs[level], arguments.target, arguments.limit, failures)
        if arguments.top:
            channels(designs["top"], arguments.slice, arguments.band, arguments.channel, failures)
        passed = [f"{level} starts within {arguments.tolerance:.2f} of {arguments.target:.2f}"
                  for level, _ in arguments.start]
        passed += [f"{level} at or under {arguments.limit:.2f}" for level, _ in arguments.levels]
        if arguments.top:
            passed.append(f"every channel within 0 to {arguments.channel:g} um")
        return failures, ", ".join(passed)

    run(NAME, check)


if __name__ == "__main__":
    main()
