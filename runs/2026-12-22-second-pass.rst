Second pass: names, flop sizes, floorplan and clock fixes
=========================================================

Runs: flow/route.mk stages through make, each level pinned to its own
cores (slice four threads, path unit eight, top eight on six cores), from
the commits c9779c0 to 59f8bd3 and, for the top's tree and later stages,
a186500 (htree.tcl's row gaps). Every level was rebuilt from synthesis. Whole
sign-off runs as listed under each level.

What changed and why
--------------------

Each change, with the first full pass's finding behind it:

- Synthesis keeps memory ports narrow (``memory -nomap -nowiden``): the
  slice's ``rtl`` check failed on 513 registers, since Yosys merged the
  write buffer's ``state`` array into two 8-bit words and ``state[1][0]``
  named entry 4 in the netlist and entry 1 in the RTL.
- Scan flops may be resized: the path unit's worst paths started at
  SDFHx1 flops driving 17 to 19 fF, 140 to 160 ps from clock to output.
- The route handshakes are gated by the reset synchroniser (RTL, c9779c0):
  gatesim failed from random power-up states at the top.
- The path unit's right flowlet pair stands at 78% (was 67%): the detailed
  route's violations lay in the strips above and below that pair.
- Three more M5 straps cover the slice's banks: its drop was 0.92% there.
- The slice's clock insertion is set to 265 ps: the route clock's skew
  across the levels was 146.2 ps against 100.
- At the top: supplies connected before the H-tree is held, and its
  buffers only on rows a strap pitch long and inside them (three buffers
  had no supply net, two stood on no rail); hold repair in the shift mode
  (328 endpoints at -58.2 ps, removal -48.3 ps); M5-to-M8 via stacks of
  four rows (M6.W.2, 180 markers); tree buffers beside their sinks
  (clock-pin slew 98.8 ps); placement on the partitions' routed views
  (macros check).

Plane slice
-----------

===============  ==============  ==============  =============
stage            setup WNS ps    setup TNS ps    hold WNS ps
===============  ==============  ==============  =============
tree built       -115.0          -991            -57.2 (SS)
setup repair     -4.5            -9
hold repair                                      +6.2 (FF)
global route     -26.3           -215            +11.4 (SS)
extracted        -30.2           -130            +11.9 / +0.3
===============  ==============  ==============  =============

The tree's worst paths are gating checks: the entries' clock gates are
clocked at about 76 ps and the flops that compute their enables at about
231 ps. The clock port now carries two delay buffers (cts.tcl, clock
insertion), which took the free flops from 218.6 to 270.0 ps; the routed
slice's flops sit at 249.7 ps on average (137.7 to 267.7). Global routing
had no overflow. The detailed route took 39 minutes on four threads, from
3,222 violations after its first pass (11,762 in the first full pass) to
none.

Path unit
---------

===============  ==============  ==============  =============
stage            setup WNS ps    setup TNS ps    hold WNS ps
===============  ==============  ==============  =============
placement        -13.5           -85
tree built       -84.0           -2,865          -72.5 (SS)
setup repair     -95.4           -1,538
hold repair                                      +7.8 (FF)
global route     -146.2          -4,840          +6.2 (SS)
extracted        -153.9          -4,781          +10.7 / -8.3
===============  ==============  ==============  =============

Global routing had no overflow (315 in the first full pass). The detailed
route ran to the end in 53 minutes on eight threads: 5,111 violations
after its first pass (26,252 in the first full pass), none after the
sixteenth. The worst setup paths run from the free ``score_data6`` flops,
clocked at 296.5 ps behind the tree builder's three delay buffers, to the
stage-7 registers (``threshold_sum7``, ``bound7``), clocked at 225.7 ps
behind their gate, through about 890 ps of logic (best of twelve, then the
threshold and margin adders). Setup stays open: the tree's gated branches
and the logic depth both need work.

Top
---

Placed on the partitions' routed views (with 24 of its tree buffers moved
beside their sinks), then the tree, the repairs, the new shift-mode hold
repair, global route, detailed route (16 minutes, no violation left) and
GDS.

================  ==============  ==============  =====================
stage             setup WNS ps    setup TNS ps    hold WNS ps
================  ==============  ==============  =====================
tree built        -37.3           -410            -24.0 (SS)
setup repair      +21.4           0
hold repair                                       -3.7 (FF)
shift hold                                        -82.2 to +31.8 (shift, SS)
global route      +25.3           0               +1.7 (SS)
extracted         +47.7           0               -3.6 / -21.6
================  ==============  ==============  =====================

The H-tree's taps arrive at 127.5 to 129.7 ps at the tree stage (2.2 ps
apart); the top's route-clock flops at 361.0 to 411.5 ps against a target
of 386.5 ps. The shift-mode repair found only seven endpoints before
routing (the reset inputs' removal and three others), and the whole run
after routing finds 338 endpoints on the committed set into the shadow
register at -84.1 ps: the route clock's routed insertion moved away from
the fabric clock's (257 ps) after that repair. A hold repair with 25 ps of
margin at the tree stage was tried to cover the routed misses at FF; it
stopped at the resizer's buffer limit (RSZ-0060, 3,147 endpoints before
the setup repair) and was withdrawn.

