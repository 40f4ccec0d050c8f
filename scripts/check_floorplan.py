#!/usr/bin/env python3

import argparse
import fnmatch
import glob
import math
import os
import re
import sys

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R90", "W": "R270",
                "FE": "MX90", "FW": "MY90"}
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
UTILISATION_BELOW = 0.03
UTILISATION_ABOVE = 0.10


def read_config(path):
    config = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                name, _, value = line.partition("=")
                config[name.strip()] = value.strip()
    return config


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


class Design:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.units for value in die.groups()]
        self.rows = []
        for x, y, columns, rows, step_x, step_y in re.findall(
                r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            self.rows.append((int(x) / self.units, int(y) / self.units,
                              int(x) / self.units + int(columns) * int(step_x) / self.units,
                              int(y) / self.units + int(rows) * max(int(step_y), 1) / self.units))
        self.components = {}
        for name, master, status, x, y, orient in re.findall(
                r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)",
                self.section(text, "COMPONENTS"), re.M):
            self.components[name.replace("\\", "")] = (master, status, int(x) / self.units, int(y) / self.units, orient)
        self.pins = {}
        for entry in re.split(r"\n\s*- ", self.section(text, "PINS")):
            name = re.match(r"\s*(\S+)", entry)
            if not name:
                continue
            use = re.search(r"\+ USE (\w+)", entry)
            layer = re.search(r"\+ LAYER (\w+)", entry)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            if layer and place:
                self.pins[name[1].replace("\\", "")] = (
                    use[1] if use else "SIGNAL", layer[1],
                    int(place[1]) / self.units, int(place[2]) / self.units)
        self.special_layers = set(re.findall(r"(?:NEW|ROUTED) (M\d)", self.section(text, "SPECIALNETS")))
        self.nets = {}
        nets = self.section(text, "NETS")
        for entry in re.split(r";\s*\n", nets):
            name = re.match(r"\s*- (\S+)", entry)
            if name:
                self.nets[name[1]] = re.findall(r"\( (\S+) (\S+) \)", entry)

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match[1] if match else ""


