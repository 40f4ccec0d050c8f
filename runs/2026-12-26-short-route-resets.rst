A test for route resets shorter than one clock cycle
====================================================

The fault below, which clears the route side of the toggle pairs only while
both the synchronised route reset and its registered copy are high, passed
every CI test at e00aa87. It is a change of rtl/srg_top.sv, line 113::

    old: assign route_handshake_reset = route_reset_raw | route_reset | fabric_down;
    new: assign route_handshake_reset = route_reset_raw & route_reset | fabric_down;

No RTL was changed. The bench has a new case (cb209ef, d302b29), and this
record gives what the fault does, why the earlier tests let it pass, the new
case and the runs.

What the fault does
-------------------

``route_reset_raw`` is the route reset synchroniser's output, high from the
assertion of ``rst_route_n`` until the second ``clk_route`` edge after its
release. ``route_reset_first`` and ``route_reset`` follow it one and two
edges later. With the fault the route side of the three toggle pairs is
cleared only while both ``route_reset_raw`` and ``route_reset`` are high
(or while the copy of the fabric reset is).

A route reset pulse that spans no ``clk_route`` edge leaves
``route_reset_raw`` high up to the second edge after the release, and
``route_reset`` high only from that edge on, so the two never overlap and
the route side is never cleared. The fabric side is cleared as usual by its
copy of the route reset. ``reload_send`` is then set by ``route_reset`` for
two edges with the handshake out of reset, so the reload toggle is inverted
twice and returns to its old value after one cycle.

After a fabric reset alone the reload toggle is low (the fabric reset clears
both sides), and a commit after it leaves the transfer toggle high on both
sides. A short route reset then clears the fabric side's transfer toggle
but not the route side's acknowledge. The route side takes the difference
for a new transfer and loads the committed set; when that load falls while
``route_reset`` still clears ``settings_valid``, it is lost. When the
fabric side, released two ``clk_fabric`` edges after the raw release,
also samples no edge inside the one cycle that the reload toggle is high,
no reload is asked for. The route domain then stays in its wait state with
``req_ready`` low until software commits again.

This was read from the RTL and seen in a scratch copy of the bench that
printed the transfer's internal toggles after each pulse: with the fault,
the route side's reload toggle and acknowledge were both 0 and
``settings_valid`` 0 where the route domain hung; without it, both toggles
were 1 and ``settings_valid`` 1.

Why the earlier tests let it pass
---------------------------------

Every route reset in the bench lasted two or more ``clk_route`` edges.
``route_reset_raw`` then overlaps ``route_reset`` for at least one cycle,
which clears the route side. What the fault still changes then was read
from the RTL and not simulated:

- In the two edges after the assertion the route side is not yet cleared,
  so it can load an outstanding transfer or answer a snapshot request.
  ``route_reset`` then clears the shadow registers, ``settings_valid`` and
  the route control, and the fabric side, cleared by its copy of the route
  reset, has already ended the counter read with ERROR; no port shows the
  load or the answer.
- After the release the route side leaves reset two edges earlier, and the
  reload toggle is inverted three times instead of once. Out of
  ``test_mode``, at the bench's clocks, the fabric side leaves reset too
  late to see the toggle high and then low, so it sees one change. In
  ``test_mode``, where the
  synchronisers are bypassed, a ``clk_fabric`` edge in the first third of
  the cycle after the first edge sees all three, and the fabric domain
  answers with three transfers of the same committed set during the
  route domain's initialise state. That changes only how long STATUS.BUSY
  stays high and the wait states of a commit written then; no test checks
  that duration.

The specification states that after any reset, of any length, the toggles
agree (Clocking, Setting transfer), so a route reset shorter than a cycle is
within it.

The new case
------------

``short_route_resets`` runs at the end of ``test_reset_phases``, before the
drain case, with free traffic checked by rules throughout. For each of 20
pulses it resets the fabric domain alone, writes and commits the settings,
waits for the route domain to run, then lowers ``rst_route_n`` for 0.1 of a
``clk_route`` cycle, starting at 0.1, 0.3, 0.5 or 0.7 of the cycle after
the first to fifth ``clk_route`` edge that follows a ``clk_fabric`` edge.
Five ``clk_route`` cycles span three ``clk_fabric`` cycles at the bench's
periods, so the five edge counts put the pulse at five phases of
``clk_fabric`` a third of a nanosecond apart, whatever the clocks' phase
before. After each pulse ``req_ready`` must rise within 80 cycles of the
initialise state and the drain time.

