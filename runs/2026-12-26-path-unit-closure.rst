Path unit closure: Kogge-Stone carry networks and a balancing gate-skew step
===========================================================================

At 9aac7de the path unit of the mended RTL missed setup at SS by 41.3 ps
after both ECO rounds (runs/2026-12-25-defect-mends.rst). This record covers the
scratch runs of 2026-12-26 that found the cause and the change, and the
layout and sign-off runs of the working build that followed (aa20e4b and
later). The RTL is that of 60f4049 throughout.

The misses
----------

The worst paths ran from ``bound7`` and from plane 0's ``score_q`` into
``sums8``, and from ``score_data6`` into ``bound7``. On global-route
parasitics after the tree, the path from ``bound7[3][11]`` to
``sums8[11][4]`` took 915 ps from the clock-to-output to the D pin through
25 cells, a chain of OA211, AO21 and OR cells of 30 to 48 ps each, almost
all SLVT, on loads of 1 to 5 fF. It is the compare ``at_most`` of each score
with the four bounds and the running sums of the weights behind it
(path_select.sv, edge 7 to edge 8). The chain is logic depth, not wire or
drive; the clock adds the 5% OCV of the latency that the two gates do not
share.

Scratch runs
------------

Each variant ran on a scratch copy of the flow with the working build's
placement (or its own, where placement changed) and 3 threads, from the tree
stage through global route and its hold repair. Run at the same placement
with the flow of 9aac7de, the scratch copy repeated the working build's
figures to the tenth of a ps at every stage. Setup WNS at SS in ps:

=======================================  ==========  =========  ==========  ==========  ==========  ============
variant                                  tree,       global     global      gate-skew   hold        hold buffers
                                         repaired    route      route,      step        repair
                                                                repaired
=======================================  ==========  =========  ==========  ==========  ==========  ============
flow of 9aac7de                          -38.4       -91.3      -75.4       -51.2       -53.1       423
gates of 32 flops or more hung on the    -42.2       -72.2      -68.9       -45.0       -43.7       625
register tree (``hang_gates``)
gates of 29 flops or more, up to 12 a    -21.6       -64.0      -59.0       -59.0       -60.3       423
net
the same, the register tree's delay      -21.8       -69.0      -52.1       -52.1       -54.1       472
buffers skipped to the old insertion
the same, with a setup margin of 30 ps   -25.9       -71.5      -59.1       -59.1       -75.6       601
at placement
flow of 9aac7de, balancing gate skew     (same)      (same)     -75.4       -42.1       -41.8       663
Kogge-Stone carry networks (first form), -14.6       -51.0      -30.3       -7.1        -12.6       684
balancing gate skew
the same, with the gates hung as in the  -41.0       -78.6      -67.7       -21.3       -20.8       798
second row
=======================================  ==========  =========  ==========  ==========  ==========  ============

The gates hung on the register tree share the tree's delay buffers with the
free flops, so their paths get more reconvergence credit (15.1 ps against
10.6 on the worst path), but the hung gates' wires loaded the register tree
and delayed the free flops from 278 to 302 and 329 ps, the tree stage's
balancing then put delay buffers after the branch point, and at the end of
global route no hung variant gained more than 9.4 ps. Skipping two of the
tree builder's three delay buffers took the free flops back to 285 ps and
gained nothing more. On the Kogge-Stone netlist hanging the gates cost 8.2
ps at the end and 114 more hold buffers. The placement margin left the logic as deep (the
repair reached +17.7 ps, not +30) and cost hold buffers.

The carry networks. Yosys maps each adder and compare through ``$alu`` and
``$lcu`` cells, and this version maps ``$lcu`` to a Brent-Kung network by
default. Mapping it to the Kogge-Stone network of Yosys's choices library
took the compares and sums several levels shallower: the tree stage's
repair ended at -14.6 ps against -38.4, and global route's at -30.3 against
-75.4. Placement met its zero margin (+0.86 ps), with 0.6% more cell area
(4,645.5 against 4,616.7 um2). That first form applied the map to every
coarse cell, which also turned the synchronous reset of 242 flops with an
enable into logic (``$_DFFE_PP_`` for ``$_SDFFCE_PN0P_``); the committed
form (flow/synth.tcl, ``lcu`` in flow/path_unit.cfg) maps only ``$alu``,
``$lcu`` and ``$macc`` cells and keeps the flops' mapping. It synthesises
to 29,064 cells against 29,144.

