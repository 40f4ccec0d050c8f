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

What was not run
----------------

- The path unit's whole sign-off run on this database is recorded below
  once it ends, or not at all.
- No fix for the stage 7 threshold sums (an RTL change with its proof) and
  no clock rework for the path unit were tried.
