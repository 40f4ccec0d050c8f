Detour of net10597 in the path unit's ECO
=========================================

In release 1.1 (build of ba99d42) the path unit's first ECO round left
``net10597`` routed 127.2 um for four pins whose half-perimeter is 43.9 um.
The ratio of 2.90 lies just under the detour listing's limit of 3
(``ECO_DETOURS_RATIO`` in flow/route.mk), so the listing passed the net.
The release's databases were copied into a scratch build folder and read
there with scratch OpenROAD scripts, at two threads. The flow was at
83e66bb, whose ECO scripts equal those of ba99d42.

Where the net comes from
------------------------

The first round created the net, and the second round left it alone. The net
is in the first round's eco.nets.txt and not in the second's, and its pins,
guides and wire are identical in the first round's eco.odb (eco2/route.odb),
in eco2/eco.odb and in final.odb.

Before the ECO, ``place6970`` drove ``net6970`` to three loads on the east
edge of the flowlet macro ``u_table.u_flowlet2.u_macro``. That route ran
round the macro's top edge in 104.9 um for a half-perimeter of 58.7 um. The
first round's repair_design (RSZ-0038, 7 buffers in 6 nets) split the net
with the repeater ``wire10597``, whose output is ``net10597``.

==============================================  ======================  ================
pin                                             cell                    position (um)
==============================================  ======================  ================
``wire10597/Y`` (driver)                        BUFx16f_ASAP7_75t_R     70.92, 34.16
``place6969/A``                                 BUFx2_ASAP7_75t_L       110.20, 38.20
``u_table.u_flowlet2.u_macro/wdata_in[47]``     fakeregfile_128x64      109.00, 38.60
``u_table.u_flowlet2.u_macro/wdata_in[15]``     fakeregfile_128x64      109.00, 34.00
==============================================  ======================  ================

The resizer names a buffer ``wire`` when it splits a long wire of its own
Steiner tree, on its estimate of the load slew or capacitance. It places the
buffer on the tree's straight segment from the driver (56.09, 34.16) toward
the loads, here 14 um along it. The tree takes no account of the macro,
which covers x 100.66 to 109.02 um and y 22.22 to 55.82 um and obstructs M1
to M4. M5 is the top signal layer and runs vertically, so no wire can cross
the macro from west to east. The repeater therefore sits west of the macro,
and all three of its loads sit east of it. The split was not needed for the
limits either. In a session set up as the repair step (route.odb and
eco_before.spef), ``net6970`` met them with a wide margin:

.. code-block:: text

   place6969/A slew_max 238.5                               (limit 320 ps)
   u_table.u_flowlet2.u_macro/wdata_in[15] slew_max 180.2   (library default 227 ps)
   Pin place6970/Y ^ (corner fast)  max capacitance 92.16  capacitance 31.86

The ECO thus turned 104.9 um of wire into 148.8 um, of which 21.5 um are on
``net6970`` and 127.2 um on ``net10597``.

The route and its guides
------------------------

The incremental global route of flow/eco.tcl gave ``net10597`` 131 guide
boxes, and the detailed route follows them. It climbs on M5 at x 69.2 to
70.0 um to y 57.8 um, then on M3 to 63.4 um. It runs east on M4 and M2 at
y 62.0 to 64.0 um to x 90 um, drops on M5 at x 92.3 um to y 50.5 um, and
runs east at y 51.5 to 52.1 um to x 100.1 um. It climbs again to y 60 um at
x 100.5 to 101.4 um and crosses above the macro on M2 at y 56.0 to 56.4 um.
Then it descends on M3 at x 109.63 um beside the macro's pin column to
y 38.6 um. No segment lies over the macro apart from the pin stubs at its
edge, so the net does not climb across it.

=====  ===========
layer  length (um)
=====  ===========
M2     23.04
M3     47.17
M4     21.54
M5     35.47
total  127.23
=====  ===========

The shortest rectilinear path round the macro, worked out from the pin
positions, is about 68 um under its bottom edge and 83 um over its top edge.
The route carries about 44 um more than the path over the top.

