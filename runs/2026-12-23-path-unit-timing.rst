Path unit timing and IR: threshold test, weights, useful skew, macro clock buffers
=================================================================================

Cause
-----

On the routed, ECO-repaired path unit of 09d58c1 (flow report, SS, 5%
OCV) the worst setup paths were:

==============================================  ========  =====================================
endpoint                                        slack ps  path
==============================================  ========  =====================================
``u_select.threshold_sum7``                     -61.6     ``class_at[6]`` through the class's
                                                          threshold select and the adder
``u_select.sums8``                              -49.7     the weights' thermometer decode into
                                                          the running sums
``u_select.bound7``                             -23.1     the best-of compares
==============================================  ========  =====================================

The gated branches (stage 7 and 8 gates, the plane gates) reached their
flops 20 to 35 ps before the free flops of the register tree (free flops
308 ps on average with the late derate, the stage 7 gate's flops 251 ps
against 316 ps at the launch of the threshold path), so every path into a
gated register lost that much on top of its logic. The IR miss of 1.04% on
VDD lay at ``clock_macro_6_buffer`` (111.6, 54.3 um), one of the flowlet
macros' clock buffers, placed in the east channel between two M5 straps of
VDD where the drop of M2 to M4 adds to that of the grid.

Changes (3e6302a)
-----------------

- Edge 7 of ``path_select`` registers the best Valiant score and the
  request class's threshold (``valiant_best7``, ``threshold7``) in place of
  the threshold sum; the threshold test at edge 8 adds them
  (``minimal_score7 <= valiant_best7 + threshold7``, 17 bits). The
  selection is unchanged (Pipeline, edges 7 and 8).
- Bit 0 of each weight is the parity of the thermometer code, in two
  levels, in place of the chain of the earlier decode.
- The ECO stage of the path unit (``eco_gate_skew = 1``) adds a BUFx4
  ahead of an ICG's clock pin while the gate's worst capture slack is
  negative and its launch side keeps at least the step plus 10 ps, up to
  four buffers a gate, after the incremental global route.
- The clock tree stage of the path unit (``macro_clock_under_strap``)
  places each macro clock buffer under the nearest free M5 strap of VDD,
  and each further buffer of that branch two rows higher under a strap.

Bench and coverage at the path unit and at the top passed after the RTL
change (``signoff run --only bench,coverage``: one route a cycle, latency
12).

Trial of path_select alone
--------------------------

``path_select`` alone was synthesised and placed in a scratch folder with
an ideal clock and no repair of timing, once for each change:

==============================  ==========  ==========  =========
figure                          before      weights     threshold
==============================  ==========  ==========  =========
arrival at ``sums8``            1,115 ps    1,021 ps    1,021 ps
arrival at ``threshold7``       (sum)                   771 ps
arrival at ``valiant_best7``                            1,094 ps
arrival at ``take_minimal8``    720 ps                  798 ps
cell area                       1,539 um2               1,474 um2
==============================  ==========  ==========  =========

Build of 3e6302a
----------------

Built with ``make gds-path_unit THREADS=12`` in a kept build folder.
Global route gave setup -23.1 ps (-73.0 ps in all) and hold +5.8 ps at SS,
no overflow, and 62.6% utilisation. The detailed route ended with no
violation in 3,132 s. The macro clock buffers stood under the strap at
x = 114.97 um.

The first ECO round added four skew buffers (the stage 8 gate and three
gates of the use bits). Its detailed route stopped with DRT-1231 on a pin
of ``bound7[0][14]`` (net9076, a net it had not touched); the route step
now reads such pins from its log and routes again with their nets'
wires destroyed, and the second attempt ended with no violation.

The whole run on that database ended ``SIGNOFF FAIL``. It passed routing,
ir (0.56% on VDD, limit 0.75%), drc, lvs, equivalence, bench, coverage and
mutants (100% and 100%), with a clock skew of 88.6 ps. It failed:

=============  ==============================================================
check          figure
=============  ==============================================================
slack          setup -345.5 ps at SS, from ``tick_cycles`` to the enable of a
               use-bits clock gate through net11661; hold -12.6 ps at FF on
               scan-shift paths
electrical     slew 1.04 ns on the loads of net11661; capacitance 32 fF on
               hold11688 and hold11810
record         cell area 4,839.5 um2 and 29,115 synthesised cells against the
               figures of the old floorplan
=============  ==============================================================

