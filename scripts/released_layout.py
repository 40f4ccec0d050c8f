#!/usr/bin/env python3

import hashlib
import os
import re
from decimal import Decimal

from layout_files import ROW, CannotRun, Parser, kit_lefs, level_argument, read_lefs, run

NAME = "released_layout"

LAYER = re.compile(r"^LAYER (\S+)(?: MASK \d+)?(?: (?:SPACING|DESIGNRULEWIDTH) \d+)? "
                   r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$")
PLACEMENT = re.compile(r"^(?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (F?[NSEW])$")
NUMBER = r"(-?\d+\.\d{3})"
RECORD_BOX = re.compile(rf"^(die|core) {NUMBER} {NUMBER} {NUMBER} {NUMBER}$")
RECORD_PIN = re.compile(rf"^pin (\S+) (\S+) {NUMBER} {NUMBER} (F?[NSEW]) {NUMBER} {NUMBER} {NUMBER} {NUMBER}$")

# a shape (x, y) turned by the pin's orientation about its placement
TURNS = {"N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y),
         "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FW": lambda x, y: (y, x),
         "FS": lambda x, y: (x, -y), "FE": lambda x, y: (-y, -x)}


class Shape:
    def __init__(self, layer, x, y, orient, box):
        self.layer, self.x, self.y, self.orient, self.box = layer, x, y, orient, tuple(box)

    def key(self):
        return self.layer, self.x, self.y, self.orient, self.box

    def text(self):
        return " ".join([self.layer, microns(self.x), microns(self.y), self.orient] + [microns(v) for v in self.box])

    def absolute(self):
        corners = [TURNS[self.orient](x, y) for x in self.box[0::2] for y in self.box[1::2]]
        xs = [self.x + x for x, _ in corners]
        ys = [self.y + y for _, y in corners]
        return min(xs), min(ys), max(xs), max(ys)


class Layout:
    def __init__(self, source):
        self.source = source
        self.design = self.die = self.core = None
        self.pins = {}


def microns(value):
    return f"{value:.3f}"


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def whole_nanometres(value, units, where):
    value = Decimal(value) / Decimal(units)
    if Decimal(microns(value)) != value:
        raise CannotRun(f"{where}: {value} um is not a whole number of nanometres")
    return value


# the core is the rows' bounding box. the floorplan makes rows over the whole
# core, and the cuts around macros and partitions leave a row along every edge.
def read_def(path, sites):
    if not os.path.isfile(path):
        raise CannotRun(f"DEF {path} is missing")
    layout = Layout(path)
    units = None
    rows = []
    declared = None
    statement, first_line = "", None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if declared is None:
                words = line.split()
                if words[0] == "DESIGN" and len(words) == 3:
                    layout.design = words[1]
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    values = re.fullmatch(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
                    if not values or units is None:
                        raise CannotRun(f"{path}:{number}: DIEAREA is not a rectangle after UNITS: {line}")
                    layout.die = tuple(whole_nanometres(v, units, f"{path}:{number}") for v in values.groups())
                elif words[0] == "ROW":
                    rows.append(read_row(line, path, number, units, sites))
                elif words[0] == "PINS":
                    if not re.fullmatch(r"PINS \d+ ;", line):
                        raise CannotRun(f"{path}:{number}: unparsed PINS line: {line}")
                    declared = int(words[1])
                continue
            if line == "END PINS":
                break
            if not statement:
                first_line = number
            statement = f"{statement} {line}".strip()
            if statement.endswith(";"):
                read_pin(layout, statement, f"{path}:{first_line}", units)
                statement = ""
        else:
            raise CannotRun(f"{path} has no complete PINS section")

    if layout.design is None or layout.die is None:
        raise CannotRun(f"{path} has no DESIGN or no DIEAREA")
    if not rows:
        raise CannotRun(f"{path} has no rows, so its core is unknown")
    if len(layout.pins) != declared:
        raise CannotRun(f"{path} declares {declared} pins and lists {len(layout.pins)}")
    layout.core = (min(row[0] for row in rows), min(row[1] for row in rows),
                   max(row[2] for row in rows), max(row[3] for row in rows))
    return layout


def read_row(line, path, number, units, sites):
    match = ROW.match(line)
    if not match or units is None:
        raise CannotRun(f"{path}:{number}: unparsed ROW line: {line}")
    site, x, y, across, up, step_x, step_y = match.groups()
    if site not in sites:
        raise CannotRun(f"{path}:{number}: row site {site} is in no LEF")
    width, height = (round(size * units) for size in sites[site])
    x, y, step_x, step_y = int(x), int(y), int(step_x or 0), int(step_y or 0)
    right = x + (int(across) - 1) * step_x + width
    top = y + (int(up) - 1) * step_y + height
    return tuple(whole_nanometres(v, units, f"{path}:{number}") for v in (x, y, right, top))


def read_pin(layout, statement, where, units):
    words = statement.split()
    if len(words) < 3 or words[0] != "-" or words[-1] != ";":
        raise CannotRun(f"{where}: unparsed pin: {statement[:120]}")
    name = words[1].replace("\\", "")
    if name in layout.pins:
        raise CannotRun(f"{where}: pin {name} is listed twice")
    clauses = " ".join(words[2:-1]).split("+")
    if clauses[0].strip():
        raise CannotRun(f"{where}: unparsed pin: {statement[:120]}")

    shapes, port = [], []
    for clause in (clause.strip() for clause in clauses[1:]):
        keyword = clause.split()[0] if clause else ""
        if keyword in ("NET", "DIRECTION", "USE") and len(clause.split()) == 2 or clause == "SPECIAL":
            continue
        if clause == "PORT":
            port = []
            continue
        layer = LAYER.match(clause)
        placement = PLACEMENT.match(clause)
        if layer:
            port.append((layer[1], [int(value) for value in layer.groups()[1:]]))
        elif placement and port:
            x, y = (whole_nanometres(value, units, where) for value in placement.groups()[:2])
            for layer_name, box in port:
                box = [whole_nanometres(value, units, where) for value in box]
                shapes.append(Shape(layer_name, x, y, placement[3], box))
            port = []
        elif placement:
            raise CannotRun(f"{where}: pin {name} is placed with no shape")
        else:
            raise CannotRun(f"{where}: unparsed clause of pin {name}: + {clause}")
    if port:
        raise CannotRun(f"{where}: pin {name} has a shape with no placement")
    layout.pins[name] = sorted(shapes, key=Shape.key)


def read_record(path):
    if not os.path.isfile(path):
        raise CannotRun(f"record {path} is missing")
    layout = Layout(path)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            box = RECORD_BOX.match(line)
            pin = RECORD_PIN.match(line)
            if line.startswith("design ") and len(line.split()) == 2 and layout.design is None:
                layout.design = line.split()[1]
            elif box and getattr(layout, box[1]) is None:
                setattr(layout, box[1], tuple(Decimal(value) for value in box.groups()[1:]))
            elif pin:
                name, layer, x, y, orient = pin.groups()[:5]
                shape = Shape(layer, Decimal(x), Decimal(y), orient, [Decimal(v) for v in pin.groups()[5:]])
                layout.pins.setdefault(name, []).append(shape)
            else:
                raise CannotRun(f"{path}:{number}: unparsed record line: {line}")
    if layout.design is None or layout.die is None or layout.core is None or not layout.pins:
        raise CannotRun(f"record {path} lacks its design, die, core or pins")
    for shapes in layout.pins.values():
        shapes.sort(key=Shape.key)
    return layout


# records are committed, so they name their DEF by its place in the release's
# build folder and never by a path on one machine
def source_name(path, build_folder):
    name = os.path.relpath(path, build_folder) if build_folder else path
    if os.path.isabs(name) or name.split(os.sep)[0] == os.pardir:
        raise CannotRun(f"{path} would be named by a path outside "
                        f"{build_folder or 'the working folder'}, give its build folder with --build-folder")
    return name


def write_record(level, layout, folder, source, release=None, commit=None):
    with open(layout.source, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    path = os.path.join(folder, f"{level}.txt")
    for name, shapes in layout.pins.items():
        if not shapes:
            raise CannotRun(f"{layout.source}: pin {name} is not placed")
    origin = f" of release {release}" if release else ""
    version = f"commit {commit}, " if commit else ""
    lines = [f"# generated by scripts/released_layout.py from {source}{origin}",
             f"# ({version}sha256 {digest}), not to be edited by hand",
             "# um, core as the rows' bounding box, pin NAME LAYER X Y ORIENT and the shape about X Y",
             f"design {layout.design}",
             "die " + " ".join(microns(value) for value in layout.die),
             "core " + " ".join(microns(value) for value in layout.core)]
    for name in sorted(layout.pins):
        lines += [f"pin {name} {shape.text()}" for shape in layout.pins[name]]
    os.makedirs(folder, exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{level}: wrote {path} with {len(layout.pins)} pins")


def compare(level, record, layout, failures):
    if layout.design != record.design:
        failures.append(f"{level}: {layout.source} is design {layout.design}, the record is of {record.design}")
    for part in ("die", "core"):
        found, released = getattr(layout, part), getattr(record, part)
        text = " ".join(microns(value) for value in found)
        if found != released:
            failures.append(f"{level}: {part} {text} differs from the released "
                            + " ".join(microns(value) for value in released))
        else:
            print(f"{level}: {part} {text} as released")

    moved = 0
    for name, released in sorted(record.pins.items()):
        found = layout.pins.get(name)
        if found is None:
            failures.append(f"{level}: released pin {name} is missing")
        elif not found:
            failures.append(f"{level}: released pin {name} is not placed")
        elif [shape.key() for shape in found] != [shape.key() for shape in released]:
            moved += 1
            failures.append(f"{level}: pin {name} is at {'; '.join(shape.text() for shape in found)}, "
                            f"released at {'; '.join(shape.text() for shape in released)}")
    kept = len(record.pins) - moved - sum(1 for name in record.pins if not layout.pins.get(name))
    print(f"{level}: {kept} of {len(record.pins)} released pins at their released layer, place and shape")

    released_boxes = [(shape.layer, shape.absolute()) for shapes in record.pins.values() for shape in shapes]
    new = sorted(name for name in layout.pins if name not in record.pins)
    print(f"{level}: {count(len(new), 'new pin')}")
    for name in new:
        shapes = layout.pins[name]
        if not shapes:
            failures.append(f"{level}: new pin {name} is not placed")
            continue
        for shape in shapes:
            x0, y0, x1, y1 = shape.absolute()
            print(f"{level}: new pin {name} on {shape.layer} at {microns(shape.x)} {microns(shape.y)}, "
                  f"box {microns(x0)} {microns(y0)} {microns(x1)} {microns(y1)}")
            # abutting shapes on one layer short as surely as overlapping ones
            for layer, (a0, b0, a1, b1) in released_boxes:
                if layer == shape.layer and x0 <= a1 and a0 <= x1 and y0 <= b1 and b0 <= y1:
                    failures.append(f"{level}: new pin {name} touches a released pin on {layer}")
                    break
    return new


def main():
    parser = Parser(NAME)
    parser.add_argument("levels", nargs="+", type=level_argument, metavar="LEVEL=DEF")
    parser.add_argument("--check", action="store_true",
                        help="compare each DEF with its level's record instead of writing the record")
    parser.add_argument("--records", default="flow/released", help="folder of the LEVEL.txt records")
    parser.add_argument("--release", help="release whose layout the written records hold")
    parser.add_argument("--commit", help="commit of that release")
    parser.add_argument("--build-folder", help="build folder of the DEFs, which the records name them from")
    arguments = parser.parse_args()
    if arguments.check and (arguments.release or arguments.commit or arguments.build_folder):
        parser.error("--release, --commit and --build-folder describe a written record, not a check")
    if bool(arguments.release) != bool(arguments.commit):
        parser.error("--release and --commit must be given together")
    if arguments.commit and not re.fullmatch(r"[0-9a-f]{7,40}", arguments.commit):
        parser.error(f"--commit {arguments.commit} is not an abbreviated or full commit hash")

    def check():
        _, sites = read_lefs(kit_lefs())
        failures = []
        summary = []
        # every DEF is named before the first record is written
        sources = {} if arguments.check else {path: source_name(path, arguments.build_folder)
                                              for _, path in arguments.levels}
        for level, path in arguments.levels:
            if not arguments.check:
                write_record(level, read_def(path, sites), arguments.records, sources[path],
                             arguments.release, arguments.commit)
                summary.append(level)
                continue
            record = read_record(os.path.join(arguments.records, f"{level}.txt"))
            new = compare(level, record, read_def(path, sites), failures)
            summary.append(f"{level} as released" + (f" with {count(len(new), 'new pin')}" if new else ""))
        if not arguments.check:
            return failures, f"records of {', '.join(summary)} written"
        return failures, ", ".join(summary)

    run(NAME, check)


if __name__ == "__main__":
    main()
