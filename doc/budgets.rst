Budgets
=======

Each partition is placed, routed and signed off alone, against the time,
clock insertion, IR drop, macro power and layers that the top leaves it.
The top's timing and floorplan set these budgets, and the partitions' SDC,
flow configuration and sign-off limits carry them. A port delay is the time
outside the partition, counted from the mean clock arrival at the
partition's registers (``at_mean_arrival`` in the SDC), and holds at every
corner. Clock insertion is given at the slow corner (SS).

The tables below are read by scripts/check_budgets.py (``make own-checks``),
which compares every row with the files in its last column. It fails on a
differing figure, on a row it cannot read and on a port delay in an SDC
that has no row. A port group is named as the SDC selects it, by the
patterns of its ``get_ports`` or, in the shift mode, by
``all_inputs -no_clocks`` and ``all_outputs``.

In the ``make signoff`` run of release 1.0 (commit 7554694) every row
matched its files, and flat timing of the three routed levels met every
path across a partition's boundary (setup +61.4 ps at SS, hold +73.4 ps at
SS and +19.2 ps at FF), so the budgets hold on that layout.

Plane slice
-----------

.. csv-table:: plane_slice
   :header: budget, mode, value, set in
   :widths: 28, 7, 35, 30

   clock ``clk_route``, func, "period 1000 ps, setup uncertainty 30 ps, hold uncertainty 8 ps", "constraints/plane_slice.func.sdc, signoff/plane_slice.limits.toml"
   clock ``clk_route``, shift, "period 10000 ps, setup uncertainty 50 ps, hold uncertainty 8 ps", "constraints/plane_slice.shift.sdc, signoff/plane_slice.limits.toml"
   derate, func, "5 %, typical-only macros 10 %", constraints/plane_slice.func.sdc
   derate, shift, "5 %, typical-only macros 10 %", constraints/plane_slice.shift.sdc
   input ``rst_route_n bcast_* hint_*``, func, "max 550 ps, min 0 ps", "constraints/plane_slice.func.sdc, signoff/plane_slice.toml"
   input ``cfg_*``, func, "max 400 ps, min 0 ps", "constraints/plane_slice.func.sdc, signoff/plane_slice.toml"
   output ``score_*``, func, "max 500 ps, min 0 ps", "constraints/plane_slice.func.sdc, signoff/plane_slice.toml"
   output ``stat_*``, func, "max 550 ps, min 0 ps", "constraints/plane_slice.func.sdc, signoff/plane_slice.toml"
   input ``scan_in*``, func, "max 400 ps, min 0 ps", "constraints/plane_slice.func.sdc, signoff/plane_slice.toml"
   output ``scan_out*``, func, "max 400 ps, min 0 ps", "constraints/plane_slice.func.sdc, signoff/plane_slice.toml"
   input ``all_inputs -no_clocks``, shift, "max 4000 ps, min 0 ps", "constraints/plane_slice.shift.sdc, signoff/plane_slice.toml"
   output ``all_outputs``, shift, "max 4000 ps, min 0 ps", "constraints/plane_slice.shift.sdc, signoff/plane_slice.toml"
   clock insertion, both, 295 ps, flow/plane_slice.cfg
   IR drop, both, 0.75 % of the supply, signoff/plane_slice.limits.toml
   IR drop at the top, both, 2.25 % of the supply, signoff/srg_top.limits.toml
   macro power, both, "12.0 mW: 8 fakeram7_64x28 at 1.5 mW", "signoff/plane_slice.limits.toml, flow/plane_slice.cfg"
   routing layers, both, "M1 to M5, supply pins on M5", "flow/plane_slice.cfg, signoff/plane_slice.limits.toml"

Path unit
---------

.. csv-table:: path_unit
   :header: budget, mode, value, set in
   :widths: 28, 7, 35, 30

   clock ``clk_route``, func, "period 1000 ps, setup uncertainty 30 ps, hold uncertainty 8 ps", "constraints/path_unit.func.sdc, signoff/path_unit.limits.toml"
   clock ``clk_route``, shift, "period 10000 ps, setup uncertainty 50 ps, hold uncertainty 8 ps", "constraints/path_unit.shift.sdc, signoff/path_unit.limits.toml"
   derate, func, "5 %, typical-only macros 10 %", constraints/path_unit.func.sdc
   derate, shift, "5 %, typical-only macros 10 %", constraints/path_unit.shift.sdc
   input ``rst_route_n bcast_* cfg_* route_hold``, func, "max 550 ps, min 0 ps", "constraints/path_unit.func.sdc, signoff/path_unit.toml"
   input ``score_*``, func, "max 500 ps, min 0 ps", "constraints/path_unit.func.sdc, signoff/path_unit.toml"
   output ``route_valid route_data* stat_*``, func, "max 550 ps, min 0 ps", "constraints/path_unit.func.sdc, signoff/path_unit.toml"
   input ``scan_in*``, func, "max 400 ps, min 0 ps", "constraints/path_unit.func.sdc, signoff/path_unit.toml"
   output ``scan_out*``, func, "max 400 ps, min 0 ps", "constraints/path_unit.func.sdc, signoff/path_unit.toml"
   input ``all_inputs -no_clocks``, shift, "max 4000 ps, min 0 ps", "constraints/path_unit.shift.sdc, signoff/path_unit.toml"
   output ``all_outputs``, shift, "max 4000 ps, min 0 ps", "constraints/path_unit.shift.sdc, signoff/path_unit.toml"
   clock insertion, both, as built, flow/path_unit.cfg
   IR drop, both, 0.75 % of the supply, signoff/path_unit.limits.toml
   IR drop at the top, both, 2.25 % of the supply, signoff/srg_top.limits.toml
   macro power, both, "16.0 mW: 4 fakeregfile_128x64 at 4.0 mW", "signoff/path_unit.limits.toml, flow/path_unit.cfg"
   routing layers, both, "M1 to M5, supply pins on M5", "flow/path_unit.cfg, signoff/path_unit.limits.toml"

