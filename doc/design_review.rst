Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
each working concrete cases through it. A second review of the plan against
the requirements added the cases R2-1 to R2-6. Every finding below held for
the plan, and the specification carries its fix. The last column names the
testbench run (``+test=NAME``) or flow run that covers it.

======  ==========================================================  ========  ==========================================================  ===============================
id      failing case                                                severity  fix                                                         covered by
======  ==========================================================  ========  ==========================================================  ===============================
DR-1    a stream to one destination reads one bank at every edge,   high      an update that has waited 8 cycles takes its bank; the      ``single_dest``
        so no update of its 64 groups drains and the full buffer              displaced candidate shares the read, takes the written
        drops every hint on every plane                                       value, or is scored stale
DR-2    single-port banks without a write mask: an aging write      medium    one buffer entry per group; every update reads (forwarded   ``single_dest``, ``workload``
        can return an old load over a newer hint                              or from a free bank cycle), merges, then writes
DR-3    the flowlet read is seven stages before the write, so a     high      the last seven decisions are held and compared at edge 8,   ``ordered_gaps``
        flow interleaved with another finds no pin and overtakes              the previous one at edge 9
DR-4    two ordered flows on one index: the second replaces the     high      an ordered request takes a live entry whatever its tag;     ``ordered_gaps``
        first one's entry and the first flow is reordered                     tags change only after expiry; unordered requests never
                                                                              write
DR-5    the latency was counted as 11 cycles; it is 12              high      the specification states 12 and keeps the spare station     ``workload`` (figure
                                                                              for ``VALIANT_COUNT`` = 5                                   ``route_latency_cycles``)
DR-6    both toggles reset to 0, so after an even number of         high      the requesting side restores its toggle from the other      ``route_reset_even``,
        transfers a reset of one domain starts no transfer                    side's synchronised toggle; the answering side's toggle     ``route_reset_odd``,
                                                                              is never reset                                              ``fabric_reset``
DR-7    re-initialised entries hold sequence 0 and reject the next  medium    entries start at age 63, which accepts any sequence         ``route_reset_hints``
        63 hints of about half the groups
DR-8    a route reset forgets the paths of ordered packets still   medium    ``req_ready`` stays low for the drain time after the        ``route_reset_even``
        in the fabric                                                         settings are back
DR-9    a request taken at the edge at which the request register  medium    resets are synchronised on both edges and the ready         ``reset_phases``
        resets is lost                                                        outputs are gated by the registered reset
DR-10   the top's IR-drop share was too small for the band's       medium    shares of 0.75% per partition and 2.25% at the top; M8/M9   sign-off ``ir`` at each level
        power density                                                         straps over the band sized for 3 W/mm2                      (first full pass)
DR-11   clock insertion had 17 ps of margin with the late derate   medium    root to tap budget of 120 ps, 495 ps in all                 tap arrival report and
                                                                                                                                          insertion script (first full
                                                                                                                                          pass)
DR-12   hold buffers at the flowlet macros take most of the 10%    medium    delay cells at the macro inputs, measured at the first      hold-buffer area script (first
        allowance                                                             clock-tree run                                              full pass)
R2-1    two ordered flows share an index, and the live entry's     high      a pinned Valiant path through the destination or own        ``ordered_gaps``
        Valiant group is the second flow's destination: the                   group is built as the minimal path on the pinned plane
        second segment runs on link 511, which does not exist
R2-2    the output is stalled longer than the drain time while an  high      the flowlet time stops while the output is stalled, and     ``backpressure``
        ordered flow's first route waits in the queue; its                    the liveness limit adds 32 ticks for the queue and the
        second packet finds the entry expired and overtakes                   stages after the decision
R2-3    a fabric reset alone returned the route settings to their  high      a fabric reset invalidates only the fabric's committed      ``fabric_reset``,
        defaults mid-traffic, and requests were taken before the              set; the route domain keeps its settings until the next     ``route_reset_even``
        own group was written                                                 commit, and waits for a committed set after its own reset
R2-4    an AHB write in the first cycle after the fabric reset,    medium    the address phase is sampled during the internal reset      ``first_cycle``
        with another slave driving ``ahb_hready``, is                         and its data phase is held and performed when the reset
        acknowledged and lost                                                 ends
R2-5    the 10-bit last-use time wraps, so expired entries, and    high      two use bits per entry in flip-flops, shifted every 512     ``flowlet_wrap``
        entries never used since reset, look live again                       ticks; an entry with both clear is expired
R2-6    a displaced candidate has no defined score, and the path   medium    a stale candidate scores the programmed STALE.LOAD, and     ``single_dest``
        unit's use of the stale flag is undefined                             the path unit uses it like any other
======  ==========================================================  ========  ==========================================================  ===============================