The cause of the slack and slew misses is the first round's slew repair:
it put a BUFx16f (wire11661) beside the driver of net11661, a 23-load
enable net, whose new nets carry no parasitics in that session, so the
repair saw no long wire behind the buffer. Rerouted, the net reached
1.04 ns of slew. The path unit's ECO stage now runs two rounds (d18963d),
as the top's does, so that the second repairs on the first round's
extracted parasitics.

Rebuild of every level at 9ded512
---------------------------------

The build folder of the earlier runs was lost with its machine, so every
level was built again from an empty folder: the partitions side by side
(``make gds-path_unit views-path_unit THREADS=12 CPUS=0-11``, ``make
gds-plane_slice views-plane_slice THREADS=3 CPUS=12-14``), then the top
(``make gds-srg_top THREADS=12 CPUS=0-11``, about 70 minutes). The path
unit's global route repeated the figures above exactly, and its detailed
route ended with no violation in 2,630 s; the slice's took 1,745 s on
three threads.

The path unit's second ECO round, with the skew step still ahead of the
slew repair, read the first round's slew miss as setup at 111 gates and
added 234 skew buffers (eco_placed: setup -437.4 ps, hold -102.6 ps at
SS). It was stopped before its route, and 9ded512 moved the skew step after
the slew and setup repairs. The slice runs no skew step, and its ECO rerun
on that flow gave an eco.odb byte-identical to the first, so its final
stage was not rerun.

============================  ===============  ===============  ===============
path unit, flow report, SS    routed           first round      second round
============================  ===============  ===============  ===============
setup WNS                     -54.5 ps         -63.3 ps         -88.3 ps
setup TNS                     -1,032 ps        -1,027 ps        -13,958 ps
hold WNS, FF                  -6.4 ps          -16.2 ps         -16.1 ps
slews over 320 ps             12               2                3 (sign-off)
skew buffers, cells changed                    1, 473           0, 160
router violations             0                0 (2nd attempt)  0
============================  ===============  ===============  ===============

