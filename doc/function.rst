Function
========

Chartreuse-SRG turns one transmit request per cycle into one source route per
cycle. A request names a destination node and a flow. The block scores the
minimal path and ``VALIANT_COUNT`` Valiant paths on each of the four network
planes from its congestion tables, chooses one path, keeps ordered flows on
their pinned path, and writes the output ports of every router on the path
into a 64-bit route. Load hints from the receive pipeline keep the congestion
tables current. Every rule below is exact, and the reference model follows it
bit for bit.

Fabric
------

The dragonfly has 512 groups of 32 routers. Each router has 32 terminals,
31 local ports and 16 global ports. Output ports are numbered as follows.

========================  ===========================================
port number               meaning
========================  ===========================================
0 to 31                   terminal t is port t
32 to 62                  local port to router q, seen from router r,
                          is 32 + q when q < r and 32 + q - 1 when q > r
63 to 78                  global port k is port 63 + k
========================  ===========================================

Global link j (0 to 510) of group g goes to group (g + j + 1) mod 512. It
leaves from router j / 16 (integer division) on global port j mod 16. The
link from group S to group G is therefore j = (G - S - 1) mod 512, and it
arrives in G at router ((S - G - 1) mod 512) / 16. Router 31 of every group
has global ports 0 to 14 connected, and port 15 is never used.

The own group and the own router are settings (register OWN).

Request, hint and route formats
-------------------------------

=============  ======  =====================================================
field          bits    contents
=============  ======  =====================================================
req_dest       19      group [18:10], router [9:5], terminal [4:0]
req_flow_key   72      flow identifier, hashed only
req_class      4       traffic class, selects the Valiant threshold
req_ordered    1       the flow must not be reordered
hint_data      32      plane [31:30], group [29:21], load [20:7],
                       sequence [6:0]
=============  ======  =====================================================

The route word carries the following fields. Every hop slot beyond the hop
count is zero.

===========  =========================================================
bits         field
===========  =========================================================
[1:0]        plane
[2]          path type (0 minimal, 1 Valiant)
[5:3]        hop count, 1 to 6
[12:6]       hop 0, the output port at the source router
[19:13]      hop 1
[26:20]      hop 2
[33:27]      hop 3
[40:34]      hop 4
[47:41]      hop 5
[56:48]      intermediate group (zero on a minimal route)
[60:57]      traffic class of the request
[61]         ordered flag of the request
[62]         pinned (the path came from a live flowlet entry)
[63]         parity, so that the 64 bits have an even number of ones
===========  =========================================================

Flow hash
---------

The hash is a CRC-32 with polynomial 0x04C11DB7, initial value 0xFFFFFFFF,
no reflection and no final inversion, over the 95-bit message
{req_dest, req_flow_key, req_class}, most significant bit first. The flowlet
index is hash bits [9:0] and the flowlet tag is hash bits [19:10].

Valiant draw
------------

Congestion entries are spread over eight banks: group g lives in bank
g mod 8 at row g / 8. The draw picks ``VALIANT_COUNT`` intermediate groups so
that the minimal candidate and the Valiant candidates read different banks
and no Valiant group is the own group or the destination group.

The draw uses a 64-bit xorshift generator x in the top. It is
0x9E3779B97F4A7C15 after a route reset, and it steps once for every accepted
request, after its draw, as x ^= x << 13, x ^= x >> 7, x ^= x << 17 (all
shifts within 64 bits). With d the destination group and s = x[2:0] mod 7,
Valiant candidate k (0 to ``VALIANT_COUNT`` - 1) is in bank (d + 1 + ((s +
k) mod 7)) mod 8 at row x[3 + 6k + 5 : 3 + 6k]. When that group equals the
own group, group bit 3 is inverted, which keeps the bank.

Congestion table
----------------

Each plane slice holds 512 entries of 28 bits in eight 64x28 banks.

=========  ======  ====================================================
bits       field   meaning
=========  ======  ====================================================
[13:0]     load    averaged load estimate
[19:14]    age     aging steps since the last accepted hint, saturating
                   at 63
