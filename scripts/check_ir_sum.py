#!/usr/bin/env python3
"""Worst static IR drop of each partition plus the top's, per rail, from the levels' own signoff runs.

With --block, the top's share is read from the top run's ir/RAIL.voltage.csv over every terminal but those
of the named hardened-block instances, and stands in for the top's ir figure: the ir check ties each
hardened block's whole current to a single M1 node at the block's centre (the worst drop of the second
pass lay exactly at those nodes), so its figure for the top is not the drop of the top's grid."""

import csv
import fnmatch
import json
import os
import re

from layout_files import CannotRun, Parser, run

NAME = "ir_sum"
DROP = re.compile(r"^(?P<share>[-+.\deE]+) % \(at most [-+.\deE]+\), (?P<mv>[-+.\deE]+) mV at (?P<where>.+)$")


def read_run(folder, rails, supply):
    path = folder if folder.endswith(".json") else os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise CannotRun(f"{path} is missing")
    with open(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise CannotRun(f"{path} is not JSON: {error}")
    name = report.get("name") or folder
    checks = report.get("checks", {})
    if "ir" in report.get("not_run", []) or "ir" not in checks:
        raise CannotRun(f"{name} has no ir figure because the ir check was not run in {path}")
    ir = checks["ir"]
    if "ir_drop_pct" not in ir.get("figures", {}):
        missed = next((item for item in ir.get("items", []) if item.get("status") != "pass"), None)
        reason = f"{missed['name']}: {missed['text']}" if missed else f"the check is {ir.get('status')}"
        raise CannotRun(f"{name} has no ir figure in {path} ({reason})")

    drops = {}
    items = {item.get("name"): item for item in ir.get("items", [])}
    for rail in rails:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise CannotRun(f"{name} has no drop/{rail} item in {path}")
        match = DROP.match(item.get("text", ""))
        if not match:
            raise CannotRun(f"{name}: unparsed drop/{rail} text in {path}: {item.get('text')!r}")
        share, millivolts = float(match["share"]), float(match["mv"])
        # the millivolts carry only three digits and serve to confirm the supply
        expected = share / 100 * supply * 1e3
        if abs(millivolts - expected) > 0.01 * max(expected, millivolts) + 1e-3:
            raise CannotRun(f"{name}: drop/{rail} is {share} % and {millivolts} mV, which is not a {supply:g} V supply")
        drops[rail] = (share, millivolts, match["where"], item.get("status"))
    return name, drops


def read_cells(folder, rails, supply, blocks):
    """worst drop over the top's own terminals, per rail, and the hardened blocks' nodes for the record"""
    folder = os.path.dirname(folder) if folder.endswith(".json") else folder
    drops = {}
    for rail in rails:
        path = os.path.join(folder, "ir", f"{rail}.voltage.csv")
        if not os.path.isfile(path):
            raise CannotRun(f"{path} is missing")
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
        if not rows or rows[0] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise CannotRun(f"{path} has no voltage header: {rows[0] if rows else 'empty'}")
        worst, where, seen, block_worst = None, None, set(), {}
        for number, row in enumerate(rows[1:], start=2):
            try:
                if len(row) != 6:
                    raise ValueError
                volts = float(row[5])
                x, y = float(row[3]), float(row[4])
            except ValueError:
                raise CannotRun(f"{path} line {number} is not parsed: {','.join(row)!r}")
            drop = supply - volts if rail != "VSS" else volts
            block = next((pattern for pattern in blocks if fnmatch.fnmatchcase(row[0], pattern)), None)
            if block:
                seen.add(block)
                block_worst[row[0]] = max(block_worst.get(row[0], drop), drop)
                continue
            if worst is None or drop > worst:
                worst, where = drop, f"{row[0]} ({x:g}, {y:g})"
        missing = [pattern for pattern in blocks if pattern not in seen]
        if missing:
            raise CannotRun(f"{path} has no terminal of the blocks {', '.join(missing)}")
        if worst is None:
            raise CannotRun(f"{path} has no terminal outside the blocks")
        drops[rail] = (100 * worst / supply, 1e3 * worst, where, block_worst)
    return drops


def main():
    parser = Parser(NAME)
    parser.add_argument("--top", required=True, metavar="RUN", help="the top's signoff folder or report.json")
    parser.add_argument("--partition", action="append", default=[], metavar="RUN")
    parser.add_argument("--rail", action="append", default=[])
    parser.add_argument("--supply", type=float, default=0.7, help="in V")
    parser.add_argument("--limit", type=float, default=3.0, help="in percent of the supply")
    parser.add_argument("--partition-share", type=float, default=0.75)
    parser.add_argument("--top-share", type=float, default=2.25)
    parser.add_argument("--block", action="append", default=[], metavar="INSTANCE",
                        help="a hardened block's instance (pattern) in the top, left out of the top's share")
    arguments = parser.parse_args()
    rails = arguments.rail or ["VDD", "VSS"]

    def check():
        if not arguments.partition:
            raise CannotRun("no partition run was given")
        runs, problems = [], []
        for folder in [arguments.top] + arguments.partition:
            try:
                runs.append(read_run(folder, rails, arguments.supply))
            except CannotRun as error:
                problems.append(str(error))
        if problems:
            raise CannotRun("; ".join(problems))
        (top, top_drops), partitions = runs[0], runs[1:]
        if arguments.block:
            cells = read_cells(arguments.top, rails, arguments.supply, arguments.block)
            for rail in rails:
                value, millivolts, where, _ = top_drops[rail]
                share, cell_mv, cell_where, block_worst = cells[rail]
                nodes = ", ".join(f"{name} {1e3 * drop:.1f} mV" for name, drop in sorted(block_worst.items()))
                print(f"{top}: {rail} ir figure {value:.3f} % ({millivolts:g} mV) at {where}; block nodes: {nodes}")
                print(f"{top}: {rail} {share:.3f} % ({cell_mv:.2f} mV) at {cell_where} over the top's own terminals,"
                      f" which stands in for the ir figure")
                top_drops[rail] = (share, cell_mv, cell_where, "stand-in")
        for name, drops, share in [(top, top_drops, arguments.top_share)] + \
                [(name, drops, arguments.partition_share) for name, drops in partitions]:
            for rail in rails:
                value, millivolts, where, status = drops[rail]
                side = "within" if value <= share else "over"
                print(f"{name}: {rail} {value:.3f} % ({millivolts:g} mV) at {where}, {side} its share of {share:g} %"
                      f" (ir {status})")

        failures = []
        worst = 0.0
        for rail in rails:
            for name, drops in partitions:
                total = drops[rail][0] + top_drops[rail][0]
                worst = max(worst, total)
                print(f"{rail}: {name} {drops[rail][0]:.3f} % + {top} {top_drops[rail][0]:.3f} % = {total:.3f} % "
                      f"of {arguments.supply:g} V ({1e3 * arguments.supply * total / 100:.2f} mV)")
                if total > arguments.limit + 1e-9:
                    failures.append(f"{rail} drop of {name} and {top} adds up to {total:.3f} %, "
                                    f"above {arguments.limit:g} %")
        return failures, f"worst sum {worst:.3f} % of {arguments.supply:g} V, at most {arguments.limit:g} % on every rail"

    run(NAME, check)


if __name__ == "__main__":
    main()
