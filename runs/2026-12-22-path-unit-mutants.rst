Path unit mutants after the threshold sums moved
================================================

Runs: ``signoff run signoff/path_unit.toml --only bench,coverage,mutants``
at d3e5521 and again with commit 2e17654, then ``signoff run --only bench``
on ``signoff/srg_top.toml`` and ``signoff/plane_slice.toml`` with 2e17654.
All were pinned to three cores with ``-j 3``. Commit 2e17654 has the parent
and tree of fc7e38c, which is the commit in this history.

Survivor
--------

At d3e5521 the path unit caught 29 of 30 mutants and 20 of 20 in control
logic. Survivor 27 inverts bit 115 of ``threshold`` (class 7, bit 3) at the
input of the threshold sum of plane 1 Valiant candidate 1. Since ee20bad
every Valiant candidate has its own threshold adder, so the mutant shows
only when that candidate is the best Valiant candidate of a class 7 request
and the minimal score lies within 8 of that candidate's score plus
THRESHOLD[7]. The bench never met all three at once. Bit 3 is clear in
every class 7 threshold of the vectors, so the mutant raises the sum by 8.

The buffer scenario, replayed in ``single_dest``, now ends with such a
request. Plane 1 group ``low`` (the request's first Valiant group) gets load
0x35, and the destination group gets load 0x35 + 0x100 + 4 on all four
planes, with THRESHOLD[7] at 0x100. Every other Valiant candidate scores
higher, since no earlier hint of the scenario is below 100 and an untouched
entry scores 63 << 7 with ``AGE.SHIFT`` at 7. The correct RTL routes the
request as Valiant on plane 1 through ``low``. The mutant takes the minimal
path on plane 0, and ``single_dest`` fails on that route word.

Results
-------

===========  ===========  ===============  ===============  =============
level        commit       bench            all (of 30)      control (of 20)
===========  ===========  ===============  ===============  =============
path_unit    d3e5521      15 of 15 items   29 (96.7%)       20 (100%)
path_unit    2e17654      15 of 15 items   30 (100%)        20 (100%)
srg_top      2e17654      16 of 16 items   not run          not run
plane_slice  2e17654      15 of 15 items   not run          not run
path_unit    ac6d937      15 of 15 items   30 (100%)        20 (100%)
srg_top      ac6d937      16 of 16 items   not run          not run
plane_slice  ac6d937      15 of 15 items   not run          not run
===========  ===========  ===============  ===============  =============

Coverage at the path unit passed in both runs. The earlier part of
``buffer.hex`` is unchanged, so the mutants of the other levels were not
drawn again.

Rerun at ac6d937
----------------

The mutants were run again at ac6d937 on two cores
(``signoff run signoff/path_unit.toml --only mutants -j 2``, 167 s),
followed by ``signoff run --only bench`` at each level and ``make ci-test``.
Mutant 27 is the same change as in the first run and is caught by
``single_dest`` on the class 7 route, where the expected word is the
Valiant route on plane 1 and the seen one the minimal route::

    BENCH FAIL route cycle 6521 fabric cycle 3912: buffer cycle 1273 route_data expected 8ee308a62a298b35 seen 0e00000022986be0

With no mutant every bench run passes. The twelve runs of a level take
2.1 s (path unit), 2.4 s (top) and 2.6 s (slice) of simulation together
(``rtl_simulation_s``), against the 40 s that the bench rule allows. The
model's 26 tests pass and the vectors regenerate unchanged. Coverage was
not run again.
