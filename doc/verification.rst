Verification
============

Reference model
---------------

The reference model (model/srg_model.py) is written from this specification
alone. It models the route domain cycle by cycle from cycle 0 of the run
state, every register stage that can be seen at the ports included, so that
``req_ready``, ``route_valid``, ``route_data`` and the counters match the RTL
in every cycle. Its own tests (tests/test_model.py) check the hash against
an independent bit-serial CRC, hop lists worked by hand from the fabric
rules, the merge rules, the latency and rate of a stream, backpressure and
credits, ordered flows across gaps and expiry. For planes out of service
they check the choice among enabled planes, the threshold test and the
Valiant weights, a flow that leaves a disabled plane with its own tag and is
counted once, an expired entry that is not counted, the load of a commit 12
edges after the last request or at once after 11 idle edges, routes made
with one set, and a parity error that lasts until a merge. Each of these
tests was seen to fail against a model with the rule deliberately broken.

The model loads a commit as a whole at its load edge. This is exact for the
settings that only requests read. TICK.CYCLES, AGE.PERIOD and HINT.ALPHA
also act between requests, so the vectors never change them in a commit
during a run.

Testbench
---------

The testbench (tb/) instantiates ``srg_top`` as ``dut`` and runs twelve
tests, selected by ``+test=NAME``. Vectors are made in a closed loop: the
generator (tests/cases/make_vectors.py) drives the model as a valid/ready
source would, holding each request until it is taken, and writes the inputs
and the expected outputs of every cycle. The bench takes the first cycle
with ``req_ready`` high as cycle 0 of the run. That is exact only when no
transfer waits in the route domain at the edge that enters the run state
(Pipeline, Start of the run state). In every replay the set reaches the
route domain before the drain state begins, which was read from the bench
and is not checked by an assertion. The bench replays the inputs, compares
``req_ready``, ``route_valid`` and ``route_data`` in every cycle, then reads
the counters over AHB-Lite and compares them with the model's. Around resets and commits, where the two
clocks make the cycle of an event uncertain, the bench checks the rules of
the clocking chapter directly. Every route taken in any run is also walked
hop by hop from the own router to the destination with the set of its
request, no route may use global port 15 of router 31, and no route may name
a plane that its request's set keeps out of service.

A vector file may ask for actions at given cycles of its replay: a commit of
new PLANES.ENABLE, a refused commit, or a counter read with the value it
must return. A commit during a run is placed in a gap of 64 cycles without
requests. ``req_ready`` is not compared in the gap, must fall there for 1 to
13 cycles, and is compared again after it. The gap is long enough for the
commit to cross the clocks and load, and since no request is in flight the
state after it does not depend on the cycle of the load.

The AHB-Lite bus in the bench has a second slave with random wait states,
so ``ahb_hready`` is driven by the slave that owns the data phase and not by
this block alone.

=====================  =============================================================
run                    what it covers
=====================  =============================================================
workload               3,000 requests back to back with hints at 70% of cycles and
                       no backpressure; prints the figures ``routes_per_cycle`` and
                       ``route_latency_cycles`` and gives the activity for power
backpressure           long stalls, including an ordered flow whose first route
                       waits in the queue longer than the drain time while its second
                       packet is taken
single_dest            one destination with full-rate hints to every bank, aging
                       steps, full buffers; drop, stale and parity counters; after a
                       route reset, hints whose sequence numbers would be stale
                       without the reset; after a second route reset, one bank's
                       buffer filled, merges into entries waiting to write, urgent
                       entries under candidate reads, shared reads and aging steps
                       with stale hints waiting, and a class 7 request whose minimal
                       score lies 4 above the best Valiant score plus THRESHOLD[7]
ordered_gaps           two ordered flows interleaved with gaps of 1 to 8 requests;
                       two ordered flows on one flowlet index, one flow's Valiant
                       group being the other's destination
route_reset            route resets alone in mid-traffic after odd and even numbers
                       of transfers, counter reads during a reset, settings read
                       back; a refused commit with another MARGIN staged, after
                       which a route reset reloads the committed set; hints
                       through the start
fabric_reset           fabric resets alone during an exact replay, a refused commit
                       before one of them, reset values, COMMITTED cleared, a new
                       commit in a gap; a route reset with no valid set waits for
                       a commit
first_cycle            an AHB write in the first fabric cycle after each release
                       while the other slave drives ``ahb_hready``; a request taken
                       in cycle 0 of the run
reset_phases           resets asserted at four phases of the clock, in both domains,
                       with and without ``test_mode``; route resets of a tenth of a
                       ``clk_route`` cycle at four phases of ``clk_route`` and five
                       of ``clk_fabric``, each after a fabric reset alone and a
                       commit, after which the route domain must reload the
                       committed set and start
flowlet_wrap           idle times beyond 1,024 ticks, entries never used since
                       reset, flows across both use-bit shifts, decisions at the
                       edge of a window written after its shift
registers              reset values, masks, read-only and unused addresses, ERROR
                       responses, bursts, the wait state of CTRL, commit while busy,
                       refused commits with and without a committed set and during
                       a transfer, STATUS.REFUSED, counters
planes                 one plane out of service under load, a plane put back in
                       service, an ordered flow pinned on a plane that is then
                       disabled, a refused commit in full traffic, three planes out;
                       then four commits in full traffic with other OWN and PLANES,
                       checked by rules
parity                 a parity bit of one bank row turned on every plane in a
                       still window, the routes and COUNTER PARITY that follow, and
                       the entries mended by hints
=====================  =============================================================

