Route clock skew across the levels: a floor for the top's registers at the ECO
==============================================================================

The working build of 0ac071d missed the specification's skew limit of the
route clock across the levels: ``make clock-report`` read 116.3 ps at SS
against 100 ps (runs/2026-12-26-path-unit-closure.rst). This record gives
the cause read from that build, the step added to the top's ECO at
285e302, and the runs of the working build that followed. The RTL and
both partitions' layouts are those of that record; only the top's ECO stage
and the stages after it ran again.

The miss
--------

The clock report of 0ac071d's working build, clk_route at SS, flat with
every level's SPEF, in ps:

=========  ==========  ============  ===========  =======
owner      sinks       insertion     earliest     skew
=========  ==========  ============  ===========  =======
top        2,347       413.2         329.1        84.1
u_path     4,292       445.4         355.1        90.3
u_slice0   1,200       405.5         373.3        32.2
all        11,439      445.4         329.1        116.3
=========  ==========  ============  ===========  =======

The latest registers are the path unit's stage 8 registers, the earliest the
top's. A dump of every register's arrival from the same flat analysis (a
scratch copy of scripts/clock_report.tcl that also printed each sink) put
the top's earliest groups at: the hint port's gated registers
(``u_hints.u_port``, 32 flops) 329.1 to 331.2 ps, the snapshot registers
(``u_snapshot.u_snapshot``) 332.6 to 335.5 ps, the counters behind gates 13
and 12 at 335.6 to 340.8 ps, and four leaf buffers of the east arm's free
registers at 339.4 to 345.6 ps. The path unit's earliest register lies at
355.1 ps, so a top register under 345.4 ps alone breaks the limit.

Cause
-----

The top's tree stage (flow/cts_top.tcl) brings its gates and arms to the
partitions' mean insertion plus the taps' mean arrival, 395.8 ps, on
placement estimates. The same tree read on three sets of parasitics, with
the top's own timing only (a scratch script that loads a stage's database
and reports each gate's registers), gave for the route clock, in ps (mean
arrival of each group):

===========================  =========  =============  ============
group                        placement  global route   routed SPEF
                             (tree)     (grt.odb)      (final)
===========================  =========  =============  ============
``u_hints.u_port``           368.9      357.9          330.2
``u_snapshot.u_snapshot``    373.4      361.9          334.3
counter gate 13              377.0      366.4          336.6
counter gate 12              376.4      365.2          340.0
hint fields, slice 2         446.7      429.3          391.4
queue entry 12               425.9      412.0          384.6
``u_transfer.u_shadow``      437.1      424.6          398.6
===========================  =========  =============  ============

Placement estimates read the top's tree below the arms 20 to 55 ps later
than the routed SPEF, group by group, and global-route estimates 11 to 43
ps later. The partitions' insertion, on the other hand, comes from their
routed views. The top's registers therefore land earlier than the tree
stage aims, unevenly, and the earliest groups fell 24 ps under the spread
that the path unit leaves. The path unit's own spread (90.3 ps, since its
gate-skew step moved the stage 8 gate later) fits the limit on its own.

The step
--------

flow/eco_clock_floor.tcl runs in the top's ECO repair, from
flow/eco_slew_list.tcl (the top's own ECO script), ahead of the first hold
repair of each of the two ECO rounds, on the routed SPEF under placement
estimates for new nets. It reads each partition's register span as the
arrival at its clock pin plus the least and the most insertion of its views
(clock_insertion.txt). Any group of top registers on clk_route whose
earliest lies under the partitions' latest less 90 ps (the limit less 10
ps) gets BUFx2 delay buffers ahead of its gate's clock pin, or of its leaf
buffer where the registers are free, one at a time and each measured, while
the group's latest stays under the partitions' earliest plus 90 ps and the
setup paths from the group to other registers keep the buffer's delay plus
10 ps. route.mk adds the file to the top's ECO key only, so the partitions
keep their keys.

A first trial ran the repair step alone on a scratch copy of the top's
route.odb and eco_before.spef at 4 threads, and then the working build ran
``make -j1 gds-srg_top CPUS=0-14``, which reran only the top's ECO, final
and GDS stages (key changed by flow/eco_slew_list.tcl and
flow/eco_clock_floor.tcl). Both gave the same first round::

    clock floor: partitions' flops 350.2 to 441.1 ps, top flops kept within 351.1 to 440.2 ps
    clock floor: gate u_hints.u_port.u_gate.u_icg, 32 flops from 329.1 to 351.8 ps with 1 buffers (floor reached)
    clock floor: gate u_snapshot.u_snapshot.u_gate.u_icg, 32 flops from 332.5 to 357.0 ps with 1 buffers (floor reached)
    clock floor: gate u_counters.g_counter\[13\].u_value.u_gate.u_icg, 32 flops from 335.6 to 361.3 ps with 1 buffers (floor reached)
    clock floor: gate u_counters.g_counter\[12\].u_value.u_gate.u_icg, 32 flops from 339.1 to 359.9 ps with 1 buffers (floor reached)
    clock floor: leaf clkbuf_3_2__f_htree_east_regs, 9 flops from 339.4 to 360.6 ps with 1 buffers (floor reached)
    clock floor: leaf clkbuf_3_3__f_htree_east_regs, 12 flops from 342.1 to 362.5 ps with 1 buffers (floor reached)
    clock floor: leaf clkbuf_3_0__f_htree_east_regs, 8 flops from 342.4 to 363.4 ps with 1 buffers (floor reached)
    clock floor: leaf clkbuf_3_1__f_htree_east_regs, 7 flops from 344.9 to 364.4 ps with 1 buffers (floor reached)
    clock floor: gate u_counters.g_counter\[4\].u_value.u_gate.u_icg, 32 flops from 345.2 to 370.9 ps with 1 buffers (floor reached)
    clock floor: 9 delay buffers, 0 groups left under the floor