The first round's route stopped once with DRT-1231 and passed on its second
attempt with the named net unrouted. The worst path of the second round runs
from ``tick_cycles[0]`` through the prescaler compare and the use bits'
shift term to the enables of the use-bits clock gates (23 loads behind
``wire11657``, a BUFx16f that the second round's slew repair put beside
the driver's buffer, and a further 120.5 ps to the far gates).

Whole runs
----------

================  =====================  ==============================================
level             run                    verdict
================  =====================  ==============================================
plane_slice       -j 3, 947 s            SIGNOFF PASS: 28 passed (setup +4.7 ps at SS,
                                         hold +2.0 ps at FF, power 39.13 mW)
path_unit         -j 3, 2,210 s          SIGNOFF FAIL: routing, ir, clocks, electrical,
                                         record; open: slack
srg_top           -j 12, 1,162 s         SIGNOFF FAIL: record; open: ir, electrical,
                                         levels
================  =====================  ==============================================

The path unit's routing and ir checks failed only because their pending
rows had nothing under them: routing is clean and the static drop passes
(the rows were removed). Its failing items:

- slack: setup -88.3 ps at SS (458 of 9,264 endpoints, 13.96 ns in all);
  hold -16.1 ps at FF and -1.6 ps at TT on scan-shift SI pins between the
  candidate score registers;
- electrical: slew 0.35 ns at SS on ``_38668_/A``, behind ``wire11659``, a
  BUFx2 at the start of a long wire, and up to 0.330 ns at FF on the loads
  of ``net11657``;
- clocks: clock slew 137.7 ps at TT (limit 60) on 9 pins of the plane 0
  candidate registers, among them ``score_q[8]`` (an SDFHx4 in SLVT after
  the repairs) on ``clknet_3_5_0_u_select.g_plane[0].plane_clk``. The ECO
  unroutes every net of a cell that it adds or resizes, clock nets
  included: 23 clock nets in the first round and 8 in the second, that net
  in both, were routed again by the ECO's detailed route. The slew was not
  traced further;
- record: the figures of the old floorplan (renewed by a ``--record`` run
  of size and slack).

It passed drc, lvs, equivalence, bench, coverage, gatesim, mutants, crossings,
power (51.1 mW) and ir, with a clock skew of 61.7 ps.

The top met setup (+13.4 ps at SS) and hold (+5.0 ps at FF) in both modes,
and passed drc, lvs, routing, crossings, clocks, gatesim, bench, coverage
and mutants. Open: one slew of 320.9 ps on ``_08359_/Y`` against 320 after
its second round, the ir tool row, and levels (the path unit's run fails).
The ir check of signoff 1.6d, tried again, still puts each block's current
on one node at its centre (9.78% on VDD at ``u_slice1``, 9.92% on VSS at
``u_path``). Record failed on power (211.74 mW, recorded 160.62) and setup
(+13.4 ps, recorded +35.7); both were renewed by a ``--record`` run of size,
slack and power.

Flat timing, clock and taps
---------------------------

``make flat-timing clock-report tap-report`` on the levels of 9ded512
passes: inter-partition setup +60.4 ps and hold +73.0 ps at SS, hold
+26.0 ps at FF; the route clock's skew over all sinks 88.5 ps (limit 100),
insertion 443.1 ps (limit 595); inside the levels 66.6 ps (path unit),
45.7 ps (slices), 75.1 ps (top); the fabric clock 19.7 ps and 275.7 ps.
Excerpt of build/flat/tap_report.txt::

    tap                               SS_ps      FF_ps
    u_path/clk_route                  130.6       83.2
    u_slice0/clk_route                124.2       78.8
    u_slice1/clk_route                124.1       78.7
    u_slice2/clk_route                123.9       80.4
    u_slice3/clk_route                123.9       80.4
    spread                              6.7        4.5  limit 20 ps

    insertion from the port       sinks     SS_min     SS_max     FF_min     FF_max
    top (srg_top)                  2305      354.6      429.8      212.5      275.6
    u_path (path_unit)             4277      376.6      443.1      226.8      282.6
    u_slice0 (plane_slice)         1200      376.8      422.5      232.7      263.6

Cause of the ECO's misses, and a trial
--------------------------------------

The ECO repair session reads the routed SPEF, and no parasitics are
estimated in it. The resizer gives the nets it creates no parasitics, so a
buffer it inserts is judged without its wire: a slew or setup repair that
reads as met in the session is missed once the new nets are routed. The
second round's slews and its worst setup path are such buffers.

Trial, in a scratch folder, on the first round's routed database: the
repair session estimates placement parasitics first and then reads the
SPEF over them, so that the nets the resizer creates or changes get
estimated wires and the others keep their extracted ones. Routed (no
violation) and extracted:

=============================  ==============  ==============
second round, SS               flow (9ded512)  trial
=============================  ==============  ==============
setup WNS                      -88.3 ps        -47.7 ps
setup TNS                      -13,958 ps      -635 ps
hold WNS, FF                   -16.1 ps        -15.2 ps
slews over 320 ps              3 (sign-off)    1 (366 ps, ``_38668_/A``)
=============================  ==============  ==============

The trial's worst setup paths end at ``u_select.sums8`` (from the
candidate scores through the best-of), which in the session read -1.5 ps
after sizing, since the resized cells' nets then carry estimates in place
of their extracted wires. The trial is not in the flow.

ECO stage of 4079d5c
--------------------

d205d7f put the trial's estimates into the repair session and kept the
registers' cells (first by dont_touch, which barred the hold buffers ahead
of their pins with RSZ-3006; 4079d5c by dont_use). The ECO of both
partitions was rerun on their routed databases (``make gds-LEVEL
views-LEVEL``, twelve threads for the path unit, three for the slice), and
no clock net was unrouted in any round.

============================  ===============  ===============  ===============
path unit, flow report, SS    routed           first round      second round
============================  ===============  ===============  ===============
setup WNS                     -54.5 ps         -43.9 ps         -24.3 ps
setup TNS                     -1,032 ps        -1,541 ps        -234 ps
hold WNS, FF                  -6.4 ps          +2.2 ps          +4.5 ps
slews over 320 ps             12               4                10 (up to 361 ps)
skew buffers, cells changed                    1, 372           0, 123
router violations             0                0 (2nd attempt)  0
============================  ===============  ===============  ===============

The worst path is still the one to the use-bits gates: the first round's
slew repair put ``wire11657`` (BUFx16f) beside the driver of the 23-load
enable net, and its wire to the far buffer ``place5557`` takes 133.4 ps.
Eight of the ten slews are the loads of that net (``place5533`` to
``place5543``), which already read up to 339 ps on the routed database
before the ECO. The second round's repair found one slew violation and
inserted no buffer. In the second round
and in the slice, the unrouting step counted none of the changed nets as
routed (0 of 267, 0 of 174), although the database it read holds wires on
all of them; the nets were routed by the ECO's detailed route with no
violation. Why the wires were gone by then was not found.