class Checker:
    def __init__(self, config, design, sizes, classes):
        self.config, self.design, self.sizes, self.classes = config, design, sizes, classes
        self.failures = []
        self.notes = []

    def fail(self, message):
        self.failures.append(message)

    def macros(self):
        return sorted(name for name, (master, *_) in self.design.components.items()
                      if self.classes.get(master, "").startswith("BLOCK"))

    def box(self, name):
        master, _, x, y, orient = self.design.components[name]
        width, height = self.sizes[master]
        if ORIENTATIONS.get(orient, "R0") in ("R90", "R270", "MX90", "MY90"):
            width, height = height, width
        return x, y, x + width, y + height

    # rows are cut around macros, so the lower left corner comes from the margin
    def core(self):
        rows = self.design.rows
        margin = float(self.config["core_margin"])
        return (self.design.die[0] + SITE_WIDTH * math.ceil(margin / SITE_WIDTH - 1e-6),
                self.design.die[1] + ROW_HEIGHT * math.ceil(margin / ROW_HEIGHT - 1e-6),
                max(row[2] for row in rows),
                max(row[1] for row in rows) + ROW_HEIGHT)

    def check_utilisation(self):
        core = self.core()
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        used = 0.0
        for name, (master, *_) in self.design.components.items():
            kind = self.classes.get(master, "")
            if kind.startswith("CORE SPACER"):
                continue
            width, height = self.sizes[master]
            used += width * height
        utilisation = used / core_area
        target = float(self.config["utilisation"])
        # a top's outline follows its blocks, so only its own cells are reported
        if "partitions" in self.config:
            blocks = sum(self.sizes[master][0] * self.sizes[master][1]
                         for master, *_ in self.design.components.values()
                         if self.classes.get(master, "").startswith("BLOCK"))
            own = (used - blocks) / (core_area - blocks)
            self.notes.append(f"own cells cover {own:.3f} of the area outside the blocks")
            return
        self.notes.append(f"utilisation {utilisation:.3f} against {target:.2f}")
        if not target - UTILISATION_BELOW <= utilisation <= target + UTILISATION_ABOVE:
            self.fail(f"utilisation {utilisation:.3f} is not near {target:.2f}")

    def check_macros(self):
        halo = float(self.config.get("macro_halo", "0"))
        expected = self.config.get("macro_orientations", "").split()
        core = self.core()
        macros = self.macros()
        boxes = {name: self.box(name) for name in macros}
        for index, name in enumerate(macros):
            orient = ORIENTATIONS.get(self.design.components[name][4], "?")
            if expected:
                want = expected[index] if len(expected) > 1 else expected[0]
                if orient != want:
                    self.fail(f"macro {name} is turned {orient}, the floorplan wants {want}")
            x0, y0, x1, y1 = boxes[name]
            if x0 < core[0] - 1e-3 or y0 < core[1] - 1e-3 or x1 > core[2] + 1e-3 or y1 > core[3] + 1e-3:
                self.fail(f"macro {name} leaves the core")
            for other in macros[index + 1:]:
                a0, b0, a1, b1 = boxes[other]
                if x0 < a1 and a0 < x1 and y0 < b1 and b0 < y1:
                    self.fail(f"macros {name} and {other} overlap")
        # halos keep out every cell but taps and end caps
        intruders = 0
        for name, (master, status, x, y, orient) in self.design.components.items():
            kind = self.classes.get(master, "")
            if not kind.startswith("CORE") or master.startswith("TAPCELL"):
                continue
            width, height = self.sizes[master]
            for x0, y0, x1, y1 in boxes.values():
                if x < x1 + halo - 1e-3 and x0 - halo + 1e-3 < x + width and \
                        y < y1 + halo - 1e-3 and y0 - halo + 1e-3 < y + height:
                    intruders += 1
                    if intruders <= 5:
                        self.fail(f"cell {name} lies within the halo of a macro")
        if intruders > 5:
            self.fail(f"{intruders} cells in all lie within macro halos")

    def check_pins(self):
        x0, y0, x1, y1 = self.design.die
        width, height = x1 - x0, y1 - y0
        low, high = self.config["route_layers"].split()
        allowed = LAYER_ORDER[LAYER_ORDER.index(low):LAYER_ORDER.index(high) + 1]
        groups = []
        for entry in self.config["pins"].split():
            edge, group, start, end = re.match(r"^(\w+):(.+?):([\d.]+)(?::([\d.]+))?$", entry).groups()
            groups.append((edge, group.split("+"), float(start), float(end or start)))
        for name, (use, layer, x, y) in sorted(self.design.pins.items()):
            if use in ("POWER", "GROUND"):
                if layer != self.config["supply_pin_layer"]:
                    self.fail(f"supply pin {name} is on {layer}")
                continue
            if layer not in allowed:
                self.fail(f"pin {name} is on {layer}, above the level's routing layers")
            group = next((group for group in groups if any(self.matches(name, pattern) for pattern in group[1])),
                         None)
            if group is None:
                self.fail(f"pin {name} is in no pin group")
                continue
            edge, _, start, end = group
            side = {"south": abs(y - y0) < 0.5, "north": abs(y - y1) < 0.5,
                    "west": abs(x - x0) < 0.5, "east": abs(x - x1) < 0.5}[edge]
            along = (x - x0) / width if edge in ("south", "north") else (y - y0) / height
            if not side:
                self.fail(f"pin {name} is not on the {edge} edge")
            elif not start - 0.01 <= along <= end + 0.01:
                self.fail(f"pin {name} lies at {along:.3f} of the {edge} edge, outside {start}..{end}")
            if layer != {"south": "M5", "north": "M5", "west": "M4", "east": "M4"}[edge]:
                self.fail(f"pin {name} is on {layer}")
        top_supply = self.config["supply_pin_layer"]
        above = [layer for layer in self.design.special_layers
                 if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_supply)]
        if above:
            self.fail(f"supply wires on {', '.join(sorted(above))}, above {top_supply}")

    @staticmethod
    def matches(name, pattern):
        ranged = re.match(r"^(\w+)\[(\d+):(\d+)\]$", pattern)
        if ranged:
            bit = re.match(rf"^{ranged[1]}\[(\d+)\]$", name)
            return bool(bit) and int(ranged[2]) <= int(bit[1]) <= int(ranged[3])
        if re.match(r"^\w+\[\d+\]$", pattern):
            return name == pattern
        return fnmatch.fnmatchcase(name, pattern)

    def check_scan(self):
        components = self.design.components
        plain = [name for name, (master, *_) in components.items() if master.startswith("DFFHQN")]
        if plain:
            self.fail(f"{len(plain)} flops were not swapped for scan flops, {plain[0]} among them")
        scan_flops = {name for name, (master, *_) in components.items()
                      if master.startswith("SDFH") and not name.startswith("spare_")}
        sinks, driver_net = {}, {}
        for net, pins in self.design.nets.items():
            for instance, pin in pins:
                sinks.setdefault(net, []).append((instance.replace("\\", ""), pin))
                driver_net[(instance.replace("\\", ""), pin)] = net
        buffers = {name for name, (master, *_) in components.items()
                   if re.match(r"^(BUF|HB)\w*_ASAP7", master)}

        def follow(net, seen):
            for instance, pin in sinks.get(net, []):
                if instance in buffers and pin == "A" and instance not in seen:
                    seen.add(instance)
                    yield from follow(driver_net.get((instance, "Y")), seen)
                else:
                    yield instance, pin

        count = int(self.config["scan_chains"])
        first = int(self.config.get("scan_first_port", "0"))
        stitched = 0
        for chain in range(first, first + count):
            net = driver_net.get(("PIN", f"scan_in[{chain}]"))
            length, last, ended = 0, None, False
            seen = set()
            while net is not None and length <= len(scan_flops):
                targets = list(follow(net, seen))
                next_flop = [instance for instance, pin in targets if pin == "SI" and instance in scan_flops]
                if ("PIN", f"scan_out[{chain}]") in targets:
                    ended = True
                    break
                if len(next_flop) != 1:
                    break
                last = next_flop[0]
                length += 1
                net = driver_net.get((last, "QN"))
            stitched += length
            if not ended:
                self.fail(f"chain {chain} from scan_in[{chain}] does not reach scan_out[{chain}]")
            elif last and "first_stage" in last:
                self.fail(f"chain {chain} ends on the synchroniser stage {last}")
            self.notes.append(f"chain {chain}: {length} flops")
        if stitched != len(scan_flops):
            self.fail(f"{len(scan_flops) - stitched} of {len(scan_flops)} scan flops are on no chain")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--skip", default="", help="checks to leave out, comma separated")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, name) for name in ("fakeram7_64x28.lef", "fakeregfile_128x64.lef")]
    sizes, classes = read_lef_sizes(lefs + arguments.lef)

    checker = Checker(read_config(arguments.config), Design(arguments.def_file), sizes, classes)
    skipped = set(filter(None, arguments.skip.split(",")))
    for name in ("utilisation", "macros", "pins", "scan"):
        if name not in skipped:
            getattr(checker, f"check_{name}")()

    for note in checker.notes:
        print(f"check_floorplan: {note}")
    for failure in checker.failures:
        print(f"check_floorplan: FAIL {failure}")
    if checker.failures:
        sys.exit(1)
    print("check_floorplan: all checks passed")


if __name__ == "__main__":
    main()