The gate-skew step. At global route the step moved a gate later only while
the paths starting at its flops kept a buffer's delay in hand, so the stage
8 gate, with -53.1 ps at its flops and +19.9 ps from them, got no buffer,
and plane 0's gate, with +211.7 ps at its flops and -75.4 ps from them,
kept the tree stage's delay buffer. The step now balances: a gate gets a
buffer while that raises the worse of its two slacks, and loses a delay
buffer of the tree stage under the same rule, in two passes. A removal made
by network edits of our own left the parasitics estimator inconsistent at
the next buffer insertion (EST-0104); ``remove_buffers`` followed by a new
estimate did not. The ECO keeps its rule.

Layout of the path unit
-----------------------

The working build ran ``make -j1 gds-path_unit views-path_unit CPUS=3-14``
at 0ac071d (aa20e4b before its message was reworded; the flow is the same)
from synthesis, at the pinned 12 threads. Setup and hold WNS at SS in ps,
from the stage reports:

=========================  ==========  ==========  ==========
stage                      setup, SS   TNS         hold, SS
=========================  ==========  ==========  ==========
tree, after repair         -13.3       -44         -18.8 (1)
global route               -48.0       -430        +8.9
global route, repair       -22.6       -105        +3.5
gate-skew step             -8.2        -11         -18.5
hold repair (393)          -3.7        -5          +11.6
routed, before ECO         -35.2       -148        +11.5
final (SPEF)               +2.5        0           +12.2
=========================  ==========  ==========  ==========

(1) Before the tree stage's hold repair, which followed.

At global route the step took the tree stage's delay buffers out of the
plane 1 and plane 2 gates (34.4 and 28.4 ps; +324.5 and +290.7 ps at their
flops, -19.8 and -21.7 ps from them) and put one 26.2 ps buffer at the
stage 8 gate (-22.6 ps at its flops, +17.9 ps from them). Hold at FF read
+2.9 ps after that stage's repair and +5.0 ps in the final reports.
Detailed routing took 1,468 s and left no violation. The first ECO round
resized 19 cells for setup (to +5.0 ps on the routed parasitics), added 10
slew buffers and 19 hold buffers, and routed its 116 changed nets in 564 s
with no detour; the second round resized 16 cells, added one hold buffer,
carried the first round's nets with its own, 149 in all, and routed them in
253 s with no detour. Neither round
moved a gate. The final worst path is the clock-gating check of a use-bit
gate's enable (``g_group[47].u_first_gate``, +2.5 ps), then ``bound7``
(+5.4 ps) and ``sums8`` (+5.5 ps).

The whole run at 0ac071d, ``signoff run signoff/path_unit.toml -j 8
--record`` pinned to cores 3 to 14, printed::

    SIGNOFF PASS path_unit: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with setup +2.484 ps and hold +5.016 ps, 50.997 mW at TT, 29,064
synthesised cells, 4,903.3 um2 of cell area and 286,007 um of wire; the
record check wrote these figures to runs/signoff.csv. Release 1.1's path
unit read +5.7 ps, +3.7 ps, 50.80 mW, 29,053 cells and 4,767.35 um2.

The plane slice
---------------

The slice's whole run at 9aac7de, on the layout of the previous working
build (RTL unchanged since release 1.1), printed ``SIGNOFF PASS
plane_slice: 28 passed`` with setup +4.461 ps, hold +5.106 ps and 39.109
mW, the figures of runs/signoff.csv. The change to flow/synth.tcl changes
every level's synthesis key, so the top's build synthesised the slice again:
its netlist is byte-identical to release 1.1's, and its layout stages ran
again from the floorplan.

The top
-------

