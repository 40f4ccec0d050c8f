#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
KIT_CORNERS = {"ss": "SS", "ff": "FF"}
CORNER_CHECKS = {"ss": "max min", "ff": "min"}
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]

# warnings that every run brings and that change no figure
KNOWN_WARNINGS = [
    # the kit's SIMPLE libraries put timing groups on some output pins, which the reader drops
    re.compile(r"timing group from output port"),
    # a module without a netlist becomes a black box, and the link check counts these itself
    re.compile(r"Creating black box"),
    # the route and fabric clocks are unrelated (1000 and 1666.7 ps), and every path between them
    # is bounded by set_max_delay -ignore_clock_latency without a hold check
    re.compile(r"No common period was found between clocks clk_route and clk_fabric"),
]

PAIR_ROW = re.compile(r"^(setup|hold)\s+(\S+)\s+(\S+)\s+(-?\d+\.\d|none)\s+(\d+)$")
SINK_ROW = re.compile(r"^(\S+)\s+(\S+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(-?\d+\.\d|ideal)\s+(-?\d+\.\d|ideal)"
                      r"\s+(-?\d+\.\d|ideal)\s+(-?\d+\.\d|ideal)$")
TAP_ROW = re.compile(r"^(\S+)\s+(\S+)\s+(-?\d+\.\d|ideal)$")
ROOT_ROW = re.compile(r"^(\S+)\s+(\S+)\s+(-?\d+\.\d|ideal|none)\s+(-?\d+\.\d|ideal|none)$")


def kit_liberty(corner):
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    kit = KIT_CORNERS[corner]
    files = []
    for vt in ["LVT", "RVT", "SLVT"]:
        files += [f"asap7sc7p5t_SEQ_{vt}_{kit}_nldm_220123.lib",
                  f"asap7sc7p5t_AO_{vt}_{kit}_nldm_211120.lib.gz",
                  f"asap7sc7p5t_INVBUF_{vt}_{kit}_nldm_220122.lib.gz",
                  f"asap7sc7p5t_OA_{vt}_{kit}_nldm_211120.lib.gz",
                  f"asap7sc7p5t_SIMPLE_{vt}_{kit}_nldm_211120.lib.gz"]
    # the macros have a typical view only, derated by the SDC
    files += ["fakeram7_64x28.lib", "fakeregfile_128x64.lib"]
    return [os.path.join(lib_dir, name) for name in files]


def physical_only_cells():
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    cells = []
    for name in CELL_LEFS:
        with open(os.path.join(lef_dir, name)) as handle:
            text = handle.read()
        cells += re.findall(r"^MACRO (\S+)\s+CLASS CORE (?:WELLTAP|SPACER) ;", text, re.M)
    return cells


def tcl_list(words):
    return " ".join("{" + word + "}" for word in words)


def section(lines, title):
    """Rows of a report section, from below its header line to the first blank line."""
    if title not in lines:
        return None
    start = lines.index(title) + 2
    rows = []
    for line in lines[start:]:
        if not line.strip():
            break
        rows.append(line.strip())
    return rows


def judge_timing(lines, arguments, failures):
    verdict = []
    worst_of = {}
    pairs = section(lines, "inter-partition paths")
    inside = section(lines, "in-partition paths")
    if pairs is None or inside is None:
        failures.append("the report has no inter-partition or in-partition table")
        return verdict, ""

    found = {}
    for row in pairs:
        match = PAIR_ROW.match(row)
        if not match:
            failures.append(f"unparsed line in the inter-partition table: {row}")
            continue
        check, source, destination, worst, failing = match.groups()
        found[(check, source, destination)] = worst
        if worst == "none":
            verdict.append(f"{check:6} {source} -> {destination}: no paths")
            continue
        verdict.append(f"{check:6} {source} -> {destination}: worst {worst} ps, {failing} failing endpoints")
        worst_of[check] = min(worst_of.get(check, float("inf")), float(worst))
        if float(worst) < 0:
            failures.append(f"negative slack: {check} {source} -> {destination} {worst} ps, "
                            f"{failing} failing endpoints")
    checks = {"max": "setup", "min": "hold"}
    for check in [checks[name] for name in CORNER_CHECKS[arguments.corner].split()]:
        for pair in arguments.expect:
            source, _, destination = pair.partition(":")
            worst = found.get((check, source, destination))
            if worst is None:
                failures.append(f"pair not reported: {check} {source} -> {destination}")
            elif worst == "none":
                failures.append(f"no paths found: {check} {source} -> {destination}")

    for row in inside:
        match = PAIR_ROW.match(row)
        if not match:
            failures.append(f"unparsed line in the in-partition table: {row}")
            continue
        check, instance, level, worst, failing = match.groups()
        if worst == "none":
            failures.append(f"no paths found: {check} inside {instance}")
        else:
            verdict.append(f"{check:6} inside {instance} ({level}): worst {worst} ps, {failing} failing endpoints")
    figures = "".join(f" {check} {worst:.1f} ps" for check, worst in worst_of.items())
    return verdict, figures


