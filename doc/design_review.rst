Design review
=============

The plan was reviewed before design work by working concrete cases through
it, and a second review of the plan against the requirements added the cases
R2-1 to R2-6. Every finding below held for
the plan, and the specification carries its fix. The last column names the
testbench run (``+test=NAME``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - a stream to one destination reads one bank at every edge, so no update of its 64 groups drains and the full buffer drops every hint on every plane
     - high
     - an update that has waited 8 cycles takes its bank; the displaced candidate shares the read, takes the written value, or is scored stale
     - ``single_dest``
   * - DR-2
     - single-port banks without a write mask: an aging write can return an old load over a newer hint
     - medium
     - one buffer entry per group; every update reads (forwarded or from a free bank cycle), merges, then writes
     - ``single_dest``, ``workload``
   * - DR-3
     - the flowlet read is seven stages before the write, so a flow interleaved with another finds no pin and overtakes
     - high
     - the last seven decisions are held and compared at edge 8, the previous one at edge 9
     - ``ordered_gaps``
   * - DR-4
     - two ordered flows on one index: the second replaces the first one's entry and the first flow is reordered
     - high
     - an ordered request takes a live entry whatever its tag; tags change only after expiry; unordered requests never write
     - ``ordered_gaps``
   * - DR-5
     - the latency was counted as 11 cycles; it is 12
     - high
     - the specification states 12 and keeps the spare station for ``VALIANT_COUNT`` = 5
     - ``workload`` (figure ``route_latency_cycles``)
   * - DR-6
     - both toggles reset to 0, so after an even number of transfers a reset of one domain starts no transfer
     - high
     - a reset of either domain clears both sides of every toggle pair, and each side stays clear until its own copy of that reset is released
     - ``route_reset_even``, ``route_reset_odd``, ``fabric_reset``
   * - DR-7
     - re-initialised entries hold sequence 0 and reject the next 63 hints of about half the groups
     - medium
     - entries start at age 63, which accepts any sequence
     - ``route_reset_hints``
   * - DR-8
     - a route reset forgets the paths of ordered packets still in the fabric
     - medium
     - ``req_ready`` stays low for the drain time after the settings are back
     - ``route_reset_even``
   * - DR-9
     - a request taken at the edge at which the request register resets is lost
     - medium
     - resets are synchronised on both edges and the ready outputs are gated by the registered reset
     - ``reset_phases``
   * - DR-10
     - the top's IR-drop share was too small for the band's power density
     - medium
     - shares of 0.75% per partition and 2.25% at the top; M8/M9 straps over the band sized for 3 W/mm2
     - sign-off ``ir`` at each level, scripts/check_ir_sum.py
   * - DR-11
     - clock insertion had 17 ps of margin with the late derate
     - medium
     - root to tap budget of 120 ps, 495 ps in all
     - ``make tap-report``, ``make clock-report``
   * - DR-12
     - hold buffers at the flowlet macros take most of the 10% allowance
     - medium
     - delay cells at the macro inputs, measured at the first clock-tree run
     - scripts/check_hold_area.py
   * - R2-1
     - two ordered flows share an index, and the live entry's Valiant group is the second flow's destination: the second segment runs on link 511, which does not exist
     - high
     - a pinned Valiant path through the destination or own group is built as the minimal path on the pinned plane
     - ``ordered_gaps``
   * - R2-2
     - the output is stalled longer than the drain time while an ordered flow's first route waits in the queue; its second packet finds the entry expired and overtakes
     - high
     - the flowlet time stops while the output is stalled, and the liveness limit adds 32 ticks for the queue and the stages after the decision
     - ``backpressure``
   * - R2-3
     - a fabric reset alone returned the route settings to their defaults mid-traffic, and requests were taken before the own group was written
     - high
     - a fabric reset invalidates only the fabric's committed set; the route domain keeps its settings until the next commit, and waits for a committed set after its own reset
     - ``fabric_reset``, ``route_reset_even``
   * - R2-4
     - an AHB write in the first cycle after the fabric reset, with another slave driving ``ahb_hready``, is acknowledged and lost
     - medium
     - the address phase is sampled during the internal reset and its data phase is held and performed when the reset ends
     - ``first_cycle``
   * - R2-5
     - the 10-bit last-use time wraps, so expired entries, and entries never used since reset, look live again
     - high
     - two use bits per entry in flip-flops, shifted when the tick count wraps, with the age counted across one wrap; an entry with both clear is expired
     - ``flowlet_wrap``
   * - R2-6
     - a displaced candidate has no defined score, and the path unit's use of the stale flag is undefined
     - medium
     - a stale candidate scores the programmed STALE.LOAD, and the path unit uses it like any other
     - ``single_dest``