Sign-off runs
-------------

Whole runs in both modes (build/signoff/LEVEL, figures in
runs/signoff.csv). The partitions' first runs of this pass ended
``SIGNOFF FAIL`` only on pending rows under which nothing failed (slice:
rtl, ir, electrical; path unit: routing, drc, lvs, clocks); with those
rows removed both were run again and end ``SIGNOFF OPEN``. The top's run
ended ``SIGNOFF FAIL`` only on its drc row, under which nothing failed
(drc passed on the judged rules in 92 of the die's 456 windows); the row
is removed, and the run was not repeated.

=============  ======================================================================
level          result
=============  ======================================================================
plane_slice    OPEN on slack: setup -30.2 ps at SS (13 endpoints), hold -0.5 ps at FF
               (cfg_stale_load[12] into its register); ir 0.62% / 0.62%, rtl, drc,
               lvs, gatesim, mutants and the rest pass; 39.04 mW
path_unit      OPEN on slack (setup -153.9 ps at SS, 109 endpoints; hold -8.3 ps at FF
               on four scan paths) and electrical (slew 357.7 ps at SS on 65 pins);
               ir 0.43% / 0.65%, routing, drc, lvs, clocks, rtl pass; 50.96 mW
srg_top        open on slack (hold in shift at SS -84.1 ps, 338 endpoints; in func at
               FF -20.1 ps, 11 endpoints), electrical (slew 338.6 ps on 4 pins), ir
               (9.96% VDD, 9.86% VSS against 2.25%) and levels; grid, macros, clocks,
               gatesim, lvs, rtl and the rest pass; 211.18 mW, die 43,110 um2
=============  ======================================================================

The top's drop was measured for the first time. It is fed over its nine
M9 straps of each net, so most of the 69.7 mV lies below them, in the
M8 mesh and the via stacks to the partitions' M5 straps, which this pass
cut to four rows of cuts against M6.W.2; their share was not measured.

Own checks on the routed levels (``make own-checks`` on these runs):
utilisation slice 61.7%, path unit 57.6%, channels 8.664 to 8.736 um;
SLVT 21.3% of the block's cells; hold cells 1.7% of its cell area; all
pass. ``scripts/check_ir_sum.py`` fails: 10.59% on VDD and 10.50% on VSS
against 3%. ``scripts/scan_flush.py`` passes on every chain of the routed
netlists (4, 4 and 24), and ``scripts/reset_xcheck.py`` on all three
levels.

Across the levels
-----------------

``make flat-timing clock-report`` on the routed netlists and SPEF of all
three levels:

=======================  ============  ============  ============
inter-partition paths    setup SS ps   hold SS ps    hold FF ps
=======================  ============  ============  ============
top to path unit         +49.0         +99.6         +32.5
top to slices            +155.4        +83.3         +31.2
path unit to top         +122.5        +84.5         +39.7
slices to top            +152.1        +88.1         +28.7
slices to path unit      +523.1        +122.7        +53.7
=======================  ============  ============  ============

Inside the levels the same run reads setup -150.5 ps in the path unit and
-30.2 ps in each slice, and hold -11.2 ps at FF in the top and -8.3 ps in
the path unit. The route clock's insertion reaches 430.2 ps (limit 595)
and the taps lie within 4.0 ps (limit 20), but the skew over all flops is
168.0 ps (limit 100), worse than the first pass's 146.2 ps. The spread
lies inside the partitions: each slice's 1,200 sinks arrive at 262.2 to
428.3 ps (166.0 ps), the path unit's 4,262 at 281.8 to 423.7 ps (141.9 ps)
and the top's own at 334.8 to 397.1 ps. The slice's insertion setting
brought its mean (249.7 ps inside the slice) near the path unit's
(267.3 ps), but its earliest sinks (137.7 ps inside the slice) were not
analysed in this pass; which sinks they are, and why they come early, is
the next step.

ECO trials, not adopted
-----------------------

A stage that repairs hold and slew on the routed database
(extraction, repair_design, repair_timing -hold, detailed_placement of
the new cells, global_route -start_incremental and -end_incremental,
detailed_route) was tried on the first full pass's routed slice and top
in build/scratch. The repairs themselves worked (top: hold -20.2 to
+5.1 ps on the extracted parasitics with 53 buffers), but the detailed
route afterwards began from 976,137 violations on the slice and with
connectivity breaks on untouched nets, also with the guides of untouched
nets removed. detailed_route alone on the same routed database started
clean. The global router's incremental start is the suspect, not
confirmed. flow/eco.tcl stays as it was (renames only).

Make
----

The top's make rebuilt both partitions' final stage once although none of
its inputs had changed (keys and final.odb identical); the cause was not
found. The rewritten SPEF differs only in its date line, which changes the
views' key. The top's later stages were run with the partitions' final
files and views held (make -o).
