Mends of the toggle pairs, the liveness window, the drain tick and the CTRL wait
==============================================================================

Four defects seen at the top's ports were mended in one change of RTL
(bfbc98c, with the liveness window reworked in f5ccc67), with tests in the
bench (fb76719), vectors that follow the new use bits (a2953df) and the
specification (f3d83ad, a88f095). This record covers the mends, the tests
and the layout runs of 2026-12-25 in a working build folder that started
empty on a replaced machine. The top was laid out with the partitions' views
of these runs. The path unit misses setup
at SS, so no level of this RTL is signed off here.

The mends
---------

Toggle pairs. The requesting side restored its toggle from its synchronised
copy of the answering toggle on its own reset, and the answering side was
never reset, so the two toggles chased each other through the synchronisers
for as long as a fabric reset lasted. Now each domain takes the other
domain's reset through a synchroniser of its own (``u_route_down_sync``, two
stages into ``clk_fabric``; ``u_fabric_down_sync``, three stages into
``clk_route``), and a reset of either domain clears both sides of the
transfer, reload and snapshot pairs. The route side's copy has three stages
so that, for a reset pulse that spans no ``clk_fabric`` edge, the route side
samples the fabric's toggles at the earliest more than 3 ns after the raw
release, while the fabric side clears them at the first ``clk_fabric`` edge
(at most 1.85 ns at the slowest fabric clock of the report). The snapshot's
counter number has no reset and changes only with a request. The slave's
route-up flag falls at the route reset's assertion, and a counter read
tests it before it takes an answer. A commit written while the route domain
is in reset starts no transfer; its set goes out as the answer to the reload
after the reset.

Liveness window. The limit was min(DRAIN.TICKS + 32, 511) because the use
bits, shifted every 512 ticks, kept an entry only 512 to 1,023 ticks. A first
mend (bfbc98c) kept the window of the last use in a two-bit code of three
512-tick windows. It synthesised the path unit to 33,603 cells against
29,057 at release 1.1 (cell area 4,172 against 3,864 um2 at the floorplan),
beyond the outline's 56%. f5ccc67 keeps the two use bits and their gates of
release 1.1, shifts them when the tick count wraps, and adds 1,024 to the
age when only the second bit is set (11 bits). An entry then keeps a use bit
for 1,025 to 2,048 ticks, and the limit is DRAIN.TICKS + 32 for every
DRAIN.TICKS. The path unit synthesises to 29,144 cells.

Drain tick. The drain state compared its prescaler with ``==``; it now
compares with ``>=``, as the flowlet prescaler and the aging walker do. No
other count in the RTL is compared with a setting by ``==``. The model's
flowlet prescaler, which compared with ``==``, follows the RTL.

CTRL wait. With the pairs cleared by a route reset, no transfer is
outstanding while the route domain is in reset, so a CTRL write waits only
for a transfer of a route domain that runs. Its bound is derived in
Interface, Access times.

Tests
-----

The bench tests were written from the defect report and the specification,
each in an existing run (twelve runs, 2.3 s in all):

============  ==============================================  ==================================
run           test                                            on the RTL of 65b1b5e
============  ==============================================  ==================================
fabric_reset  a counter read cut by a fabric reset, then      BENCH FAIL: read of counter 2 held
              HINTS and the same counter (48 cases); a        through a fabric reset of 1 cycles:
              commit, then a fabric reset (6 cases)           expected 665 or ERROR seen 700
first_cycle   both resets just after a load, no commit:       BENCH FAIL: req_ready high 133
              req_ready low, STATUS 0 (8 phases)              cycles after a power-up with no
                                                              commit (5 of 8 phases)
ordered_gaps  DRAIN.TICKS 505 and 511, TICK.CYCLES 0 and 3:   BENCH FAIL: 16 of 16 ordered flows
              pinned at DRAIN.TICKS ticks, not 64 later       left their path
reset_phases  TICK.CYCLES lowered 194 to 199 cycles into      BENCH FAIL: req_ready up 506
              the drain: req_ready within 444 cycles          cycles after the drain began
registers     two commits in a held route reset: OKAY after   BENCH FAIL: STATUS after a commit
              one wait state, then the second set routes      in a route reset expected 1 seen 3
============  ==============================================  ==================================

On the mended RTL every run passes. The drain ends 253 to 256 cycles after
it began, the 48-cycle fabric reset of the commit case drops the transfer
(no load follows), and the other five commit cases load once. Known limits
of these tests: the fabric-reset failures on the old RTL depend on how the
clocks line up (4 of 48, 2 of 6 and 5 of 8 cases fail there); the power-up
state before case 1c comes only from a reset just after a load; the drain
case bounds the drain from above only; and only ``VALIANT_COUNT`` 3 runs.

