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

## Releases

| release | commit | what changed | plane_slice | path_unit | srg_top | run |
| --- | --- | --- | --- | --- | --- | --- |
| 1.0 | 7554694 | first release | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF OPEN: ir tool row only; release run FAIL on it | runs/2026-12-24-closure.rst |
| 1.1 | ba99d42 | planes out of service (PLANES.ENABLE, refused zero commit, COUNTER 13 MOVED) on the outlines and pin places of 1.0 | SIGNOFF PASS (RTL unchanged; LEF, Liberty, DEF and netlist byte-identical to 1.0, GDS apart from its header dates) | SIGNOFF PASS | SIGNOFF OPEN: ir tool row only; release run FAIL on it | runs/2026-12-24-release-1.1.rst |

**Release 1.1** is commit ba99d42. One `make signoff` from a clean clone of
that commit on an empty build folder (`make -j2 signoff CPUS=0-14`, thread counts pinned at 3, 12 and 12, 8,138 s on the machine's
15 cores) gave `SIGNOFF PASS` for the plane slice and the path unit and `SIGNOFF OPEN` for the top. The top's only open item is the ir tool row:
the sign-off command puts each hardened block's current on one node at its
centre, so its figure for the top is not a measurement of the grid
(signoff/pending). The top is therefore **not signed off**. Flat timing,
the clock report, the tap report, every own check (the IR sum over both
levels among them), the scan flush, the four-state reset check and the
die-area goal pass. `signoff run --release` printed
`SIGNOFF PASS` for the plane slice and the path unit and `SIGNOFF FAIL`
for the top (failed: ir only), since a release run allows no open item and fails the
ir tool row. Release 1.1 is signed off at the plane slice and the path
unit, and not at the top. The change's cost against release 1.0 is in
runs/2026-12-24-release-1.1.rst.

Release 1.1 rebuilds from a clean clone of ba99d42 on an empty build folder
with the same verdicts and every figure of `scripts/release_cost.py` equal
to the release's table (runs/2026-12-25-defect-mends.rst).

Release 1.0 (commit 7554694) stays buildable from its commit. Its `make
signoff` ran on a build folder that already held every stage
(runs/2026-12-24-closure.rst).

## Targets and results

Figures of the `make signoff` run of release 1.1 at ba99d42, from an empty
build folder (runs/2026-12-24-release-1.1.rst), unless the run column says
otherwise. The figures of release 1.0 and the change's cost are in that
record.

| target | specification | measured | run |
| --- | --- | --- | --- |
| routes per cycle | 1.0 | 1.0, at every `VALIANT_COUNT` from 2 to 5 | bench `workload` in each level's whole run; `make valiant-counts` |
| request to route | at most 13 cycles | 12, at every `VALIANT_COUNT` from 2 to 5 | same |
| cells, all levels | about 114,000 | 112,545 synthesised (slice 18,473 four times, path unit 29,053, top 9,600) | `synth_cells` of the whole runs |
| slack in every mode and corner, routed | not negative | slice: setup +0.7 ps at SS, hold +2.0 ps; path unit: setup +5.7 ps, hold +3.7 ps; top: setup +51.0 ps, hold +4.7 ps | whole runs (`setup_slack_ns`, `hold_slack_ns`) |
| inter-partition paths, flat | not negative | setup +95.7 ps at SS, hold +78.2 ps at SS and +24.7 ps at FF | `make flat-timing` |
| clock insertion, skew, tap spread | 595 ps, 100 ps, 20 ps | 421.2 ps, 85.0 ps, 4.8 ps across the levels at SS (3.8 ps at FF) | `make clock-report` |
| die area | at most 43,400 um2 | 42,718 um2 (181.44 x 235.44 um, the outline of release 1.0) | top's whole run |
| starting utilisation per partition | 56% | slice 55.7%, path unit 55.8%, on the outlines of release 1.0 | `make own-checks` |
| channels | at most 10 um | 8.664 to 8.736 um | `make own-checks` |
| SLVT share, hold-cell area | 32% of cells, 10% of area | block 22.2%; hold cells 1.8% of the block's cell area | `make own-checks` |
| static IR drop | 0.75% a partition, 2.25% at the top, 3% over both levels | slice 0.62% VDD, 0.62% VSS; path unit 0.52% VDD, 0.57% VSS; top 9.778%, 9.877% (tool row); sum over the levels with the top's grid 2.134% | whole runs; `check_ir_sum.py --grid` in `make own-checks` |
| power at TT, workload | none given | slice 39.13 mW, path unit 50.80 mW, top with its blocks 211.4 mW | whole runs |
| coverage | 90% of lines and branches | lines 100% at every level, branches 100% (slice), 95.5% (path unit), 98.3% (top) | whole runs |
| mutants caught | 85% of 30, 70% of 20 control | slice 96.7%, 90.0%; path unit 100%, 100%; top 86.7%, 100% | whole runs; again with `--only mutants` at 83e66bb (runs/2026-12-25-mutants.rst) |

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
project's own checks (`test-own`, `test-gatesim`, `test-flat`,
`test-released-layout`, `test-valiant-counts`, `test-eco-detours`,
`test-check-spares`),
`signoff run --only lock,design,bench,coverage,mutants` at every level, the
flow of the plane slice through global placement with its checks,
`signoff run --early` at every level, and the floorplan check with its
failing cases, the spare plan among them. The top's early run reads views of the partitions written
from their scan-stage databases, with the scan chains stitched in memory, so
CI places neither partition in full. These views carry no wire load, port
buffers or placement repairs, which the early run does not need because it
judges constraints and not slack. The three functional runs and the flow
share two make jobs, and the top's functional run, the longest, starts
first. On a clean clone with an empty HOME, `.ci/run` passed at f86ae8e in
759 s on the otherwise idle machine (runs/2026-12-26-short-route-resets.rst).

