Path unit: first clock tree and a stopped global route
======================================================

Run: flow/cts.tcl on the placed path unit (placement of 16:28, before the
second repair pass), then flow/route.tcl with ``STAGE=grt``, four threads,
timed in one session with SS for setup and FF for hold. The rules for these
stages are in flow/route.mk, which the Makefile does not include yet,
because routing has not completed once.

==========================  ===============  ===============  ======  =======
stage                       setup WNS / TNS  hold WNS slow /  util.   time
                            at SS (ps)       fast (ps)
==========================  ===============  ===============  ======  =======
placement, ideal clocks     -32.2 / -229     +17.4 / +1.6     60.0%
tree, before repair         -117.2 / -22,573 -63.0 / -57.6
tree with hold repaired     -118.8 / -24,062 +20.1 / +10.0    66.1%   329 s
global route                not finished, stopped twice (674 s, 627 s)
==========================  ===============  ===============  ======  =======

The stock tree builder gave about 298 ps from the port to the ungated flops
at SS, against the 250 ps that the clock budget gives the partition's tree,
and used BUFx24 throughout. The clock gates' pins arrive at 114 to 148 ps,
so the worst setup paths became the gating checks of the use-bit clock
gates (``tick_cycles`` to the gates' enables, about 870 ps of logic, launched
150 ps later than the gates are clocked). Setup repair after the tree made
no progress at two corners (2 to 3 s an iteration, stuck at -79 ps), so it
was stopped and the stage keeps only hold repair: 2,314 HB4xp67 delay cells,
about 236 um2 or 5.5% of the placed cell area, with +10 ps of hold at FF.

Global routing on M2 to M5 was still removing overflow at its twelfth
iteration at 66% utilisation, and a second try with congestion allowed kept
dropping the clock nets' non-default rules; both were stopped. No overflow
figure, DRC count, GDS or sign-off run came from this pass.

Next: clock the gates later in the tree or cut the enable logic, build the
tree from smaller buffers, keep room for the tree and hold cells in the
floorplan, repair setup with the slow corner alone, then route.