In a session that reads a detail-routed block, ``global_route
-start_incremental`` counts every existing wire as a blockage. The ECO's
global router therefore works on what the 35,691 routed nets leave free,
which is about a third of the M2 to M4 capacity (GRT-0096):

=====  ==================================  ===================================
layer  resource, full route (grt.log)      resource, ECO round 1 (eco_repair)
=====  ==================================  ===================================
M2     231,661                             77,178
M3     310,536                             108,855
M4     289,629                             83,230
M5     251,917                             218,197
=====  ==================================  ===================================

The guides go wherever that remainder is least occupied. The table gives the
share of M4 tracks taken by routed signal wires in route.odb, per gcell row,
in the three spans of x that the net crosses.

=================  ==============  ================  ====================
rows y (um)        x 71 to 90 um   x 90 to 100.6 um  x 100.66 to 109.02 um
=================  ==============  ================  ====================
49.6 to 54.7       76 to 83%       35 to 61%         (macro)
55.9 to 58.7       75 to 81%       75 to 83%         73 to 94%
59.3 to 65.0       57 to 73%       75 to 85%         81 to 93%
=================  ==============  ================  ====================

Each turn of the route matches a free band in this table. Between x 71 and
90 um the net rose to the rows above 59 um, between x 90 and 100.6 um it
dropped to the rows near 51 um, and over the macro it crossed in the row at
55.9 um (M2 68% and M4 84% taken). The rows just under the macro are as full
(M4 84 to 96% at y 16.5 to 21.1 um over the macro's width).

Why the guides wander
---------------------

Trials on copies of the databases:

====================================================================  ======  ============  ===========
global route of ``net10597``                                          guides  side, top um  routed (um)
====================================================================  ======  ============  ===========
release round 1, 109 nets in one run, map made before the unrouting   131     over, 64.41   127.2
round 1's repair step run again (eco_split.tcl on route.odb)          131     identical
all 198 changed nets in one run, map made after their unrouting       138     over, 66.69
the repeater alone added to route.odb, map made before the change     102     under, 38.76
the same, map made after the change                                   102     under, 38.76
the net alone on round 1's eco.odb (flow/eco_detours.tcl reroute)     110     under, 38.76  79.8
whole round 1 netlist from scratch, route.tcl's layer adjustments     26      over, 56.43
whole round 2 netlist from scratch, route.tcl's layer adjustments     25      over, 60.99
====================================================================  ======  ============  ===========

The repair step repeats exactly, so the release's guides are no accident.
A map made after the changed nets lost their wires gives the same kind of
route as the release's, so the map is not stale in any way that matters
here. What decides the route is the company of the round's other changed
nets. Routed together with them, ``net10597`` goes over the macro and
wanders. Routed alone, before or after the unrouting, it goes under the
macro, and the detailed route then takes 79.8 um (ratio 1.82).

The cause is thus twofold. repair_design placed a repeater that the net did
not need behind the macro from all of its loads, and the incremental global
route gave the new net its guides together with the round's other nets, in
the tracks that the routed nets leave free. Which of the other nets pushed
it over the macro was not found.

Trial of a wider reroute
------------------------

flow/eco_detours.tcl routes again, on new guides, the changed nets over
``ECO_DETOURS_RATIO`` (3) that lie 20 um beyond their half-perimeter, and
fails the ECO on any that is left. A trial on a branch also routed again
the changed nets over 2.5 and failed only those still over 3 after that,
with a test case (a pair routed round a removed wall, 29.3 um for a
5.91 um half-perimeter) that failed before the change and passed after it.
The change was not taken into the flow. It treats the route and not its
cause, each reroute costs a detailed route of the whole block (16 to 21
minutes at two threads), and it did not shorten ``net10596``. The cause is
recorded here instead, and the two changes under Further proposals would
remove it.

On the release's databases, at two threads:

===============  =============  ===============  ================  ==========
database         net            before           after             reroute
===============  =============  ===============  ================  ==========
round 1 eco.odb  ``net10597``   127.2 um, 2.90   79.8 um, 1.82     1,254 s
round 2 eco.odb  ``net10596``   164.9 um, 2.60   166.1 um, 2.62    986 s
===============  =============  ===============  ================  ==========

The round 1 figure was taken with the listing at a ratio of 2.5, which
selects the net and routes it again on new guides. ``net10596`` is not
helped, since its length comes from where its loads lie (below). Its reroute
costs a detailed route of the block but stays under 3, so the ECO passes.
The second round was then run again as flow/route.mk runs it (extract,
repair with flow/eco_split.tcl, ECO route, listing with reroute), on the
round 1 database with ``net10597`` rerouted. Its repair made the same 6
changes as the release's, its ECO route ended with an empty violation
report, and its listing rerouted ``net10596`` again to 166.1 um. In the
resulting eco.odb ``net10597`` keeps 79.8 um. Only ``net5415`` (2.73, but
13.5 um beyond its half-perimeter) and ``net10596`` (2.62) lie over 2.5. The stages took 23 s, 229 s, 1,036 s and 1,071 s at two threads.

Other changed nets
------------------

The 209 nets that either round changed were listed with flow/eco_detours.tcl
on final.odb at a limit of 2.5 and no floor, and eco2/eco.odb gives the same
rows. Three nets lie over 2.5, and the two over 2.0 are added below them.

=============  ====  =======  ==========  =====  ====================================================
net            pins  HPWL um  length um   ratio  cause
=============  ====  =======  ==========  =====  ====================================================
``net10597``   4     43.89    127.23      2.90   this record
``net5415``    24    7.80     21.29       2.73   driver changed Vt only, 22.88 um before the ECO
``net10596``   12    63.36    164.94      2.60   flowlet1 across the box, split buffer in its channel
``net5418``    24    21.11    45.80       2.17   load changed Vt only, 47.71 um before the ECO
``net8279``    7     38.44    83.27       2.17   flowlet1 across the box, 83.34 um before the ECO
=============  ====  =======  ==========  =====  ====================================================

``net5415`` and ``net5418`` are compact nets of 24 pins that the ECO
touched only by swapping the Vt of ``place5415``, which drives the first and
loads the second. Their routes were as long before the ECO. ``net8279``
keeps its earlier route. Its ratio rose because ``load_slew10599`` took 18
of its loads, which shrank the half-perimeter.

``net10596`` has the same kind of cause as ``net10597``. Round 1 created it
with ``load_slew10596`` (21 pins, 200.0 um). Round 2 moved 10 of its loads
to ``slew_split10654``, which flow/eco_split.tcl asked for at 23.2, 28.8 um,
inside ``u_table.u_flowlet1.u_macro``. The legaliser put it at 17.33,
28.89 um, in the soft blockage that keeps the channel between flowlet0 and
flowlet1 free for their pin columns. That is on the far side of the macro
from four of its ten loads. ``net10596`` then reaches the buffer by way of
the die's bottom edge (M2 and M4 at y 0.15 to 0.85 um) and a 17.9 um climb on
M5 at x 15.9 um. Of the 76 cells that the ECO added, ``slew_split10654`` and
``load_slew10599`` are the two in the flowlet channels. Of the 11 changed
nets with a macro across their pins' box, ``net10597``, ``net10596`` and
``net8279`` are the ones over 2.0.

Further proposals
-----------------

These would remove the causes themselves. They concern scripts outside this
change and have not been tried.

- The path unit's and the top's ECO repair could take out the buffers that
  repair_design adds to nets that met their slew and capacitance limits on
  the extracted parasitics, such as ``wire10597``. flow/eco_split.tcl is the
  place, so that the plane slice keeps its stage keys.
- flow/eco_split.tcl could place a split buffer at the centroid of those far
  loads that lie on one side of any macro between them and the driver.
  At present the centroid can fall inside a macro or a flowlet channel.

Not checked
-----------

The trial was run on copies of release 1.1's databases only, and the top's
ECO was not examined. No timing was measured with or without ``wire10597`` or after the
reroutes. The shortest paths round the macro were worked out by hand from
the pin positions and the macro's outline. The resizer's estimate that led
to the split is not in its log. The second round's repair reported ``0 of 14
nets unrouted`` (FLW-0033), so those nets had lost their wires before the
step that removes them. That was seen and not followed further.