Other targets:

| target | what it does |
| --- | --- |
| `make place` | synthesis, floorplan, scan and placement of every level, partitions first |
| `make gds-LEVEL` | tree, repairs, routing, ECO, fill, extraction and GDS of one level (flow/route.mk) |
| `make views-LEVEL` | a partition's LEF and Liberty at each corner from its routed database, one corner a session |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC and the spare map of every routed level into build/handoff/ |
| `make signoff` | every level from a clean checkout to GDS, then each level's whole `signoff run` and the own checks; outside CI |
| `make own-checks`, `make gatesim LEVEL=...`, `make flat-timing clock-report tap-report` | the own checks on given results |
| `make vectors` | regenerates tests/cases/vectors/ from the model |
| `make pictures`, `make layout-pictures` | placement and routed layout pictures into runs/ |
| `make valiant-counts` | rate and latency of the bench at every `VALIANT_COUNT` from 2 to 5 (scripts/valiant_counts.py) |
| `make eco-detours-LEVEL` | the detour listing of a level's last ECO route, read-only |
| `scripts/release_cost.py --run A=BUILD --run B=BUILD` | a release's cost table against another's, from two build folders after `make signoff` |
| `make build-digest`, `scripts/build_digest.py BUILD --compare OTHER` | SHA-256 of every level's GDS, DEF, netlist, SPEF (without its date line), the partitions' LEF and Liberty and every stage key; with `--compare`, what differs between two build folders |

Build results go to build/, which may be a link to a cache folder. A stage
reruns when the content of its inputs changes, not their dates. A stage's
key hashes its committed inputs and, for each input that an earlier stage
built, that stage's key instead of the file (scripts/flow_key.py), because
OpenROAD databases differ in their bytes from one run to the next. Keys
therefore repeat across build folders. Whole-line comments and blank lines
of .tcl, .cfg and .sdc files and of the released layout records do not
count, and the top's stages have the partitions' views in their keys. The
GDS is written without dates (scripts/gds_dates.py), so that unchanged
inputs give the same bytes. Each
level's thread count is pinned in the Makefile (plane slice 3, path unit
12, top 12), since runs repeat exactly only at a fixed count; `THREADS` on
the command line does not change them. The current build is a `make -j2
signoff CPUS=0-14` of d302b29 on an empty build folder
(runs/2026-12-26-short-route-resets.rst).

## Own checks

`signoff` is the project's sign-off. The scripts below measure what it does
not, and each is seen to fail on the bad inputs under tests/cases/.