[26:20]    seq     sequence number of the last accepted hint
[27]       parity  even parity over the 28 bits
=========  ======  ====================================================

After a route reset every entry is initialised to load 0, age 63, sequence 0
in the first 64 cycles.

An update merges at most one hint and at most one aging step into an entry.
The aging step is applied first and sets the age to min(age + 1, 63). The
hint is then accepted when the age is 63 or when (hint seq - entry seq)
mod 128 is below 64, and it is discarded otherwise. An accepted hint sets
load = load + floor((hint load - load) / 2^alpha), where alpha is the
setting HINT.ALPHA, sets seq to the hint's sequence and sets age to 0. The
parity bit is recomputed on every merge.

Write buffer
------------

The banks have one port and no write mask, so every update is a
read-modify-write. The write buffer has eight entries, and a group occupies
at most one of them. An entry is in one of four states.

===========  =========================================================
state        meaning
===========  =========================================================
free         unused
wait read    holds a pending hint or aging step, needs the stored entry
reading      its bank read is under way; it lasts two cycles
wait write   holds the merged entry, which is newer than the bank's copy
===========  =========================================================

Every cycle the slice handles, in this order, one hint from its input
register and one aging step from the walker.

- A hint for a group in wait write is merged into that entry.
- A hint for a group in wait read is stored when the entry holds no hint, and
  dropped and counted (stat_hint_drop) when it already holds one.
- A hint for a group in reading is dropped and counted (stat_hint_drop).
- A hint for any other group takes the lowest-numbered free entry in wait
  read. With no free entry it is dropped and counted (stat_hint_drop).
- The aging step is done in the same way, except that an aging step for a
  group in wait read sets its pending aging flag, an aging step for a group
  in reading is retried in the next cycle, and with no free entry it is also
  retried. An aging step for the group of the same cycle's hint joins that
  hint's update. When the hint makes no update, the aging step follows its
  own rule. The aging step takes the lowest free entry that the hint did
  not take.

An entry that leaves the free state is usable from the next cycle on.
Every rule of one cycle reads the entries' states as they stand at the start
of that cycle.

Bank arbitration
----------------

In each cycle every bank does at most one access, decided in this order.

1. An entry in wait read or wait write that has spent eight or more cycles
   in its state takes its bank (the lowest-numbered one when several
   qualify). It reads when it waits to read and writes when it waits to
   write. The wait count is zero in the entry's first cycle in a state and
   rises by one at every edge, so the entry takes its bank from its ninth
   cycle in the state.
2. Otherwise a candidate read of the current request takes its bank.
3. Otherwise the lowest-numbered entry of that bank in wait read or wait
   write takes it.

A read of a group's row by a candidate also serves an entry of the same group
in wait read, which then moves to reading. A write writes the entry's value
as it stood at the start of the cycle and frees the entry at the same edge.
When a hint or aging step merges into the entry in the cycle of its write,
the entry is not freed: it keeps the merged value, stays in wait write and
restarts its wait count. This keeps the merge out of the path to the bank's
write data. A read moves its entry to reading for two cycles: the bank's
read data is registered at the edge after the read, in the cycle after that
it is merged with the pending hint and aging step, and the entry moves to
wait write. The register keeps the macro's clock-to-output delay and the
merge in separate cycles. Entering a state clears the entry's wait count.

Candidate reads and forwarding
------------------------------

A candidate read returns the entry as it stands after the edge at which the
bank was read, taken from the first of these sources.

1. A write-buffer entry of that group in wait write.
2. The bank's write of that group at the same edge (a candidate displaced by
   a write of its own group).
3. The bank's read data.

A candidate whose bank was taken by an access to another group gets no data
and is stale. A candidate displaced by a read of its own group shares that
read and is not stale.

Scores
------

Each candidate leaves the slice as 27 bits: score [26:11], group [10:2],
stale [1] and parity error [0]. Candidate 0 is the minimal candidate, and
candidates 1 to ``VALIANT_COUNT`` are the Valiant candidates in draw order.

