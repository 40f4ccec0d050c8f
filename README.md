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

![srg_top routed](runs/srg_top-layout.png)

The design is **not signed off**. At commit 09d58c1 every level was built
to GDS through make, the path unit on a new floorplan, and at ebd52a4 the
top was repaired by a second ECO round (runs/2026-12-23-path-unit-floorplan.rst).
The plane slice's whole sign-off run ends `SIGNOFF PASS`. The path unit's
whole run ends `SIGNOFF OPEN`: setup -61.6 ps at SS, one router violation
at a flowlet macro's pin column and 1.04% of IR drop on VDD are open. The
top's whole run meets setup and hold in both modes and misses one slew by
1.6 ps; its ir figure stays a tool row. The clock report across the levels
passes (skew 96.3 ps, insertion 450.2 ps, tap spread 6.9 ps). One clean
`make signoff` from a single commit has not been run since a999168. Every
miss is listed in signoff/pending with its figure.

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| routes per cycle | 1.0 | 1.0 | bench `workload`, whole runs of the second pass, runs/signoff.csv |
| request to route | at most 13 cycles | 12 | same |
| cells, all levels | about 114,000 | 109,515 synthesised at f0a3da4 (runs/2026-12-21-size.rst); 109,896 at a186500 (slice 18,473, path unit 26,777, top 9,227) | synthesis of each level |
| slack in every mode and corner, routed | not negative | slice: setup +4.7 ps at SS, hold +2.0 ps at FF; path unit: setup -61.6 ps at SS (fails), hold +4.0 ps at FF; top: setup +35.7 ps at SS, hold +3.2 ps at FF | whole runs: slice at 5f5e60e, path unit at 09d58c1, top at ebd52a4; runs/2026-12-23-path-unit-floorplan.rst |
| inter-partition paths, flat | not negative | setup +49.8 ps at SS, hold +82.1 ps at SS and +31.6 ps at FF | `make flat-timing` on the levels of ebd52a4 |
| clock insertion, skew, tap spread | 595 ps, 100 ps, 20 ps | 450.2 ps, 96.3 ps, 6.9 ps across the levels at SS (7.6 ps at FF) | `make clock-report tap-report` on the levels of ebd52a4 |
| starting utilisation per partition | 56% | slice 55.7%, path unit 55.8% | `scripts/check_utilisation.py --start` on the scan-stage databases (slice 1754f43, path unit e5a8f5e) |
| channels | at most 10 um | 8.664 to 8.736 um | `scripts/check_utilisation.py` on the routed top, second pass |
| SLVT share, hold-cell area | 32% of cells, 10% of area | block 21.3% (slice 26.5%, path unit 14.6%, top 3.9%); hold cells 1.7% of the block's cell area (top 4.8%) | `make own-checks` on the routed levels, second pass |
| static IR drop | 0.75% a partition, 2.25% at the top, 3% over both levels | slice 0.62% VDD, 0.62% VSS; path unit 1.04% VDD (fails); top 9.79%, 9.88% (tool row, see Open items) | whole runs: slice at 5f5e60e, path unit at 09d58c1, top at ebd52a4 |
| coverage | 90% of lines and branches | lines 100% at every level, branches 98.2% (top), 100% (slice), 95.5% (path unit) | CI, `signoff run --only coverage` |
| mutants caught | 85% of 30, 70% of 20 control | top 90%, 100%; slice 96.7%, 95.0%; path unit 100%, 100% | runs/2026-12-21-bench.rst; slice: its whole run, runs/2026-12-23-gate-branches.rst; path unit at ac6d937, runs/2026-12-22-path-unit-mutants.rst |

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

It runs the model's tests and the vector check, the bad cases of the
project's own checks (`test-own`, `test-gatesim`, `test-flat`),
`signoff run --only lock,design,bench,coverage,mutants` at every level, the
flow of the plane slice through global placement with its checks,
`signoff run --early` at every level, and the floorplan check with its
failing cases. The top's early run reads views of the partitions written
from their scan-stage databases, with the scan chains stitched in memory, so
CI places neither partition in full. These views carry no wire load, port
buffers or placement repairs, which the early run does not need because it
judges constraints and not slack. The three functional runs and the flow
share two make jobs, and the top's functional run, the longest, starts
first. On a clean clone with an empty HOME, `.ci/run` took 431 s at
commit 354b400 on eight cores (taskset) with one thread of a routing run
on another core, 897 s at 09d58c1 and 720 s at 4ef0cae on three cores
beside build and sign-off runs. A time on a quiet machine has not been measured.
Other targets:

