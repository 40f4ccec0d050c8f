Path unit floorplan against the edges, and the slice's whole run
================================================================

Slice
-----

The slice was rebuilt from an empty build folder at 5f5e60e (flow of
1cb8ba8 for the slice, six threads, ``make gds-plane_slice
views-plane_slice THREADS=6``). Global route gave -10.4 ps and the routed,
ECO-repaired block +4.7 ps, the figures of the earlier build. Its whole run
(``signoff run signoff/plane_slice.toml -j 5``, 881 s) ended::

    SIGNOFF PASS plane_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

==========================  ===========================================
figure                      value
==========================  ===========================================
setup, func, SS             +4.7 ps (``entry_group[47]`` to ``entry_value[146]``)
hold, func, FF              +2.0 ps
clock skew                  41.5 ps
static IR drop              0.62% VDD, 0.62% VSS (limit 0.75%)
mutants                     29 of 30, control 18 of 20
==========================  ===========================================

Commit 5296a26 later changed the ECO stage (nets of the detailed route's
report are routed again). The slice's report is empty, so the stage runs
the same commands. Rerun in the top's build at 09d58c1 (eight threads), it
gave an eco.odb byte-identical to the one that passed, so the final stage
was not rerun and the whole run stands for that flow.

Path unit: cause
----------------

The back-to-back pairs at 22% and 78% of the width (1754f43) left 27
detailed-routing violations after 40 iterations, all where the east outer
macro's read data wrap its pair's corner. Facing pairs remove the wrap:
the two macros of a pair look at each other across a channel, so that the
shared write data and address and the read data of one bit meet at one
height. Placed where the old pairs stood, the east pair had about 1,500
nets crossing it (pin boxes spanning x = 95 um, against 439 at the west
pair), and every overflow lay in the 10 um column over its inner macro,
top to bottom. The crossing nets were the use bits, the threshold
registers and their buffers placed east of the pair, and unrelated flops
in the channel's middle strip (``score_data6``, ``u_decision.age6``).

Against the core's west and east edges the pairs have nothing beyond
them, so no net crosses them except those of the edge pins. Those pins
were moved beside the strips above and below the pairs (broadcast inputs
and 160 threshold bits below, route outputs and the other settings above).

Trials at global route before its repair, SS, from 5f5e60e with one
change each, four threads (the adopted row eight):

===============================================  =========  =======  ========
floorplan                                        WNS ps     TNS ps   overflow
===============================================  =========  =======  ========
back-to-back at 22%, 78% (1754f43)               -60.2      -2,499   6
facing, 12 um channel, centres 17%, 83%          -253.4     -14,028  1,832
same, channel soft blockage throughout           -243.2     -26,602  1,895
facing, 10 um channel, centres 18%, 82%          -238.5     -14,019  2,173
facing, 10 um channel, against the edges,        -91.2      -3,676   0
pins moved (adopted, e5a8f5e)
===============================================  =========  =======  ========

The overflow of 1754f43 is the one after the repair. After the repair at
global route the adopted floorplan reads -72.6 ps
(-717 ps in all), hold +0.6 ps and no overflow; starting utilisation
55.8%.

Path unit: detailed route
-------------------------

=========  ==============  ==============
iteration  1754f43         e5a8f5e
=========  ==============  ==============
0          25,436          23,157
1          10,711          8,668
3          2,983           1,701
10         515             98
14                         23
33 to 40   27 (at 40)      4
=========  ==============  ==============

Iterations 0 to 40 took about 90 min at eight threads and 50 min at 13.
The 41st ran on one thread for over ten minutes and was stopped. The four left were M4 shorts
and spacing at flowlet0's read data below flowlet1's corner and at two
pins of flowlet2's column. The route stage now ends after 40 iterations
for the path unit (5296a26), and the ECO stage unroutes the six signal
nets of the router's report with its own nets and routes them again. The
rerun at 13 threads gave the same counts at every iteration.

The ECO stage added or resized 576 cells and rerouted 1,259 nets in
910 s. One violation is left, an M4 spacing between ``net8599`` and
flowlet2's own shapes at its pin column (eco.drc.rpt).

=================================  ============  ============
figure, SS unless named            global route  routed, ECO
=================================  ============  ============
setup WNS                          -72.6 ps      -61.6 ps
setup TNS                          -717 ps       -612 ps
hold, SS                           +0.6 ps       +11.4 ps
hold, FF                                         +4.0 ps
router violations                                1
=================================  ============  ============

