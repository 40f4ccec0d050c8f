Path unit ECO of release 1.2: hold before detailed routing, strap shorts
=======================================================================

The working build of runs/2026-12-25-spares.rst stopped at the path unit's
ECO (flow at ebd4159): its detour listing failed on ``net10949``. This record
covers the cause, the flow changes made for it (3ba4e29 and the commit that
lands this record) and the runs of 2026-12-25 in the working build folder
at the pinned 12 threads. All figures are the flow's own reports unless a
row says otherwise. The path unit was not taken to sign-off in this record,
and the top was not rebuilt.

The failing ECO
---------------

``net10949`` joins ``hold10949`` (107.19, 15.66 um), a hold buffer that the
ECO added, to ``score_data6[246]$_SDFF_PP0_/SI`` (96.82, 15.66 um): two pins,
a half-perimeter of 10.05 um, 54.8 um routed and 42.4 um after the listing's
reroute (4.2 times, FLW-0059). Its guides ran down to the core's bottom
edge round the rows under the flowlet macro, where two more new hold nets
(``net10973``, ``net11022``) also ran at 2.8 and 2.3 times. That ECO's repair
found 167 hold endpoints at FF and inserted 171 hold buffers, against 49 in
release 1.1, so 448 of 622 nets of the round were unrouted and routed again
in the rows that the routed block left.

Why the ECO had so much hold to repair
--------------------------------------

The port budgets of the path unit's SDC refer to the register nearest the
mean clock arrival (``at_mean_arrival`` of the sign-off SDC helper), here
``u_table.u_use_bits.g_group[51].second_q[14]``, a gated flop. The
``score_data`` capture flops sit on the tree's free branch behind its three
delay buffers. From the stage reports:

=============================================  =========================  ==========================
fast corner, min arrival                       tree stage (placement      routed, before the ECO
                                               estimate, cts.timing.txt)  (SPEF, eco_before)
=============================================  =========================  ==========================
reference register of the port delays          143.8 ps                   148.8 ps
``score_data6`` capture flops                  163.9, 165.3 ps            194.4, 194.6 ps
                                               ([181], [148])             ([356], [357])
=============================================  =========================  ==========================

The routed tree clocks the free branch about 25 ps later against the
reference than the placement estimate shows, so input and shift paths that
the tree stage closed at its 8 ps margin missed hold once routed. The same
database read in a scratch session with both corners, with each estimate:

====================================  =====================  =====================  ======================
fast-corner hold, func mode           placement estimate     global-route estimate  routed SPEF
====================================  =====================  =====================  ======================
path unit, grt.odb at ebd4159         +3.8 ps, TNS 0         -13.0 ps, TNS -142.8   -13.4 ps, TNS -137.5
top of release 1.1, its grt.odb       +6.9 ps, TNS 0         -20.0 ps, TNS -256.2   -13.3 ps, TNS -667.8
====================================  =====================  =====================  ======================

The routed column is the ECO's own ``eco_before`` report of each build. The
global-route estimate shows the miss before detailed routing, and the
placement estimate does not.

Hold repair at global route (3ba4e29)
-------------------------------------

