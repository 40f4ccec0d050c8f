Clocks, resets and crossings
============================

Clocks
------

==============  ==========  ============================================
clock           frequency   registers
==============  ==========  ============================================
``clk_route``   1.0 GHz     every partition, request and route, hints,
                            route-domain settings and counters
``clk_fabric``  600 MHz     AHB-Lite slave and setting registers
==============  ==========  ============================================

The two clocks are asynchronous. In the shift mode both run at 100 MHz with
``scan_en`` and ``test_mode`` high, at one rate and phase, so paths between
them are timed as synchronous. The shift SDC cuts only the hold checks of
the func mode's qualified crossings (the committed set and the held counter
number into the route domain, the snapshot into the fabric domain): they end
on functional D inputs of scan flops, which take their scan inputs while
``scan_en`` is high, and no scan chain crosses between the domains (chains 0
to 22 are route flops, chain 23 fabric flops).

Resets
------

Each domain has one active-low reset input. A synchroniser of two flops with
an asynchronous clear turns it into a synchronous reset, so both its
assertion and its release act at clock edges. The route reset then passes a
register in the top and a register at each partition boundary, and the top's
own route-domain logic takes it through two registers as well, so every
route-domain register leaves reset at the same edge. Every other register
resets synchronously.

The ready outputs are gated by the registered reset: ``req_ready``,
``route_valid`` and ``ahb_hreadyout`` are low in every cycle whose closing
edge resets the registers behind them, and hints are not taken in that
cycle. No transfer therefore completes at the edge at which the registers
reset. The same three outputs are also gated by their domain's synchroniser
output, whose clear acts as soon as the reset input falls, so they are low
from the assertion of a reset, before any clock edge, even when the
registers behind them start in an unknown state at power-up. With
``test_mode`` high the synchronisers are bypassed and the reset inputs act
directly.

Route-domain start
------------------

After a route reset the route domain passes through these states.

============  =============================================================
state         what happens
============  =============================================================
initialise    128 cycles; the slices clear their banks in the first 64 and
              the path unit its flowlet macros in all 128; the counters
              start from zero
wait          until a complete committed setting set has arrived from the
              fabric domain
drain         DRAIN.TICKS ticks of TICK.CYCLES + 1 cycles; hints are taken;
              a set loaded in the drain state applies from its load edge;
              the ticks already counted stay, and the state ends at the
              first tick at which they reach the new DRAIN.TICKS; a tick
              whose count has reached a lowered TICK.CYCLES ends at the
              next edge
run           ``req_ready`` follows the credits
============  =============================================================

Requests are refused until the run state, and hints are dropped (and counted
once the counters are out of reset) before the drain state. The flowlet time
and the aging walker start in the run state. Until then the top holds the
path unit's ``route_hold`` high and sends the slices an aging period of
zero. The route domain's state in the first cycle of the run state is
therefore fixed by the settings and by the hints taken in the drain state.
The drain state keeps requests out for the drain time because the flowlet
table no longer knows the paths of packets that are still in the fabric.

Setting transfer
----------------

AHB-Lite writes land in fabric-domain staging registers. A write of 1 to
CTRL.COMMIT copies the staging registers into a committed set, marks it
valid and starts a transfer, which moves the committed set into the
route-domain shadow registers. The transfer is a toggle handshake: the
fabric domain inverts its request toggle, the route domain sees the
synchronised toggle differ from its own acknowledge toggle, loads the whole
set and inverts its acknowledge toggle. The committed set does not change
while a transfer is outstanding, so the route domain loads stable data
(a qualified crossing). A commit written while a transfer is outstanding
waits, with ``ahb_hreadyout`` low, until it has completed.

Each domain also takes the other domain's reset through a synchroniser of
its own (two stages into ``clk_fabric``, three into ``clk_route``). A reset
of either domain clears both sides of all three toggle pairs (transfer,
reload and snapshot), from its assertion until each side's copy of it is
released. After any reset, of any length and at power-up, the toggles
therefore agree and no answer is in flight. The three stages make sure that
the route side samples the fabric's toggles only after a ``clk_fabric`` edge
has cleared them, also for a reset pulse that spans no such edge.

- A fabric reset alone returns the staging registers to their defaults and
  marks the committed set invalid. The committed set keeps its contents,
  but it is sent only after a commit. An outstanding transfer either
  completes with the committed set, when the route domain loaded it before
  the reset reached the route side, or is dropped, and the route domain
  loads no other set. Routing goes on with the settings that the route
  domain has until software commits a complete new set. An outstanding
  snapshot is dropped.
- A route reset alone marks the route domain's settings invalid, drops an
  outstanding transfer or snapshot, and, once the reset has ended, sends a
  reload request to the fabric domain by the second toggle pair. The fabric
  domain answers with a transfer of the committed set as soon as it holds a
  valid one. The route domain then leaves the wait state. While the route
  domain is in reset no transfer is outstanding, so a CTRL write does not
  wait, and a commit written then updates the committed set, which the
  answer to the reload carries.
- At power-up both domains are reset, no set is valid, and the block takes no
  request until software has written and committed the settings.

Counter reads
-------------

The counters are in the route domain. An AHB read of a counter starts a
snapshot by a third toggle pair: the fabric domain holds the counter number
and inverts its request toggle, and the route domain copies that counter
into a snapshot register and inverts its acknowledge toggle. The AHB data
phase waits with ``ahb_hreadyout`` low and then returns the snapshot. The
fabric domain sees the route domain's state through a synchronised flag
that is high only in the drain and run states, and that falls as soon as
``rst_route_n`` is asserted. A counter read while the flag is low, or that
sees the flag fall while it waits, ends with an ERROR response, also when
its answer arrives in that cycle. The route domain answers a snapshot
request only while the flag is high.

AHB-Lite access during a fabric reset
-------------------------------------

The address phase is sampled at every ``clk_fabric`` edge at which
``ahb_hready`` is high, also while the fabric domain is held in reset, since
the bus may complete an address phase to this slave while another slave
drives ``ahb_hready``. The bus master drives IDLE while ``rst_fabric_n`` is
low. An access sampled during the internal reset holds its data phase with
``ahb_hreadyout`` low and is performed, with its response, in the first
cycle after the reset ends.

Crossings
---------

=====================  ==================  ==========================================
signal                 scheme              note
=====================  ==================  ==========================================
``rst_route_n``        reset               two-flop synchronisers with clear, into
                                           ``clk_route`` and ``clk_fabric``
``rst_fabric_n``       reset               synchronisers with clear, two flops into
                                           ``clk_fabric`` and three into ``clk_route``
transfer request       synchroniser        toggle, fabric to route
transfer acknowledge   synchroniser        toggle, route to fabric
reload request         synchroniser        toggle, route to fabric
snapshot request       synchroniser        toggle, fabric to route
snapshot acknowledge   synchroniser        toggle, route to fabric
route-domain state     synchroniser        level, route to fabric
committed set          qualified           loaded when the transfer toggle differs
counter number         qualified           changes only with a snapshot request
snapshot               qualified           read when the acknowledge toggle matches
=====================  ==================  ==========================================