The worst path is the stage 7 threshold sum (``class_at[6][0]`` through
the class's threshold select and the adder into
``u_select.threshold_sum7[14]``), 28 cells and about 960 ps of data, whose
capture clock behind ``u_stage7_gate`` shares only the port's pin with its
launch clock on the register tree, as in the record of the gate branches.
No fix of that path was tried in this run.

Top
---

The top was rebuilt at 09d58c1 on both routed partitions (``make
gds-srg_top THREADS=8``). Its first ECO round repaired hold at FF on
global-route parasitics (541 hold buffers, +5.0 ps there), and once routed
18 scan shifts between the counters were up to 8.5 ps short at FF. A second
round on the first round's extracted database (ebd52a4) added 35 hold
buffers and routed them without violation.

=====================  ===========  ===========
figure, flow report    first round  second round
=====================  ===========  ===========
setup, SS              +35.9 ps     +35.7 ps
hold, SS               +8.3 ps      +18.9 ps
hold, FF               -8.5 ps      +5.2 ps
router violations      0            0
=====================  ===========  ===========

The ir check of signoff 1.6d, tried again, still puts each block's current
on one M1 node at its centre (9.79% on VDD at ``u_slice1``, 9.88% on VSS at
``u_slice3``), so the tool row stands. ``check_ir_sum.py --grid`` was not
run on this routed top.

Clock report and taps
---------------------

``make clock-report tap-report`` on the routed levels of ebd52a4 (flat,
SPEF of each level, 5% late derate) passes. The route clock's skew across
all 11,367 sinks is 96.3 ps (limit 100), the latest sink 450.2 ps from the
port (limit 595), and the five taps lie within 6.9 ps at SS and 7.6 ps at
FF. Inside the levels the skew is 71.6 ps (path unit), 45.6 ps (slices)
and 56.6 ps (top). Excerpt of build/flat/tap_report.txt::

    tap                               SS_ps      FF_ps
    u_path/clk_route                  127.8       80.7
    u_slice0/clk_route                121.3       76.0
    u_slice1/clk_route                120.9       75.7
    u_slice2/clk_route                127.2       83.3
    u_slice3/clk_route                127.1       83.2
    spread                              6.9        7.6  limit 20 ps

    insertion from the port       sinks     SS_min     SS_max     FF_min     FF_max
    top (srg_top)                  2305      353.9      410.4      211.3      258.7
    u_path (path_unit)             4262      378.6      450.2      228.8      281.1
    u_slice0 (plane_slice)         1200      373.8      419.4      229.9      260.7

Flat timing
-----------

``make flat-timing`` on the same levels passes: inter-partition setup
+49.8 ps and hold +82.1 ps at SS, hold +31.6 ps at FF.

Sign-off runs
-------------

=================  ========  ============================================
level              commit    verdict
=================  ========  ============================================
plane_slice        5f5e60e   SIGNOFF PASS
path_unit          09d58c1   SIGNOFF FAIL: ir (1.04% on VDD), record;
                             open: slack (-61.6 ps), routing (1 spacing)
srg_top            ebd52a4   SIGNOFF FAIL: slack (a stale pending row),
                             electrical (1 slew), record; open: ir, levels
=================  ========  ============================================

The path unit's run passed the rest, among them drc, lvs, electrical (its
row was removed), clock skew 61.0 ps, hold +4.0 ps at FF and mutants 30 of
30 and 20 of 20. Its record check fails because runs/signoff.csv holds the
figures of the old floorplan; a run with ``--record`` of the size, slack
and routing checks was made to renew them.

The top's whole run (915 s, twelve threads) passed drc, lvs, routing,
crossings, clocks, mutants and the rest. Its slack check failed only
because the pending row for the old hold miss was still in place, with
nothing failing under it; the row was removed and ``--only
size,placement,slack,power,routing,exceptions,constrained,sdc --record``
then passed slack (39 of 39) and renewed the recorded figures (setup
+35.7 ps, hold +3.2 ps, 160.6 mW). The levels check found that no path unit run
had judged the GDS that the top's build streamed again after the path
unit's run had started. The path unit's whole run was repeated on the
build of 92d576c (355 s, twelve threads) and ended ``SIGNOFF OPEN
path_unit: 25 passed; open: routing, ir, slack`` (the new ir row and the
renewed figures in place); the top's levels check (``--only levels``) then
reads that run and stays open.

What was not run
----------------

- No fix for the stage 7 threshold sums (an RTL change with its proof) and
  no clock rework for the path unit were tried, and the path unit's IR
  drop in its east channel was not analysed.
- The own checks (utilisation, SLVT share, hold area, IR sum, scan flush,
  reset) were not run on these builds, and no clean ``make signoff`` was
  made.
