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
SPARE_REACH = 20.0
SPARE_NAME = re.compile(r"^spare_(\d+)_(\S+)$")
BUFFER_NAME = re.compile(r"^(BUF|HB)\w*_ASAP7")
CLOCK_CELL_NAME = re.compile(r"^(BUF|HB|INV|CKINV|ICG)\w*_ASAP7")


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
    sizes, classes, pins = {}, {}, {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    pins[macro][pin] = ["INPUT", "SIGNAL"]
                elif pin and words[0] in ("DIRECTION", "USE"):
                    pins[macro][pin][words[0] == "USE"] = words[1].rstrip(";")
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return sizes, classes, pins


def read_spare_mix(path):
    mix = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) != 3 or not words[0].isdigit():
                sys.exit(f"check_floorplan: FAIL unparsed line {number} in {path}: {line}")
            mix[words[1]] = (int(words[0]), words[2])
    if not mix:
        sys.exit(f"check_floorplan: FAIL {path} lists no spare cells")
    return mix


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
        self.masters = {name.replace("\\", ""): master for name, master in re.findall(
            r"^\s*- (\S+) (\S+)", self.section(text, "COMPONENTS"), re.M)}
        self.pins, self.port_uses = {}, {}
        for entry in re.split(r"\n\s*- ", self.section(text, "PINS")):
            name = re.match(r"\s*(\S+)", entry)
            if not name:
                continue
            use = re.search(r"\+ USE (\w+)", entry)
            self.port_uses[name[1].replace("\\", "")] = use[1] if use else "SIGNAL"
            layer = re.search(r"\+ LAYER (\w+)", entry)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            if layer and place:
                self.pins[name[1].replace("\\", "")] = (
                    use[1] if use else "SIGNAL", layer[1],
                    int(place[1]) / self.units, int(place[2]) / self.units)
        self.special_layers = set(re.findall(r"(?:NEW|ROUTED) (M\d)", self.section(text, "SPECIALNETS")))
        self.nets, self.net_uses = self.connections(text, "NETS")
        self.special_nets, _ = self.connections(text, "SPECIALNETS")

    # pins come before the first option, so routing points are left out
    @classmethod
    def connections(cls, text, section):
        nets, uses = {}, {}
        for entry in re.split(r";\s*\n", cls.section(text, section)):
            name = re.match(r"\s*- (\S+)", entry)
            if not name:
                continue
            pins = re.split(r"\s\+\s", entry, maxsplit=1)[0]
            nets[name[1]] = [(instance.replace("\\", ""), pin)
                             for instance, pin in re.findall(r"\( (\S+) (\S+) \)", pins)]
            use = re.search(r"\+ USE (\w+)", entry)
            uses[name[1]] = use[1] if use else "SIGNAL"
        return nets, uses

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match[1] if match else ""


