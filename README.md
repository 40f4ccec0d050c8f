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

![srg_top: partition outlines (blue), macros (grey), channels and the route clock's H-tree (red), without the power grid](runs/srg_top-release.png)

**Release 1.0** is commit 7554694. One `make signoff` from a clean checkout
of that commit, on a build folder that already held every stage built from
its files (make reran only the scan-stage DEF writes and the pictures,
which then followed file dates), gave `SIGNOFF PASS`
for the plane slice and the path unit and `SIGNOFF OPEN` for the top, whose
only open item is the ir tool row: the sign-off command puts each hardened
block's current on one node at its centre, so its figure for the top is not
a measurement of the grid (signoff/pending). The top is therefore **not
signed off**. Flat timing, the clock report, the tap report, every own
check (the IR sum over both levels among them), the scan flush and the
four-state reset check pass. `signoff run --release` on the same build
printed `SIGNOFF PASS` for the plane slice and the path unit and
`SIGNOFF FAIL` for the top, since a release run allows no open item and
fails the ir tool row (runs/2026-12-24-closure.rst). Release 1.0 is
signed off at the plane slice and the path unit, and not at the top.

## Targets and results

Figures of the `make signoff` run at 7554694 (runs/2026-12-24-closure.rst)
unless the run column says otherwise.

| target | specification | measured | run |
| --- | --- | --- | --- |
| routes per cycle | 1.0 | 1.0 | bench `workload` in each level's whole run |
| request to route | at most 13 cycles | 12 | same |
| cells, all levels | about 114,000 | 112,211 synthesised (slice 18,473 four times, path unit 29,097, top 9,222) | `synth_cells` of the whole runs |
| slack in every mode and corner, routed | not negative | slice: setup +0.7 ps at SS, hold +2.0 ps; path unit: setup +5.4 ps, hold +4.9 ps; top: setup +31.1 ps, hold +5.0 ps | whole runs (`setup_slack_ns`, `hold_slack_ns`) |
| inter-partition paths, flat | not negative | setup +61.4 ps at SS, hold +73.4 ps at SS and +19.2 ps at FF | `make flat-timing` |
| clock insertion, skew, tap spread | 595 ps, 100 ps, 20 ps | 433.5 ps, 72.6 ps, 3.6 ps across the levels at SS | `make clock-report` |
| die area | at most 43,400 um2 | 42,718 um2 (181.44 x 235.44 um) | top's whole run |
| starting utilisation per partition | 56% | slice 55.7%, path unit 55.8% | `make own-checks` |
| channels | at most 10 um | 8.664 to 8.736 um | `make own-checks` |
| SLVT share, hold-cell area | 32% of cells, 10% of area | block 21.9%; hold cells 1.9% of the block's cell area | `make own-checks` |
| static IR drop | 0.75% a partition, 2.25% at the top, 3% over both levels | slice 0.62% VDD, 0.62% VSS; path unit 0.43% VDD, 0.45% VSS; top 9.78%, 9.88% (tool row); sum over the levels with the top's grid 2.135% | whole runs; `check_ir_sum.py --grid` in `make own-checks` |
| power at TT, workload | none given | slice 39.13 mW, path unit 50.93 mW, top with its blocks 211.5 mW | whole runs |
| coverage | 90% of lines and branches | lines 100% at every level, branches 100% (slice), 95.5% (path unit), 98.2% (top) | whole runs |
| mutants caught | 85% of 30, 70% of 20 control | slice 96.7%, 90.0%; path unit 100%, 100%; top 90%, 100% | whole runs |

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
first. On a clean clone with an empty HOME, `.ci/run` took 369 s at
commit e97705b on the otherwise idle machine (15 cores, no other run), and
between 416 s and 914 s at earlier commits beside build and sign-off runs
(runs/2026-12-24-closure.rst and earlier records).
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
reruns when the content of its inputs changes, not their dates; whole-line
comments and blank lines of .tcl, .cfg and .sdc files do not count. The
last `make signoff` from a clean clone was at commit 7554694
(runs/2026-12-24-closure.rst). Its build folder was the one in which the
partitions were built at 9ded512 and 4079d5c, and at 18cc13b to 53b039a
make rebuilt the path unit from synthesis, the slice's ECO stage (with an
identical result) and the whole top, with the path unit and the top at
twelve threads and the slice at three.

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
At 7554694 one row is left:

- The top's ir figure is a tool row: signoff 1.6d still puts each block's
  current on one M1 node at the block's centre, where the block has no M1
  pin, and reads 9.78% (VDD, at `u_slice1`) and 9.88% (VSS, at `u_slice3`)
  there. `check_ir_sum.py --grid` stands in: it solves the top's grid with
  each block's power at its vias from M5 to M6 and adds each block's own
  worst drop, and passes at 2.135% against 3%.

Known weaknesses, not checked by sign-off:

- The ECO route can take a changed net far out of its way: the path unit's
  first round at 18cc13b routed a 16 um net over 170 um. The ECO repairs
  the slew that results, but it does not look for such detours.
- Why the ECO's unrouting step finds no wire on the nets of resized cells
  in some rounds is not known; the nets are routed, and drc, lvs and
  routing pass.
- At the partitions the ECO still reads the SDC before the extracted
  parasitics, so the reference register of their port delays is chosen on
  arrivals without wires (only the top reads it again,
  `eco_reference_after_spef`). Their whole runs pass.
- The mutants that survive at the top (3 of 30: the scorer's parity check,
  the flowlet macro clear, a flowlet read enable) and in the slice (1 of 30
  and 2 of 20 control) are the ones that runs/2026-12-21-bench.rst explains:
  no input at the ports can show them.