def judge_clocks(lines, arguments, failures):
    verdict = []
    sinks = section(lines, "clock sinks")
    taps = section(lines, "clock taps")
    if sinks is None or taps is None:
        failures.append("the report has no clock sink or tap table")
        return verdict, ""

    partitions_of = {}
    for row in sinks:
        match = SINK_ROW.match(row)
        if not match:
            failures.append(f"unparsed line in the clock sink table: {row}")
            continue
        clock, owner, level, count, ideal, insertion, _, skew, _ = match.groups()
        if owner not in ("top", "all"):
            partitions_of.setdefault(clock, set()).add(owner)
        if int(ideal):
            verdict.append(f"{clock:10} {owner:10} {ideal} of {count} sinks ideal")
            if owner == "all":
                failures.append(f"{ideal} sinks of {clock} have an ideal clock, so no tree reaches them")
        if insertion == "ideal":
            continue
        for figure, value, limit in [("insertion", insertion, arguments.insertion_limit),
                                     ("skew", skew, arguments.skew_limit)]:
            state = "pass" if float(value) <= limit else "FAIL"
            verdict.append(f"{clock:10} {owner:10} {figure:9} {value:>7} ps  limit {limit:g} ps  {state}")
            if state == "FAIL":
                failures.append(f"{figure} of {clock} at {owner} {value} ps over the limit of {limit:g} ps")

    arrivals = {}
    tap_count = {}
    for row in taps:
        match = TAP_ROW.match(row)
        if not match:
            failures.append(f"unparsed line in the clock tap table: {row}")
            continue
        clock, tap, arrival = match.groups()
        verdict.append(f"{clock:10} tap {tap:22} {arrival:>7} ps")
        tap_count[clock] = tap_count.get(clock, 0) + 1
        if arrival == "ideal":
            failures.append(f"tap {tap} has an ideal {clock}")
        else:
            arrivals.setdefault(clock, []).append(float(arrival))
    for clock, partitions in sorted(partitions_of.items()):
        times = arrivals.get(clock, [])
        if tap_count.get(clock, 0) < len(partitions):
            failures.append(f"{clock} reaches {len(partitions)} partitions, but {tap_count.get(clock, 0)} taps were found")
        if len(times) > 1:
            spread = max(times) - min(times)
            state = "pass" if spread <= arguments.tap_limit else "FAIL"
            verdict.append(f"{clock:10} tap spread {spread:.1f} ps over {len(times)} taps  "
                           f"limit {arguments.tap_limit:g} ps  {state}")
            if state == "FAIL":
                failures.append(f"tap spread of {clock} {spread:.1f} ps over the limit of {arguments.tap_limit:g} ps")
    return verdict, ""


