Spare cells and repeatable rebuilds, working build
==================================================

Release 1.2 adds spare clusters to every level and rebuilds every level on
the outlines and pin places of release 1.0. This record covers the working
build folder of 2026-12-24/25, built stage by stage from the commits named
below with the pinned thread counts (slice 3, path unit 12). The release's
own ``make signoff`` from an empty build folder has not been run yet.

Spare stage
-----------

flow/spares.tcl runs between the scan swap and placement. It lays a grid of
at most 24.3 um over the core, drops the centres over a macro or a hard
blockage, places a cluster at the free rows nearest each remaining centre,
and adds clusters where a row point is still farther than 18 um from every
cluster (Floorplan, power and clock, Spare cells).

===========  ========  =====  ======  ==========  ============  ==============
level        clusters  added  cells   area um2    starting      farthest cell
                                                  utilisation   at placement
===========  ========  =====  ======  ==========  ============  ==============
plane_slice  9         0      180     20.5        56.07%        13.47 um
path_unit    24        0      480     54.6        56.37%        14.91 um
srg_top      28        20     560     63.7        (top)         not placed yet
===========  ========  =====  ======  ==========  ============  ==============

Starting utilisation was 55.69% and 55.80% in release 1.1. The top's
figures are from a trial of the stage on the release 1.1 scan database.
A first version moved grid centres that fell on a macro to its edge and gave
the top 80 clusters, crowded along the partitions' edges. Dropping those
centres and covering the rows round them by added clusters gave 28.

The floorplan gate of a trial run in CI's flow failed on 456 supply pins:
``global_connect`` skips dont_touch instances, and the stage had made the
spares dont_touch before connecting their supplies, so 19 of each cluster's
20 cells were off the grid. The stage now connects first (a2ce89d). The
spare check also fails a spare whose supply pin is on no supply net.

Plane slice routing
-------------------

With the spares the slice's detailed route kept three or four shorts from
iteration 21 on, and each late iteration took longer than the one before:

::

    iteration  0: 10526   3: 689   9: 79   17: 8   21: 4   33: 3   41: 3
    [INFO DRT-0195] Start 41st optimization iteration.
        Completing 40% with 3 violations.
        elapsed time = 00:06:58

The run was stopped at iteration 41 after 82 minutes (three threads, with
two stale routes of an earlier start still running beside it for the
first 40 minutes). The slice now stops after 24 iterations, as the path
unit stops after 40, and its ECO route takes up the nets left in
violation (9003170).

Path unit ECO
-------------

The path unit's ECO route stopped on a pin without an access point in its
first attempt:

::

    [ERROR DRT-1231] Pin u_table.u_use_bits.g_group\[14\].second_q\[3\]$_SDFF_PP0_/SE does not have access point

The retry of flow/route.mk unrouted that pin's net and ``net8382`` and
routed clean in its second attempt (2,557 s). This is the first time the
retry has served on a real build. The detour listing then found 4 changed
nets over 3 times their half-perimeter and 20 um beyond it, and its
reroute stopped on the same pin (FLW-0055). flow/eco_detours.tcl now
unroutes the nets of the ECO route's retry list again before its detailed
route. On a copy of that database at two threads the reroute passed pin
access and ran in 1,505 s, and two nets were still detours afterwards,
so the listing failed the ECO as it should:

