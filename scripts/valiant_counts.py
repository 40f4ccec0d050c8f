#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
DESIGN = REPOSITORY / "designs" / "srg_top.json"
LIMITS = REPOSITORY / "signoff" / "srg_top.limits.toml"
RUNS = ("workload", "planes")
COUNTS = (2, 3, 4, 5)
COUNT_LINE = re.compile(r"(localparam\s+int\s+VALIANT_COUNT\s*=\s*)\d+(\s*;)")

# stand-ins for the two kit cells that the RTL instantiates; the kit's own
# Verilog needs specify blocks and primitives that Verilator does not run
CELLS = """\
module DFFASRHQNx1_ASAP7_75t_R (output logic QN, input logic D, input logic RESETN, input logic SETN,
                                input logic CLK);
  logic state;
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) state <= 1'b1;
    else if (!RESETN) state <= 1'b0;
    else state <= D;
  end
  assign QN = ~state;
endmodule

module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic open;
  always_latch begin
    if (!CLK) open = ENA | SE;
  end
  assign GCLK = CLK & open;
endmodule
"""

VERILATOR_FLAGS = [
    "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
    "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--cc", "--main", "--exe", "--prefix", "Vbench",
    "-o", "bench", "--x-initial", "unique", "--x-assign", "unique", "--output-split-cfuncs", "1000",
]


class CountError(Exception):
    pass


def bars():
    goals = tomllib.loads(LIMITS.read_text()).get("goal", [])
    found = {goal["figure"]: goal for goal in goals}
    try:
        return found["bench_routes_per_cycle"]["min"], found["bench_route_latency_cycles"]["max"]
    except KeyError as missing:
        raise CountError(f"{LIMITS.relative_to(REPOSITORY)} has no goal {missing}")


def judge(run, text, rate_min, latency_max):
    """problems of one run's log; an empty list is a pass"""
    lines = text.splitlines()
    problems = [line for line in lines if line.startswith("BENCH FAIL")][:3]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] != "BENCH PASS":
        problems.append("the run did not end with BENCH PASS")
    if run == "workload":
        figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M))
        for name in ("routes_per_cycle", "route_latency_cycles"):
            if name not in figures:
                problems.append(f"no figure {name}")
        try:
            if "routes_per_cycle" in figures and float(figures["routes_per_cycle"]) < rate_min:
                problems.append(f"routes_per_cycle {figures['routes_per_cycle']} below {rate_min}")
            if "route_latency_cycles" in figures and float(figures["route_latency_cycles"]) > latency_max:
                problems.append(f"route_latency_cycles {figures['route_latency_cycles']} above {latency_max}")
        except ValueError:
            problems.append("a figure that is not a number")
    return problems


def figure(text, name):
    found = re.search(rf"^FIGURE {name} (\S+)$", text, re.M)
    return found.group(1) if found else "-"


def run_step(command, log, timeout, cwd=REPOSITORY):
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CountError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CountError(f"{Path(command[0]).name} did not finish within {timeout} s, see {log}")
    log.write_text(result.stdout + result.stderr)
    return result


def prepare(count, rtl, work):
    """RTL with the count, vectors made for it, and the bench built"""
    if work.exists():
        shutil.rmtree(work)
    shutil.copytree(rtl, work / "rtl")
    package = work / "rtl" / "srg_pkg.sv"
    text, changed = COUNT_LINE.subn(rf"\g<1>{count}\g<2>", package.read_text())
    if changed != 1:
        raise CountError(f"{package}: expected one VALIANT_COUNT line, found {changed}")
    package.write_text(text)

    vectors = work / "vectors"
    made = run_step([sys.executable, "tests/cases/make_vectors.py", "--package", str(package), "--out", str(vectors),
                     "--only", *RUNS], work / "vectors.log", 600)
    if made.returncode != 0:
        raise CountError(f"the vectors for VALIANT_COUNT {count} could not be made, see {work / 'vectors.log'}")

    design = json.loads(DESIGN.read_text())
    models = work / "models.sv"
    macros = sorted((work / "rtl" / "macros").glob("*.sv"))
    models.write_text("".join(f"`timescale 1ns/1ps\n`include \"{macro}\"\n" for macro in macros) + CELLS)
    sources = [str(work / file) if file.startswith("rtl/") else str(REPOSITORY / file)
               for file in design["files"] + design["bench"]["files"]]
    objects = work / "obj"
    built = run_step(["verilator", *VERILATOR_FLAGS, "--Mdir", str(objects), "--top-module", design["bench"]["top"],
                      "--output-groups", str(JOBS), str(models), *sources], work / "verilate.log", 900)
    if built.returncode != 0:
        raise CountError(f"Verilator failed for VALIANT_COUNT {count}, see {work / 'verilate.log'}")
    compiled = run_step(["make", "-s", "-C", str(objects), "-f", "Vbench.mk", f"-j{JOBS}", "OPT_FAST=-O1",
                         "OPT_GLOBAL=-O1"], work / "make.log", 1800)
    if compiled.returncode != 0:
        raise CountError(f"the bench did not compile for VALIANT_COUNT {count}, see {work / 'make.log'}")
    return objects / "bench", vectors