def judge_taps(reports, arguments, failures):
    """The short report over the corners, each a report of clock_report.tcl, and its failures by corner."""
    corners = [corner for corner, _ in reports]
    kit = [KIT_CORNERS[corner] for corner in corners]
    tables = {}
    for corner, lines in reports:
        found = failures[corner]
        sinks = section(lines, "clock sinks")
        taps = section(lines, "clock taps")
        roots = section(lines, "clock root") if arguments.root else []
        if sinks is None or taps is None or roots is None:
            found.append("the report has no clock sink, tap or root table")
            continue
        table = {"insertion": {}, "taps": {}, "roots": {}, "levels": {}}
        for row in sinks:
            match = SINK_ROW.match(row)
            if not match:
                found.append(f"unparsed line in the clock sink table: {row}")
                continue
            clock, owner, level, count, ideal, latest, earliest, _, _ = match.groups()
            if owner == "all":
                continue
            table["levels"][owner] = level
            if int(ideal) or latest == "ideal":
                found.append(f"{ideal} of {count} sinks of {clock} in {owner} have an ideal clock")
                continue
            table["insertion"].setdefault(clock, {})[owner] = (int(count), float(earliest), float(latest))
        for row in taps:
            match = TAP_ROW.match(row)
            if not match:
                found.append(f"unparsed line in the clock tap table: {row}")
                continue
            clock, tap, arrival = match.groups()
            if arrival == "ideal":
                found.append(f"tap {tap} has an ideal {clock}")
                continue
            table["taps"].setdefault(clock, {})[tap] = float(arrival)
        for row in roots:
            match = ROOT_ROW.match(row)
            if not match:
                found.append(f"unparsed line in the clock root table: {row}")
                continue
            clock, pin, late, _ = match.groups()
            if late in ("ideal", "none"):
                found.append(f"root {pin} has {'an ideal' if late == 'ideal' else 'no'} clock")
                continue
            table["roots"][clock] = (pin, float(late))
        tables[corner] = table
    if len(tables) < len(corners):
        return [], ""

    text = []
    figures = []
    clocks = sorted({clock for table in tables.values() for clock, owners in table["insertion"].items()
                     if any(owner != "top" for owner in owners)})
    if not clocks:
        for corner in corners:
            failures[corner].append("no clock reaches a partition's registers")
    for clock in clocks:
        owners = sorted({owner for table in tables.values() for owner in table["insertion"].get(clock, {})},
                        key=lambda owner: (owner != "top", owner))
        partitions = [owner for owner in owners if owner != "top"]
        taps = sorted({tap for table in tables.values() for tap in table["taps"].get(clock, {})})
        corner_columns = "".join(f"  {name + '_ps':>9}" for name in kit)

        text.append(f"clock {clock}")
        if arguments.root:
            text.append("")
            text.append(f"{'root':28}{corner_columns}")
            cells = []
            for corner in corners:
                root = tables[corner]["roots"].get(clock)
                if root is None:
                    failures[corner].append(f"{clock} does not reach the root {' '.join(arguments.root)}")
                cells.append(f"{root[1]:9.1f}" if root else f"{'none':>9}")
            pin = next((tables[corner]["roots"][clock][0] for corner in corners if clock in tables[corner]["roots"]),
                       " ".join(arguments.root))
            text.append(f"{pin:28}" + "".join(f"  {cell}" for cell in cells))

        text.append("")
        text.append(f"{'tap':28}{corner_columns}")
        for tap in taps:
            cells = []
            for corner in corners:
                arrival = tables[corner]["taps"].get(clock, {}).get(tap)
                if arrival is None:
                    failures[corner].append(f"tap {tap} has no {clock}")
                cells.append(f"{arrival:9.1f}" if arrival is not None else f"{'none':>9}")
            text.append(f"{tap:28}" + "".join(f"  {cell}" for cell in cells))
        cells = []
        for corner in corners:
            arrivals = list(tables[corner]["taps"].get(clock, {}).values())
            if len(arrivals) < len(partitions):
                failures[corner].append(f"{clock} reaches {len(partitions)} partitions, but {len(arrivals)} taps "
                                        f"were found")
            spread = max(arrivals) - min(arrivals) if arrivals else 0.0
            cells.append(f"{spread:9.1f}")
            figures.append(f"spread {spread:.1f} ps at {KIT_CORNERS[corner]}")
            if spread > arguments.tap_limit:
                failures[corner].append(f"tap spread of {clock} {spread:.1f} ps over the limit of "
                                        f"{arguments.tap_limit:g} ps")
        text.append(f"{'spread':28}" + "".join(f"  {cell}" for cell in cells)
                    + f"  limit {arguments.tap_limit:g} ps")

        origins = [("port", None)]
        if arguments.root:
            origins.append(("root", "roots"))
        for origin, key in origins:
            text.append("")
            text.append(f"{'insertion from the ' + origin:28}{'sinks':>7}"
                        + "".join(f"  {name + '_min':>9}  {name + '_max':>9}" for name in kit))
            for owner in owners:
                level = next(table["levels"][owner] for table in tables.values() if owner in table["levels"])
                counts = set()
                cells = []
                for corner in corners:
                    entry = tables[corner]["insertion"].get(clock, {}).get(owner)
                    root = tables[corner]["roots"].get(clock) if key else ("", 0.0)
                    if entry is None and not key:
                        failures[corner].append(f"{clock} reaches no register of {owner}")
                    if entry is not None:
                        counts.add(entry[0])
                    if entry is None or root is None:
                        cells += [f"{'none':>9}"] * 2
                        continue
                    count, earliest, latest = entry
                    cells += [f"{earliest - root[1]:9.1f}", f"{latest - root[1]:9.1f}"]
                    if not key and latest > arguments.insertion_limit:
                        failures[corner].append(f"insertion of {clock} at {owner} {latest:.1f} ps over the limit "
                                                f"of {arguments.insertion_limit:g} ps")
                count = "/".join(str(value) for value in sorted(counts)) or "-"
                text.append(f"{owner + ' (' + level + ')':28}{count:>7}" + "".join(f"  {cell}" for cell in cells))
            if not key:
                text.append(f"limit {arguments.insertion_limit:g} ps on the latest sink at every corner")
        for corner in corners:
            latest = [entry[2] for entry in tables[corner]["insertion"].get(clock, {}).values()]
            if latest:
                figures.append(f"insertion {max(latest):.1f} ps at {KIT_CORNERS[corner]}")
        text.append("")
    return text, ", ".join(figures)