The model's test of the expiry takes DRAIN.TICKS 505 and 511 and a first
route 7 ticks before the count wraps; it fails on the old model (5 of 7
cases) and on a model that drops the marks at the wrap.

With the use bits shifted at the wrap, the vectors that had exercised the
shift at 512 ticks no longer did, and the top's mutants left
``g_group[21].second_enable`` inverted and a class bit of the flow hash
stuck at 1 alive, the path unit's control draw a reset term of
``g_group[52].first_enable``. The vector generator now writes every index in
the window before the wrap and asks for it 512 ticks later (use_sweep), asks
for one flow of every group after the second wrap and on never-written
indices in the first 100 ticks (flowlet), and adds two flows of classes 6 and
14 with one index and one tag (alias). ``signoff run --only
design,bench,coverage,mutants`` then passes at every level:

===========  ==========  ===================  =====================================
level        coverage    mutants, all         mutants, control
===========  ==========  ===================  =====================================
plane_slice  pass        pass                 pass
path_unit    pass        pass                 pass (one set aside by the tool)
srg_top      pass        26 of 30 (86.7%)     19 of 20
===========  ==========  ===================  =====================================

The top's four survivors are the equivalent ones that the README lists. Its
control survivor holds ``snapshot_request`` at 1 as the load condition of
``number_held``: the number then follows the registered address, which does
not change while a counter read waits, so no port shows it; no proof of this
was run.

Layout of the path unit
-----------------------

The path unit was built at the pinned 12 threads. At f5ccc67 the tree stage
balanced each gate by its first flop on placement estimates, in 30 ps steps,
and delayed the plane 0 gate but not the stage 8 gate. On global-route
parasitics the running sums then missed by 82.9 ps. aabfe25 adds a step
before the hold repair at global route (flow/gate_skew.tcl, the ECO's skew
step with the margin of one buffer's delay): it put one 27.8 ps buffer at the
stage 8 gate. On a scratch copy, removing the tree stage's delay buffer at
the plane 0 gate as well gained 8.5 ps more and took 401 hold buffers, so the
flow does not do it.

=====================  ===========  ==========  ==========
stage (aabfe25)        setup, SS    TNS         hold, SS
=====================  ===========  ==========  ==========
tree, after repair     -38.4        -134
global route, repair   -75.4        -408
gate skew step         -51.2        -205        -7.7
hold repair (423)      -53.1        -216        +6.4
routed, before ECO     -76.6        -800        +11.3
second ECO round       -40.5        -306        +12.2
final (SPEF)           -41.3        -188        +12.0
=====================  ===========  ==========  ==========

Its whole run at a88f095 printed::

    SIGNOFF FAIL path_unit (not signed off): 26 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with 10 of 9,294 endpoints missing setup at SS, by 188.3 ps in all, and the
record check failing on figures that are not those of a release. The
slice's whole run at a88f095 printed ``SIGNOFF PASS plane_slice: 28
passed`` with setup +4.461 ps, hold +5.106 ps and 39.109 mW, the figures of
the previous session's working build.

Detailed routing took 3,111 s and left 2 violations; the first ECO round's
route (1,156 s) and detour reroute (3 nets, 644 s) left none, and the second
round (574 s) carried the first round's 532 changed nets with its own 835 and
found no detour. Hold at FF reads -0.8 ps after the hold repair at global
route and +5.0 ps in the final reports.

The misses are one chain of the selection stages. On the routed parasitics
before the ECO, the worst paths into and out of each gate's flops were:

===========  ======================  =======================
gate         ending at its flops     starting at its flops
===========  ======================  =======================
stage 7      -77.2 ps                -29.8 ps
stage 8      -33.7 ps                -1.0 ps
plane 0      +179.9 ps               -33.7 ps
plane 1      +159.2 ps               -22.4 ps
===========  ======================  =======================

``score_data6`` to ``bound7`` to ``sums8`` to the decision register add up to
-108 ps, so no skew mends them. Part of it is the clock: the tree builder's
latency balancing put the register tree behind three delay buffers at the
clock port (``delaybuf_13`` to ``delaybuf_15``), so the register tree and the
gated branches share no buffer, and the 5% OCV of both sides acts on the
whole latency of about 270 ps. On the routed parasitics before the ECO the
clock of ``bound7[1][15]`` arrives at 268.8 ps and that of
``score_data6[186]`` at 292.7 ps (24 ps apart; 278.1 and 298.7 ps on the
global-route estimate), while the setup check between them reads 232.7 ps
early against 292.7 ps late, 60 ps apart. Release 1.1, rebuilt below, read
-38.8 ps before its ECO on other paths and closed at +5.7 ps; its tree put
delay buffers ahead of the plane gates instead. The next step is at the tree
stage: give the register tree and the gated branches a common trunk, so that
they part after most of the latency and the OCV acts on the rest only.

Two probes of the tree stage on a scratch copy of the path unit's
placement, with the flow's cts.tcl changed in one option each, show why the
split sits at the port. With ``-delay_buffer_derate 0.0`` the tree builder
still inserted its 16 delay buffers and the stage's reports were those of
the flow (-63.6 ps). With ``-no_insertion_delay`` it inserted none: the free
flops came at 181.9 ps and the gated flops at 272 to 322 ps, because each
gate's own subtree (three levels of BUFx12 under the stage 8 gate's 226
flops) takes more than the free flops' whole latency; the flow's gate
balancing moved the gates up to four levels and setup read -557.8 ps. A
common trunk therefore needs shallower gated subtrees, for example gates
split by region, each with fewer flops.

