Floorplan, power and clock
==========================

Arrangement
-----------

The outline is a rectangle. A band across the middle holds the path unit in
the centre, the west arm of top logic (request intake and route output)
between it and the west edge, and the east arm (hints, AHB-Lite, registers
and counters) between it and the east edge. The slices sit above and below
the band, two on each side.

===========  ==========  ===========  ==============================================
instance     place       orientation  port edge
===========  ==========  ===========  ==============================================
u_slice0     north-west  R0           south, clock pin at its south-east corner
u_slice1     north-east  MY           south, clock pin at its south-west corner
u_slice2     south-west  MX           north, clock pin at its north-east corner
u_slice3     south-east  R180         north, clock pin at its north-west corner
u_path       centre      R0           scores north and south, broadcast and route
                                      west, settings and events east
===========  ==========  ===========  ==============================================

Every slice port edge faces the band and every slice clock pin faces the
centre. Plain channels of at most 10 um run between the two slices of a row
and between each slice row and the band. The top's ports lie on the edges
that face their neighbours in the NIC: requests and routes on the west
edge, hints on the east, AHB-Lite on the north, clocks and resets on the
north edge at the centre line, and test ports on the south.

A slice's eight banks stand in a column along its outer (west, as drawn)
edge, turned so that their pins, which are on the macros' left edge on M4,
face the slice's logic. The path unit's four flowlet macros stand in two
pairs, one against the west edge of its core and one against the east
edge. The two macros of a pair face each other across a 10 um channel
(orientations MY and R0), so that the shared write data and address and
the read data of one bit meet at one height on both pin columns. The
channel is a soft blockage, kept for the hold and repair buffers of the
pins. Each pair blocks M2 and M4 over its height, so the path unit's west
and east pins lie only beside the strips above and below the pairs. The
broadcast inputs and most settings inputs enter in the lower strips, and
the route outputs and the other settings in the upper ones. The middle is
left whole for the selection and decision logic, whose nets cross the
block from edge to edge.

Derived sizes
-------------