def read_spef_options(parser, arguments):
    spef = {}
    for item in arguments.spef:
        level, _, path = item.partition("=")
        if not path:
            parser.error(f"--spef takes LEVEL=FILE, not {item}")
        spef[level] = path
    if not spef and not arguments.no_parasitics:
        parser.error("give --spef for every level, or --no-parasitics")
    if spef and arguments.no_parasitics:
        parser.error("--spef and --no-parasitics exclude each other")
    return spef


def run_sta(arguments, corner, report, spef, failures):
    """One sta session at one corner; returns whether it ran, its time and the lines of its report."""
    log = os.path.splitext(report)[0] + ".log"
    os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
    for path in (report, log):
        if os.path.exists(path):
            os.remove(path)

    ran = False
    elapsed = 0
    if not failures:
        # a Liberty path may name {CORNER}, which becomes SS or FF
        liberty = [path.replace("{CORNER}", KIT_CORNERS[corner]) for path in arguments.liberty]
        environment = dict(os.environ,
                           FLAT_TOP=arguments.top, FLAT_CORNER=KIT_CORNERS[corner],
                           FLAT_CHECKS=CORNER_CHECKS[corner],
                           FLAT_CLOCKS="ideal" if arguments.ideal_top else "propagated",
                           FLAT_TREES=tcl_list(arguments.tree),
                           FLAT_LIBERTY=tcl_list(liberty or kit_liberty(corner)),
                           FLAT_NETLISTS=tcl_list(arguments.netlist),
                           FLAT_PHYSICAL=tcl_list(physical_only_cells()),
                           FLAT_SPEF=tcl_list(word for item in spef.items() for word in item),
                           FLAT_ROOT=tcl_list(arguments.root),
                           FLAT_SDC=arguments.sdc, FLAT_REPORT=report)
        script = os.path.join(SCRIPTS, "flat_timing.tcl" if arguments.mode == "timing" else "clock_report.tcl")
        command = ["sta", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit", script]
        start = time.time()
        with open(log, "w") as handle:
            handle.write(" ".join(shlex.quote(word) for word in command) + "\n")
            handle.flush()
            try:
                status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                        stdin=subprocess.DEVNULL, timeout=arguments.timeout).returncode
                ran = True
            except FileNotFoundError:
                failures.append("sta is not on the path")
            except subprocess.TimeoutExpired:
                failures.append(f"sta timed out after {arguments.timeout} s")
        elapsed = time.time() - start
        if ran and status:
            failures.append(f"sta exited with status {status}")

        with open(log) as handle:
            for line in handle.read().splitlines()[1:]:
                if line.startswith("problem: "):
                    failures.append(line[len("problem: "):])
                elif re.match(r"\s*Error\b", line):
                    failures.append(f"sta: {line.strip()}")
                elif re.match(r"\s*Warning\b", line) and not any(known.search(line) for known in KNOWN_WARNINGS):
                    failures.append(f"sta: {line.strip()}")

    lines = []
    if os.path.isfile(report):
        with open(report) as handle:
            lines = handle.read().splitlines()
    complete = bool(lines) and lines[-1] == "end of report"
    if ran and not complete:
        failures.append("the report is incomplete")
    return ran, elapsed, lines, complete


def input_failures(arguments):
    failures = []
    for path in arguments.netlist:
        if not os.path.isfile(path):
            failures.append(f"netlist missing: {path}")
    if not os.path.isfile(arguments.sdc):
        failures.append(f"SDC missing: {arguments.sdc}")
    return failures


def setting_of(arguments):
    setting = "without parasitics" if arguments.no_parasitics else "with parasitics"
    if arguments.ideal_top:
        setting += ", ideal top clocks"
    return setting


