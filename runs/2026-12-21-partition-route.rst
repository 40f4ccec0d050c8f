Partitions: second clock tree, repair by corner, routing of the slice
=====================================================================

Runs: flow/route.mk on the placed path unit (placement of 17:24) and plane
slice (placement of 17:21), four threads each, pinned, side by side. The
stages are cts_tree (flow/cts.tcl), setup and hold (flow/repair.tcl), grt
(flow/route.tcl), drt (flow/detail.tcl) and final (flow/final.tcl), each
with its own database in build/route/LEVEL/. The slice went through to GDS
and sign-off. The path unit stopped at global routing.

Clock tree
----------
The tree is built from BUFx4, BUFx8 and BUFx12 with a BUFx12 root, clock
wires at the M5 resistance and no non-default rule. The path unit's free
flops are clocked at 300 ps on average and 330 ps at the latest leaf, and
the slice's at 170 to 200 ps. The smaller buffers therefore did not bring
the path unit under the 250 ps budget. The tree builder still adds three
delay buffers (75 ps) on the free trunk to match the deepest gated branches.

The gating checks of the use-bit clock gates came from ``tick_cycles`` and
the ``u_tick.prescaler`` bits, launched about 150 ps after the gates are
clocked. The flops that launch a gating check within 20 ps of failing are
hung on the clock net of the nearest gate, so they launch with the gates
(12 flops in the path unit, 16 in the slice). This took the path unit's
setup TNS from -33,234 ps to -6,079 ps, and no gating check is among its
worst paths after the tree. Nine of the slice's 16 flops
(``hint_group_q[0]`` to ``[8]``) sat behind the hint gate, and were taken off
it. The equivalence check found exactly these nine registers changed. The
step now follows each clock net up to the root and moves only flops that no
gate drives, onto gates that no gate drives. On the slice it then moves
nothing, and the tree reads -33.6 ps / -409 ps with hold at -17.9 / -13.6
ps, against -70.7 / -49.1 ps with the flops moved. That version has not
been run through routing, nor on the path unit, whose 12 flops were not
checked for a gate above them.

A gated branch can also sit apart from the free flops as a whole. Stage 7
of the path unit was clocked 100 ps ahead of the free flops, and its bound
registers failed by -120 ps. A gate whose first flop arrives more than 30
ps before the mean of the free flops gets a BUFx4 ahead of its clock pin
for each 30 ps (four gates in the path unit, stage 7 among them), and WNS
went to -95.7 ps. A gate whose flops arrive late is hung higher up the
tree, one clock buffer for each 30 ps. On the slice that moved no gate: the
free flops average 198 ps, and the buffer entries (``entry_group``,
``entry_value``) arrive at 210 to 233 ps, within the 30 ps step, though
their paths to the free ``u_buffer.stale_backlog`` flops (172 ps) bind.

Repair by corner
----------------
Setup is repaired in a session with the slow views alone and hold in a
session with the fast views alone, with scan_en free. The resizer takes one
hold cell a run (the best delay over area, which is HB4xp67), so hold is
repaired twice. HB4xp67 takes the misses worse than -20 ps to -20 ps, and
HB1xp67 closes the rest to +8 ps.

=============================  ==================  ==================
                               path unit           plane slice
=============================  ==================  ==================
tree                           281 s               164 s
setup repair                   268 s (120 iter.)   88 s
hold repair                    118 s               68 s
HB4xp67 / HB1xp67 cells        111 / 2,417         7 / 236
hold cell area                 152 um2             15 um2
utilisation after hold         64.1% (was 66.1%)   61.3%
=============================  ==================  ==================

Uncapped, setup repair of the path unit went from -95.7 ps to -81.6 ps in
240 iterations (4 minutes) and then stood still on ``score_data6`` to
``bound7`` and ``bound7`` to ``sums8``, so it now stops at 120 iterations.
The slice's first run repaired setup to 0 ps. A second run of the slice,
repaired to +20 ps, met global routing at -35.4 ps instead of -62.3 ps.
Because hold was repaired at the fast corner alone, that run had a hold
miss of -11.2 ps at the slow corner after global routing.

Timing by stage
---------------
Setup WNS and TNS at the slow corner, hold WNS at the slow and fast
corners, all in ps. The setup and hold rows come from one-corner sessions,
the others from both corners.

===========  ==================  ============  ==================  ============
stage        path unit setup     hold          plane slice setup   hold
             WNS / TNS           slow / fast   WNS / TNS           slow / fast