- A stale candidate scores the setting STALE.LOAD.
- A candidate whose entry has odd parity scores STALE.LOAD and sets its
  parity flag.
- Otherwise the score is load + (age << AGE.SHIFT).

The stale and parity flags are counted (stat_stale, stat_parity), and the
path unit uses the score as it stands, so a stale candidate competes with the
neutral load STALE.LOAD. When all candidates are stale, the path unit
therefore chooses among equal scores by the rules below.

Aging walker
------------

When AGE.PERIOD is not zero, the walker issues an aging step every
AGE.PERIOD + 1 cycles, for groups 0, 1, 2 and onwards, wrapping at 512. Its
cycle count stops while a step is being retried and restarts from zero when
the step is done. The count stays at zero while the period is zero, and a
step is issued when the count reaches the period, so a lowered period steps
at once. The slices see the period one edge after the top, so the first
step of the run state falls in run cycle AGE.PERIOD + 1.

Path selection
--------------

The path unit receives 16 candidates (with ``VALIANT_COUNT`` = 3) per
request.

Only the planes that PLANES.ENABLE of the committed set marks as enabled
take part. A plane out of service keeps its congestion table, its hints and
its aging, so that it returns with current loads when it is enabled again.

1. The best minimal candidate is the lowest score of the enabled planes'
   minimal candidates, and the best Valiant candidate the lowest score of the
   enabled planes' Valiant candidates. Ties go to the lower plane, then to
   the lower candidate number.
2. The minimal candidate is chosen when its score is at most the best
   Valiant score plus THRESHOLD[class].
3. Otherwise a Valiant candidate is drawn. With diff the score minus the
   best Valiant score, each Valiant candidate has the weight 0 when its plane
   is disabled or diff > MARGIN, and otherwise 1 + [diff <= MARGIN / 2] +
   [diff <= MARGIN / 4] + [diff <= MARGIN / 8] (integer division). The weights add up to at most
   16 x ``VALIANT_COUNT``, and L is the smallest number of bits that holds
   that many values (6 for ``VALIANT_COUNT`` = 3). With r the low L bits of
   the random number u, the chosen candidate is the first, in order plane 0
   candidate 1 to plane 3 candidate ``VALIANT_COUNT``, whose running sum of
   weights exceeds r. When r is at least the sum of all weights, the best
   Valiant candidate is chosen, so it takes the probability that the weights
   leave over.

The random number u is bits [15:0] of a 32-bit xorshift generator in the path
unit, 0x2545F491 after a route reset, which steps once for every request at
the selection stage as y ^= y << 13, y ^= y >> 17, y ^= y << 5. u is read
before the generator's step for that request, so the first request after a
route reset uses 0x2545F491.

Flowlet table
-------------

The flowlet table has 1,024 entries of 32 bits, indexed by the flow hash. It
lives in four 128x64 macros with a bit mask: index bits [1:0] select the
macro, bits [8:2] the row and bit 9 the half word (0 for bits [31:0]).

==========  ===========================================================
bits        field
==========  ===========================================================
[9:0]       tag of the flow that chose the path
[11:10]     plane
[12]        path type
[21:13]     intermediate group
[31:22]     last-use time, in ticks
==========  ===========================================================

The flowlet time is a 10-bit tick count. A tick is TICK.CYCLES + 1 cycles of the route
clock. The prescaler counts from 0 to TICK.CYCLES, and the tick count steps
at the edge at which the prescaler returns to 0. Both stop in every cycle in
which ``route_hold`` is high at the path unit's boundary register, which is
two cycles after a cycle in which the route output was stalled
(``route_valid`` high and ``route_ready`` low) or the route domain was not
yet in the run state. Two use bits per entry, in flip-flops beside the
macros, tell in which window of 1,024 ticks (one turn of the tick count) the
entry was last used. When the tick count wraps to 0, every entry's first use
bit moves to the second and the first is cleared, so the first bit marks a
use in the current window and the second a use in the previous one. A
flowlet write sets the first bit, or the second when the tick count after
the write edge has wrapped since its last-use time (bit 9 of the last-use
time set and bit 9 of that tick count clear). A decision taken in the last
tick of a window and written after the wrap is therefore marked in the
previous window. All use bits are cleared by a route reset, and the macros
are cleared in the first 128 cycles after it. The use bits of each group of
16 entries sit behind two clock gates, which open on a route reset, on a
write to the group, and in every cycle of the last tick of a window (the
tick count at 1,023, from a register), in which any shift falls; in a cycle
without a shift or a write the bits take their own value.