def tap_report(arguments, spef):
    """Taps and insertion at each corner, one sta session a corner, into one short report."""
    stem, extension = os.path.splitext(arguments.report)
    failures = {}
    reports = []
    text = [f"{arguments.top} clock taps and insertion, late arrivals from the clock port "
            f"({setting_of(arguments)}, 5% late derate)"]
    elapsed = 0.0
    for corner in arguments.corners:
        failures[corner] = input_failures(arguments)
        corner_report = f"{stem}_{corner}{extension or '.txt'}"
        ran, seconds, lines, complete = run_sta(arguments, corner, corner_report, spef, failures[corner])
        elapsed += seconds
        text.append(f"{KIT_CORNERS[corner]}: {corner_report}" + (f", sta ran {seconds:.0f} s" if ran else ""))
        if complete:
            reports.append((corner, lines))
    text.append("")

    figures = ""
    if len(reports) == len(arguments.corners):
        rows, figures = judge_taps(reports, arguments, failures)
        text += rows
    verdict = [f"FAIL tap_report {KIT_CORNERS[corner]}: {failure}"
               for corner in arguments.corners for failure in failures[corner]]
    corners = " ".join(KIT_CORNERS[corner] for corner in arguments.corners)
    if not verdict:
        verdict.append(f"PASS tap_report {corners}: {figures} ({elapsed:.0f} s)")
    text += verdict

    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))
    sys.exit(1 if any(failures.values()) else 0)


def main():
    parser = argparse.ArgumentParser(
        description="Time the top flat with its partitions, or measure its clock trees and taps, in OpenSTA.")
    parser.add_argument("mode", choices=["timing", "clocks", "taps"])
    parser.add_argument("--corner", choices=sorted(KIT_CORNERS), default="ss")
    parser.add_argument("--corners", nargs="+", choices=sorted(KIT_CORNERS), default=["ss", "ff"],
                        help="corners of the taps mode, one sta session each")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--netlist", action="append", required=True, help="Verilog of a level")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--report", required=True, help="report file; the log goes beside it")
    parser.add_argument("--spef", action="append", default=[], metavar="LEVEL=FILE",
                        help="parasitics of a level, read for every copy of it")
    parser.add_argument("--no-parasitics", action="store_true", help="development run, wires without delay")
    parser.add_argument("--ideal-top", action="store_true", help="the top has no tree, its clocks stay ideal")
    parser.add_argument("--tree", action="append", default=[], metavar="LEVEL",
                        help="with --ideal-top, a partition whose tree is propagated from its clock pins")
    parser.add_argument("--liberty", action="append", default=[],
                        help="in place of the kit's views of the corner; {CORNER} stands for SS or FF")
    parser.add_argument("--expect", action="append", default=[], metavar="SOURCE:DESTINATION",
                        help="levels between which paths must exist")
    parser.add_argument("--root", action="append", default=[], metavar="PIN",
                        help="clock tree root pin, reported with its arrival")
    parser.add_argument("--insertion-limit", type=float, default=595.0, help="ps")
    parser.add_argument("--skew-limit", type=float, default=100.0, help="ps")
    parser.add_argument("--tap-limit", type=float, default=20.0, help="ps")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    arguments = parser.parse_args()

    spef = read_spef_options(parser, arguments)
    if arguments.tree and not arguments.ideal_top:
        parser.error("--tree needs --ideal-top, since a top with a tree propagates every clock from its port")
    if arguments.mode == "taps":
        tap_report(arguments, spef)

    name = "flat_timing" if arguments.mode == "timing" else "clock_report"
    corner = KIT_CORNERS[arguments.corner]
    failures = input_failures(arguments)
    report = arguments.report
    ran, elapsed, lines, complete = run_sta(arguments, arguments.corner, report, spef, failures)

    verdict = [line for line in lines if line.startswith(("leaf instances", "partitions:", "parasitics:",
                                                            "clocks:", "drivers without"))]
    figures = ""
    if complete:
        judge = judge_timing if arguments.mode == "timing" else judge_clocks
        rows, figures = judge(lines, arguments, failures)
        verdict += rows

    if ran:
        verdict.append(f"sta ran {elapsed:.0f} s")
    if failures:
        verdict += [f"FAIL {name} {corner}: {failure}" for failure in failures]
    else:
        verdict.append(f"PASS {name} {corner}{figures} ({setting_of(arguments)}, {elapsed:.0f} s)")

    print("\n".join(verdict))
    if os.path.isdir(os.path.dirname(os.path.abspath(report))):
        with open(report, "a") as handle:
            handle.write("\nverdict\n" + "\n".join(verdict) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
