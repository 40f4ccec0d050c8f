Pipeline
========

A request accepted at edge 0 gives its route at the route port after edge 11,
and the header inserter takes it at edge 12 when ``route_ready`` is high, so
the latency is 12 cycles against the bound of 13. Nothing in the pipeline
stalls. Every partition registers its inputs and its outputs.

=====  =========  ===========================================================
edge   level      registered at this edge
=====  =========  ===========================================================
0      top        request register
1      top        flow hash, minimal group, Valiant draw; broadcast register
2      partition  boundary input registers
3      partition  bank and flowlet macro read
4      slice      candidate entries through write-buffer forwarding
4      path unit  flowlet entry
5      slice      scores, at the slice boundary
6      path unit  boundary registers of the 16 candidates
7      path unit  best minimal and best Valiant candidate, the request
                  class's threshold, and the four margin bounds of the best
                  Valiant score
8      path unit  threshold test (best Valiant score plus threshold against
                  the best minimal score), weights and their running sums,
                  flowlet entry after the bypass of seven decisions, with
                  the flag that its plane is enabled
9      path unit  weighted pick and flowlet decision, with the previous
                  decision's bypass
10     path unit  route with its hop list, at the boundary; flowlet write
11     top        route port register, or the output queue
=====  =========  ===========================================================

Hints enter a register at the east edge, are sorted by plane into one
register per slice, and reach the slice's boundary register at the third
edge. The slice merges them in the cycle after that.

Output queue and credits
------------------------

The west arm holds a queue of 15 routes in front of the route port register,
and the two hold the 16 routes that the credits allow. A credit count starts
at 16. It falls by one for every accepted request and
rises by one for every route taken at the port. ``req_ready`` is a register,
set for the next cycle when the route domain is running and at least one
credit remains after the changes of the current cycle, so a request is only
taken when its route has a place. A route from the path unit goes straight
into the port register when the queue is empty and the port is empty or
being taken, and into the queue otherwise. With ``route_ready`` held high
the block takes one request in every cycle.

The flag ``route_valid`` and not ``route_ready`` is registered in the top and
again at the path unit's boundary, where it stops the flowlet time (see the
function chapter, flowlet table).

Loops closed in one cycle
-------------------------

Two paths close on themselves within one cycle and set the depth of their
stages.

- In the slice, the candidate data at edge 4 is selected from the bank read
  data, the write buffer and the same-edge write, while the buffer itself is
  updated at that edge.
- In the path unit, the decision at edge 9 compares its 10-bit index with the
  decision registered at the edge before and takes that decision's entry on
  a match.

The plane check of a flowlet entry stays out of the second loop. It is made
on the entry that edge 8 registers: an entry from the macro is enabled when
PLANES.ENABLE has its plane's bit set, and an entry from one of the seven
bypassed decisions is enabled. At edge 9 the decision only ANDs the
registered flag into the entry's live test, and the previous decision's
entry needs no check, because a decision in flight was taken under the same
committed set and names an enabled plane (Function, Settings in the route
domain).

Start of the run state
----------------------

The top's start-up state (clocking chapter) is a register. The first cycle
of the run state is called cycle 0 of the run. At the edge at which the
state enters the run state, the ``req_ready`` register is set as well, so
``req_ready`` is high in cycle 0. When a transfer waits in the route domain
in the cycle before that edge, its set is loaded at the edge, and
``req_ready`` is low in cycle 0 and follows the credits from cycle 1
(Function, Settings in the route domain). At every edge the top's hold
register loads (``route_valid`` and not ``route_ready``) or (the state is
not run), and the path unit registers it again at its boundary as
``route_hold``. The aging
period sent to the slices is AGE.PERIOD in the run state and zero in every
other state. Hints are taken in every cycle of the drain and run states.
