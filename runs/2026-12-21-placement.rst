Placement of every level
========================

Runs: ``make place`` (synthesis, floorplan, scan swap and stitching, global
and detailed placement of the partitions, their views, then the top with
the partitions as placed blocks), four threads a level, at SS with 5% OCV,
30 ps of setup uncertainty on ``clk_route`` and ideal clocks.

Slice: bank read data to the write buffer
-----------------------------------------

The first placement of the real RTL (commit 2ed62e8) gave the slice -167 ps,
all on one family of paths::

   Startpoint: u_bank1.u_macro (rising edge-triggered flip-flop clocked by clk_route)
   Endpoint: u_buffer.g_entry[4].entry_parity$_SDFFE_PP0P_
      239.8  239.8 ^ u_bank1.u_macro/rd_out[4] (fakeram7_64x28)
      ...
      970.1 v _35425_/Y (AND3x2_ASAP7_75t_SL)

The bank's clock-to-output, 240 ps with the 10% derate of a typical-only
macro, was followed by the read merge (compare, subtract, shift, add) and
then the entry's parity tree, about 26 levels in one cycle. Parity moved to
the bank write data, where it follows a register (5d4ace7): -72 ps. The
merge itself was still too deep behind the macro, so a read now holds its
entry for two cycles and the read data is registered before the merge
(f0a3da4, with the specification, model and vectors): 0 ps. A hint now
reaches the candidates one cycle later, which the latency of a route does
not feel.

Path unit: the weighted draw
----------------------------

The selection stage first held the weights, their running sums, a 16 x 6
multiply and the pick (2.7 ns in the unit's own synthesis). The draw now
takes the low bits of the random number instead of a product, the margin
bounds are registered at edge 7, and the pick moved into the decision cycle
as a late input. The worst paths are now the running sums of edge 8::

   Startpoint: u_select.bound7[3][4]$_SDFFCE_PN0P_
   Endpoint: u_select.sums8[2][22]$_SDFFCE_PP0P_
                             -27.1   slack (VIOLATED)

Top: pins over the partitions
-----------------------------

The top missed by 42 ps on ``register_address`` to ``ahb_hrdata`` while the
AHB-Lite pins stood above the slices, where the top has no rows, and its
scan and test pins likewise on the south edge. The pins moved to the strips
beside the slice rows, on the same edges, and five slew violations on
``test_mode`` went once repair was allowed to see that net. The top is timed
on the partitions' slow views, so paths inside the blocks are not counted.

Results
-------

===========  =======  ========  ========  ========  =======  ==========
level        commit   WNS ps    TNS ps    cells     util.    die um
===========  =======  ========  ========  ========  =======  ==========
plane_slice  2ed62e8  -167.3    -6,025
plane_slice  5d4ace7  -72.4     -1,943              0.612    82.8 x 66.7
plane_slice  8c945ed  0.0       0         20,808    0.601    84.1 x 67.8
path_unit    5d4ace7  -32.2     -229                0.600    157.8 x 60.0
path_unit    8c945ed  -27.1     -127      29,993    0.601    157.8 x 60.0
srg_top      5d4ace7  +14.2     0                            216.4 x 215.2
srg_top      8c945ed  +34.4     0         10,091             216.4 x 217.4
===========  =======  ========  ========  ========  =======  ==========

At 8c945ed the shift mode has no setup violation at any level (worst slack
5,670 ps in the slice, 5,685 ps in the path unit, 1,543 ps at the top), and
check_placement and the power-grid connectivity check are clean at every
level. Hold was not repaired or reported in this pass, and clock trees are
not built, so every figure rests on ideal clocks. The macros' timing rests
on their typical-only Liberty and is an estimate.
