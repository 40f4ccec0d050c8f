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

The design is **not signed off**. At commit 9ded512 every level was built
again from an empty build folder through make, and at 4079d5c the ECO stage
of both partitions and the whole top were built again on a changed ECO
repair and top floorplan (runs/2026-12-23-path-unit-timing.rst). Each
level's whole sign-off run was made on the build of 4079d5c. The plane
slice's run ends `SIGNOFF PASS`. The path unit meets hold and its clock
checks, and stays open on setup (-24.3 ps at SS on 19 paths from the tick
prescaler to the use-bits clock gates) and on the slews of that enable
net. The path unit's run ends `SIGNOFF OPEN`. The top meets setup (+41.5 ps)
and hold (+4.1 ps) in both modes, and its run ends `SIGNOFF OPEN` on one
slew of 329.0 ps, its ir tool row and the path unit's run. Flat timing, the clock report (skew 80.2 ps, insertion 438.5 ps, tap
spread 8.9 ps) and every own check, the IR sum over both levels among
them (2.135%), pass. Every miss is listed in signoff/pending with its
figure.

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| routes per cycle | 1.0 | 1.0 | bench `workload` in the whole runs at 9ded512, runs/signoff.csv |
| request to route | at most 13 cycles | 12 | same |
| cells, all levels | about 114,000 | 112,229 synthesised at 9ded512 (slice 18,473 four times, path unit 29,115, top 9,222) | synthesis of each level, `synth_cells` of the whole runs |
| slack in every mode and corner, routed | not negative | slice: setup +0.7 ps at SS, hold +5.1 ps at FF; path unit: setup -24.3 ps at SS (fails), hold +5.0 ps at FF; top: setup +41.5 ps at SS, hold +4.1 ps at FF | whole runs at 4079d5c; runs/2026-12-23-path-unit-timing.rst |
| inter-partition paths, flat | not negative | setup +3.0 ps at SS, hold +74.9 ps at SS and +23.5 ps at FF | `make flat-timing` on the levels of 4079d5c |
| clock insertion, skew, tap spread | 595 ps, 100 ps, 20 ps | 438.5 ps, 80.2 ps, 8.9 ps across the levels at SS (6.4 ps at FF) | `make clock-report tap-report` on the levels of 4079d5c |
| starting utilisation per partition | 56% | slice 55.7%, path unit 55.8% | `make own-checks` on the scan-stage databases of 4079d5c |
| channels | at most 10 um | 8.664 to 8.736 um | `make own-checks` on the routed top of 4079d5c |
| SLVT share, hold-cell area | 32% of cells, 10% of area | block 21.9%; hold cells 1.9% of the block's cell area | `make own-checks` on the routed levels of 4079d5c |
| static IR drop | 0.75% a partition, 2.25% at the top, 3% over both levels | slice 0.63% VDD, 0.62% VSS; path unit 0.56% VDD, 0.51% VSS; top 9.78%, 9.91% (tool row); sum over the levels with the top's grid 2.135% | whole runs and `check_ir_sum.py --grid` at 4079d5c |
| coverage | 90% of lines and branches | lines 100% at every level, branches 98.2% (top), 100% (slice), 95.5% (path unit) | whole runs at 9ded512 and 4079d5c |
| mutants caught | 85% of 30, 70% of 20 control | top 90%, 100%; slice 96.7%, 90.0%; path unit 100%, 100% | whole runs at 9ded512 and 4079d5c |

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
on another core, 897 s at 09d58c1, 720 s at 4ef0cae and 833 s at b3a0b23
on three cores beside build and sign-off runs, and 416 s at c4f0b28 on
eight cores beside a sign-off run on the other seven. A time on a quiet
machine has not been measured.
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
(runs/2026-12-22-clean-signoff.rst). At 9ded512 every level was built
through make from an empty build folder (partitions side by side, the path
unit at twelve threads, the slice at three, then the top at twelve); at
4079d5c make rebuilt the partitions' ECO stages and the whole top in that
folder. The whole runs, flat timing, clock and tap reports, own checks,
scan flush and reset check were then run one by one with the commands that
`make signoff` uses.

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
four changes listed there since. At 56% starting utilisation of each
partition's synthesised cells, scan and macros, and the plan's 8.64 um
channels, the netlists of 1754f43 give slices of 84.168 x 67.776 um, a
path unit of 129.528 x 78.576 um and a top of 181.440 x 236.016 um
(42,823 um2, within the outline goal of 43,400 um2; Floorplan, Derived
sizes). The floorplan stage builds exactly these outlines, and
`scripts/check_utilisation.py --start` reads 55.7% (slice) and 55.8% (path
unit) from their scan-stage databases.

## Open items

Every check that does not pass stands in signoff/pending with its figure.
The main ones, at 4079d5c:

- Path unit setup: -24.3 ps at SS on 19 paths from the tick prescaler
  through the use bits' shift term to the enables of the 128 use-bits
  clock gates, behind one 23-load enable net; the loads of that net also
  miss the slew limit (up to 0.361 ns at FF). Neither an RTL change nor a
  buffer tree for that net was tried.
- Top slew: 329.0 ps against 320 on one settings net to the slices, which
  the ECO's repair read as met on placement estimates.
- The top's ir figure is a tool row: with signoff 1.6d the ir check still
  puts each block's current on one M1 node at its centre (9.78% and 9.91%
  there). `check_ir_sum.py --grid` stands in and passes on the routed top
  (2.135%).
- The levels check of the top reads the path unit's open run.
- `make handoff` and one `make signoff` through its own target were not
  run on this build; the stages and checks were run one by one.