| script | measures | limit |
| --- | --- | --- |
| scripts/check_utilisation.py | starting utilisation of each partition from its spares-stage DEF, spares included (`--start`), routed utilisation, width of every channel at the top | 56% within one point, 70%, 10 um |
| scripts/check_vt_share.py | SLVT share of the cells, per level and over the block | 32% |
| scripts/check_hold_area.py | area of the hold cells against the cell area | 10% |
| scripts/check_ir_sum.py | worst static drop of each partition plus the top's, per rail; with `--grid`, the top's share is the drop of the top's grid at its vias from M5 to M6 over each block, solved by OpenROAD with each block's power from its own run, which stands in for the top's ir figure (see Open items) | 3% |
| scripts/scan_flush.py | a shift through every scan chain of a netlist (Icarus, kit cell models) | every chain |
| scripts/reset_xcheck.py | four-state reset: no control output unknown after reset | none unknown |
| scripts/flat_timing.py | flat timing across both levels with SPEF, setup at SS, hold at SS and FF, 5% OCV, by level pair; the route clock's insertion, skew and tap spread; with `make tap-report`, each tap's arrival at SS and FF and the insertion to each level's registers | 0 ps; 595, 100, 20 ps |
| scripts/derive_outline.py | the outline of every level at 56% starting utilisation, from the synthesised netlists as the floorplan sizes it | 43,400 um2 |
| scripts/check_budgets.py | the Budgets tables against the partitions' SDC, flow configuration and sign-off files | no difference |
| scripts/released_layout.py | with `--check`, the die, core and every pin of a placed level against the released records in flow/released/ | no move |
| scripts/check_floorplan.py `--spares` | the spare plan on a placed or routed level: every logic cell within 20 um of a cluster, each cluster's cells as in flow/spares.txt and fixed, every spare input tied by a tie cell of its cluster, outputs open, supplies on the grid, no spare in a scan chain or on a clock net; at placement, in CI and on every final DEF in `make signoff` | 20 um, no miss |
| scripts/valiant_counts.py | bench rate and latency at every `VALIANT_COUNT` from 2 to 5 | 1.0 routes a cycle, 13 cycles |
| flow/eco_detours.tcl | changed nets of each ECO route over 3 times their pins' half-perimeter and 20 um beyond it, routed again or failed with the cause; in the second of two rounds the first round's changed nets are judged with the round's own | none left |

## RTL freeze and outline

The RTL is frozen at commit f0a3da4 (Implementation, RTL freeze), with the
changes listed there since, release 1.1's among them (baca0f5, d7592e2,
12e71f0, 03d489e, eb4d324) and the defect mends bfbc98c and f5ccc67. The outlines were derived for release 1.0 at
56% starting utilisation from the netlists of that time (Floorplan, Derived
sizes). From release 1.1 on the floorplan reads the released outlines and
pin places (flow/released/, written by scripts/released_layout.py from
release 1.0's routed DEF) instead of deriving them, and
`scripts/released_layout.py --check` fails a placed level whose die, core
or any released pin has moved; new pins are listed. On them
`scripts/check_utilisation.py --start` reads 55.7% (slice) and 55.8% (path
unit) from the scan-stage databases of release 1.1.

## Open items

Main is ahead of release 1.1. It carries the spare cells and repeatable
rebuilds of release 1.2, the mends of four defects (toggle pairs after a
reset of either domain, the liveness window for DRAIN.TICKS above 479, the
drain's tick after a commit that lowers TICK.CYCLES, a CTRL write held
through a route reset; bfbc98c, f5ccc67, 60f4049) with their bench tests
(fb76719), and a bench case of route resets shorter than one `clk_route`
cycle, each after a fabric reset alone and a commit (d302b29, in the
reset_phases run). The path unit's synthesis maps its carry networks to
Kogge-Stone networks, and its gate-skew step at global route balances each
clock gate (0ac071d; Implementation, Synthesis; Floorplan, power and clock,
Clock tree). The top's ECO holds its registers to a floor of the route
clock's arrival (285e302; same section).

The current build is `make -j2 signoff CPUS=0-14` of d302b29 on an empty
build folder, laid out from synthesis at every level at the pinned thread
counts (runs/2026-12-26-short-route-resets.rst). Later commits change no
stage and no bench. Its whole runs stand as follows:

| level | verdict | setup at SS | hold | other figures |
| --- | --- | --- | --- | --- |
| plane_slice | `SIGNOFF PASS` | +4.461 ps | +5.106 ps | 39.109 mW; netlist byte-identical to release 1.1's |
| path_unit | `SIGNOFF PASS` | +2.484 ps | +5.016 ps | 50.997 mW, 29,064 cells, 4,903.3 um2 of cells |
| srg_top | `SIGNOFF OPEN`, 28 passed, open on its two tool rows (ir, mutants) | +74.339 ps | +4.961 ps | 211.64 mW, crossings 14 of 14, mutants 25 of 30, control 19 of 20 |

The top is therefore not signed off. Every own check of `make signoff-own`
passes on this build: flat timing (setup +91.5 ps, hold +63.8 ps at SS and
+22.4 ps at FF), the clock report, the tap report (9.2 ps at SS), IR sum
2.134%, scan flush, reset check, spares, utilisation, Vt share, hold area
and budgets. The route clock's skew across the levels is 94.3 ps at SS
against the limit of 100 ps: the top's earliest registers come at 351.2 ps
and the path unit's latest at 445.4 ps. runs/signoff.csv holds the figures
of the working build with the skew floor (runs/2026-12-26-skew-floor.rst),
which equal these. The layout pictures that this build wrote are
byte-identical to those in runs/.

No release has been cut from main: `signoff run --release`, the cost table
against 1.1 and `make handoff` with the spare maps have not been run. The
results in the tables above are those of release 1.1.

Every check that does not pass stands in signoff/pending with its figure.
Two rows stand, both tool rows:

- The top's ir figure: signoff 1.6d puts each hardened block's whole
  current on one M1 node at the block's centre, where the block has no M1
  pin, and reads 9.7746% on VDD at `u_slice1` and 9.8907% on VSS at
  `u_path` there, against 2.25%. `check_ir_sum.py --grid` stands in: it
  solves the top's grid with each block's power at its vias from M5 to M6
  and adds each block's own worst drop, and passes at 2.134% against 3%.
- The top's mutants item: mutant 29 (the reset condition of `window_last`
  in `path_tick`) is equivalent to the design, but sign-off's proof of it
  does not always finish within the command's 20 s CPU limit. In the
  current build it did not, so the draw reads 25 of 30 against the limit
  of 85% (26 of 30 when the proof finishes). No own check stands in; the
  reasoning is in runs/2026-12-25-defect-mends.rst.

