Integration
===========

``srg_top`` is delivered as one hard macro. Its outline is a rectangle
whose size follows from the routed partitions (Floorplan, power and clock,
Derived sizes), and the hand-off LEF gives the size and every pin shape of
a given build. Signals enter on M4 and M5 at the die edge, the supplies on
the M9 straps of the block's own mesh, and both clocks at the centre of the
north edge.

Pins
----

Each port group is spread evenly over a span of one edge, in dictionary
order of the port names. West and east pins are M4 shapes of 192 x 24 nm,
north and south pins M5 shapes of 24 x 192 nm, on the 48 nm track grid and
at least two tracks apart. A span is a fraction of the edge's length,
measured from west to east on the north and south edges and from south to
north on the west and east edges.

=================  ==================================  ====  =====  =====  ==============
group              ports                               pins  edge   layer  span
=================  ==================================  ====  =====  =====  ==============
request intake     ``req_*``                           98    west   M4     0.30 to 0.48
route output       ``route_*``                         66    west   M4     0.52 to 0.70
load hints         ``hint_*``                          33    east   M4     0.40 to 0.60
AHB-Lite slave     ``ahb_*``                           93    north  M5     0.92 to 0.985
clocks, resets     ``clk_route``, ``clk_fabric``,      4     north  M5     0.49 to 0.51
                   ``rst_route_n``, ``rst_fabric_n``
scan in and test   ``scan_en``, ``test_mode``,         26    south  M5     0.015 to 0.085
                   ``scan_in[23:0]``
scan out           ``scan_out[23:0]``                  24    south  M5     0.915 to 0.985
=================  ==================================  ====  =====  =====  ==============

The ports, their directions and their meaning are listed in Interface,
Ports of srg_top. In the functional mode ``scan_en`` and ``test_mode`` must
be held low.

Supplies
--------

The top's grid is a mesh of M8 (horizontal) and M9 (vertical) straps over
rails and M5 straps in the arms, with via stacks from M5 to M8 onto the
partitions' own M5 straps. The M9 straps are the block's supply pins.

==================  ==========================================
item                value
==================  ==========================================
pin layer           M9, vertical straps
strap width         1.6 um
VDD to VSS space    2.0 um
pitch of each rail  20.0 um
first strap         4.0 um from the core edge
M8 straps           the same width, space and pitch
supply              VDD and VSS, one domain, 0.7 V nominal
==================  ==========================================

The chip's grid must connect to every M9 strap of both rails over its
whole length. The static IR budget is 3% of the supply inside the block,
shared as 0.75% inside a partition and 2.25% in the top's grid, and the
figures are summed against the 3% (scripts/check_ir_sum.py). The top's
share is solved with the supply held at every M9 pin shape of the top, so
it assumes that the chip delivers the supply along the M9 straps
themselves. A bump array or a sparser upper grid adds its own drop, which
is outside the 3% and must be budgeted by the chip.