===========  ==================  ============  ==================  ============
placement    -27.1 / -127        +17.4 / +1.6  0.0 / 0             +5.1 / -1.9
tree built   -118.1 / -33,234    -60.7 / -41.3 -33.1 / -393        -17.7 / -13.6
tree final   -95.7 / -5,022      -77.1 / -48.5 -37.4 / -406        -70.7 / -49.1
setup        -84.1 / -2,200                    0.0 / 0
hold         -84.1 / -2,199      +10.7 / +7.5  -12.2 / -12         +13.2 / +8.1
global route -327.3 / -408,830   -65.5 / -83.7 -62.3 / -2,206      +15.3 / +0.1
extracted                                      -78.5 / -2,715      +12.1 / -1.8
===========  ==================  ============  ==================  ============

The slice's worst paths start at the gated ``entry_group`` registers, which
arrive 60 ps after the free flops, and end on ``entry_value`` and
``u_buffer.stale_backlog``. Extraction read 16 ps worse than global
routing.

Global route
------------
The slice routes on M2 to M5 with no overflow in 54 s. The path unit does
not. Both of its tries ran 20 extra iterations with congestion allowed.

============================  ===========  =========  =========  =========
adjustment M2 / M3 / M4 / M5  overflow     M2         M4         run
============================  ===========  =========  =========  =========
0.45 / 0.25 / 0.15 / 0.10     22,163       6,730      12,513     577 s
0.20 / 0.20 / 0.05 / 0.10     10,241       3,369      5,417      472 s
============================  ===========  =========  =========  =========

The overflow is horizontal (M2 and M4), and 90% of it lies at x = 40 to
60 um, above (y = 47 to 60 um) and below (y = 0 to 13 um) the left pair of
flowlet tables (``u_flowlet0`` and ``u_flowlet1``, abutted at x = 44 to 61
um, y = 13 to 47 um). The right pair, placed the same way, is almost clear.
M5 uses 13% of its capacity. With the detours, the path unit's setup at
global routing reads -186 ps on the second try and slews reach 940 ps, so
it was not taken to detailed routing. The second set of adjustments is now
the flow's.

Detailed route, fill and GDS of the slice
-----------------------------------------
Detailed routing took 50 minutes: pin access 3, the first pass 7, and the
markers fell from 9,199 to 291 in three passes, stood at 23 from the fifth
to the eighth and were gone after the eighth, which alone took 12 minutes.
check_antennas finds nothing. The final stage (fill of all three
thresholds, views, extraction) took 2 minutes and the GDS 9 s, with the
bank RAMs left empty.

Sign-off of the slice
---------------------
build/route/plane_slice.toml, with [files] at build/route/plane_slice/, was
run on the layout checks, the timing checks, size, structure and equiv.

=============  =================================================================
check          result
=============  =================================================================
antenna        passes, but the pending row ``*:antenna`` now fails as unused
routing        passes, pending row ``*:routing`` unused
lvs            passes, pending row ``*:lvs`` unused
parasitics     passes, pending row ``*:parasitics`` unused
structure      scan_out[0] to [3] have two drivers
equiv          231 of 1,192 registers and score_data[68] differ (222 already at placement)
electrical     scan_out[1] to [3] meet logic with no buffer
slack          setup at SS -78.5 ps (111 endpoints, -2.714 ns), hold at FF -1.8 ps (one endpoint)
clocks         port skew 64.3 ps over 50 (hint_group_q[1] at 136.8 ps, mean 201.1, 9 of 218 port registers), clock-pin slew at TT 77.4 ps over 60 (10 pins, u_buffer.bank_read_held[7][6])
power          not judged: the workload fails on the final netlist (route_data at workload cycle 528)
ir             not judged, for the same reason
sdc            passes
constrained    passes
exceptions     passes
placement      passes
grid           passes
macros         passes
size           passes (17,649 of 42,000 cells planned)
corners        passes
=============  =================================================================

Not done or not checked
-----------------------
- The path unit's detailed routing, GDS and sign-off.
- The corrected early launch (flops behind a gate left alone) through
  routing, and the late-gate branch on a design where it moves a gate.
- The drc check, which was still running at 30 of its windows. Those
  windows hold 11,203 raw markers (V4.M5.AUX.2 4,450, V2.M3.AUX.2 2,225,
  M4.S.5 2,094, LIG.S.4-5 837), stock rules included, so the count that
  sign-off judges is not known.
- The function checks, which do not read the layout.
