Release 1.1: planes out of service
==================================

Release 1.1 adds planes out of service (PLANES.ENABLE, a refused zero
commit, COUNTER 13 MOVED; Function, Path selection and Settings in the
route domain; Interface, Registers) on the outlines and pin places of
release 1.0 (commit 7554694). This record gives the runs that closed it.

Path unit timing with the plane disable
---------------------------------------

The flow's reports of the path unit at SS, read at each try (the reports of
the first two were not kept beyond this record):

=======  ==================================================  =====================================
commit   RTL                                                 flow report
=======  ==================================================  =====================================
baca0f5  one boundary register of the disables for all       global route: setup -43.4 ps, from
         weight compares                                     ``plane_enable`` through two
                                                             placement buffers to 36 compares
03d489e  each Valiant candidate registers its disable        routed after the ECO: setup -34.9 ps
         beside its score at edge 6, entering the compare    (``bound7`` through the weights into
         as bit 16                                           ``sums8``), hold -3.6 ps at FF; the
                                                             ECO's sizing could not close it
eb4d324  the disable masks ``near`` after the 16-bit         global route: setup -10.2 ps, hold
         compare, which keeps release 1.0's form             +6.3 ps (release 1.0: -15.1 ps at
                                                             the same stage); routed after the
                                                             ECO: +5.7 ps (flow report)
=======  ==================================================  =====================================

The selection is the same in all three (bench and coverage at the path unit
and the top passed on each). Both RTL changes are listed under RTL freeze in
Implementation.

Slew after the ECO: long nets split
-----------------------------------

The path unit at 9d7e477 passed sign-off's slack (36 of 36, ``signoff run
--only slack,clocks,electrical``) but failed its electrical check: six
pins over 320 ps, worst ``_44149_/B1`` at 340.3 ps at FF and 323.5 ps at
SS. All six are loads of one net, ``net10596``: a buffer that the first ECO
round's repair_design inserted at its driver, with 20 loads spread over
48 x 38 um and 200 um of route (its half-perimeter is 88 um, so the detour
listing, at three times, did not name it). The second round read it at
380.9 ps on the extracted wires, but repair_design judges buffering on
placement estimates, under which the net met its limit, so it inserted
nothing, and the largest buffer (BUFx16f to BUFx24) moved it by 2 ps.

4df57eb splits such a net (flow/eco_split.tcl): after the driver step, each
net with a pin still over its limit has the half of its loads farthest from
the driver moved to a new buffer at their centroid. eco.tcl is unchanged
(flow/eco_split.tcl attaches the step to it by a trace and runs it), so the
plane slice's ECO key stays that of release 1.0; route.mk turns the split on
at the path unit and the top only. It took two corrections, each found on
the path unit's result:

=======  ==========================================  ==================================================
commit   split                                       result on the path unit
=======  ==========================================  ==================================================
4df57eb  buffer and net both named ``slew_split``;   10 loads to a BUFx2 at (23.2, 28.8) um, 380.9 to
         smallest size meeting the slew target       233.3 ps on estimates; sign-off's slack and
                                                     electrical passed, but its netlist reader stopped
                                                     on the shared name (rtl, structure, equiv, power
                                                     and ir ended in errors in a whole run)
ea4b372  net named ``slew_split_net``                the BUFx2 drove 28.1 fF on a critical path, 217 ps:
                                                     setup -31.1 ps at SS in the flow's final report
                                                     (``u_table.clear_row[7]`` to ``first_bits[275]``)
fbbbf39  of the sizes that meet the slew target,     BUFx12f, 84.1 ps on estimates, worst setup slack
         the one with the best setup slack through   through it +158.3 ps on estimates; final report
         both nets                                   setup +5.7 ps at SS, no slew or capacitance miss
=======  ==========================================  ==================================================

The first ECO round of the path unit splits nothing (``0 nets split``); the
second splits ``net10596`` alone.

Top: shift-mode hold and slews under the limit
----------------------------------------------

Two whole or partial sign-off runs of the top in the working build folder
found what the flow's reports did not show:

- At fbbbf39, hold in shift at FF missed by 0.4 ps on 1 of 7,368
  endpoints: ``u_transfer.reload_acknowledge`` to its synchroniser's first
  stage. The tree stage had repaired shift-mode hold at the slow corner
  only. 943b617 repairs it at the slow and then at the fast corner
  (flow/repair_shift.tcl); after the slow session the fast one still found
  misses down to -24.4 ps on estimates and added 7 hold cells.