Port delays
-----------

Every partition port is registered at the boundary, so each budget divides
one register-to-register path between the partition and the top. The time
to divide is the period less the setup uncertainty, 1000 - 30 = 970 ps in
the func mode.

The broadcast, settings, stall flag, hints and reset leave the top's
channel registers and run up to 210 um to the farthest slice, and the event
pulses and routes travel the same distance back to the counters and the
output queue. That side takes about 310 ps with the register and its fanout
buffers, or 326 ps with the 5% late derate. A port buffer, a short wire and the boundary register take about
100 ps inside the partition, 105 ps derated. The outside is given 550 ps,
which leaves 224 ps above the derated wire for the skew between the top's
registers and the partition's mean arrival, and the partition keeps
970 - 550 = 420 ps, four times what it needs.

The slice's settings are the exception. They feed the settings gate's
enable through a compare with the held values, and that gate is clocked
near the root of the slice's tree, about 140 ps ahead of its registers, so
the slice needs more than a boundary register's 100 ps behind them. They
leave the top's committed set by the same 310 ps, 326 ps derated, and are
given 400 ps, the least that the sign-off configuration's 40% allows,
which leaves 74 ps above the derated wire and 570 ps to the slice.

A score crosses one channel of 8.64 um from a slice's output register to
the path unit's input register, with no top logic in between. The channel
is given 30 ps and the rest is shared evenly, so each side keeps
(970 - 30) / 2 = 470 ps. Each partition sees the other's 470 ps and the
channel as its outside, which gives 500 ps as the slice's output delay and
as the path unit's input delay.

The scan ports take 40% of the period in both modes, the default of the
sign-off configuration for every port. That is 400 ps in func, where the
partition keeps 570 ps, and 4000 ps in shift, where it keeps
10,000 - 50 - 4000 = 5950 ps. In the shift mode every other port takes the
same 40%.

The minimum delays are zero. The top's registers are clocked at the
partitions' mean insertion, weighted by the pins that each partition shares
with the top (flow/cts_top.tcl), so no outside path arrives before the
reference register's clock. Each partition therefore closes hold at its
own boundary with the 8 ps hold uncertainty and the 5% early derate, and
takes no credit for the top's wire.

Clock insertion
---------------

The route clock's insertion from its port to any flop is limited to 595 ps
at SS, with 100 ps of skew over the levels and 20 ps of spread across the
five H-tree taps (Floorplan, power and clock, Clock tree). The top's port to
root and root to tap segments are budgeted at 100 and 120 ps, 231 ps with
the late derate, at the tap buffer that drives each partition's
``clk_route`` pin (flow/htree.tcl). A partition's latest flop may
therefore arrive up to 595 - 231 = 364 ps after its pin. The tap to flop
budget of 250 ps, 262.5 ps derated, keeps 100 ps of that in reserve.

The skew limit holds the partitions' flops within 100 - 20 = 80 ps of each
other after their pins, so the two partitions' mean insertions must match.
The path unit sets the level and has no insertion setting. Its tree, as the
tool builds it, puts the free flops at 301 ps on average at the tree stage
of its 56% floorplan (``make cts-path_unit``, noted in flow/plane_slice.cfg
at commit 61e1716). The slice's tree is shorter, and flow/cts.tcl adds delay
buffers at the slice's clock port until its free flops reach
``clock_insertion_ps``, 295 ps. With the taps at their budget, the means
reach 526 ps in the slice and 532 ps in the path unit, 69 and 63 ps under
the limit. Both exceed the planned 262.5 ps, and the figure that binds is
the 364 ps to the latest flop.

IR drop
-------

The static drops of the levels add, because a partition's M5 straps hang
below the top's M8/M9 mesh. The block is allowed 3% of the 0.7 V supply
(21 mV). The top takes 2.25% (15.75 mV), since its mesh carries the current
of every block from the M9 pins across the die, and the band over the path
unit draws about 3 W/mm2 with its logic where the macros alone average
1.4 W/mm2 over the die (Design review, DR-10). Each partition keeps 0.75%
(5.25 mV) for its own M5 straps at a 5.4 um pitch, with three more over
the slice's bank column.

Macro power
-----------

The macro figures are the project's, 1.5 mW for a 64x28 bank and 4 mW for
a 128x64 flowlet macro (Floorplan, power and clock, Layers and power grid),
and the sign-off limits of each partition carry them as ``macro_mw``. A
slice's eight banks draw 8 x 1.5 = 12.0 mW and the path unit's four flowlet
macros 4 x 4.0 = 16.0 mW, so the block's macros draw
4 x 12.0 + 16.0 = 64 mW. The kit's Liberty of the two macros comes from
one generator and gives both the same figures whatever their size
(1.345 pJ on each clock-pin edge and 128.9 uW of leakage), so the budgets
are not taken from it.

Routing layers
--------------

The top routes signals on M1 to M7, runs its H-tree on M6 and M7 over the
path unit, and drops its M8/M9 grid by via stacks onto the partitions' M5
straps. A partition therefore routes on M1 to M5 (signals on M2 to M5, its
clock on M4 and M5) with its supply pins on the M5 straps. Its abstract
blocks every layer that it occupies and leaves M6 and above to the top.
