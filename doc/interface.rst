Interface
=========

Ports of srg_top
----------------

All inputs and outputs of an interface belong to the clock in its heading.
Their budgets are given in Budgets.

Request intake (``clk_route``, valid/ready, west edge)

=================  ===  =====  ==================================================
port               dir  bits   meaning
=================  ===  =====  ==================================================
req_valid          in   1      a request is offered
req_ready          out  1      the request is taken at the edge when both are high
req_dest           in   19     destination group [18:10], router [9:5],
                                terminal [4:0]
req_flow_key       in   72     flow identifier
req_class          in   4      traffic class
req_ordered        in   1      the flow must keep its order
=================  ===  =====  ==================================================

The source must hold a request, unchanged, until it is taken.

Route output (``clk_route``, valid/ready, west edge)

=================  ===  =====  ==================================================
route_valid        out  1      a route is offered
route_ready        in   1      the route is taken at the edge when both are high
route_data         out  64     the route word (function chapter)
=================  ===  =====  ==================================================

Routes leave in the order in which their requests were taken. A route is
held, unchanged, until it is taken. While ``route_valid`` is low,
``route_data`` keeps the last route offered (zero after a route reset).

Load hints (``clk_route``, valid only, east edge)

=================  ===  =====  ==================================================
hint_valid         in   1      a hint is present in this cycle
hint_data          in   32     plane [31:30], group [29:21], load [20:7],
                                sequence [6:0]
=================  ===  =====  ==================================================

A hint is taken in every cycle in which ``hint_valid`` is high and the route
domain is in the drain or run state. It cannot be refused, and a hint that
the block cannot use is dropped and counted.

AHB-Lite slave (``clk_fabric``, north edge)

=================  ===  =====  ==================================================
ahb_hsel           in   1      slave select
ahb_haddr          in   12     byte address
ahb_htrans         in   2      transfer type; bit 1 marks an access
ahb_hwrite         in   1      write access
ahb_hsize          in   3      access size; only 2 (word) is accepted
ahb_hburst         in   3      burst type; every burst is taken beat by beat
ahb_hprot          in   4      protection; every level is accepted
ahb_hwdata         in   32     write data
ahb_hready         in   1      the bus's ready; an address phase completes when high
ahb_hreadyout      out  1      this slave's data phase is complete
ahb_hresp          out  1      1 for ERROR
ahb_hrdata         out  32     read data
=================  ===  =====  ==================================================

Clocks, resets and test (north and south edges)

=================  ===  =====  ==================================================
clk_route          in   1      route clock, 1.0 GHz
clk_fabric         in   1      fabric clock, 600 MHz, asynchronous
rst_route_n        in   1      route-domain reset, active low, asynchronous
rst_fabric_n       in   1      fabric-domain reset, active low, asynchronous
scan_en            in   1      scan shift enable
test_mode          in   1      test mode: reset synchronisers bypassed
scan_in            in   24     scan chain inputs
scan_out           out  24     scan chain outputs
=================  ===  =====  ==================================================

Chains 0 to 15 run through slice 0 to slice 3 (four each, slice p on chains
4p to 4p + 3), chains 16 to 19 through the path unit and chains 20 to 23
through the top's own registers, of which chain 23 holds the ``clk_fabric``
registers.

Registers
---------

The registers are in the fabric domain and are word-wide. Only word accesses
with ``ahb_haddr[1:0]`` = 0 are accepted, and any other size or alignment
ends with an ERROR response. Reads of unused addresses return zero, and
writes to them or to read-only fields are ignored, with an OKAY response.
The setting registers (OWN to THRESHOLD) are staging registers: they reach
the route domain only through CTRL.COMMIT. A commit while PLANES.ENABLE is
zero is refused, since no route could be made. The write to CTRL then ends
with an ERROR response, nothing is copied or transferred, the committed set
stays as it was, and STATUS.REFUSED is set until the next commit that is
taken.

=======  ============  ====  ==================================================
address  register      type  fields (reset value)
=======  ============  ====  ==================================================
0x000    ID            RO    [31:0] 0x53524701
0x004    CTRL          W     [0] COMMIT: 1 copies the staging registers into
                             the committed set and transfers it, unless
                             PLANES.ENABLE is zero; reads as 0
0x008    STATUS        RO    [0] COMMITTED: a valid committed set exists;
                             [1] BUSY: a transfer is outstanding;
                             [2] ROUTE_UP: the route domain is in the drain
                             or run state; [3] REFUSED: the last commit was
                             refused
