Second pass: names, flop sizes, floorplan and clock fixes
=========================================================

Runs: flow/route.mk stages through make, each level pinned to its own
cores (slice four threads, path unit eight, top eight on six cores), from
the commits c9779c0 to 59f8bd3 and, for the top's tree and later stages,
the commit that follows this record's first one (htree.tcl row gaps and
the top's hold repair). Every level was rebuilt from synthesis. Whole
sign-off runs as listed under each level.

What changed and why
--------------------

==================================  ==========================================================
change                              reason (first full pass)
==================================  ==========================================================
synthesis keeps memory ports narrow the slice's ``rtl`` check failed on 513 registers: Yosys
(``memory -nomap -nowiden``)        merged the write buffer's ``state`` array into two 8-bit
                                    words, so ``state[1][0]`` named entry 4 in the netlist
                                    and entry 1 in the RTL
scan flops may be resized           the path unit's worst paths started at SDFHx1 flops
                                    driving 17 to 19 fF, 140 to 160 ps clock to output at SS
route handshakes gated by the       gatesim failed from random power-up states at the top
reset synchroniser (RTL, c9779c0)
path unit's right flowlet pair at   the detailed route's violations lay in the strips above
78% (was 67%)                       and below that pair
three extra M5 straps over the      the slice's drop was 0.92% at the banks against 0.75%
slice's banks
slice's clock insertion set to      route clock skew across the levels 146.2 ps against 100
265 ps
top: supplies connected before the  three H-tree delay buffers had no supply net
H-tree is held; rows shorter than
a strap pitch skipped
top: hold repair in the shift mode  328 endpoints at -58.2 ps and removal -48.3 ps in shift
top: via stacks M5 to M8 of four    M6.W.2, 180 markers
rows
top: tree buffers beside their      clock-pin slew 98.8 ps at TT against 60
sinks
top placed on the partitions'       macros check: placed on the placement views
routed views
==================================  ==========================================================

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