class Checker:
    def __init__(self, config, design, sizes, classes, lef_pins=None, spare_mix=None):
        self.config, self.design, self.sizes, self.classes = config, design, sizes, classes
        self.lef_pins, self.spare_mix = lef_pins or {}, spare_mix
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

    def check_spares(self):
        design = self.design
        clusters, members = {}, {}
        for name, master in design.masters.items():
            match = SPARE_NAME.match(name)
            if match:
                clusters.setdefault(int(match[1]), {})[match[2]] = name
                members[name] = int(match[1])
            elif name.startswith("spare_"):
                self.fail(f"instance {name} is named as a spare but carries no cluster number")
        if not clusters:
            self.fail("no spare clusters in the design")
            return
        for index in sorted(set(range(max(clusters) + 1)) - set(clusters)):
            self.fail(f"spare cluster {index} is missing")
        unknown = sorted({master for master in design.masters.values() if master not in self.sizes})
        if unknown:
            self.fail(f"{len(unknown)} masters are in no LEF, {unknown[0]} among them")
            return

        # mix of every cluster
        for index, cells in sorted(clusters.items()):
            for cell, (_, master) in self.spare_mix.items():
                name = f"spare_{index}_{cell}"
                if cell not in cells:
                    self.fail(f"spare {name} ({master}) is missing from cluster {index}")
                elif design.masters[name] != master:
                    self.fail(f"spare {name} is {design.masters[name]}, the mix gives {master}")
            for cell in sorted(set(cells) - set(self.spare_mix)):
                self.fail(f"spare {cells[cell]} is not in the mix")
            for name in sorted(cells.values()):
                status = design.components[name][1] if name in design.components else "UNPLACED"
                if status != "FIXED":
                    self.fail(f"spare {name} is {status}, not FIXED")

        # reach of the clusters
        boxes = {}
        for name, index in members.items():
            if name in design.components:
                x0, y0, x1, y1 = self.box(name)
                old = boxes.get(index, (x0, y0, x1, y1))
                boxes[index] = (min(old[0], x0), min(old[1], y0), max(old[2], x1), max(old[3], y1))
        if not boxes:
            self.fail("no spare cluster is placed")
            return
        bins = {}
        for box in boxes.values():
            for i in range(int(box[0] // SPARE_REACH), int(box[2] // SPARE_REACH) + 1):
                for j in range(int(box[1] // SPARE_REACH), int(box[3] // SPARE_REACH) + 1):
                    bins.setdefault((i, j), []).append(box)

        def distance(box, x, y):
            return math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))

        far, worst, worst_name, cells = 0, 0.0, None, 0
        for name, (master, *_) in design.components.items():
            kind = self.classes.get(master, "")
            if name in members or not kind.startswith("CORE") or kind in ("CORE SPACER", "CORE WELLTAP") \
                    or re.match(r"^(TAPCELL|FILLER|DECAP)", master):
                continue
            x0, y0, x1, y1 = self.box(name)
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            i, j = int(x // SPARE_REACH), int(y // SPARE_REACH)
            near = [box for di in (-1, 0, 1) for dj in (-1, 0, 1) for box in bins.get((i + di, j + dj), [])]
            nearest = min(distance(box, x, y) for box in near) if near else SPARE_REACH
            # a bin's neighbours hold every cluster within the reach
            if nearest >= SPARE_REACH:
                nearest = min(distance(box, x, y) for box in boxes.values())
            cells += 1
            if nearest > SPARE_REACH:
                far += 1
            if nearest > worst or worst_name is None:
                worst, worst_name = nearest, name
        if far:
            self.fail(f"{far} of {cells} cells lie farther than {SPARE_REACH} um from every spare cluster, "
                      f"worst {worst_name} at {worst:.2f} um")
        elif worst_name:
            self.notes.append(f"{len(clusters)} spare clusters, the farthest of {cells} cells lies {worst:.2f} um "
                              f"from one ({worst_name})")
        else:
            self.notes.append(f"{len(clusters)} spare clusters and no other cells")

        # ties, outputs, chains and clocks
        pin_nets, special_pins = {}, {}
        for net, pins in design.nets.items():
            for pin in pins:
                pin_nets[pin] = net
        for net, pins in design.special_nets.items():
            for pin in pins:
                special_pins[pin] = net
        masters = design.masters

        def directions(instance):
            return {pin: value for pin, value in self.lef_pins.get(masters.get(instance), {}).items()
                    if value[1] not in ("POWER", "GROUND")}

        ties = {}
        for name, index in members.items():
            if self.classes.get(masters[name], "") in ("CORE TIELOW", "CORE TIEHIGH"):
                for pin, (direction, _) in directions(name).items():
                    if direction == "OUTPUT" and (name, pin) in pin_nets:
                        ties.setdefault(index, set()).add(pin_nets[(name, pin)])

        # nets joined through other cells than spares, forwards from inputs to
        # outputs, and backwards too where asked
        def reach(net, through, backwards):
            seen, todo = {net}, [net]
            while todo:
                for instance, pin in design.nets.get(todo.pop(), []):
                    if instance in members or not through.match(masters.get(instance, "")):
                        continue
                    pins = directions(instance)
                    entry = pins.get(pin, ("", ""))[0]
                    for other, (direction, _) in pins.items():
                        forwards = entry == "INPUT" and direction == "OUTPUT"
                        if forwards or backwards and entry == "OUTPUT" and direction == "INPUT":
                            follow = pin_nets.get((instance, other))
                            if follow and follow not in seen:
                                seen.add(follow)
                                todo.append(follow)
            return seen

        clock_ports = {name for name, use in design.port_uses.items()
                       if use == "CLOCK" or fnmatch.fnmatchcase(name, "clk_*")}
        clock_nets = set()
        for net, pins in design.nets.items():
            if design.net_uses.get(net) == "CLOCK" or any(
                    instance == "PIN" and pin in clock_ports or instance not in members and
                    directions(instance).get(pin, ("", ""))[1] == "CLOCK" for instance, pin in pins):
                clock_nets.add(net)
        for net in list(clock_nets):
            clock_nets |= reach(net, CLOCK_CELL_NAME, False)

        scan_flops = {name for name, master in masters.items()
                      if name not in members and "SI" in self.lef_pins.get(master, {})}

        def chain_pin(instance, pin):
            if instance == "PIN":
                return fnmatch.fnmatchcase(pin, "scan_*")
            return instance in scan_flops and pin in ("SI", "QN")

        # a DEF lists every supply pin unless a wildcard covers them all
        unpowered = []
        for name in sorted(members):
            for pin, (_, use) in sorted(self.lef_pins.get(masters[name], {}).items()):
                net = pin_nets.get((name, pin))
                if use in ("POWER", "GROUND") and (name, pin) not in special_pins and \
                        ("*", pin) not in special_pins and design.net_uses.get(net) not in ("POWER", "GROUND"):
                    unpowered.append(f"{name} {pin}")
        if unpowered:
            self.fail(f"{len(unpowered)} spare supply pins are on no supply net, {unpowered[0]} among them")

        for name, index in sorted(members.items()):
            tie_low = self.classes.get(masters[name], "") == "CORE TIELOW"
            in_chain = on_clock = None
            for pin, (direction, use) in sorted(directions(name).items()):
                net = pin_nets.get((name, pin))
                if (name, pin) in special_pins:
                    self.fail(f"spare {name} pin {pin} is on the special net {special_pins[(name, pin)]}")
                    continue
                if net and design.net_uses.get(net) in ("POWER", "GROUND"):
                    self.fail(f"spare {name} pin {pin} is on the rail {net}")
                    continue
                if direction == "INPUT":
                    if net is None:
                        self.fail(f"spare {name} pin {pin} is unconnected")
                    elif net not in ties.get(index, set()):
                        self.fail(f"spare {name} pin {pin} is on {net}, which no tie cell of cluster {index} drives")
                elif net is not None:
                    others = [other for other in design.nets[net] if other != (name, pin)]
                    outside = [other for other in others if members.get(other[0]) != index]
                    if tie_low and outside:
                        self.fail(f"spare tie {name} drives {net}, which reaches {' '.join(outside[0])} "
                                  f"outside cluster {index}")
                    elif not tie_low and others:
                        self.fail(f"spare {name} output {pin} is on {net}, which has other pins")
                if net is None:
                    continue
                if in_chain is None:
                    for reached in reach(net, BUFFER_NAME, True):
                        found = [other for other in design.nets[reached] if chain_pin(*other)]
                        if found:
                            in_chain = f"{pin} on {net} reaches {' '.join(found[0])}"
                            break
                if on_clock is None and (net in clock_nets or
                                         use == "CLOCK" and net not in ties.get(index, set())):
                    on_clock = f"{pin} on {net}"
            if in_chain:
                self.fail(f"spare {name} is in a scan chain, {in_chain}")
            if on_clock:
                self.fail(f"spare {name} is on a clock net, {on_clock}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--skip", default="", help="checks to leave out, comma separated")
    parser.add_argument("--spares", help="spare cluster mix, which turns on the spares check")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, name) for name in ("fakeram7_64x28.lef", "fakeregfile_128x64.lef")]
    sizes, classes, pins = read_lef_sizes(lefs + arguments.lef)
    mix = read_spare_mix(arguments.spares) if arguments.spares else None

    checker = Checker(read_config(arguments.config), Design(arguments.def_file), sizes, classes, pins, mix)
    skipped = set(filter(None, arguments.skip.split(",")))
    for name in ("utilisation", "macros", "pins", "scan") + (("spares",) if mix else ()):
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
