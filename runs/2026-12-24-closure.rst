Closure: use-bits gate enables, slew misses after the ECO repair, release
==========================================================================

Use-bits clock gates
--------------------

At 4079d5c the path unit's 19 setup misses (-24.3 ps at SS) and its slew
misses (up to 0.340 ns) all lay on one cone: ``tick_cycles`` and the
prescaler compare, the use bits' shift term, and a 23-load enable net to the
128 use-bits clock gates, with 133 ps of wire behind a BUFx16f beside its
driver. The gates only need to open in a cycle that can shift, and every
shift falls in the last tick of a window of 512 (tick count 511 modulo 512).

18cc13b registers that condition (``window_last`` in ``path_tick``, equal to
``&count[8:0]``) and opens the gates on it, on a write to the group and on a
route reset. The shift itself and the data of the use bits are unchanged: in
a cycle in which a gate is open without a shift or a write, the bits load
their own value. The gates now open for TICK.CYCLES + 1 cycles in every 512
ticks instead of one. Bench and coverage passed at the path unit and at the
top (``signoff run --only bench,coverage``: one route a cycle, latency 12,
3,076 cycles).

=============================  ================  ================
path unit, flow report, SS     4079d5c           18cc13b
=============================  ================  ================
global route, setup WNS        -23.1 ps          -15.1 ps
global route, setup TNS        -73.0 ps          -30.6 ps
detailed route                 2,630 s, clean    1,903 s, clean
routed, setup WNS / TNS        (not kept)        -23.8 / -111.5 ps
worst path at global route     ``bound7`` to     ``score_q`` to
                               ``sums8``         ``sums8``
=============================  ================  ================

No path through the prescaler is among the worst after 18cc13b. The
remaining misses are the best-of and sum paths of ``path_select`` (edges 7
and 8), which the ECO stage's sizing repairs.

Slew misses that repair_design leaves
-------------------------------------

On the top of 4079d5c the ECO's second round reported two slew violations
and repaired nothing. On the extracted wires ``cfg_stale_load[8]``, an INVx2
with about 200 um of wire to the four slices, read 329.0 ps at SS, and
313.1 ps on placement estimates, which the resizer judges by. Locking the
placed cells was not the cause (the same result with them unlocked). In a
trial on that database the next larger inverter brought it to 226.4 ps.
The ECO now gives the driver of each pin that is still over its limit less
the margin the next larger cell of its function and Vt until the pin meets
it.

On the path unit's second round of 18cc13b the one miss was a register's
net, ``first_bits[570]`` (391.1 ps at its loads). Its pins lie 16 um apart,
but the first round's ECO route, which added a hold buffer on it, took it
over 170 um (guides from y = 0 to 73 um, 23.3 fF against 5.1 fF before the
ECO). A register keeps its cell in the ECO, so it now gets a buffer beside
it for all its loads, and both nets get new guides (16 um in the trial).

With that buffer inserted ahead of the setup and hold repairs, the second
round sized 33 cells instead of 53, the nets of the resized cells were
routed again, and the path unit ended at -34.2 ps at SS against +5.1 ps
without the buffer. 4abf85b moves the step after the setup and hold repairs,
where a trial on the same input sized the same 53 cells as before and left
the wires of their nets in place.

=============================  ================  ================  ================
path unit, second ECO round    no slew step      slew buffer       slew buffer after
                                                 first             the repairs
=============================  ================  ================  ================
cells resized                  53                33                53
nets of changed cells          0 of 176          111 of 118        0 of 178
unrouted by the step
final setup WNS, SS            +5.1 ps           -34.2 ps
final hold WNS, FF             +4.9 ps           +4.9 ps
slews over 320 ps (flow)       5 (one net)       0
=============================  ================  ================  ================

Why the unrouting step finds no wire on the nets of resized cells in some
rounds is not known.

Stage keys
----------

3a98bfb leaves whole-line comments and blank lines of .tcl, .cfg and .sdc
inputs out of a stage's key, so that the style pass over the flow's comments
(c44a3f7) reran no stage. The keys of the existing build folder were
converted once by hand: a key line was rewritten only where the stored
digest equalled that of a committed version of the file whose code, with
comments and blank lines removed, is the same as now, and each key kept its
date. The slice's next make then reran only its ECO (whose script had
changed), and its eco.odb came out identical, so its final stage did not
run again.

Port-delay reference at the top
-------------------------------