- At 943b617, ``u_queue.entry[761]/SI`` read 324.3 ps at SS against 320.
  The second ECO round had read it at 297.1 ps, and that round's reroutes
  of its neighbours added 10% to its net (19.75 to 21.72 fF); the flow's
  own slew steps listed only pins over 320 ps. 57c8d6e makes them act on
  pins over 288 ps at the top (flow/eco_slew_list.tcl). The first round
  then upsized 38 drivers (among them the buffers of the slices' broadcast
  inputs) and put buffers after four registers, ``counters[254]`` among
  them.

Both are top-only: repair.tcl and eco.tcl are unchanged, so the partitions
keep their keys. At 57c8d6e the top's run with ``--only size, placement,
routing, power, slack, electrical, constrained, exceptions, bench, clocks,
sdc, corners, parasitics --record`` passed every check it ran (setup
+51.0 ps, hold +4.7 ps), and its figures went into runs/signoff.csv
(ba99d42). The two FLW-0049 warnings of that ECO are the path unit's
``scan_in[1]`` and ``scan_in[2]`` inputs of the top (302.0 and 296.5 ps on
estimates, one load each, so not split); sign-off reads the block's input
pins without a limit there, and its electrical check passed.

Stage keys of the top
---------------------

At 4df57eb the path unit's new views reran the top's floorplan, which came
out the same, and no later stage: the partitions' LEF and Liberty were in
the floorplan's key only, while the placement, tree, repairs and routing of
the top read them too. 63567fd puts them into the key of every top stage
from scan to final (``TOP_VIEWS``).

ECO route detours (finding 3)
-----------------------------

flow/eco_detours.tcl runs after each ECO route at the path unit and the top.
It lists every changed net whose route is over three times its pins'
half-perimeter and 20 um beyond it, routes those again on new guides, and
fails with the cause of any that is left. ``make test-eco-detours`` (in CI)
builds a three-net case and sees the listing fail on a net routed round a
wall that stays, and on a missing or wrong net list, and pass after a
reroute once the wall is gone.

In the ``make signoff`` of the release (below) the listing found no detour
in any round:

=========  =====  =============  ============================================================
level      round  changed nets   highest ratio of route to its pins' half-perimeter
=========  =====  =============  ============================================================
path_unit  1      198            2.90 (``net10597``, 4 pins, 43.9 to 127.2 um)
path_unit  2      14             2.60 (``net10596`` after its split, 12 pins, 63.4 to 164.9 um)
srg_top    1      586            2.23 (``net3552``, 2 pins, 0.6 to 1.3 um)
srg_top    2      45             1.36 (``net3756``, 2 pins, 1.3 to 1.8 um)
=========  =====  =============  ============================================================

The path unit's ``net10597`` is under the ratio of 3 and, at 127.2 um, a
long route for four pins; the listing does not name it. ``net10596`` was at
2.28 in the first round with 21 pins, before its split.

Port-delay reference after the parasitics (finding 1)
-----------------------------------------------------

The path unit now reads its tree SDC again after the extracted parasitics
in the ECO (``eco_reference_after_spef`` in its configuration), as the top
has since 53b039a. In the second round of fbbbf39 the reference register
then has the arrival with wires, and the round's repair saw hold at +4.7 ps
at FF where the flow's final report, which still reads the SDC before the
parasitics, shows -1.9 ps (``bcast_tag[8]`` to ``tag2[8]``, referred to a
gated use-bits register). Sign-off's slack reads them after the parasitics
and passed.

The plane slice does not read it again. A trial on the slice's routed
database of release 1.0 (ECO repair only, scratch folder) moved the
reference from ``u_buffer.bank_read_held[0][7]`` (207.1 ps) to
``u_buffer.g_entry[2].entry_load[0]`` (269.6 ps) and found 19 hold
endpoints instead of 15, so the switch would change the slice's ECO, its
GDS and its keys, which release 1.1 keeps as they were. Sign-off reads the
slice's hold at +2.0 ps at FF with its own reference (release 1.0 run).
The slice will take the setting with its next change.

Untouched level
---------------

The plane slice's RTL is unchanged. In the working build folder, which held
release 1.0's stages, make rebuilt nothing of the slice after 1c21735 (when
each level's synthesis key came to list that level's own sources instead of
all of rtl/, the slice's synth.key changed once and its synth.v came out
identical); its stage keys from floorplan to views and its GDS, LEF and
Liberty stayed those of release 1.0.