| target | what it does |
| --- | --- |
| `make place` | synthesis, floorplan, scan and placement of every level, partitions first |
| `make gds-LEVEL` | tree, repairs, routing, ECO, fill, extraction and GDS of one level (flow/route.mk) |
| `make views-LEVEL` | a partition's LEF and Liberty at each corner from its routed database, one corner a session |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of every routed level into build/handoff/ |
| `make signoff` | every level from a clean checkout to GDS, then each level's whole `signoff run` and the own checks; outside CI |
| `make own-checks`, `make gatesim LEVEL=...`, `make flat-timing clock-report tap-report` | the own checks on given results |
| `make vectors` | regenerates tests/cases/vectors/ from the model |
| `make pictures`, `make layout-pictures` | placement and routed layout pictures into runs/ |

Build results go to build/, which may be a link to a cache folder. A stage
reruns when the content of its inputs changes, not their dates. The last
`make signoff` from a clean clone was at commit a999168
(runs/2026-12-22-clean-signoff.rst), and every run since has built levels
through make in a kept build folder: at 09d58c1 the slice's stages were
those of 5f5e60e (its ECO stage rerun byte-identical), the path unit's
were built in a scratch worktree with the same flow files (eight threads to
global route, 13 from detailed route on) and copied in, and the top was
built on both (`make gds-srg_top THREADS=8`).

## Own checks

`signoff` is the project's sign-off. The scripts below measure what it does
not, and each is seen to fail on the bad inputs under tests/cases/.

| script | measures | limit |
| --- | --- | --- |
| scripts/check_utilisation.py | starting utilisation of each partition from its scan-stage DEF (`--start`), routed utilisation, width of every channel at the top | 56% within one point, 70%, 10 um |
| scripts/check_vt_share.py | SLVT share of the cells, per level and over the block | 32% |
| scripts/check_hold_area.py | area of the hold cells against the cell area | 10% |
| scripts/check_ir_sum.py | worst static drop of each partition plus the top's, per rail; with `--grid`, the top's share is the drop of the top's grid at its vias from M5 to M6 over each block, solved by OpenROAD with each block's power from its own run, which stands in for the top's ir figure (see Open items) | 3% |
| scripts/scan_flush.py | a shift through every scan chain of a netlist (Icarus, kit cell models) | every chain |
| scripts/reset_xcheck.py | four-state reset: no control output unknown after reset | none unknown |
| scripts/flat_timing.py | flat timing across both levels with SPEF, setup at SS, hold at SS and FF, 5% OCV, by level pair; the route clock's insertion, skew and tap spread; with `make tap-report`, each tap's arrival at SS and FF and the insertion to each level's registers | 0 ps; 595, 100, 20 ps |
| scripts/derive_outline.py | the outline of every level at 56% starting utilisation, from the synthesised netlists as the floorplan sizes it | 43,400 um2 |
| scripts/check_budgets.py | the Budgets tables against the partitions' SDC, flow configuration and sign-off files | no difference |

## RTL freeze and outline

The RTL is frozen at commit f0a3da4 (Implementation, RTL freeze), with the
three changes listed there since. At 56% starting utilisation of each
partition's synthesised cells, scan and macros, and the plan's 8.64 um
channels, the netlists of 1754f43 give slices of 84.168 x 67.776 um, a
path unit of 129.528 x 78.576 um and a top of 181.440 x 236.016 um
(42,823 um2, within the outline goal of 43,400 um2; Floorplan, Derived
sizes). The floorplan stage builds exactly these outlines, and
`scripts/check_utilisation.py --start` reads 55.7% (slice) and 55.8% (path
unit) from their scan-stage databases.

## Open items

Every check that does not pass stands in signoff/pending with its figure.
The main ones:

- Path unit setup, -61.6 ps at SS on 27 endpoints: the stage 7 threshold
  sums (28 cells from `class_at` through the threshold select and adder),
  whose capture clock behind the stage 7 gate shares only the port with its
  launch clock. Neither an RTL change nor a clock rework was tried.
- Path unit IR, 1.04% on VDD at a flowlet clock buffer at the top of the
  east pair's channel; not analysed yet.
- Path unit routing: one M4 spacing at flowlet2's pin column after the ECO
  stage rerouted the detailed router's last four violations.
- Top slew: 321.6 ps against 320 ps on one scan input of the output queue
  after the ECO stage's second round.
- The top's ir figure is a tool row: with signoff 1.6d the ir check still
  puts each block's current on one M1 node at its centre (9.79% and 9.88%
  there). `check_ir_sum.py --grid` stands in and was last run on a placed
  top at d3e5521 (2.614%), not on the routed top.
- The own checks other than the clock report, the tap report and the flat
  timing, and one clean `make signoff` from a single commit, were not made
  at ebd52a4.
