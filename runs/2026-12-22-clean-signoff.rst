Clean make signoff at a999168, and this stop's probes
=====================================================

make signoff from a clean checkout
----------------------------------

Run: ``git clone`` of main at a999168 into a fresh folder, build/ a link to an
empty cache folder, then ``make signoff -j2 THREADS=5 CPUS=0-9``, from
06:45 to 11:16 (4 h 31 min). make built every level from synthesis to GDS
(the partitions side by side), wrote the partitions' views, built the top on
them, ran each level's whole ``signoff run`` and then the own checks. make
ended with exit 2, because signoff-own failed on ir_sum and the clock report
(below); every whole run ended SIGNOFF OPEN.

Whole runs (build/signoff/LEVEL of that checkout):

===========  ==========  ===============================================  ======
level        verdict     open                                             time s
===========  ==========  ===============================================  ======
plane_slice  OPEN        slack                                            977
path_unit    OPEN        slack, electrical                                1,127
srg_top      OPEN        ir, slack, electrical, levels                    3,196
===========  ==========  ===============================================  ======

Figures from the runs' report.json:

- plane_slice: setup -30.2 ps at SS (13 endpoints, 128 ps in all), hold
  -0.5 ps at FF (2 endpoints), IR 0.62%, power 39.04 mW, router
  violations 0, detailed route 1,108 s. The same figures as the second
  pass.
- path_unit: setup -146.6 ps at SS (162 endpoints, 5,652 ps in all,
  score_data6 to ``bound7``), hold -13.0 ps at FF (19 endpoints, scan
  paths between ``bound7`` registers), slew 396.1 ps at SS on 104 pins,
  IR 0.65%, power 50.96 mW, router violations 0, detailed route 2,240 s
  on five threads. The second pass, on eight threads, had -153.9 ps,
  -8.3 ps and 357.7 ps.
- srg_top: setup +44.7 ps, hold in shift -88.2 ps at SS (338 endpoints,
  the committed set into the shadow register), hold in func -6.1 ps at
  FF (1 endpoint, ``scan_in[20]`` into a scan input), slew 344.7 ps on
  5 pins, IR 9.96% VDD and 9.86% VSS, power 211.16 mW, die 43,110 um2,
  router violations 0, detailed route 6,969 s on five threads.

Own checks on those results: utilisation, SLVT share (21.3%), hold area
(1.7%), scan flush (4, 4 and 24 chains) and reset_xcheck at every level
pass. Flat timing passes: setup +62.6 ps and hold +75.2 ps at SS, hold
+26.3 ps at FF on the inter-partition paths. The clock report gives an
insertion of 427.7 ps and a tap spread of 7.0 ps (pass) and a skew of
166.3 ps against 100 (fail; slices 166.0 ps, path unit 141.7 ps, top
63.0 ps). ir_sum failed at 10.59%, summing the top's ir figure; with the
stand-in below it passes at 1.548%.

The top's IR figure
-------------------

Read: ir/VDD.voltage.csv and ir/VSS.voltage.csv of the top's whole runs
(second pass and this one). The ten worst terminals of each rail are the
five hardened blocks, each as a single node on M1 at the block's centre
(``u_path`` at 88.488, 118.774), with drops of 62 to 70 mV. The blocks'
supply pins are M5 straps only (their LEF), so no M1 node exists there.
Every other terminal of the top drops at most 7.3 mV (second pass) or
6.3 mV (this run). Inside ``u_path``, 96 M5-to-M6 via stacks of the top
carry 72.8 mA between them, none over 1.6 mA (ir/VDD.current.csv), so the
block's current does spread over its pins; the 60-odd mV lie between those
pins and the single node. The row srg_top:ir is a 'tool:' row for this.

Stand-in: scripts/check_ir_sum.py with ``--block`` takes the top's share
from its own terminals and leaves out the named block instances (own.mk
names ``u_path`` and ``u_slice*``). Its bad cases (a high drop, an
unparsed line, a block pattern that matches no terminal, a missing file)
fail in ``make test-own``. It does not measure the drop of the top's grid
at the blocks' pins themselves; the top's terminals nearest the blocks
stand for it.

Shift-mode hold at the top
--------------------------

The shift SDC now cuts hold on the func mode's qualified crossings (the
committed set and held counter number into the route domain, the snapshot
into the fabric domain): with scan_en held high, every flop at their ends
takes its scan input. ``signoff run signoff/srg_top.toml --only timing``
on the second pass's routed top (not a whole run): shift hold went from
-84.1 ps (338 endpoints) to -20.1 ps at FF (11 endpoints, ``scan_in[20]``
into scan inputs, the same as in func); the exceptions check passes. No
whole run has been made with this SDC.

Tried, not adopted
------------------

An ECO stage on the routed database (draft kept out of flow/eco.tcl):

- With ``extract_parasitics`` earlier in the same session, the detailed
  router read the routed slice with 376,589 violations at 30% of its first
  pass; the same database with only ``global_route -start_incremental``
  and ``-end_incremental`` before it read none (both probes on two
  threads). The second pass's failed ECO had this cause.
- With the extraction in a session of its own, the path unit's repair added
  187 cells (19 slew buffers, 168 hold buffers) and the router started with
  295 violations, then stopped on two scan-enable pins without an access
  point (DRT-1231). Destroying the wires of the abutting cells' nets too
  did not help (815 violations, the same two pins). A run with a site of
  padding beside the new cells stopped on the padding command's argument
  type and was not repeated.

A path selection restructure (rtl/path_select.sv, not landed): each
candidate's margin tests as score - (margin >> j) <= best, formed beside
the best-of-twelve instead of after it, with the threshold add moved to the
next stage and the draw compared before edge 8. A Verilator bench of the
old and new modules side by side, 400,000 random cycles, found no
difference; three mutants of the new module gave 9,219 to 22,803
differences. Path unit at placement: WNS -10.0 ps and TNS -19 ps against
-13.5 and -85, cell area 4,629.9 um2 against 4,377.3 (+5.8%). It was not
taken through the tree and routing, where the path unit's miss comes from
the stage-7 registers clocked early against the free flops, so it is not
landed.

Mapping carries as Kogge-Stone (Yosys ``choices/kogge-stone.v``) moved
ABC's delay estimate of the path unit from 1,376 to 1,330 ps only.

Path unit clock groups, routed second pass (final.odb and final.spef, SS,
worst setup slack into and out of each gate's flops): stage 7 in -153.9 ps,
out -76.1 ps; stage 8 in -77.1, out -15.0; free flops in -15.0, out -153.9;
plane gates out -18.4 to -77.1. The chain 6 to 9 is short by about 245 ps
over three stages, so skew alone cannot close it.