Runs
----

``signoff run signoff/srg_top.toml --only bench`` (signoff 1.6d), in two
scratch clones of d302b29's tree:

============================  ==================================================================
RTL                           result
============================  ==================================================================
main (unchanged)              PASS, 16 of 16 items
with the fault                FAIL: test=reset_phases: req_ready still low 81 cycles after the
                              settings and the drain time, after the route reset at 0.7 of the
                              cycle after clk_route edge 1
============================  ==================================================================

A scratch copy of the bench that goes on after a hang (it waits for each
pulse's start-up without failing and re-arms the start-up time after each
commit) saw, with the fault, 10 of the 20 pulses hang: at 0.7 after edge 1,
at all four phases after edge 2, at 0.5 after edge 3, at 0.7 after edge 4,
and at 0.1, 0.3 and 0.5 after edge 5. Without the fault none hung. The
first version of the case (cb209ef: eight phases of ``clk_route``, with
the ``clk_fabric`` phase left to the runs before) failed on the fault at its
first pulse; run one pulse at a time in a scratch copy, 3 of its 8 pulses
hung.

The reset_phases run ends at 13 us of simulated time, in 0.37 s of the
scratch build's wall time.

CI at cb209ef, d302b29 and f86ae8e
----------------------------------

The first two passed on a clean clone with an empty HOME, 13 of 13, in 988 s and
804 s beside the build below. The top's mutants item stood open on its tool
row both times (25 of 30, mutant 29's proof unfinished; control 19 of 20),
as in earlier runs; the partitions' mutants items passed. CI passed again at
f86ae8e, which adds this record, in 759 s on the otherwise idle machine, with
the same items.

Whole runs with the new case
----------------------------

The build folder of earlier sessions was gone with the replaced machine, so
``make -j2 signoff CPUS=0-14`` ran in the checkout on an empty build folder,
at thread counts pinned at 3, 12 and 12. It started at e00aa87, whose flow
inputs d302b29 does not change, and its sign-off runs and own checks read
d302b29's bench; it took 12,841 s beside the two CI runs above and the
bench builds. Every level's whole run includes the bench and gatesim (every
run on the synthesised and the final netlist, from three random starts and
from all ones), so the new case ran at gate level at every level:

===========  =======================  ===========  ========  ==========================
level        verdict                  setup, SS    hold      bench, gatesim
===========  =======================  ===========  ========  ==========================
plane_slice  SIGNOFF PASS, 28 passed  +4.461 ps    +5.106    15 of 15, 24 of 24
path_unit    SIGNOFF PASS, 28 passed  +2.484 ps    +5.016    15 of 15, 24 of 24
srg_top      SIGNOFF OPEN, 28 passed  +74.339 ps   +4.961    16 of 16, 24 of 24
===========  =======================  ===========  ========  ==========================

The top is open on its two tool rows alone. ir was tried again: 9.7746% on
VDD at ``u_slice1`` and 9.8907% on VSS at ``u_path``, as before. The
mutants read 25 of 30 with mutant 29's proof unfinished, and 19 of 20
control. Power 211.64 mW; the partitions' 39.109 and 50.997 mW.

The own checks of ``make signoff-own`` all pass with the figures of
runs/2026-12-26-skew-floor.rst: flat timing +91.5 / +63.8 ps at SS and
+22.4 ps at FF, the route clock's skew across the levels 94.3 ps, tap
spread 9.2 ps at SS and 6.6 ps at FF, IR sum 2.134%, scan flush of every
chain, the four-state reset check, spares, utilisation, SLVT share 21.4%,
hold cells 2.0% of the cell area and budgets. ``make layout-pictures``
wrote the three layout pictures byte-identical to the committed ones. No
other build folder was at hand for ``scripts/build_digest.py --compare``.
