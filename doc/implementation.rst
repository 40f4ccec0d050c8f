Implementation
==============

Partition budgets
-----------------

The port delays, clock insertion, IR share, macro power and layers that the
top leaves each partition, with their derivation, are given in Budgets.

Synthesis
---------

Each level is synthesised flat by Yosys (flow/synth.tcl) with the ABC
script (flow/abc.script). In the path unit the carry networks of adders and
compares map to Yosys's Kogge-Stone network (``lcu = kogge-stone`` in
flow/path_unit.cfg) in place of the generic Brent-Kung one, because its
compares of the Valiant scores with the margin bounds, and the running sums
behind them, set the block's longest paths. The slices and the top keep the
generic network.

Spare cells
-----------

The next change after release 1.2 is expected to be a metal-only ECO,
which can use only cells already in the base layers. Every level therefore
holds spare clusters, placed as described in Floorplan, power and clock.
Each cluster contains the same 20 cells in three rows:

=====  ========================================  =======================
row    cells                                     tied by
=====  ========================================  =======================
0      SDFHx1, 2 INVx2, BUFx2, XOR2x1, XNOR2x1,  ``spare_K_tielo_0``
       TIEHIx1 (output open)
1      2 NAND2x1, 2 NOR2x1, NAND3x1, NOR3x1      ``spare_K_tielo_1``
2      AOI21x1, OAI21x1, AOI22x1, OAI22x1        ``spare_K_tielo_2``
=====  ========================================  =======================

All are LVT (``_ASAP7_75t_L``), like the registers and most of the logic.
The mix follows the fixes that a functional ECO usually needs. Inverters
and a buffer fix polarity and drive. Two- and three-input NAND and NOR
gates add or remove a term of an enable or a decode. AOI and OAI gates
build a small mux or a gated term in one stage, and XOR and XNOR gates fix
a parity, a compare or an inverted sense. The scan flop is the kind that
every register of the design uses, so a fix that needs a new state bit or
a retimed signal finds one nearby, and can put it on a chain. The TIEHI
cell gives a logic one to a fix that needs it.

Every input of a row is tied low by that row's own TIELO cell (at most 14
inputs on one tie), never directly to a rail, so that an ECO can take any
input over in metal. Outputs are left open. A spare is named
``spare_K_CELL`` (cluster K, cell name as in flow/spares.txt), and its tie
nets ``spare_K_low_ROW``, so that ``spare_*`` finds them all. The flop's
clock pin is tied low as well, so the flop is a sink of neither clock and
takes no part in the tree. Spares are FIXED, so no placement step moves
them. The gates and ties, and their tie nets, are dont_touch, so repair
and resizing leave them alone. The flop is not dont_touch, because the
tree builder stops on a dont_touch flop (ODB-0370); having no clock and
no load, it is never resized or buffered. The scan stitcher and the
floorplan check's chain count leave ``spare_*`` out.

Spares count in each partition's starting utilisation, but not in the
synthesised cell count of the size target, which is read from the
synthesis netlist. Their figures are reported on their own row in the
README.

RTL freeze
----------

The RTL is frozen at commit f0a3da4, the RTL of the first full pass
through routing and sign-off. From then on an RTL change needs a reason
from a report, a review finding or a failing test, and its commit message
names that reason. Changes to the flow, the constraints and the testbench
are not bound by the freeze.

RTL changes after the freeze:

=======  ==============================================================  =====================================
commit   change                                                          reason
=======  ==============================================================  =====================================
c9779c0  ``req_ready`` and ``route_valid`` gated by the route reset      failing test: the top's gate-level
         synchroniser's output, so that they are low from the            simulation from a random power-up
         assertion of the reset (Clocking, Resets)                       state (seeds 2 and 3, every test)
ee20bad  the threshold and margin sums of every Valiant candidate are    report: the path unit's setup miss
         formed beside the best-of compares and selected by the          of 146.6 ps at SS, through the
         one-hot winner; registers and their values are unchanged        best-of and the adders behind it
3e6302a  edge 7 registers the best Valiant score and the class's         report: setup -61.6 ps at SS from
         threshold in place of the threshold sum, which the threshold    ``class_at[6]`` through the threshold
         test adds; bit 0 of each weight is the thermometer code's       select and adders into
         parity in two levels; the selection is unchanged (bench and     ``threshold_sum7``, and -49.7 ps into
         coverage at both levels)                                        the running sums ``sums8``
18cc13b  the use-bits clock gates open through the last tick of each     report: setup -24.3 ps at SS on 19
         window (``window_last``, a register equal to the tick count's   paths from ``tick_cycles`` through
         nine low bits all set) in place of the shift term; shifts and   the prescaler compare and the shift
         the use bits' data are unchanged (bench and coverage at both    term to the 128 gate enables, and
         levels)                                                         slews up to 0.361 ns on that net
baca0f5  planes out of service: PLANES.ENABLE in the committed set, a    change request for release 1.1,
         disabled plane's scores forced to the maximum at the path       planes out of service without
         unit's score boundary register, zero Valiant weights for it,    stopping traffic (bench run
         the flowlet entry's plane flag at edge 8, path unit ports       ``planes`` at every level,
         ``cfg_plane_enable`` and ``stat_moved``, COUNTER[13] MOVED      ``make valiant-counts``)
d7592e2  every CTRL write takes one wait state that registers its        same change request, refused zero
         data; a commit with PLANES.ENABLE zero ends with ERROR and      commit (bench runs ``planes``,
         sets STATUS.REFUSED                                             ``registers``, ``route_reset``)
12e71f0  a transferred set is loaded in the route domain only after      same change request, no route mixes
         11 idle edges, with ``req_ready`` low while it waits, so        two committed sets (bench run
         every route is made with one committed set                      ``planes``, commits in traffic)
03d489e  each Valiant candidate registers its plane's disable beside     report: setup -43.4 ps at SS at
         its score at edge 6, in place of one boundary register for      global route, from ``plane_enable``
         all weight compares; the selection is unchanged                 through two placement buffers
eb4d324  the disable masks the weight compares after the 16-bit compare    report: setup -34.9 ps at SS
         instead of entering it as bit 16; the selection is unchanged    routed, ``bound7`` through the
                                                                         weights into ``sums8``
f5ccc67  a reset of either domain clears both sides of the transfer,     defect report: toggle pairs after a
         reload and snapshot handshakes (Clocking, Setting transfer);    fabric reset, DRAIN.TICKS above
         the use bits shift when the tick count wraps, the age counts    479, the drain's tick after a
         across one wrap, and the liveness limit is DRAIN.TICKS + 32     commit, a CTRL write held through
         (Function, Flowlet table); the drain state's prescaler wraps    a route reset (bench runs
         at or above TICK.CYCLES (bfbc98c and f5ccc67)                   ``fabric_reset``, ``first_cycle``,
                                                                         ``ordered_gaps``, ``reset_phases``,
                                                                         ``registers``, ``flowlet_wrap``)
60f4049  the route side's synchroniser of the reload acknowledge        report: the top's crossings check
         removed; the acknowledge stays in the fabric domain             (the synchroniser, unread, was
                                                                         removed in synthesis)
=======  ==============================================================  =====================================