Known weaknesses, not checked by sign-off:

- Clusters of small multi-input cells abutted under an M5 strap, at no
  more than the block's mean cell density, leave the detailed router shorts beside the strap's via stacks that its last iterations do
  not clear (the slice's four M4 shorts against VSS at x 55.4 um, the path
  unit's at x 104.1 um). The routes stop at a fixed iteration and the ECO
  takes those nets up, at the path unit with the cells at the markers
  placed again (flow/eco_split.tcl). Placement does not keep such clusters
  from the straps.

- Long nets whose placement estimate meets the slew limit get no buffer
  from repair_design. The path unit's and the top's ECO split them
  (flow/eco_split.tcl), judged on estimates for the new nets; sign-off's
  electrical check is what shows the result.
- Why the ECO's unrouting step finds no wire on the nets of resized cells
  in some rounds is not known; the nets are routed, and drc, lvs and
  routing pass.
- The thread count of each level is pinned in the Makefile outside the
  stage keys, so changing a count reruns nothing by itself.
- The mutants that survive (top 4 of 30 and 1 of 20 control; slice 1 of
  30 and 2 of 20 control; path unit none, one set aside by the tool) cannot
  be shown at the top's ports, so the bench has no test for them. The top's control survivor
  holds `snapshot_request` at 1 as the load condition of the snapshot's
  counter number, which then follows the registered address; that address
  does not change while a counter read waits, and no proof of this was run. Five are equivalent to the design: at the top the idle-edge
  count's bit 1 inverted, the MOVED counter's clock enable held high, the
  flowlet macros left uncleared and an idle flowlet read; in the slice a
  wait-read term in the urgency of entry 3. The other two change only the
  slice's own outputs in cycles that the path unit does not read (a
  forwarding select loading during a one-edge test-mode reset, and
  `score_valid` reset to 1). Reasons in runs/2026-12-25-mutants.rst.
- The bench tests of the reset defects pass or fail by how the two clocks
  line up at the reset (on the RTL before the mend 4 of 48 counter-read
  cases, 2 of 6 commit cases and 5 of 8 power-up phases failed); the
  power-up state before the power-up case comes only from a reset just
  after a load; the drain test bounds the drain from above only; and the
  tests run at `VALIANT_COUNT` 3 alone. A fault that clears the route
  side of the toggle pairs only while both the synchronised route reset
  and its registered copy are high is caught at 10 of the 20 short route
  resets (runs/2026-12-26-short-route-resets.rst). With that fault,
  longer resets in `test_mode` may also bring three transfers of the same
  set in place of one, which changes only how long STATUS.BUSY stays high;
  no test checks that duration.
- The model applies a committed set whole at its load, so no vector
  changes the tick, aging or averaging settings in the middle of a run;
  and no commit in traffic meets a load on the cycle of a take. Gate-level
  runs of the new bench tests were not made outside sign-off's gatesim.
