Testbench and mutants on the first complete RTL
===============================================

Runs: ``signoff run signoff/srg_top.toml --only bench`` and ``--only mutants``
at every level, at commit f0a3da4 (the slice with its bank read register),
with vectors regenerated from the model at the same commit.

Bench
-----

All twelve runs pass on the RTL (16 of 16 items, 62 s including the
Verilator build; the runs themselves take about 3 s together).

::

   PASS  bench        16 of 16 items passed, 62 s
   figures: bench_routes_per_cycle=1 bench_route_latency_cycles=12 bench_cycles=3076

Mutants
-------

The vectors were then retimed for the slice's two-cycle read (scenario
``buffer``, replayed in ``single_dest``, 1,235 cycles), and the mutant check
was run again at every level on the same draw.

===========  ===============  ==================  ======  ==========================
level        all (of 30)      control (of 20)     time    survivors
===========  ===============  ==================  ======  ==========================
srg_top      27 (90%)         20 (100%)           498 s   6, 11, 19
plane_slice  29 (97%)         18 (90%)            218 s   2, 92, 108
path_unit    30 (100%)        20 (100%)           195 s   none
===========  ===============  ==================  ======  ==========================

Every level clears the bars of 85% and 70%. Before the retiming the slice
caught 27 and 17 (survivors 2, 3, 18, 92, 102, 108): the two-cycle read had
moved the timed cases for 3, 18 and 102 by a cycle. Before the first round
of survivor scenarios the top caught 24 of 30.

No test at the ports can show the remaining survivors:

- top 6, the scorer's parity check stuck at 0: every bank write carries its
  own parity and the banks are cleared before any request, so no input can
  make an entry with odd parity.
- top 11, the flowlet macro clear stuck at 0: an entry is used only with a
  use bit set or through the bypass, and use bits are cleared at reset and
  set only by a full-entry write, so uncleared contents never reach a
  decision.
- top 19, a flowlet macro read enable stuck at 1: only an idle read changes.
- slice 2, the forwarding-select register also loading during reset: a reset
  of two or more cycles clears it at its last edge, and what remains after a
  one-cycle reset shows only while ``score_valid`` is low, which the path
  unit ignores.
- slice 92, a wait-read term stuck at 1 in the urgency term: the wait count
  can only reach eight in the wait-read and wait-write states, so the term
  is redundant. The tool's proof did not finish.
- slice 108, ``score_valid`` resetting to 1: the path unit's candidate
  registers load zero data that they already hold from their own reset.

Coverage was measured once during the bench's development, on the RTL
before the slice changes of 5d4ace7 and f0a3da4: 100% of lines and 98.2% of
branches. It joins CI at RTL freeze and was not repeated here.