The second round, on the first round's extracted parasitics, found no group
under its floor (350.9 ps). The ECO's hold repairs added 15 and 3 hold
buffers, with no detour listed. The top's final reports read setup +72.4 ps
and hold +11.0 ps at SS and +5.1 ps at FF (against +57.3, +10.6 and +5.3 ps
before).

The ECO's figures of the path unit's span (350.2 to 441.1 ps) lie 4.3 to
4.9 ps under the flat report's (355.1 to 445.4 ps), because the ECO times
the tap at the block's pin on the top's parasitics and the flat analysis
at the first cells inside the block; the 10 ps margin covers that.

Results
-------

``make clock-report`` on the new top, clk_route at SS::

    PASS clock_report SS (with parasitics, 99 s)

=========  ==========  ============  ===========  =======
owner      sinks       insertion     earliest     skew
=========  ==========  ============  ===========  =======
top        2,347       413.2         351.2        62.0
u_path     4,292       445.4         355.1        90.3
u_slice0   1,200       405.5         373.3        32.2
all        11,439      445.4         351.2        94.3
=========  ==========  ============  ===========  =======

The tap spread stays at 9.2 ps and the insertion at 445.4 ps against 595.
``make flat-timing`` read setup +91.5 ps and hold +63.8 ps at SS, and hold
+22.4 ps at FF.

The top's whole run, ``signoff run signoff/srg_top.toml -j 12 --record``
pinned to cores 3 to 14, with the other runs on the machine stopped while
it ran except the flat timing on cores 0 to 2 during its first 7 minutes,
printed::

    SIGNOFF OPEN srg_top (not signed off): 27 passed; open: mutants, ir; not applicable: frozen, antenna, rebuilt, faults, record

with setup +74.339 ps, hold +4.961 ps, 211.64 mW and 2,201.7 um2 of cells
(runs/signoff.csv). Both open items are the tool rows of signoff/pending:
ir read 9.7746% on VDD at ``u_slice1`` and 9.8907% on VSS at ``u_path``,
the figures of 0ac071d's top; mutants read 25 of 30 (83.3%), with the
survivors 14, 15, 19, 26 and 29 and control survivor 100 of 20 caught, as
mutant 29's proof again did not finish within the 20 s CPU limit. Slack,
crossings (14 of 14), DRC, LVS, equivalence and the rest passed.

``make signoff-own CPUS=0-2`` on this build passed every own check:
utilisation, Vt share (SLVT 21.4%), hold area (2.0%), IR sum (2.134%
against 3%), budgets, flat timing (setup +91.5 ps and hold +63.8 ps at SS,
hold +22.4 ps at FF), the clock report, the tap report (spread 9.2 ps at SS
and 6.6 ps at FF, insertion 445.4 ps at SS), scan flush at every level, the
reset check and the spares checks.

Rebuild from an empty build folder
----------------------------------

A clean clone of main in a folder outside the workspace, with its build
link on an empty folder, first built both partitions from synthesis to
their views at 9f02141 (``make -j2 CPUS=0-14 gds-plane_slice gds-path_unit
views-plane_slice views-path_unit``, 04:53 to 06:57, stopped for about 25
minutes while the top's whole run above and CI ran). The clone was then
brought to 948dec3, whose commits change no input of either partition's
stages, and ``make -j2 signoff CPUS=0-14`` ran there in the same folder
(3,444 s): it ran again none of the partitions' stages, laid out the top
from synthesis, ran the whole runs of every level and ``make
signoff-own``, and returned 0. Its verdicts::

    SIGNOFF PASS plane_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS path_unit: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN srg_top (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

The lock item is not applicable there: the command found no locked copy
of the limits beside that clone to compare with, as in CI. Setup,
hold and power equal the working build's at every level (slice +4.461 /
+5.106 ps, 39.109 mW; path unit +2.484 / +5.016 ps, 50.997 mW; top +74.339
/ +4.961 ps, 211.64 mW). The top's mutants item passed there at 26 of 30,
mutant 29's proof having finished. Every own check passed, the clock
report at 94.3 ps.

``scripts/build_digest.py build --compare`` between the working build and
this one first listed 2 of 65 files apart: the partitions'
``spares_def.key``. The working build's spare DEFs dated from 2026-12-25,
since only ``make signoff`` asks for them and that build had not run it
since the path unit's configuration changed. Made again there (``make
build/flow/path_unit/spares.def build/flow/plane_slice/spares.def``), the
comparison read 0 of 65: every level's GDS, LEF, Liberty, DEF, netlist and
stage keys are byte-identical between the two folders. The top's SPEF
differs only in its date line, and SPEF is not in the digest.

CI
--

``.ci/run`` on a clean clone of 237650d with an empty HOME, with the
rebuild above stopped while it ran, printed ``ci: 13 passed, 0
failed`` in about 7.5 minutes. Its top's mutants item passed at 26 of 30:
mutant 29's proof finished there, and the command noted that nothing failed
under the pending row srg_top:mutants:all. The row stays, since the same
proof did not finish in the whole run above.

CI at baf9ac6, on the idle machine, printed ``ci: 13 passed, 0 failed`` in
615 s, with the top's mutants item open on that row: mutant 29's proof did
not finish there.

Not run
-------

- The partitions' whole runs were not repeated, since neither partition's
  stage keys changed.