The ``make signoff`` of the release rebuilt the slice from an empty folder.
SHA-256 of its results there against the release 1.0 build:

===========================  =============  =============  =========
file                         release 1.0    release 1.1    equal
===========================  =============  =============  =========
flow/plane_slice/synth.v     52e2007cdfd8   52e2007cdfd8   yes
route/plane_slice/final.def  232db9adf009   232db9adf009   yes
route/plane_slice/final.v    b6ea8838d5c9   b6ea8838d5c9   yes
plane_slice.lef              2eebd743777a   2eebd743777a   yes
plane_slice_slow.lib         b28f305fcf41   b28f305fcf41   yes
plane_slice_typical.lib      626f901ad3e3   626f901ad3e3   yes
plane_slice_fast.lib         8e2cff902d4f   8e2cff902d4f   yes
route/plane_slice/final.gds  3510a10c5d4f   9951bb20ba45   no
===========================  =============  =============  =========

The GDS files differ only in the dates that KLayout writes into the
library and structure headers (BGNLIB and BGNSTR, 196 records, 1,568
bytes): a record-by-record SHA-256 with those dates left out gives
79657d8db760 for both (a Python comparison run in this session, not
committed). The GDS is therefore not byte-identical after a rebuild,
which the change request asks for; the fix, writing the GDS without
timestamps, would change every level's GDS once and is left open.

The slice's stage keys from the tree stage on also differ in the rebuilt
folder, although every text view above is identical: they hash the
OpenROAD databases (.odb) of the stage before, and a database written
again from the same design is not byte for byte the same. Keys on the
databases therefore repeat only within one build folder. This is open.

make signoff of release 1.1
---------------------------

In a clean clone of ba99d42 whose build/ was a link to a new, empty folder
(/var/cache, outside the checkout), with the machine's environment and no
other run on the machine at its start::

    make -j2 signoff CPUS=0-14

The thread counts are those pinned in the Makefile: plane slice 3, path
unit 12, top 12 (signoff runs at the same counts). make built every level
from synthesis and ran every whole run and own check. It ended with exit
status 0 after 8,138 s (2 h 15 min 38 s, 18:28 to 20:43 UTC). The slice's
and path unit's ``signoff run --release`` started on three cores beside it
once their results existed, which slowed it a little.

================  ========  ==================================================
level             time      verdict
================  ========  ==================================================
plane_slice       1,097 s   SIGNOFF PASS: 27 passed (setup +0.7 ps at SS,
                            hold +2.0 ps, IR 0.62% VDD and VSS, 39.12 mW)
path_unit         488 s     SIGNOFF PASS: 27 passed (setup +5.7 ps, hold
                            +3.7 ps, IR 0.52% VDD, 0.57% VSS, 50.80 mW)
srg_top           1,246 s   SIGNOFF OPEN: 28 passed, open: ir (tool row,
                            9.778% VDD at ``u_slice1``, 9.877% VSS at
                            ``u_slice3``); setup +51.0 ps, hold +4.7 ps,
                            211.4 mW, levels passed
================  ========  ==================================================

The path unit's and the top's DEF files equal those of the working build
folder byte for byte, so the runs above repeat at the pinned counts. The own
checks, flat timing and the clock reports of the same run:

=====================  ==================================================
check                  result
=====================  ==================================================
flat timing, SS        setup +95.7 ps, hold +78.2 ps
flat timing, FF        hold +24.7 ps
clock report, SS       clk_route insertion 421.2 ps, skew 85.0 ps;
                       clk_fabric 284.7 ps, 30.0 ps
tap report             spread 4.8 ps at SS, 3.8 ps at FF
utilisation            slice 0.5569, path unit 0.5580 at the start,
                       channels 8.664 to 8.736 um
SLVT share             22.2% of the block's cells
hold cells             1.8% of the standard-cell area
IR sum with the grid   2.134% (limit 3%)
budgets                33 rows match the partitions' SDC and files
scan flush             4, 4 and 24 chains on the routed netlists
four-state reset       every level
die area               42,718 um2 (goal at most 43,400 um2)
=====================  ==================================================

