Mutant survivors of the current draw
====================================

Runs: ``signoff run signoff/LEVEL.toml --only mutants -j 4 --out
build/mutants-LEVEL`` for srg_top, plane_slice and path_unit, one after the
other and pinned with ``taskset -c 11-14``, with signoff 1.6d and Verilator
5.046 at 83e66bb. The RTL, the bench and the vectors at that commit are those
of release 1.1 (ba99d42). No ``--seed`` was given, so the draw is the one
that the lock fixes.

Results
-------

===========  ============  ===============  =====  ==================  ==========  ==============
level        all (of 30)   control (of 20)  time   proved equivalent   set aside   survivors
===========  ============  ===============  =====  ==================  ==========  ==============
srg_top      26 (86.7%)    20 (100%)        468 s  1 control           none        13, 14, 19, 26
plane_slice  29 (96.7%)    18 (90.0%)       186 s  2 all, 1 control    1 all       2, 92, 108
path_unit    30 (100%)     20 (100%)        146 s  6 all, 5 control    1 control   none
===========  ============  ===============  =====  ==================  ==========  ==============

The tool replaces every mutant that it proves equivalent or sets aside with
a new one, so each figure still counts 30 and 20. Every level clears the
bars of 85% and 70%.

Of the seven survivors, five are equivalent to the design and two change
only a plane slice's own outputs, in cycles that the path unit does not
read. None of them can be shown at the top's ports, which are all that the
bench sees. The partitions are tested where they stand (the slice's mutants
sit in ``u_slice0``, the path unit's in ``u_path``), so a slice output that
the path unit ignores is out of the bench's reach. A bench force
would have to reach inside the design, which the sign-off's bench rules do
not allow, and it would meet the same masking. The banks' parity flip is the
only test-only backdoor, and it reaches none of the changed logic. The bench
was therefore not changed, and the figures above are also the figures after
this work.

Two of the top's survivors, the flowlet macro clear and a flowlet read
enable, are listed in the bench record of 21 December (then numbered 11 and
19). The other two, the idle-edge count and the MOVED counter's clock
enable, came with release 1.1 and are equivalent. The README cited the
release 1.1 record for them, but that record does not list them.

srg_top
-------

==  ======================================================  ==========  =============================
id  change, as the tool prints it                           status      reason
==  ======================================================  ==========  =============================
13  rtl/srg_setting_transfer.sv:89:                         survived    equivalent: ``drained`` is
    ``u_transfer.idle_edges[1]`` inverted                               the same in every reachable
    (Yosys's $dff, pin Q, bit 1 of 4)                                   state
14  rtl/path_flowlet_table.sv:64: ``clearing && !reset``    survived    equivalent at the outputs:
    stuck at 0 in ``(clearing && !reset) ||                             an uncleared entry is never
    (write_enable && (write_index[1:0] == m[1:0]))``, in                used
    the logic of ``u_path.u_table.macro_write``
19  rtl/srg_flowlet_ram.sv:12:                              survived    equivalent at the outputs:
    ``u_path.u_table.u_flowlet3.read_enable`` stuck at 1                only reads for no valid
    at pin ``ren_in`` of                                                request change
    ``u_path.u_table.u_flowlet3.u_macro``
26  rtl/srg_gated_register.sv:17:                           survived    equivalent: the register
    ``u_counters.g_counter[13].u_value.load`` stuck at 1                reloads its own value
    in ``load | reset``, in the logic of
    ``u_counters.g_counter[13].u_value.u_gate.enable``
==  ======================================================  ==========  =============================

Mutant 13. Counted from a take, the mutant's count reads 2, 1, 0, 3, 6, 5,
4, 7, 10, 9, 8, 11, 14, 13, 12 and 15 and then holds, so it first reaches 11
at the eleventh edge and stays at 11 or more, as the true count does. After
a route reset it reads 13, 12 and then 15. The flag ``drained`` (count at
least 11) is the count's only reader, so ``load`` is the same in every
cycle. An enumeration of both counters side by side from zeros, over every
take and reset, found the flag equal in all 18 reachable pairs (a short
Python loop, not kept).

Mutant 14. The four flowlet macros keep their contents across a route reset.
An entry reaches a decision only through its use bits (``macro_live``) or
through the bypass of decisions in flight. The use bits are cleared by the
reset and are set only by a write of the whole 32-bit entry, one half of a
row under its mask, so no bit left from before the reset is read. In the
mutant runs every variable starts at all ones (``+verilator+rand+reset+1``
on a model built with ``--x-initial unique``), so without the clear the
macros hold ones from power-up, and still every run passes.

Mutant 19. Macro 3 also reads when no request addresses it. The entry
register takes the word of the macro named by ``entry_index``, the index of
the request read one edge before, so the word differs only for a cycle
without a valid request. Such an entry reaches ``take_entry``,
``leave_entry`` and ``decided_aliased`` only with ``valid8``, which is low
for it.

Mutant 26. The clock gate of COUNTER 13 (MOVED) is always open. Its data is
``value + increment``, which is ``value`` in a cycle without an event, so
the counter reloads what it holds.

The tool's proofs of 13, 14, 19 and 26 did not finish (their proof logs are
empty). For 14 and 19 a proof could not succeed in any case, since the
macros are cut out of it and their reads become free inputs.

plane_slice
-----------

===  =================================================  ==========  ============================
id   change, as the tool prints it                      status      reason
===  =================================================  ==========  ============================
2    rtl/slice_scorer.sv:44: ``read_forward[c] <=       survived    not observable at the top's
     candidate_forward[c]`` stuck at 1, in the logic                ports: differs only while
     of ``u_scorer.read_forward``                                   ``score_valid`` is low
92   rtl/slice_write_buffer.sv:64:                      survived    equivalent: the wait count
     ``u_arbiter.wait_read[3]`` stuck at 1 in                       reaches 8 only in the two
     ``wait_read[e] || wait_write[e]``, in the logic                waiting states
     of ``u_arbiter.urgent``
108  rtl/slice_scorer.sv:124: bit 0 of a constant       survived    not observable at the top's
     inverted in ``if (reset) begin``, in the logic                 ports: the path unit
     of ``u_scorer.score_valid``                                    reloads its candidates
===  =================================================  ==========  ============================

Mutant 2. The forwarding select of candidate 2 also loads during reset. At
the first reset edge it takes the select of the entries as they stood before
the reset. That edge frees every entry, so from the second reset edge on it
loads zero, as the reset would. The partitions' reset lasts at least two
edges, because the top's synchroniser holds its output for two edges after
the port is released. Only ``test_mode``, which bypasses the synchroniser,
gives a one-edge reset, and after it the stale select reaches ``score_data``
for one cycle, while ``score_valid`` is low. The path unit loads its
candidate registers only with ``score_valid``, and its other registers
behind ``score_data`` load only with a valid request. The route control
takes no request for 128 cycles after a reset (the INITIALISE state), so
none is in flight.

Mutant 92. An entry's wait count is cleared in the FREE and READING states
and on every way into them, so bit 3 can be set only in WAIT_READ and
WAIT_WRITE, and the term ``wait_read[3] || wait_write[3]`` is already true
wherever ``wait_count[3][3]`` is. An enumeration of one entry's state and
count from reset over every input found 20 reachable pairs and none with bit
3 set outside the two waiting states (a short Python loop, not kept).

Mutant 108. ``score_valid`` resets to 1, so it is high through the reset and
for one cycle after it. The path unit leaves reset at the same edge and
samples the flag at its first edge after it. At the next edge its candidate
registers load the reset bundle of every slice, with the scores forced to
the maximum because the path unit's own ``plane_enable`` is still at its
reset value. The candidate registers load every request's bundle at the
edge that takes the request into stage 7, before any compare reads them,
so these values are never used.

path_unit
---------

Every mutant of the draw was caught, 30 of 30 and 20 of 20 control. Six of
all and five of control were proved equivalent and replaced, and one of
control (106, a candidate's disable register loading with the score valid
of plane 0 held high) was set aside by the tool's rule and replaced.

Not run
-------

No bench, coverage or gate-level run was made, since no test was added and
the bench, the vectors and the RTL are unchanged. With no mutant on, every
run of each level passed inside the mutant check. No other draw (``--seed``)
was tried. The run table (runs.rst) was not updated with this record.