Planes out of service are tested with exact replay where the commit falls
in a gap without requests, and by rules where it falls in traffic. In the
planes run plane 2 is out for 1,500 requests, and the other planes take the
load as Path selection gives it (about 67%, 19% and 13% for planes 0, 1 and
3, since ties go to the lower plane). Hints keep reaching plane 2 meanwhile
and make group 333 cheap there, so the routes to group 333 after plane 2
returns take its minimal path, which they could not do if its table had
stood still. An ordered flow is pinned on plane 2 when plane 2 is taken out
again. Its next request moves, the one after it takes the new path through
the bypass and the later ones from the rewritten entry, and COUNTER MOVED
is read during the replay as 1. A refused commit in full traffic must leave
``req_ready`` and every route as they were, and the next commit that is taken
clears STATUS.REFUSED.

After the replay the planes run commits four sets in full traffic, each with
another OWN as well as PLANES, so that a route made with parts of two sets
would fail the hop walk. For each commit the bench checks that ``req_ready``
stops once, for 1 to 13 cycles, that the requests taken before the stop are
routed with the old set and those after it with the new one, that no route
names a disabled plane, that routes leave in order, and that every route
leaves 12 cycles after its request.

A parity error cannot be written through the ports, because every bank write
carries its own parity. The banks' behavioural model (rtl/macros) therefore
takes two test-only plusargs, ``+parity_flip_ns`` and ``+parity_flip_row``,
and at that time inverts bit 27 of that row in every instance, whatever the
instance's path. Without them it behaves as the macro. The parity run flips
row 21 (groups 168 to 175) at 627.25 ns, in a still window of its vectors:
AGE.PERIOD is 0, and no hint, request or buffered update is in flight for
300 cycles. The bench fails when the flip time falls outside that window,
when the row differs from the vectors' or when the plusargs are missing. The
model predicts every route and COUNTER PARITY after the flip. A scorer that
ignored parity would route 102 of the 800 requests differently.

The script scripts/valiant_counts.py (``make valiant-counts``) checks rate
and latency at every ``VALIANT_COUNT`` from 2 to 5. For each count it copies
the RTL with the package constant changed, makes the workload and planes
vectors for that count, builds the bench with Verilator and runs both. A
count fails on any BENCH FAIL, a run that does not end with BENCH PASS, or a
workload below the goals of the top (``routes_per_cycle`` at least 1.0,
``route_latency_cycles`` at most 13). ``make test-valiant-counts`` shows its
judge failing on the bad logs in tests/cases/valiant_counts.

Partitions are tested where they stand, through the top's bench.

Sign-off functional checks
--------------------------

The sign-off command runs the bench on the RTL of every level and draws its
mutants: 30 over all modules and 20 more in control logic, of which the
bench must catch 85% and 70%. The bench sees only the top's ports. A
partition's mutants are placed in one instance of it (``u_slice0`` or
``u_path``), so a change that reaches only the partition's own outputs in
cycles that the top does not read survives at that level, although it is
not equivalent there.

No survivor of the current draw can be shown at the top's ports, and none
needs a new test:

===========  ==========================================  ==========================================
level        change                                      why no port shows it
===========  ==========================================  ==========================================
srg_top      bit 1 of the idle-edge count of the         equivalent: the count as read still first
             setting transfer inverted                   reaches 11 at the eleventh idle edge and
                                                         stays there, and ``drained`` is its only
                                                         reader
srg_top      the flowlet macros not cleared after a      equivalent at the outputs: an entry is
             route reset                                 used only with a use bit, which the reset
                                                         clears and only a whole-entry write sets
srg_top      read enable of flowlet macro 3 held high    equivalent at the outputs: only the word
                                                         of a cycle without a valid request changes
srg_top      clock enable of COUNTER 13 (MOVED) held     equivalent: the counter reloads its own
             high                                        value when it does not count
plane_slice  forwarding select of candidate 2 also       changes ``score_data`` only while
             loading during reset                        ``score_valid`` is low, after a one-edge
                                                         reset (``test_mode``)
plane_slice  wait-read term held high in the urgency     equivalent: the wait count reaches 8 only
             of entry 3                                  in the two waiting states
plane_slice  ``score_valid`` reset to 1                  the path unit's candidate registers load
                                                         the reset bundle, which every request
                                                         replaces before it is read
===========  ==========================================  ==========================================

The path unit catches every mutant of the draw. The figures and mutant
numbers of each run are recorded in runs/ with the run that made them,
together with the reasoning for each survivor.

Checks of the project's own
---------------------------

The sign-off command does not measure the figures below, so the project's
scripts do. Each check is seen to fail on deliberately wrong inputs from
tests/cases/ in the make target named in the last column, which CI runs.

===========================  ==============================  ======================  ====================
check                        script                          limit                   bad cases in
===========================  ==============================  ======================  ====================
floorplan and scan settings  check_floorplan.py              the level's settings    test-check-floorplan
spare plan                   check_floorplan.py --spares     20 um, tied, isolated   test-check-spares
utilisation, channels        check_utilisation.py            56% at the start,       test-own
                                                             70% routed, 10 um
SLVT share                   check_vt_share.py               32% of the cells        test-own
hold-cell area               check_hold_area.py              10% of the cell area    test-own
static IR drop, both levels  check_ir_sum.py                 3% of the supply        test-own
flat timing                  flat_timing.py timing           no negative slack       test-flat
clock insertion and skew     flat_timing.py clocks           595 ps, 100 ps, 20 ps   test-flat
tap arrival and insertion    flat_timing.py taps             20 ps, 595 ps, SS, FF   test-flat
scan chains                  scan_flush.py                   every chain shifts      test-gatesim
reset                        reset_xcheck.py                 no unknown control      test-gatesim
                                                             output
===========================  ==============================  ======================  ====================

The starting utilisation may lie one point either side of 56%.