On the routed top of release 1.0 (commit 7554694) every sum is within the
3%: the worst is 2.135%, on VSS over ``u_slice1`` (1.518% in the top's grid
and 0.617% in the slice), and the top's own cells read at most 1.108%. The
rows five rows under and over each partition are cut, since the grid's M5
straps stop short of the rail nearest the path unit's lower edge, which at
9ded512 left one row at 4.660%. The sign-off ir figure of the top is a
tool row (see below). The block drew 211.5 mW in its whole sign-off run of
release 1.0, of which the partitions take 207.45 mW (four slices of
39.13 mW and the path unit's 50.93 mW).

Clocks
------

Both clocks enter at the centre of the north edge. ``clk_route`` runs from
a port buffer down the north channel to the root buffer, just north of the
path unit's centre, and from there on an H-tree in M6 (horizontal) and M7
(vertical) to five taps, which are the clock pins of the path unit and the
four slices. Each tap has a buffer of its own, and a branch buffer beside
the root feeds the two arms. The tree is built by query from the placed
partitions, so it follows any outline without change. Its branch and tap
buffers are sized one step at a time, keeping each step that narrows the
wider of the late and early tap spreads, until the spread is within 2 ps
or no step narrows it. The tree's cells are then fixed and kept from later
repair.

Inside each partition a conventional tree runs from the tap. The slice's
free flops are brought to a mean insertion of 295 ps from its clock pin at
the tree stage, close to the path unit's 301 ps, and the top's own
route-clock registers are matched to the partitions' mean insertion
weighted by the pins that each partition shares with the top.
``clk_fabric`` has its own small tree in the east arm. The clock ports are
timed with a BUFx4 driving them, so the chip's clock driver should be at
least as strong.

The insertion budget and the limits of 595 ps of insertion, 100 ps of skew
and 20 ps of tap spread are given in Floorplan, power and clock, Clock
tree. The chip's tree should treat ``clk_route`` as the clock pin of one
sink with the insertion that the tap report gives.

Tap report
~~~~~~~~~~

``make tap-report`` reads the routed netlists and SPEF of all three levels
and gives, at SS and at FF, each in an OpenSTA session of its own:

- the arrival at the root buffer's input,
- each tap's arrival and the spread across the five taps,
- the insertion to the registers of each partition and of the top, minimum
  and maximum, from the clock port and from the root.

Arrivals are late arrivals with the 5% late derate, taken at the first
cells inside each partition for a tap. The report fails on a tap spread
above 20 ps or an insertion above 595 ps at either corner, and on a root,
tap or partition that no clock reaches. It is written to
build/flat/tap_report.txt, with each corner's full report beside it. The
tree stage writes its own tap report at SS on placement parasitics
(build/route/srg_top/tap_arrival.txt).

On the routed levels of release 1.0 (commit 7554694) the tap report
passes: the five taps lie within 3.6 ps at SS and 3.5 ps at FF, and the
latest flop is 433.5 ps (SS) and 275.6 ps (FF) from the clock port. The
run record of the closure has the figures and an excerpt of the report.

After a change of outline, ``make cts-srg_top`` rebuilds every stage that
the change affects, through the top's floorplan and placement to its H-tree
and the repairs that follow, and rewrites the tree stage's tap report.
``make final-srg_top`` then routes and extracts the top, and ``make
tap-report`` measures the result. The folders are set by ``ROUTE`` and
``FLAT``, and the netlists and SPEF by the ``FLAT_*`` variables of flat.mk.

Resets and start-up
-------------------

Each domain has an active-low asynchronous reset input, and either may be
asserted or released first. Both clocks must run while a reset is held,
because every register other than the reset synchronisers resets
synchronously. The power-up sequence is as follows.

1. Assert ``rst_route_n`` and ``rst_fabric_n`` with both clocks running.
   ``req_ready``, ``route_valid`` and ``ahb_hreadyout`` go low at once.
2. Release both resets. The testbench releases ``rst_fabric_n`` first and
   ``rst_route_n`` about 6 ns later.
3. Write the setting registers (OWN to THRESHOLD) over AHB-Lite, then write
   1 to CTRL.COMMIT. STATUS.COMMITTED is then set.
4. The route domain initialises its tables for 128 cycles, waits for the
   committed set, drains for DRAIN.TICKS ticks while it takes hints, and
   then raises ``req_ready``. STATUS.ROUTE_UP is set from the drain state on.

Settings reach the route domain only through CTRL.COMMIT. A route reset
alone reloads the committed set without software, and a fabric reset alone
leaves routing running on the route domain's settings until the next
commit. The states, the transfer and the reset of one domain alone are
described in Clocks, resets and crossings and in Interface, Reset of one
domain alone.

Port timing
-----------

Input and output delays, drivers and loads of every port are given in
Budgets.

Hand-off
--------

``make handoff`` collects the views of each level into
build/handoff/LEVEL/.

============  ==================================================
view          contents
============  ==================================================
GDS           the routed layout
LEF           outline, pins and obstructions
Liberty       timing model at SS, TT and FF
netlist       the routed Verilog
SPEF          extracted parasitics, one file for every corner
SDC           constraints of the func and shift modes
spare map     every spare cell: cluster, instance, cell, place
============  ==================================================

The SPEF files of SS, TT and FF (LEVEL_slow.spef, LEVEL_typical.spef,
LEVEL_fast.spef) hold the same extraction, because the kit's extraction
rules hold a single model and the corners differ only in their Liberty. The SDC files
source the sign-off command's sdc.tcl (``at_mean_arrival``), so a user
without that command must replace those references by the clock arrivals
they stand for. ``make handoff`` built every view of every level from a clean checkout of
commit 7554694 (release 1.0), and again from a clean checkout of ba99d42
(release 1.1) after its ``make signoff`` on an empty build folder.

The kit has no layout for the bank RAMs and flowlet tables, so they are
empty cells in the GDS, and the design rule and layout checks treat them as
black boxes. Fill has no decap cells.

Spare cells
-----------

Every level holds clusters of spare cells (Implementation, Spare cells;
Floorplan, power and clock, Spare cells), so that a functional fix can be
made in the metal layers alone. The next change after release 1.2 will be
such a fix: it will connect spares on M1 and above, keep the base layers
of this release, and be signed off against them. Each level's spare map
(LEVEL.spares.txt in the hand-off) begins with the level's clusters, cells
and area, and lists every spare with its cluster, instance name, cell,
place in um and orientation. A spare's inputs are tied low through a tie
cell of its own row, its output is open and its flop has no clock, so the
spares take no part in timing, scan or the clock trees. They are part of
the hard macro and must be kept as delivered.

Changes in release 1.1
----------------------

Release 1.1 adds planes out of service (Function, Path selection; Interface,
Registers). For the integrator:

- **Register.** PLANES at 0x02C, [3:0] ENABLE, reset 0xF, a staging
  register committed with the others by CTRL.COMMIT. A commit whose staging
  ENABLE is zero ends with an ERROR response and sets STATUS.REFUSED [3].
  COUNTER 13 (MOVED, 0x134) counts ordered flows moved off a disabled
  plane. A write to CTRL now takes one wait state (Interface, Access
  times). Software that never writes PLANES keeps every plane in service.
- **Top pins.** None are added, moved or removed: the change reaches the
  block through the AHB-Lite port only. The top keeps the outline of
  release 1.0 (181.440 x 235.440 um).
- **Path unit pins.** ``cfg_plane_enable[3:0]`` (in) and ``stat_moved``
  (out) are new, on M4 at the east edge between the settings and event
  groups (Floorplan, path unit pins). Every pin of release 1.0 keeps its
  place and the outline is unchanged; ``make place-path_unit`` compares
  them with flow/released/path_unit.txt (scripts/released_layout.py
  --check).
- **Plane slice.** Its RTL is unchanged. Rebuilt for release 1.1, its LEF,
  Liberty views, DEF and netlist are those of release 1.0 byte for byte,
  and its GDS differs only in the dates of its headers (checksums in the
  release 1.1 run record). An integrator may keep the release 1.0 views.

Open items
----------

The following rest on an estimate.

- The bank RAMs and flowlet tables have a typical Liberty view only. Their
  cell delays are derated by 10% early and late at every corner, twice the
  design's 5%.
- The top's own timing sees each partition through its timing model. The
  flat timing and the tap report read the partitions' netlists and SPEF
  instead.
- The IR sum spreads each block's power evenly over the top's vias above
  it. The drop along a block's straps between those vias is in neither
  level's figure.

The figures of release 1.1 are in the README and in its run record. Every
check that does not pass is listed in signoff/pending. At commit ba99d42 one
row is left:

========================  =====================================================
key                       open point
========================  =====================================================
srg_top:ir                tool row, each block's current on one M1 node, with
                          check_ir_sum.py --grid standing in (2.134% against
                          3% over both levels)
========================  =====================================================
