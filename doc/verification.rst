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
credits, ordered flows across gaps and expiry.

Testbench
---------

The testbench (tb/) instantiates ``srg_top`` as ``dut`` and runs twelve
tests, selected by ``+test=NAME``. Vectors are made in a closed loop: the
generator (tests/cases/make_vectors.py) drives the model as a valid/ready
source would, holding each request until it is taken, and writes the inputs
and the expected outputs of every cycle. The bench waits for cycle 0 of the
run, replays the inputs and compares ``req_ready``, ``route_valid`` and
``route_data`` in every cycle, then reads the counters over AHB-Lite and
compares them with the model's. Around resets and commits, where the two
clocks make the cycle of an event uncertain, the bench checks the rules of
the clocking chapter directly. Every route taken in any run is also walked
hop by hop from the own router to the destination, and no route may use
global port 15 of router 31.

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
                       steps, full buffers; drop, stale and parity counters; then,
                       after a route reset, one bank's buffer filled, merges into
                       entries waiting to write, urgent entries under candidate
                       reads, shared reads and aging steps with stale hints waiting,
                       and a class 7 request whose minimal score lies 4 above the
                       best Valiant score plus THRESHOLD[7]
ordered_gaps           two ordered flows interleaved with gaps of 1 to 8 requests;
                       two ordered flows on one flowlet index, one flow's Valiant
                       group being the other's destination
route_reset_odd        a route reset alone in mid-traffic after an odd number of
                       commits, counter reads during the reset, settings read back
route_reset_even       the same after an even number of commits
route_reset_hints      hints whose sequence numbers would be stale without the
                       reset, right after a route reset
fabric_reset           fabric resets alone during an exact replay, reset values,
                       COMMITTED cleared, a new commit; a route reset with no valid
                       set waits for a commit
first_cycle            an AHB write in the first fabric cycle after each release
                       while the other slave drives ``ahb_hready``; a request taken
                       in cycle 0 of the run
reset_phases           resets asserted at four phases of the clock, in both domains,
                       with and without ``test_mode``
flowlet_wrap           idle times beyond 1,024 ticks, entries never used since
                       reset, flows across both use-bit shifts, decisions at the
                       edge of a window written after its shift
registers              reset values, masks, read-only and unused addresses, ERROR
                       responses, bursts, commit while busy, counters
=====================  =============================================================

Planes out of service are tested with exact replay where the commit falls
in a gap without requests, and by rules where it falls in traffic. The
bench covers one plane disabled under load (no route names it, and the
enabled planes share the load by the rules of Path selection), three planes
disabled, a plane put back in service, an ordered flow pinned on a plane
that is then disabled (it moves once and MOVED counts it), a refused commit
with PLANES.ENABLE zero, and a commit in the middle of traffic (the intake
stops for at most 13 cycles, every route is made with one set, and no
request taken after the stop names a disabled plane). A parity error is
made by turning the parity bit of one row in the banks' behavioural model
at a given time (a test-only plusarg of the model, which the RTL does not
contain), and the bench checks the routes and COUNTER PARITY that follow.

Partitions are tested where they stand, through the top's bench.

Sign-off functional checks
--------------------------

The sign-off command runs the bench on the RTL of every level and draws its
mutants. The figures of the latest run are recorded in runs/ with the run
that made them. Mutants that no test at the ports can show are listed with
their reasons in the bench's run record.

Checks of the project's own
---------------------------

The sign-off command does not measure the figures below, so the project's
scripts do. Each check is seen to fail on deliberately wrong inputs from
tests/cases/ in the make target named in the last column, which CI runs.

===========================  ==============================  ======================  ====================
check                        script                          limit                   bad cases in
===========================  ==============================  ======================  ====================
floorplan and scan settings  check_floorplan.py              the level's settings    test-check-floorplan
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