Every partition starts at 56% utilisation of its core by its synthesised
cells, the area that the scan swap adds, its taps and its macros, because
the NIC die's area budget is fixed. Placement, the tree and repair add
about 10% to the slice and 15% to the path unit after that. The top's
outline follows from the partitions, the channels (8.64 um, within the
plan's 10 um) and the arms, which hold the top's own logic at the same
56% beside the path unit in the band. The locked outline goal is
43,400 um2.

scripts/derive_outline.py sizes every level from the synthesised netlists
exactly as the floorplan stage does (slice aspect 0.80, path unit 0.60,
core margins of 1.08 um in the partitions and 2.16 um at the top). The
figures below are from the netlists of commit 1754f43.

==============  ==========  ========  ==========  =================  ==========
level           cells um2   scan um2  macros um2  die (um)           area um2
==============  ==========  ========  ==========  =================  ==========
plane_slice     2,183.5     86.9      702.2       84.168 x 67.776    5,705
path_unit       3,951.6     310.4     1,123.6     129.528 x 78.576   10,178
srg_top (arms)  1,514.9     222.3     (blocks)    181.440 x 236.016  42,823
==============  ==========  ========  ==========  =================  ==========

The top is 577 um2 (1.3%) inside the goal. Its width is set by the two
slices and their channel, and its band by the path unit's height. A path
unit at aspect 0.75 would make the band taller and the die 44,538 um2,
over the goal, so the path unit keeps 0.60. Rows and pitches round each
side up by at most 0.5 um.

Released outlines and pins
--------------------------

The NIC die's area budget and the integrator's floorplan are fixed, so every
level keeps the die, the core and the pin places of release 1.0 through later
changes. scripts/released_layout.py records them from the release's routed
layouts in flow/released, one file per level, with the die, the core (the
bounding box of the rows) and every pin's layer, place, orientation and shape.
The path unit and the top take their die and core from that record instead of
deriving them from the netlist. The top's band is the height that remains
between the slice rows and their channels, 78.192 um as released. The slice
still derives its outline, which equals the released one.

The same script with ``--check`` compares a level's layout with its record in
``place-LEVEL`` for every level and in CI for the slice and the path unit. It
fails when the die or the core differs, when a released pin is missing or
differs in layer, place or shape, or when a new pin touches a released one on
its layer, and it lists the new pins. A pin group whose pattern would take in
a new port names its released ports one by one, because the group would
otherwise be spread over new tracks.

New ports are placed on free tracks beside their interface's group, with one
free track between pins as in the released groups. The path unit's are on M4
at the east edge (x = 128.376 um), between the settings group, which ends at
74.124 um, and the events group, which starts at 74.940 um.

=====================  =======
port                   y (um)
=====================  =======
cfg_plane_enable[0]    74.220
cfg_plane_enable[1]    74.316
cfg_plane_enable[2]    74.412
cfg_plane_enable[3]    74.508
stat_moved             74.844
=====================  =======

Layers and power grid
---------------------

Partitions route and strap on M1 to M5, with their supply pins on M5. The
top routes on M1 to M7, and its grid is an M8/M9 mesh that drops by via
stacks onto the partitions' M5 straps and onto the arms' rails. M8 and M9
carry nothing but power.

The partitions' M5 straps stand 5.4 um apart. Over the slice's bank column
three more straps run midway between them, since the banks draw their
current through the V4 cuts where straps cross their M4 supply bars, and
with the regular straps alone their drop was 0.92%. The top's via stacks
from M5 to M8 keep to four rows of cuts, so that their pads on M6 and M7
stay within M6's 640 nm width limit.

Static IR drop is shared between the levels because their drops add: 0.75%
of the supply inside a partition and 2.25% at the top. The macros alone
dissipate about 64 mW (1.5 mW per 64x28 bank and 4 mW per 128x64 flowlet
macro), about 1.4 W/mm2 over the die and about 3 W/mm2 with logic over the
path unit, so the top's M8/M9 straps over the band are sized for 3 W/mm2
rather than for the die average.

Clock tree
----------

The route clock enters at the north edge and runs down the north channel to
the root buffer, just north of the path unit's centre. A scripted H-tree on
M6 (horizontal) and M7 (vertical) runs from the root to five taps, which
are the path unit's clock pin and the four slices' clock pins, with its
buffers in the channels. Inside each partition, and for the top's own
registers, the stock tree builder runs from the tap, and the top's branch is
matched to the partitions' internal insertion delay.

Inside a partition the tree builder puts the clock gates on a branch of
their own from the root, apart from the register tree. A path into a gated
register then shares only the port's insertion buffers with its launch
clock, and 5% OCV on the rest costs 20 to 25 ps. In the slice the gates of
32 flops or more (the buffer entries' and the settings gate) are therefore
moved onto the register tree, at most four to a net, before the tree is
timed with wire load, and every gate is then brought to the free flops'
mean arrival with delay buffers. Seven of the eight buffer-entry gates
found a net. The path unit keeps the tree builder's branches, because its
142 gates loaded the register tree and lost more than they gained. Both
partitions are then delayed at their clock port towards the same
insertion, about 290 to 300 ps at SS.

In the path unit the gates are moved once more on global-route parasitics,
before the hold repair there (flow/gate_skew.tcl, the step that the ECO
also runs). A gate gets a delay buffer ahead of its clock pin while that
raises the worse of two slacks, that of the paths ending at its flops and
that of the paths starting there, and loses a delay buffer of the tree
stage under the same rule when the paths starting at its flops are the
worse. Each move is measured, in two passes over the gates. At the ECO a
gate only gets delay buffers, while the paths from its flops keep 10 ps
more than a buffer's delay.

The skew limit holds across the levels, over the top's registers and the
partitions' registers together. The top's tree stage matches its registers
to the partitions' mean insertion on placement estimates, and at the top
those read the tree below the arms 20 to 55 ps later than the routed
parasitics, group by group, and global-route estimates 11 to 43 ps later
(working build of 0ac071d). There the hint port's gated registers came at
329.1 ps, 116.3 ps ahead of the path unit's stage 8 registers. The top's
ECO therefore sets a floor on its own registers on the routed parasitics
(flow/eco_clock_floor.tcl, ahead of the ECO's hold repair, in both rounds).
The partitions' registers lie at the arrival at their clock pins plus their
own insertion, the least and the most of each partition's views. A group of
top registers whose earliest lies under the partitions' latest less 90 ps
(the limit less 10 ps) gets BUFx2 delay buffers ahead of its clock gate's
clock pin, or ahead of its leaf buffer where the registers are not gated,
one at a time and each measured. A buffer goes in only while the group's
latest register stays under the partitions' earliest plus 90 ps and the
setup paths from the group to other registers keep the buffer's delay plus
10 ps; a group left under the floor is listed in the ECO's log.

======================  =============
segment                 budget at SS
======================  =============
port to root            100 ps
root to tap             120 ps
tap to flop             250 ps
total with 5% derate    495 ps
======================  =============

The limit is 595 ps of insertion to any flop, 100 ps of skew and 20 ps of
arrival spread across the five taps. The fabric clock has its own small
tree in the east arm.

Hold repair must stay under 10% of the cell area. The flowlet macros' inputs
need about 50 ps of hold at every corner, about four buffers on each of
their 580 inputs, so they take delay cells.

Scan
----

Every register is a scan flop except the reset synchronisers, whose flops
have an asynchronous clear. Synthesis maps the registers to plain flops, and
a flow script swaps them for scan flops and stitches them by location after
placement, because the kit's scan flop has no asynchronous reset and the
tool's own replacement crashes on this kit. Each partition has four chains
and the top four of its own, 24 in all at the top's ports, and no chain ends
on a synchroniser's first stage. Clock gates are ICGx1 cells with
``scan_en`` on their test enable. The shift mode runs both clocks at
100 MHz with ``scan_en`` and ``test_mode`` high.

Spare cells
-----------

Every level carries clusters of spare cells so that a later functional fix
can be made in the metal layers alone. The cluster mix and its reason are
given in Implementation. A cluster takes three adjacent rows and is 3.67 um
wide and 0.81 um tall.

The clusters stand on a regular grid derived from each level's core. The
core is divided into equal cells no larger than 24.3 um on a side (90 rows
by 450 sites), and a cluster is placed at the free rows nearest to each
cell's centre, clear of taps, macros with their halos and every blockage.
A centre that lies over a macro or a hard blockage is dropped. The stage
then samples every row at 1 um, leaving out taps, macros and hard
blockages, and adds a cluster at the row point farthest from all clusters
until none is farther than 18 um from a cluster's outline. A grid cell's
half diagonal is at most 17.2 um, so the regular pattern alone meets 18 um
wherever its centre is free. The 2 um between the 18 um of the pattern and
the 20 um of the rule covers the 1 um sampling with room to spare.

=============  ===========  ========  ==========  ===============
level          grid         clusters  added       spare cells
=============  ===========  ========  ==========  ===============
plane_slice    4 x 3        9         0           180
path_unit      6 x 4        24        0           480
srg_top        8 x 10       28        20          560
=============  ===========  ========  ==========  ===============

In the slice the three grid centres over the bank column are dropped, and
the logic beside the column is within reach of the next column of
clusters. At the top only eight grid centres fall outside the partitions
and their halos, in the arms and the band, so 20 clusters are added along
the channels and the spine, beside the H-tree buffers that stand there.

The rule that every standard cell of a level lies within 20 um of a
cluster counts logic cells only. Taps, end caps and fill serve no
function and are left out. The floorplan check holds each placed design
to it, together with the cluster mix, the tie cells and the spares'
isolation from the scan chains and the clock nets.