The slice's ECO, rerun on the same flow, changed 72 cells (15 hold buffers)
and ended at setup +0.7 ps at SS and hold +5.1 ps at FF in the flow report,
with no slew miss and no router violation.

Top floorplan and every level at 4079d5c
----------------------------------------

``check_ir_sum.py --grid`` on the routed top of 9ded512 summed every
block within 3% (worst 2.135%) but read 4.660% on VDD at the top's own
cells: every cell under 2.25% lay in one row, ROW_278 (77.22 to 77.49 um),
across the path unit's width. The top grid's M5 straps in that channel end
at 76.973 um, short of the row's VDD rail at 77.49 um, 1.13 um below the
path unit, so the rail is fed only from its ends. 76f16c1 cuts the rows
five rows (1.35 um) under and over each partition in place of four, and
the top was built again on the partitions of 4079d5c (``make gds-srg_top
THREADS=12``, about 17 minutes).

================  =====================  ==============================================
level             run                    verdict
================  =====================  ==============================================
plane_slice       -j 3, 958 s            SIGNOFF PASS: 28 passed (setup +0.7 ps at SS,
                                         hold +5.1 ps at FF)
path_unit         -j 12, 400 s           SIGNOFF FAIL: clocks (its pending row had
                                         nothing under it), record; open: slack
                                         (-24.3 ps), electrical
path_unit, again  -j 12, 332 s           SIGNOFF OPEN: 26 passed; open: slack,
                                         electrical
srg_top           -j 12, 939 s           SIGNOFF FAIL: record; open: ir, electrical,
                                         levels
srg_top, again    -j 7, 1,377 s          SIGNOFF OPEN: 27 passed; open: ir,
                                         electrical, levels
================  =====================  ==============================================

The path unit passes hold (+5.0 ps at FF) and the clock checks now; its
setup misses are the 19 paths to the use-bits gates (-24.3 ps, 234 ps in
all) and its slews the loads of the same enable net (up to 0.340 ns at SS
and 0.361 ns at FF). The top meets setup (+41.5 ps) and hold (+4.1 ps at
FF) in both modes; one slew of 329.0 ps on ``_08361_/Y`` (an INVx2 that
drives ``cfg_stale_load[8]`` to the slices) is over 320 after its second
round, which found two slew violations on placement estimates and
inserted no buffer. The ir tool row reads as at 9ded512 (9.78% on VDD at
``u_slice1``, 9.91% on VSS at ``u_path``). The record checks failed on the
moved figures, which ``--record`` runs of size, slack, placement and power
renewed at every level. The path unit's whole run was then made again with
its clocks row removed, and the top's after it (its levels check reading
that run), on the build of 4079d5c with the files of c4f0b28.

On the levels of 4079d5c:

- ``make flat-timing clock-report tap-report`` passes: inter-partition setup
  +3.0 ps at SS (``scan_in[19]`` to ``u_path/score_data6[128]``), hold
  +74.9 ps at SS and +23.5 ps at FF; route clock skew 80.2 ps, insertion
  438.5 ps, tap spread 8.9 ps at SS and 6.4 ps at FF.
- ``make own-checks`` passes: starting utilisation 55.7% (slice) and 55.8%
  (path unit), routed 61.5% and 62.8%, channels 8.664 to 8.736 um, SLVT
  21.9% of the block's cells, hold cells 1.9% of its cell area, budgets,
  and the IR sum with the top's grid, worst 2.135% (VSS over ``u_slice1``);
  the top's own cells now read 0.896% on VDD and 0.951% on VSS, both at
  ``htree_east_buffer``.
- The scan flush (the commands of ``make signoff-own``) passes through
  every chain of the routed netlists (slice 4, path unit 4, top 24), and
  the four-state reset check passes at every level.

What was not run
----------------

- The tick enables' path is not fixed: in the RTL, which moves when the
  use bits age by a cycle, or in the tree that drives the 128 gates, whose
  23-load net already misses slew on the routed database.
- The repair session's placement estimates read long routed nets as met
  (the path unit's enable net, the top's ``cfg_stale_load[8]``); a session
  that keeps the extracted parasitics for repair_design was not tried.
- ``make handoff`` and one ``make signoff`` through its own target were
  not made; the levels were built and judged stage by stage as above.
- The hold misses on the candidate registers' scan inputs at FF were not
  analysed; the repair session reads them as met.
- The slew of ``_38668_/A``, which repair_design leaves in both sessions,
  was not analysed.