def plusargs_of(run):
    design = json.loads(DESIGN.read_text())
    for entry in design["bench"]["plusargs"]:
        if f"+test={run}" in entry.split():
            return entry.split()
    raise CountError(f"{DESIGN.relative_to(REPOSITORY)} has no run +test={run}")


def period_ns():
    return json.loads(DESIGN.read_text())["clocks"][0]["period_ns"]


def check_count(count, rtl, out, rate_min, latency_max):
    work = out / f"count{count}"
    start = time.monotonic()
    bench, vectors = prepare(count, rtl, work)
    results = {}
    for run in RUNS:
        log = work / f"{run}.log"
        try:
            result = run_step([str(bench), "+verilator+seed+1", *plusargs_of(run), f"+vectors={vectors}",
                               f"+period_ns={period_ns()}"], log, 120)
            text = result.stdout + result.stderr
            problems = judge(run, text, rate_min, latency_max)
            if result.returncode != 0:
                problems.append(f"exit {result.returncode}")
        except CountError as error:
            text = ""
            problems = [str(error)]
        results[run] = (problems, text)
    return results, time.monotonic() - start


def main():
    global JOBS
    parser = argparse.ArgumentParser(description="rate and latency of the bench at every VALIANT_COUNT")
    parser.add_argument("--counts", type=int, nargs="+", default=list(COUNTS))
    parser.add_argument("--rtl", type=Path, default=REPOSITORY / "rtl", help="RTL folder to copy (default rtl/)")
    parser.add_argument("--out", type=Path, default=REPOSITORY / "build" / "valiant")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--judge", nargs=2, metavar=("RUN", "LOG"), help="judge one saved log of run RUN and stop")
    args = parser.parse_args()
    JOBS = args.jobs

    try:
        rate_min, latency_max = bars()
        if args.judge:
            run, log = args.judge
            if run not in RUNS:
                raise CountError(f"unknown run {run}")
            if not Path(log).is_file():
                raise CountError(f"missing log {log}")
            problems = judge(run, Path(log).read_text(), rate_min, latency_max)
            print(f"{log}: {'; '.join(problems) if problems else 'pass'}")
            return 1 if problems else 0

        failed = 0
        print(f"{'count':>5}  {'workload':8}  {'rate':>6}  {'latency':>7}  {'planes':8}  {'time':>6}")
        for count in args.counts:
            if not 2 <= count <= 5:
                raise CountError(f"VALIANT_COUNT {count} is outside 2 to 5")
            results, seconds = check_count(count, args.rtl.resolve(), args.out.resolve(), rate_min, latency_max)
            workload_problems, workload_text = results["workload"]
            planes_problems, _ = results["planes"]
            print(f"{count:>5}  {'FAIL' if workload_problems else 'pass':8}  {figure(workload_text, 'routes_per_cycle'):>6}"
                  f"  {figure(workload_text, 'route_latency_cycles'):>7}  {'FAIL' if planes_problems else 'pass':8}"
                  f"  {seconds:>5.0f}s")
            for run, (problems, _) in results.items():
                for problem in problems:
                    print(f"       {run}: {problem}")
            failed += bool(workload_problems or planes_problems)
    except CountError as error:
        print(f"valiant-counts: {error}")
        return 1
    print(f"valiant-counts: {len(args.counts) - failed} of {len(args.counts)} counts pass"
          f" (rate at least {rate_min}, latency at most {latency_max})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