The top
-------

The top was laid out on the partitions' views of the runs above (thread
count 12). Its first tree stage with spare cells stopped on
``spare_0_flop``, whose clock pin is tied (2b7d141 leaves spare flops out of
the trees' flop lists). At 46475e9 it routed with setup +73.0 ps and hold
+7.7 ps at SS, and its whole run printed::

    SIGNOFF FAIL srg_top (not signed off): 26 passed; failed: crossings, levels, record; open: ir; not applicable: frozen, antenna, rebuilt, faults

The crossings check found no crossing from ``u_transfer.reload_acknowledge``:
with both sides of the reload pair cleared by either reset, the route side
no longer read the synchronised acknowledge, and synthesis had removed its
synchroniser. 60f4049 removes it from the RTL and its entry from the top's
sign-off configuration. The levels check fails because the path unit has no
passing run and the slice's run predates that RTL change (the slice's bench
holds the top's RTL), and the record check because the figures are not those
of runs/signoff.csv. The ir tool row was tried again here with signoff 1.6d:
9.7746% on VDD at ``u_slice1`` and 9.8734% on VSS at ``u_slice3``, the
block-centre nodes of the row's reason.

At 60f4049 the top was laid out again from synthesis (9,645 synthesised
cells) and routed with setup +36.5 ps and hold +13.7 ps at SS in the
flow's final reports. Its whole run printed::

    SIGNOFF FAIL srg_top (not signed off): 26 passed; failed: mutants, levels, record; open: ir; not applicable: frozen, antenna, rebuilt, faults

The ir tool row read 9.7746% on VDD at ``u_slice1`` and 9.9384% on VSS at
``u_path``. The crossings check passed (14 of 14), as did slack (setup +38.3 ps, hold
+2.75 ps), electrical, gatesim, lvs and rtl; power at TT is 211.92 mW. The
levels check fails as before, and the record check on cell area (2,199.2
against 2,128.9 um2), wire length and excepted endpoints, which the spare
cells and the new synchronisers change. The mutants check fails because its
proof of mutant 29 (``path_tick.sv:30``, the reset condition of
``window_last`` stuck at 0), which it had proved equivalent at a2953df, no
longer finishes within its 20 s CPU limit from 60f4049 on (three runs, one
of them alone on six cores), so the draw reads 25 of 30. The mutant lets the
use bits' clock gates open in the cycle after a reset, where their flops
load their own values, because every route reset lasts at least two edges;
no port can show it. It stands in signoff/pending as a tool row.

Release 1.1 rebuilt
-------------------

A clean clone of ba99d42 ran ``make signoff`` on an empty build folder on
this machine, at the lowest priority beside the work above (2 h 36 min).
Its verdicts are those of release 1.1 (slice and path unit SIGNOFF PASS, the
top SIGNOFF OPEN on its ir tool row only), and every figure of
``scripts/release_cost.py`` equals the release's table in
2026-12-24-release-1.1.rst: for example +5.7 / +8.4 ps at SS in the path
unit, 39.12 mW in the slice, an insertion of 421.2 ps and a tap spread of
4.8 ps. Its GDS and digests were not compared with the release's, whose
build folder is gone with the old machine.

CI
--

``.ci/run`` on a clean clone of 6897d0f with an empty HOME passed in 524 s on
the otherwise idle machine (13 passed, 0 failed); the top's functional run
reads its mutants item as open, on the tool row.

Not done
--------

- Sign-off of the top: it waits for the path unit, and its mutants item is
  a tool row.

- Sign-off of the path unit: it misses setup by 41.3 ps at SS.
- The release's ``make signoff`` from an empty build folder, the digest
  comparison of two builds, ``signoff run --release``, the cost table
  against 1.1 and ``make handoff``.
- Gate-level simulation of the new tests outside sign-off's gatesim.