flow/grt_hold.tcl runs after the global route at the path unit and the top
(``GRT_HOLD_LEVEL`` in flow/route.mk; the slice's keys are unchanged): it
loads both corners, estimates the global-route parasitics, repairs hold with
HB1xp67 at the tree stage's 8 ps margin with ``scan_en`` free and setup
violations not allowed, legalises, routes globally afresh and writes
grt.odb and its guides. At the path unit (86 s):

=====================  =================  ==============
grt stage              before grt_hold    after
=====================  =================  ==============
fast hold              -13.0 ps           +6.4 ps
slow setup WNS / TNS   -24.9 / -145.1 ps  -27.1 / -157.1
hold buffers added                        332 (325 endpoints)
overflow                                  0
=====================  =================  ==============

Detailed route then stopped at its 40 iterations with 7 violations
(3,213 s), against 1 in the build of ebd4159. Before the ECO the routed
block read fast hold +4.1 ps and slow setup -42.2 ps (-36.4 ps at
ebd4159). The ECO's repair then added 3 hold buffers in place of 171 and
changed 102 cells in place of 265 (270 of 275 nets unrouted).

Shorts beside a strap
---------------------

All 7 of the route's violations, and every one that the ECO's route kept,
lie at x 103.93 to 104.22 um, y 10.6 to 14.0 um: M2 shorts and end-of-line
spacing between signal nets, and later M4 spacing and shorts against VDD
and VSS, beside the via stacks of the VDD strap on M5 at x 104.11 to
104.23 um. The cells there are a dense cluster of small gates abutted in
rows under the strap, with a clock buffer of ``g_group[2]`` among them.
The ECO's route kept three shorts from its 8th iteration to its 41st; its
41st iteration alone took 12 minutes, and the run was stopped there after
55 minutes.

Two changes, both at the path unit and the top only (flow/eco_split.tcl,
whose keys the slice does not use):

- The ECO repair unlocks the cells within 0.3 um of each marker of the
  route's violation report, other than fixed and clock cells, and gives
  them one site of padding on either side, so that its detailed placement
  moves them and their nets are routed again (FLW-0064). On the route of
  3ba4e29 it took 15 cells at the 7 markers and moved 11 of them by one to
  four sites, one of them to the next row.
- The first ECO round's detailed route stops after 40 iterations
  (``ECO_ROUTE_END_ITER_path_unit``), as the main route does, and the
  second round, which starts from the first round's violations, places the
  cells at those markers again and routes without a limit.

With the cells moved, the ECO's route came down to one short by its 33rd
iteration (``net8291`` against the clock net
``clknet_1_1__leaf_u_table.u_use_bits.g_group[2].first_clk``, M2 at
104.07, 13.91 um) and ended there at its 40th (1,976 s with the DRT-1231
retry). The detour listing then found 5 of 308 changed nets over its rule
and routed them again; that detailed route was not capped at first, and it
kept the same short from its first iterations to its 25th, when it was
stopped. From 2d69da3 the detours' reroute of the first round stops after
40 iterations too.

The run of 2d69da3 repeated the ECO route exactly (1,890 s, the same one
short). Its capped detour reroute (1,228 s) shortened four of the five
nets (``net11213`` 198.6 to 87.7 um, ``net7472`` 96.4 to 59.5 um,
``_03692_`` 52.6 to 24.0 um, ``_21275_`` 55.4 to 14.4 um) but left
``_03632_`` at 33.1 um for a half-perimeter of 11.0 um (3.005 times, 22.1 um
beyond it), and the ECO failed on it (FLW-0059). ``_03632_`` is a net of
two of the cells that the ECO repair had moved at the markers
(``_42328_`` and ``_51356_``), routed round the congested cluster
(guides 10.9 um outside its pins' box). The short beside the strap was
still there. The second round did not run.

The moves at the markers thus trade the stalled short for a detour inside
the same cluster. The cause lies in the placement: a cluster of abutted
small multi-input cells (AO221, OA211, OAI22, NAND2, NOR2) under the strap
leaves the router too little room beside the via stacks, and the ECO can
only push its cells about. The cluster is not dense by area: read on
route.odb in windows of 2.7 um, cell area there is 50 to 62% (x 102.6 to 105.3 um, y 8.1 to
16.2 um), against a block mean of 59% over 1,135 windows, and the densest
windows (90 to 99%) lie at the core's edges. The ECO route of
ebd4159 ended without violations, and where that build's main route left
its violations was not recorded. The difference between the two builds up
to detailed routing is the hold step at global route (332 buffers and a
fresh global route); which part of it crowded the cluster was not found. Not yet tried: keeping the cells from the straps'
via stacks at placement, or lower density in that cluster, either of which
reruns the path unit from placement.

Setup after the first round
---------------------------

To see what the second round would meet, it was run on a copy of the
failed first round's eco.odb in a scratch folder, with the flow's own
scripts and settings (extract, repair, route, detour listing). Its
``eco_before`` report, that is the first round's result on its own
extracted parasitics, reads setup -43.3 ps at SS (TNS -193.8 ps), against
-42.2 ps before the ECO; in release 1.1 the same report read -1.2 ps. The
first round's repair (sizing only) had ended at -5.0 ps on its own
estimate. The worst path runs from ``score_data6[423]`` on the free branch
(clocked at 301.2 ps) to ``u_select.bound7[0][16]`` behind the stage 7
clock gate (236.6 ps), and through ``place7472``, whose net ``net7472``
(24 pins, half-perimeter 25.4 um) the ECO unrouted and routed again in
96.4 um, and its detour reroute in 59.5 um; the buffer takes 108.6 ps there.
Two causes thus meet on this path: the routed free branch comes later
against the gated branches than the tree stage's estimate showed (the same
shift that gave the hold misses above), and the ECO's routes of changed
nets in a routed block run long. The second round in the scratch folder
unlocked 3 cells at the one marker (FLW-0064) and changed 85 cells,
whose 243 nets held wires on only 3 (FLW-0033, the known weakness of the
README). Its ECO route (no limit) had no violation left after its second
iteration and took 9 minutes, and its detour listing found none of its 245
changed nets over the rule. Its result, extracted and read in one more
scratch session with both corners and the tree SDC read after the SPEF:

==========  ===============  ===============
corner      setup WNS / TNS  hold WNS
==========  ===============  ===============
SS          -12.3 / -28.7    +14.4 ps
FF          +279.8 / 0       +5.6 ps
==========  ===============  ===============

Four endpoints miss setup, all stage 8 sums (``u_select.sums8[11][4]``,
``[11][5]``, ``[11][3]`` and ``[10][5]``, -12.3 to -0.4 ps); ``sums8[11][4]``
was also the first round's worst endpoint. These are scratch figures, not
the flow's run nor sign-off's: in the flow the first round's detour of
``_03632_`` stops the ECO before the second round. The second round's
listing covers only its own changed nets, so that detour stays in the
copy.

Repeatability seen on the way
-----------------------------

A clean clone of 3ba4e29 with an empty build folder ran ``make signoff``
beside the working build from 02:49 until it was stopped at about 04:45. Its path
unit reached the same state as the working build's, iteration by iteration
(the ECO route's 41st iteration with the same 3 violations), and its slice
ran through the views. Its digests were not compared, since the run was
stopped.

Not done
--------

- The path unit's ECO does not pass: the short beside the strap and the
  detour of ``_03632_`` above. No sign-off of the path unit in this record.
- The top was not rebuilt, since it reads the path unit's final views.
- ``make signoff`` from an empty build folder was started once and stopped
  (above); the byte-for-byte comparison of two build folders, ``signoff run
  --release``, the cost table against release 1.1 and ``make handoff`` were
  not run for release 1.2.
- CI passed at 2d69da3 in 518 s (8 min 38 s).