The decision at edge 9 takes the tick count and the use bits as they stand
in the cycle before that edge (now). An entry's age is now less its last-use
time, plus 1,024 when only its second use bit is set. An entry is live when
it has a use bit set and its age is at most DRAIN.TICKS + 32. The 32 ticks
cover the output queue and the stages after the decision, so idle time is
counted from when the route left the block. An entry keeps a use bit for
1,025 to 2,048 ticks after its last use, longer than any DRAIN.TICKS + 32,
and loses both before its age could pass 2,047, so the age is exact for
every entry that has a use bit.

- An ordered request that finds a live entry on an enabled plane takes the
  entry's path, whatever its tag, and writes the entry back with the current
  time and the old tag. A tag mismatch is counted (stat_alias) and the route
  is marked pinned.
- An ordered request that finds an expired entry takes the selected path and
  writes the entry with its own tag, that path and the current time.
- An ordered request that finds a live entry on a disabled plane is handled
  as for an expired entry, and is counted (stat_moved). This is the only case
  in which an ordered flow changes its path while its entry is live. The
  packets already sent on the old plane may arrive after the first one on
  the new plane.
- An unordered request takes the selected path and writes nothing, so it
  never disturbs a live entry.

Decisions in flight are bypassed. The flowlet read happens seven stages
before the decision, so the decision uses, in this order of preference, the
previous request's decision when it wrote the same index, the youngest of the
seven decisions before that which wrote the same index, and the macro's data.
An entry taken from a bypass counts as having a use bit set, and its plane is
enabled, because every decision in flight was taken under the committed set
of the request that reads it (Settings in the route domain).

Settings in the route domain
----------------------------

Every route is made with one committed set. When a transfer reaches the
route domain, ``req_ready`` is low from the next cycle on, and the set is
loaded once the requests in flight have passed every stage that reads a
setting. A count of idle edges is cleared at every edge that takes a request
and otherwise rises by one, up to 15. A route reset sets it to 15. The set
is loaded at the first edge at which a transfer is waiting in the route
domain and the count stands at 11 or more, so it is loaded 12 edges after
the last request taken at the latest, or at once when no request was taken
in the 11 edges before. ``req_ready`` then follows its usual rule again
(Pipeline, Output queue and credits). A commit therefore stops the intake
for at most 13 cycles and changes neither the rate nor the latency of the
other requests. The partitions register these settings at their boundary,
so HINT.ALPHA, AGE.PERIOD and TICK.CYCLES of a loaded set take effect one
edge after the load edge.

Hop list
--------

A route's hops follow from the own group S and router r, the destination
group D, router q and terminal t, and the path. A segment from group A to
group B leaves router ((B - A - 1) mod 512) / 16 on global port 63 +
((B - A - 1) mod 512) mod 16 and arrives at router ((A - B - 1) mod 512) / 16.
A local hop is omitted where the current router already is the next one.

- Minimal, D = S: a local hop to q, then terminal t.
- Minimal, D different from S: a local hop to the segment's gateway, the
  global hop S to D, a local hop from the arrival router to q, then t.
- Valiant through group I: the same for the segments S to I and I to D, with
  a local hop inside I from the first arrival router to the second gateway.

A pinned Valiant path whose intermediate group equals the destination group
or the own group is built as the minimal path on the pinned plane, with
path type 0 and intermediate group 0. This occurs only when two ordered
flows share a flowlet index. Without it the second global segment would run
from a group to itself on link 511, which does not exist.
