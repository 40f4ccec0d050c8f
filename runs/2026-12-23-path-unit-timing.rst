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
