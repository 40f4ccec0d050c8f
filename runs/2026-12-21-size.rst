Size and the choice of VALIANT_COUNT
====================================

Each level was synthesised alone with the flow's synthesis script
(flow/synth.tcl, slow-corner libraries, LVT first), at commit f0a3da4, once
with ``VALIANT_COUNT`` = 3 and once with 4 (a copy of the package with the
one constant changed). The top is synthesised with the partitions as black
boxes, so its count is its own. Counts include the macros, ties and the
buffers that synthesis inserts.

=================  ===========  ===========  ======  ======
level              cells, V=3   cells, V=4   flops   flops
                                             V=3     V=4
=================  ===========  ===========  ======  ======
plane_slice (x4)   18,384       19,755       1,192   1,276
path_unit          26,716       30,622       4,258   4,530
srg_top            9,263        9,359        3,049   3,058
all levels         109,515      119,001
=================  ===========  ===========  ======  ======

The requirements ask for about 114,000 cells. ``VALIANT_COUNT`` = 3 comes to
4,485 below it and 4 to 5,001 above it, so the planned value of 3 stays. At
2 the design would be further below, and at 5 further above. Placement adds
repair buffers and scan flops widen cells, so the placed count lies above the
synthesised one (see the placement record).

The path unit grew well beyond its estimate of 19,000 cells. Two things
account for most of it: the two use bits of every flowlet entry, 2,048 flops
with their update and read logic, which close the 10-bit wrap of the
last-use time, and the decision history of seven entries with their
compares. The
slices came in below their estimate of 21,000.