The layout pictures that this run drew are committed in runs/ (the slice's
equal release 1.0's byte for byte).

Cost against release 1.0
------------------------

From the whole runs and own checks of release 1.0's ``make signoff``
(runs/2026-12-24-closure.rst) and of this one. Slack is the func mode's;
hold at SS is the hold slack read at the slow corner. Generated by
``scripts/release_cost.py --run 1.0=BUILD_1_0 --run 1.1=BUILD_1_1``:

.. generated by scripts/release_cost.py from 1.0, 1.1

===========  ====================  ==============  ==============
level        figure                release 1.0     release 1.1
===========  ====================  ==============  ==============
plane_slice  verdict               PASS            PASS
plane_slice  cells (synthesis)     18,473          18,473
plane_slice  cell area, um2        2,583.5         2,583.5
plane_slice  setup / hold, SS, ps  +0.7 / +20.5    +0.7 / +20.5
plane_slice  setup / hold, TT, ps  +241.6 / +10.1  +241.6 / +10.1
plane_slice  setup / hold, FF, ps  +287.5 / +2.0   +287.5 / +2.0
plane_slice  power at TT, mW       39.13           39.12
plane_slice  starting utilisation  55.69%          55.69%
path_unit    verdict               PASS            PASS
path_unit    cells (synthesis)     29,097          29,053
path_unit    cell area, um2        4,774.2         4,767.4
path_unit    setup / hold, SS, ps  +5.4 / +10.7    +5.7 / +8.4
path_unit    setup / hold, TT, ps  +225.0 / +7.9   +225.3 / +7.6
path_unit    setup / hold, FF, ps  +265.4 / +4.9   +262.3 / +3.7
path_unit    power at TT, mW       50.93           50.80
path_unit    starting utilisation  55.78%          55.80%
srg_top      verdict               OPEN            OPEN
srg_top      cells (synthesis)     9,222           9,600
srg_top      cell area, um2        2,056.7         2,128.9
srg_top      setup / hold, SS, ps  +31.1 / +15.3   +51.0 / +9.5
srg_top      setup / hold, TT, ps  +162.0 / +10.1  +163.5 / +10.9
srg_top      setup / hold, FF, ps  +224.9 / +5.0   +226.5 / +4.7
srg_top      power at TT, mW       211.52          211.41
clk_route    insertion, ps         433.5           421.2
clk_route    skew, ps              72.6            85.0
clk_route    tap spread, ps        3.6             4.8
===========  ====================  ==============  ==============

The slice is unchanged. The path unit has 44 fewer synthesised cells and
0.1% less cell area (synthesis and the ECO differ); the top has 378 more
cells (4.1%) and 3.5% more cell area, for PLANES, the refused commit, the
drain count, the MOVED counter and the ECO's slew work. Power at TT moved
by under 0.3% at every level.

Hand-off
--------

``make handoff CPUS=0-5`` in the same clone after ``make signoff`` wrote
every view of the three levels into build/handoff/ (GDS, LEF, Liberty and
SPEF at SS, TT and FF, netlist, SDC of both modes) in 174 s: 161 MB for the
slice, 285 MB for the path unit, 200 MB for the top.

Release runs
------------

``signoff run signoff/LEVEL.toml --release`` in the same clone, each with its
own ``--out``: the slice at -j 3 on three cores beside ``make signoff``
(1,182 s), the path unit at -j 3 beside it (1,671 s), the top at -j 9 after
it, beside CI and the hand-off (1,447 s). Their verdicts as printed::

    SIGNOFF PASS plane_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS path_unit: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF FAIL srg_top (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults

A release run allows no open item, so the top's ir tool row fails there
(9.778% on VDD at ``u_slice1``, 9.877% on VSS at ``u_slice3``). The lock
check is not applicable in a clone outside the project's own folder; in
the working checkout the whole runs of the path unit and the top passed it.
Release 1.1 is therefore signed off at the plane slice and the path unit,
and not at the top.

CI
--

``.ci/run`` on a clean clone of ba99d42 with an empty HOME passed in 685 s
on six cores beside the top's release run (``ci: 13 passed, 0 failed``), at
d26dcb0 (this record) in 589 s on the otherwise idle machine, and at 00227b5 in 1,196 s on three cores beside routing.

Open
----

- srg_top:ir, the tool row (signoff/pending), with check_ir_sum.py --grid
  standing in at 2.134%.
- The rebuilt slice's GDS equals release 1.0's except for the header dates,
  and the stage keys after synthesis repeat only within one build folder
  (Untouched level, above).
- The flow's final reports read the SDC before the parasitics; the plane
  slice's ECO does so too.
- Gate-level runs of the new bench tests were made only as sign-off's
  gatesim of each level's bench.