0x010    OWN           RW    [8:0] GROUP (0); [20:16] ROUTER (0)
0x014    TICK          RW    [7:0] CYCLES (0): a tick is CYCLES + 1 cycles
0x018    DRAIN         RW    [8:0] TICKS (0): fabric drain time in ticks
0x01C    AGE           RW    [15:0] PERIOD (0): cycles between aging steps,
                             less one, 0 stops aging; [18:16] SHIFT (0)
0x020    HINT          RW    [2:0] ALPHA (2): averaging weight 2^-ALPHA
0x024    STALE         RW    [13:0] LOAD (0x2000): score of a stale candidate
0x028    MARGIN        RW    [15:0] VALUE (0x0400): Valiant draw margin
0x02C    PLANES        RW    [3:0] ENABLE (0xF): bit p set puts plane p in
                             service
0x040    THRESHOLD[c]  RW    [15:0] VALUE (0x0100), one register per traffic
         to 0x07C            class c at 0x040 + 4c
0x100    COUNTER[n]    RO    [31:0] route-domain counter n at 0x100 + 4n,
         to 0x134            read through a snapshot
=======  ============  ====  ==================================================

The counters count from zero after a route reset and wrap at 2^32.

=====  =============  =====================================================
n      name           counts
=====  =============  =====================================================
0      REQUESTS       requests taken
1      ROUTES         routes taken at the route port
2      MINIMAL        routes with path type 0
3      VALIANT        routes with path type 1
4      PINNED         ordered requests that took a live flowlet entry's path
5      ALIAS          of those, entries with another flow's tag
6      HINTS          hints taken at the intake
7      HINT_REFUSED   hints dropped at the intake in the initialise and wait
                      states
8      HINT_DROPPED   hints dropped by a slice's write buffer, all slices
9      HINT_STALE     hints discarded for their sequence number, all slices
10     STALE          slice results with at least one stale candidate
11     PARITY         slice results with at least one parity error
12     STALL          cycles with ``route_valid`` high and ``route_ready`` low
13     MOVED          ordered requests whose live flowlet entry named a
                      disabled plane, which took the selected path
=====  =============  =====================================================

Access times
------------

A register read or write completes without wait states. A counter read waits
for its snapshot, about eight ``clk_fabric`` cycles, and for any earlier
snapshot still outstanding. Every write to CTRL has one wait state, in
which its data is registered, and waits further while a transfer is
outstanding, whatever its data, so that ``ahb_hreadyout`` and ``ahb_hresp``
do not depend on ``ahb_hwdata`` in the same cycle. A transfer is outstanding
only while the route domain is out of reset. It then completes after the
intake has stopped for at most 13 ``clk_route`` cycles (Function, Settings in
the route domain) and its toggles have crossed two synchronisers each way,
about 13 ``clk_fabric`` cycles at the nominal clocks, so a CTRL write ends
within 16 wait states in every state of the route domain. An ERROR response
takes the usual two cycles.

Requests that meet
------------------

=====================================================  ===================================================
case                                                   outcome
=====================================================  ===================================================
a hint and a candidate read on one congestion entry    the candidate sees the entry as it stands after the
                                                       edge of its bank read: a hint merged into a waiting
                                                       write at that edge or before is seen, a hint still
                                                       waiting for its read is not
an update that takes a bank from a candidate           the candidate of the same group shares the read or
                                                       takes the written value; a candidate of another
                                                       group is stale and scores STALE.LOAD
two requests of one flow in flight                     the later one sees the earlier one's decision
                                                       through the bypass, so both take one path when the
                                                       flow is ordered
two ordered flows on one flowlet index                 the second takes the live entry's path and keeps
                                                       the first flow's tag; neither is reordered
an AHB write to a setting while a transfer runs        the staging register is written at once; the
                                                       transfer carries the committed set, which does not
                                                       change
a commit while a transfer runs                         the commit waits for the transfer to finish
a commit while requests are taken                      the intake stops, the requests in flight finish
                                                       with the old set, and the new set is loaded before
                                                       the next request is taken (Function, Settings in
                                                       the route domain)
a commit with PLANES.ENABLE zero                       ERROR response; the committed set and the route
                                                       domain are unchanged, STATUS.REFUSED is set
an ordered flow whose plane is taken out of service    its next request takes the selected path on an
                                                       enabled plane, rewrites the entry and is counted
                                                       (MOVED)
