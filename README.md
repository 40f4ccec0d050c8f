# Chartreuse-SRG

Chartreuse-SRG is the adaptive source-route generator of a dragonfly NIC. It
takes one 96-bit request per cycle from the transmit scheduler and returns one
64-bit source route per cycle to the header inserter, 12 cycles later. It
scores the minimal path and three Valiant paths on each of four network planes
from congestion tables kept current by load hints, chooses a path, and keeps
ordered flows on their pinned path until they have been idle for the fabric's
drain time. It is built in ASAP7 at 1.0 GHz as a hierarchy: four plane slices
(`plane_slice`, eight 64x28 banks each), one path unit (`path_unit`, four
128x64 register files) and the top (`srg_top`).

![srg_top after placement](runs/srg_top.png)

The design is **not signed off**. Every level is placed on its designed
floorplan. A first clock tree and routing pass has taken the plane slice to
GDS and through a first sign-off run (setup misses by 78.5 ps, and
equivalence with synthesis fails), and stopped the path unit at global
routing (runs/2026-12-21-partition-route.rst); the top is not yet routed.

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| routes per cycle | 1.0 | 1.0 | bench `workload` at f0a3da4, runs/2026-12-21-bench.rst |
| request to route | at most 13 cycles | 12 | bench `workload` at f0a3da4, runs/2026-12-21-bench.rst |
| cells, all levels | about 114,000 | 109,515 synthesised, 123,316 placed (`VALIANT_COUNT` = 3) | f0a3da4 and 8c945ed, runs/2026-12-21-size.rst |
| placed WNS at SS, ideal clocks | -50 ps or better in this pass | slice 0.0, path unit -27.1, top +34.4 ps | 8c945ed, runs/2026-12-21-placement.rst |
| utilisation per partition | 56% at the start | 56% floorplan, 60.1% placed | 8c945ed, runs/2026-12-21-placement.rst |
| mutants caught | 85% of 30, 70% of 20 control | top 90%, 100%; slice 97%, 90%; path unit 100%, 100% | runs/2026-12-21-bench.rst |
| slack in every mode and corner, routed | not negative | not measured yet | |
| clock insertion, skew, tap spread | 595 ps, 100 ps, 20 ps | not built yet | |
| SLVT share, hold-buffer area | 32% of cells, 10% of area | not measured yet | |
| static IR drop | 3% over both levels | not measured yet | |

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file; rtl/macros/ holds the behavioural models of the two kit macros |
| model/ | the Python reference model |
| tb/, tests/cases/ | the top-level testbench and its vector generator; generated vectors in tests/cases/vectors/ |
| constraints/ | SDC of every level in the `func` and `shift` modes |
| flow/, scripts/ | the Yosys and OpenROAD flow, one script per stage, and its checks |
| designs/, signoff/ | sign-off configuration of every level; the `*.limits.toml` files are the locked limits |
| doc/ | the specification (reStructuredText) |
| runs/ | the run table, records of the runs that decided something, and layout pictures |

## Tools

The project needs the `signoff` command (the project's sign-off; only
`SIGNOFF PASS` is signed off), Yosys with read_slang, OpenROAD, Verilator 5,
Icarus Verilog, KLayout, Python 3.11 with pytest, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, `signoff run --only lock,design,bench,mutants` at
every level, the flow of the plane slice through global placement with its
checks, `signoff run --early` at every level, and the floorplan check with its
failing cases. On a clean clone it took 26 minutes at commit 91b0970, with
the functional checks and the flow running side by side on a loaded
machine. Other targets:

| target | what it does |
| --- | --- |
| `make place` | synthesis, floorplan, scan and placement of every level, partitions first |
| `make vectors` | regenerates tests/cases/vectors/ from the model |
| `make pictures` | layout pictures into runs/ |

Build results go to build/, which may be a link to a cache folder.

## Open items

Every check that does not pass yet stands in signoff/pending with its reason.
Beyond those rows:

- 222 of the slice's registers fail the equivalence check between synthesis
  and the placed database, so the synthesis, scan swap or repair chain
  changes function somewhere; this must be found before any sign-off.
- The scan stitch leaves the RTL's tie cells driving `scan_out` beside the
  chains (two drivers per output).
- The path unit overflows at global routing beside its left pair of flowlet
  macros, and its tree is about 50 ps over the 250 ps budget.
- The stages after placement (flow/route.mk) are not in the Makefile yet.
- Coverage was measured once, on older RTL, and is not yet in CI.