The top of 4abf85b met hold in the flow's final report (+5.0 ps at FF) but
missed it at sign-off on 59 endpoints behind the hint inputs (-7.5 ps at FF,
``hint_data[0]`` to ``u_hints.g_slice[0].u_fields.data_in[0]``). The port
delays are referred to the register nearest the clock's mean arrival
(``at_mean_arrival``), and the ECO read its SDC before the extracted
parasitics, so it chose ``counters[50]`` on arrivals without wires. In a
trial on that database, reading the tree SDC again after the SPEF chose
``slice_hint_load[5]`` and showed the hint paths at -9.0 ps at FF, against
+8.8 ps before. 53b039a reads it again at the top (``eco_reference_after_spef``);
the first round then added 229 hold buffers (121 before), and the top's
sign-off slack became +31.1 ps setup at SS and +5.0 ps hold at FF.

make signoff at 7554694
-----------------------

``make signoff THREADS=12 CPUS=0-11`` ran in a clean clone of 7554694 whose
build/ was a link to the build folder of the runs above. make reran only
the scan-stage DEF writes and the layout pictures, whose rules follow file
dates, and took 2,614 s.

================  ========  ==================================================
level             time      verdict
================  ========  ==================================================
plane_slice       278 s     SIGNOFF PASS: 27 passed (setup +0.7 ps at SS,
                            hold +2.0 ps, IR 0.62% VDD and VSS, 39.13 mW)
path_unit         389 s     SIGNOFF PASS: 27 passed (setup +5.4 ps, hold
                            +4.9 ps, IR 0.43% VDD, 0.45% VSS, 50.93 mW)
srg_top           1,116 s   SIGNOFF OPEN: 28 passed, open: ir (tool row,
                            9.78% VDD at ``u_slice1``, 9.88% VSS at
                            ``u_slice3``); setup +31.1 ps, hold +5.0 ps,
                            211.5 mW, levels passed
================  ========  ==================================================

The own checks, flat timing and the clock reports of the same run:

=====================  ==================================================
check                  result
=====================  ==================================================
flat timing, SS        setup +61.4 ps, hold +73.4 ps
flat timing, FF        hold +19.2 ps
clock report, SS       insertion 433.5 ps, skew 72.6 ps, tap spread 3.6 ps
utilisation            slice 0.5569, path unit 0.5578 at the start,
                       channels 8.664 to 8.736 um
SLVT share             21.9% of the block's cells
hold cells             1.9% of the standard-cell area
IR sum with the grid   2.135% (limit 3%)
budgets                33 rows match the partitions' SDC and files
scan flush             4, 4 and 24 chains on the routed netlists
four-state reset       every level
=====================  ==================================================

Excerpt of build/flat/tap_report.txt::

    tap                               SS_ps      FF_ps
    u_path/clk_route                  124.6       79.6
    u_slice0/clk_route                121.2       76.2
    u_slice1/clk_route                121.0       76.1
    u_slice2/clk_route                121.4       78.9
    u_slice3/clk_route                121.3       78.9
    spread                              3.6        3.5  limit 20 ps

    insertion from the port       sinks     SS_min     SS_max     FF_min     FF_max
    top (srg_top)                  2305      360.9      433.5      216.2      275.6
    u_path (path_unit)             4278      385.3      428.4      230.7      265.7
    u_slice0 (plane_slice)         1200      373.9      419.6      230.2      261.1

``make handoff`` in the same clone then wrote every view of the three
levels into build/handoff/ (GDS, LEF, Liberty and SPEF at SS, TT and FF,
netlist, SDC of both modes); the top's GDS is 125 MB, its SPEF 24 MB a
corner.

Release runs
------------

``signoff run signoff/LEVEL.toml --release`` ran in the same clone of
7554694 after ``make signoff``, each with its own ``--out`` (the slice at
-j 3 beside the make run's top, the path unit at -j 3, the top at -j 12).
Their verdicts as printed::

    SIGNOFF PASS plane_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS path_unit: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF FAIL srg_top (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults

A release run allows no open item, so the top's ir tool row fails there:
9.78% on VDD at ``u_slice1`` and 9.879% on VSS at ``u_slice3``, each on
the single node at a block's centre where the check puts the block's
current. The lock check is not applicable in a clone outside the
project's own folder. Release 1.0 is therefore signed off at the plane
slice and the path unit, and not at the top.

CI
--

``.ci/run`` on a clean clone with an empty HOME passed at d05887e (841 s
on three cores beside a routing run of twelve threads) and at f5945b7
(914 s on three cores beside the top's release run), and at e97705b in
369 s on the otherwise idle machine (15 cores, no other run).