The same ``make -j1 gds-srg_top CPUS=0-11`` then laid out the slice from its
floorplan at its pinned 3 threads and the top at 12, on the partitions'
routed views. The slice routed with setup +4.5 ps and hold +17.4 ps at SS,
the figures of the previous working build, and its layout picture came out
byte-identical to the committed one. The path unit's views give a mean
insertion of 272.7 ps (224.3 to 315.2), against 264.1 ps at 9aac7de; the
top's tree matched its flops to 395.8 ps (taps at 128.4 ps, the partitions'
insertion 267.4 ps). The top's final reports read setup +57.3 ps and hold
+10.6 ps at SS and +5.3 ps at FF; detailed routing took 278 s, and the two
ECO rounds added 7 and 1 hold buffers, with no detour and no DRC violation.

The whole runs then ran one after the other, pinned to all 15 cores at
``-j 12`` with ``--record``. The slice printed ``SIGNOFF PASS plane_slice:
27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults,
record`` with setup +4.461 ps, hold +5.106 ps and 39.109 mW, the figures of
its run at 9aac7de. The top printed::

    SIGNOFF OPEN srg_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

with setup +57.805 ps, hold +4.836 ps, 211.63 mW, 9,645 synthesised cells,
crossings 14 of 14 and the levels check passing on the partitions' runs.
Its ir item, the tool row of signoff/pending, read 9.7746% on VDD at
``u_slice1`` and 9.8907% on VSS at ``u_path``. Its mutants item passed: 26
of 30 and 20 of 20 control, with the survivors 14, 15, 19 and 26 and
control survivor 100 of runs/2026-12-25-mutants.rst. Mutant 29, whose proof
had not finished within sign-off's 20 s CPU limit in three runs from
60f4049 on, was proved equivalent here, and the run noted that nothing
failed under the pending row srg_top:mutants:all. The row was taken out at
02cca95, and CI at that commit, run while the own checks below used the
other cores, failed the top's mutants item at 25 of 30 with mutant 29 a
survivor again. The row is back, with both outcomes in its reason. CI at
6ca035b on the idle machine (``.ci/run`` from a clean clone with an empty
HOME, 604 s, ``ci: 13 passed, 0 failed``) read the top's mutants item open
on that row, mutant 29 unfinished again.

Own checks
----------

``make signoff-own CPUS=0-14`` on this build: utilisation, Vt share (SLVT
21.4%), hold area (2.0%), IR sum (2.134% against 3%), budgets, flat timing
(setup +92.5 ps and hold +63.8 ps at SS, hold +22.4 ps at FF), scan flush
at every level, the reset check and the spares checks passed. The clock
report failed::

    FAIL clock_report SS: skew of clk_route at all 116.3 ps over the limit of 100 ps

=========  ==========  ============  ===========  =======
clk_route  sinks       insertion     earliest     skew
=========  ==========  ============  ===========  =======
top        2,347       413.2         329.1        84.1
u_path     4,292       445.4         355.1        90.3
u_slice0   1,200       405.5         373.3        32.2
all        11,439      445.4         329.1        116.3
=========  ==========  ============  ===========  =======

Release 1.1 read 85.0 ps in all, with the path unit at 369.1 to 415.0 ps
(45.8 ps). On the path unit's own SPEF the stage 8 flops (``sums8``,
``groups8``, ``random``, ``draw8``) arrive at 330.6 to 340.9 ps, behind the
gate-skew step's buffer, and the earliest are ``score_data6`` (from 251.3
ps) and the plane flops (from 258.9 ps), whose gates lost their delay
buffers. The skew limit is the specification's (Floorplan, power and clock,
Clock tree: 100 ps across the levels), so the working build misses it. Not
tried: bounding the gate-skew step by the spread that the limit leaves the
path unit, or matching the top's flops to the partitions' extremes rather
than their mean insertion.

Not run
-------

- Release 1.2's ``make signoff`` from an empty build folder, the
  byte-for-byte comparison of two builds, ``signoff run --release``, the cost
  table against release 1.1 and ``make handoff``.
- A mend of the route clock's skew across the levels.