::

    [INFO FLW-0056] rerouted in 1505 s: net10949 54.8 to 42.4 um, net7472 107.7 to 80.1 um, net5601 115.4 to 66.7 um, net11053 36.7 to 16.1 um
    [WARNING FLW-0058] detour net10949, congestion (guides 15.2 um outside the pins' box, no macro or obstruction across it): 42.4 um for a half-perimeter of 10.0 um (4.2 times)
    [WARNING FLW-0058] detour net7472, congestion (guides 8.0 um outside the pins' box, no macro or obstruction across it): 80.1 um for a half-perimeter of 25.4 um (3.2 times)

The same ECO route, at the path unit's 12 threads, repeated the copy's
result exactly (the same DRT-1231 pin in its first attempt, 2,469 s for the
second, the same two detours after the reroute), so the ECO failed there.
The path unit's ECO changed 265 cells and 627 nets, against 84 cells and
198 nets in release 1.1. Most are hold buffers (171 against 49), for
input-port paths from ``score_data`` that read -13.4 ps at FF on the
extracted parasitics (-2.7 ps in release 1.1). Why the routed port hold is
worse than at the tree stage was not found in this build. The reference
register of the port delays, chosen on the extracted arrivals, is a flop
behind a clock gate (``u_table.u_use_bits.g_group[51].second_q[14]``, 148.8
ps at FF), while the ``score_data6`` flops hang on the register tree.

With the spare tie nets unrouted up front, the path unit's ECO route again
needed the retry on the same pin (1,488 s for the second attempt), and the
detour reroute then took 355 s at 12 threads and left one detour:

::

    [INFO FLW-0056] rerouted in 355 s: net10949 54.8 to 42.4 um, net7472 107.7 to 60.3 um, net5601 115.4 to 69.7 um, net11053 36.7 to 12.6 um
    [WARNING FLW-0058] detour net10949, congestion (guides 15.2 um outside the pins' box, no macro or obstruction across it): 42.4 um for a half-perimeter of 10.0 um (4.2 times)

Plane slice ECO
---------------

The slice's ECO route also stopped on pins without an access point, both
of them the SE pin of a spare flop:

::

    eco_route1.out:[ERROR DRT-1231] Pin spare_1_flop/SE does not have access point
    eco_route2.out:[ERROR DRT-1231] Pin spare_7_flop/SE does not have access point

Each retry unroutes only the nets that the last attempt named, so the
third attempt rerouted every signal net on its guides (2,359 s in all). Its
final report read setup -3.4 ps at SS (hold +5.1 ps at FF), where the
repair had planned +92.8 ps on its estimate and release 1.1 signed off at
+0.7 ps. The ECO route and the detour reroute now unroute every spare tie
net up front (three a cluster), since these short nets cost little to route
again (b2a6ef6). With that change the slice's ECO route passed in its
first attempt (2,593 s at three threads, 4 shorts down to none) and the
final report, which now reads the SDC after the SPEF, gives:

===========================  ===========  ==================  =================
figure                       release 1.1  first ECO, 9003170  tie nets up front
===========================  ===========  ==================  =================
setup at SS, ps              +0.7         -3.4                +4.5
hold at FF, ps               +2.0         +5.1                +5.3
ECO route attempts           1            3 (all nets)        1
===========================  ===========  ==================  =================

Release 1.1's figures are sign-off's. The others are the flow's final
report. The spare check passes on the slice's final DEF (9 clusters, the
farthest of 21,711 cells 16.74 um from one, ``hold7160``).

The four shorts left after the capped route are all on M4 against VSS, at
x 55.33 to 55.43 um and y 37.25 to 38.35 um, where the grid's via stacks
drop from an M5 strap to the rails of four rows:

::

    violation type: Short
        srcs: net:VSS net:net4734
        bbox = (55.3280, 37.2480) - (55.4320, 37.2720) on Layer M4

The nearest spare cluster lies about 3 um below and to the left of that
spot (cluster 4 at 51.1 to 54.8 um, 33.5 to 34.3 um). Why the router cannot clear these four
nets, which it did in release 1.1 without spares, was not found.

Sign-off of the plane slice
---------------------------

``signoff run signoff/plane_slice.toml`` on that working build, at 12
threads instead of the Makefile's 3 (289 s):

::

    figures: ... cell_area_um2=2596.1 ... power_mw=39.109 period_ns=1 setup_slack_ns=0.004461 hold_slack_ns=0.005106 ...
    SIGNOFF PASS plane_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Sign-off's setup slack (+4.46 ps) and hold slack (+5.11 ps) are within
0.2 ps of the flow's final report (+4.5 and +5.3 ps), which now reads the
SDC after the SPEF. The slice's margin is thus above release 1.1's +0.7 ps.
At global route it read -14.3 ps, on a path from ``entry_group[10]``
through a three-buffer fan-out tree (126 ps) into the write buffer's
compare chain. The spread between the two routed results of one placement
(-3.4 and +4.5 ps) comes from the ECO's reroute of every net against a
route of the changed nets only.

Not run
-------

The path unit's ECO fails on one detour and the top was not rebuilt, so
neither has a routed result or a sign-off run in this build. No
``make signoff`` from an empty build folder, no build digest comparison,
no ``make handoff`` and no cost table against release 1.1 were made. The
top's ir tool row was not tried again.