a counter read during a route reset                    ERROR response
a commit during a route reset                          completes after its wait state and updates the
                                                       committed set; the route domain loads that set by
                                                       its reload once the reset has ended
a hint and an aging step for one group in one cycle    one update carries both, the aging step first
a flowlet read of the row written at the same edge     the macro returns the old data and the bypass
                                                       supplies the decision
=====================================================  ===================================================

Reset of one domain alone
-------------------------

==================  =========================================================
reset               effect
==================  =========================================================
``rst_route_n``     drops every request and route in flight and every hint in
                    the write buffers, clears the counters, reinitialises the
                    tables and marks the route settings invalid; requests are
                    refused until the settings have been reloaded and the
                    drain time has passed; AHB reads of counters end with
                    ERROR meanwhile, a commit updates the committed set,
                    which the reload after the reset carries, and other
                    registers are unaffected
``rst_fabric_n``    returns every register to its reset value and marks the
                    committed set invalid, which keeps its contents; an
                    outstanding transfer completes with the committed set
                    or is dropped, an outstanding snapshot is dropped, and
                    the route domain loads no other set;
                    routing goes on with the route domain's settings, and
                    nothing is transferred until the next commit
==================  =========================================================

Partition ports
---------------

Each partition registers every input and every output at its boundary. All
partition ports are in the ``clk_route`` domain.

plane_slice (four instances, ``u_slice0`` to ``u_slice3``; plane = index)

=================  ===  ======================  =================================================
port               dir  bits                    meaning
=================  ===  ======================  =================================================
rst_route_n        in   1                       registered route reset, active low
bcast_valid        in   1                       a request's candidates are present
bcast_group        in   9 x (V + 1)             candidate c at bits [9c + 8 : 9c]; c = 0 minimal
hint_valid         in   1                       a hint for this plane
hint_group         in   9                       its group
hint_load          in   14                      its load
hint_seq           in   7                       its sequence number
cfg_alpha          in   3                       HINT.ALPHA
cfg_age_period     in   16                      AGE.PERIOD
cfg_age_shift      in   3                       AGE.SHIFT
cfg_stale_load     in   14                      STALE.LOAD
score_valid        out  1                       scores of one request
score_data         out  27 x (V + 1)            candidate c at bits [27c + 26 : 27c]
stat_hint_drop     out  1                       a hint was dropped by the write buffer
stat_hint_stale    out  1                       a hint was discarded for its sequence
stat_stale         out  1                       a result with a stale candidate
stat_parity        out  1                       a result with a parity error
scan_en            in   1                       scan shift enable
scan_in, scan_out  in,  4                       scan chains
                   out
=================  ===  ======================  =================================================

path_unit (instance ``u_path``)

=================  ===  ======================  =================================================
rst_route_n        in   1                       registered route reset, active low
bcast_valid        in   1                       a request is present
bcast_index        in   10                      flowlet index, hash [9:0]
bcast_tag          in   10                      flowlet tag, hash [19:10]
bcast_ordered      in   1                       the request's ordered flag
bcast_class        in   4                       its traffic class
bcast_dest         in   19                      its destination
score_valid        in   4                       one flag per slice
score_data         in   4 x 27 x (V + 1)        slice p at bits from 27 (V + 1) p upwards
cfg_own_group      in   9                       OWN.GROUP
cfg_own_router     in   5                       OWN.ROUTER
cfg_tick           in   8                       TICK.CYCLES
cfg_drain          in   9                       DRAIN.TICKS
cfg_margin         in   16                      MARGIN.VALUE
cfg_plane_enable   in   4                       PLANES.ENABLE
cfg_threshold      in   16 x 16                 THRESHOLD[c] at bits [16c + 15 : 16c]
route_valid        out  1                       a route is present
route_data         out  64                      the route word
route_hold         in   1                       the route port was stalled (registered in the top)
stat_minimal       out  1                       a route of path type 0
stat_valiant       out  1                       a route of path type 1
stat_pinned        out  1                       an ordered request found a live entry
stat_alias         out  1                       that entry had another flow's tag
stat_moved         out  1                       an ordered request left a live entry on a
                                                disabled plane
scan_en            in   1                       scan shift enable
scan_in, scan_out  in,  4                       scan chains
                   out
=================  ===  ======================  =================================================

V is ``VALIANT_COUNT``. The stat pulses of the path unit belong to the route
that leaves the path unit in the same cycle, and those of a slice to the
scores or to the hint handled one cycle before.
