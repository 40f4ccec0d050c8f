Run table
=========

Each row is one run at one level. Timing is at SS with 5% OCV and the
specification's uncertainty. Hold, overflow and DRC are empty where the run
did not reach the stage that gives them.

==========  ===========  =======  ===========  ========  ========  =====  ========  =====  ==========  =================================
date        level        commit   stage        WNS ps    TNS ps    hold   overflow  DRC    cell area   record
                                                                                           um2
==========  ===========  =======  ===========  ========  ========  =====  ========  =====  ==========  =================================
2026-12-21  plane_slice  2ed62e8  placement    -167.3    -6,025                                        2026-12-21-placement.rst
2026-12-21  plane_slice  5d4ace7  placement    -72.4     -1,943                                        2026-12-21-placement.rst
2026-12-21  path_unit    5d4ace7  placement    -32.2     -229                                          2026-12-21-placement.rst
2026-12-21  srg_top      5d4ace7  placement    +14.2     0                                             2026-12-21-placement.rst
2026-12-21  plane_slice  8c945ed  placement    0.0       0                                 2,527.8     2026-12-21-placement.rst
2026-12-21  path_unit    8c945ed  placement    -27.1     -127                              4,281.0     2026-12-21-placement.rst
2026-12-21  srg_top      8c945ed  placement    +34.4     0                                 2,000.1     2026-12-21-placement.rst
2026-12-21  path_unit    40a23b1  placement    -28.5     -314                              4,353.6     2026-12-21-full-pass.rst
2026-12-21  plane_slice  15b4f48  routed       -42.4     -327      -5.5   0         0      2,599.2     2026-12-21-full-pass.rst
2026-12-21  path_unit    b2d95eb  glob. route  -181.1    -7,029    -15.7  315                          2026-12-21-full-pass.rst
2026-12-21  path_unit    b2d95eb  routed       -193.9    -8,846    -21.9            7,067  4,686.4     2026-12-21-full-pass.rst
2026-12-21  srg_top      15b4f48  routed       +53.7     0         -20.2  0         0      2,174.7     2026-12-21-full-pass.rst
2026-12-22  plane_slice  ab7c543  glob. route  -26.3     -215      +11.4  0                            2026-12-22-second-pass.rst
2026-12-22  plane_slice  ab7c543  routed       -30.2     -130      -0.5   0         0      2,592.0     2026-12-22-second-pass.rst
2026-12-22  path_unit    ab7c543  placement    -13.5     -85                                           2026-12-22-second-pass.rst
2026-12-22  path_unit    ab7c543  glob. route  -146.2    -4,840    +6.2   0                            2026-12-22-second-pass.rst
2026-12-22  path_unit    ab7c543  routed       -153.9    -4,781    -8.3   0         0      4,658.7     2026-12-22-second-pass.rst
2026-12-22  srg_top      a186500  glob. route  +25.3     0         +1.7   0                            2026-12-22-second-pass.rst
2026-12-22  srg_top      a186500  routed       +48.6     0         -84.1  0         0      2,100.3     2026-12-22-second-pass.rst
2026-12-22  plane_slice  a999168  routed       -30.2     -128      -0.5   0         0                  2026-12-22-clean-signoff.rst
2026-12-22  path_unit    a999168  routed       -146.6    -5,652    -13.0  0         0                  2026-12-22-clean-signoff.rst
2026-12-22  srg_top      a999168  routed       +44.7     0         -88.2  0         0                  2026-12-22-clean-signoff.rst
2026-12-22  plane_slice  49c2396  routed, ECO  -10.4     -11       +2.6   0         0      2,593.3     2026-12-22-routed-eco.rst
2026-12-22  path_unit    49c2396  routed, ECO  -144.0    -3,387    +3.4   0         0      4,671.5     2026-12-22-routed-eco.rst
2026-12-22  path_unit    ee20bad  glob. route  -39.5     -310      -7.1   0                            2026-12-22-routed-eco.rst
2026-12-23  plane_slice  1754f43  glob. route  -28.9     -294      +16.4  0                            2026-12-23-gate-branches.rst
2026-12-23  plane_slice  1754f43  routed, ECO  -7.2      -9        +3.7   0         0                  2026-12-23-gate-branches.rst
2026-12-23  path_unit    1754f43  glob. route  -27.6     -234      -1.5   6                            2026-12-23-gate-branches.rst
2026-12-23  plane_slice  trial    glob. route  -12.0     -16                                           2026-12-23-gate-branches.rst
2026-12-23  plane_slice  1cb8ba8  glob. route  -10.4     -76       +14.6  0                            2026-12-23-gate-branches.rst
2026-12-23  plane_slice  1cb8ba8  routed, ECO  +4.7      0         +2.0   0         0      2,583.3     2026-12-23-gate-branches.rst
2026-12-23  plane_slice  trial    glob. route  -41.6     -169      +6.3                                2026-12-23-gate-branches.rst
2026-12-23  path_unit    trial    glob. route  -49.1     -500      +2.5                                2026-12-23-gate-branches.rst
2026-12-23  path_unit    trial    glob. route  -40.8     -610      +7.0                                2026-12-23-gate-branches.rst
2026-12-23  path_unit    trial    glob. route  -51.1     -749      +2.4   67                           2026-12-23-gate-branches.rst
2026-12-23  path_unit    trial    glob. route  -157.1    -25,464   -63.6  46                           2026-12-23-gate-branches.rst
2026-12-23  path_unit    trial    glob. route  -96.0     -3,739    -23.7  12                           2026-12-23-gate-branches.rst
2026-12-23  plane_slice  5f5e60e  routed, ECO  +4.7      0         +2.0   0         0      2,583.3     2026-12-23-path-unit-floorplan.rst
2026-12-23  path_unit    trial    glob. route  -253.4    -14,028          1,832                         2026-12-23-path-unit-floorplan.rst
2026-12-23  path_unit    trial    glob. route  -243.2    -26,602          1,895                         2026-12-23-path-unit-floorplan.rst
2026-12-23  path_unit    trial    glob. route  -238.5    -14,019          2,173                         2026-12-23-path-unit-floorplan.rst
2026-12-23  path_unit    e5a8f5e  glob. route  -72.6     -717      +0.6   0                            2026-12-23-path-unit-floorplan.rst
2026-12-23  path_unit    09d58c1  routed, ECO  -61.6     -612      +4.0   0         1      5,011.1     2026-12-23-path-unit-floorplan.rst
2026-12-23  srg_top      09d58c1  routed, ECO  +35.9     0         -8.5   0                            2026-12-23-path-unit-floorplan.rst
2026-12-23  path_unit    3e6302a  glob. route  -23.1     -73       +5.8   0                            2026-12-23-path-unit-timing.rst
2026-12-23  path_unit    3e6302a  routed, ECO  -345.5              -12.6  0         0      4,839.5     2026-12-23-path-unit-timing.rst
2026-12-23  plane_slice  9ded512  routed, ECO  +4.7      0         +2.0   0         0      2,583.5     2026-12-23-path-unit-timing.rst
2026-12-23  path_unit    9ded512  glob. route  -23.1     -73       +5.8   0                            2026-12-23-path-unit-timing.rst
2026-12-23  path_unit    9ded512  routed, ECO  -88.3     -13,958   -16.1  0         0      4,846.3     2026-12-23-path-unit-timing.rst
2026-12-23  path_unit    trial    routed, ECO  -47.7     -635      -15.2            0                  2026-12-23-path-unit-timing.rst
2026-12-23  srg_top      9ded512  routed, ECO  +13.4     0         +5.0   0         0      2,068.8     2026-12-23-path-unit-timing.rst
2026-12-23  plane_slice  4079d5c  routed, ECO  +0.7      0         +5.1   0         0      2,583.5     2026-12-23-path-unit-timing.rst
2026-12-23  path_unit    4079d5c  routed, ECO  -24.3     -234      +5.0   0         0      4,843.3     2026-12-23-path-unit-timing.rst
2026-12-23  srg_top      4079d5c  routed, ECO  +41.5     0         +4.1   0         0      2,053.2     2026-12-23-path-unit-timing.rst
2026-12-24  path_unit    18cc13b  glob. route  -15.1     -31       +0.8   0                            2026-12-24-closure.rst
2026-12-24  path_unit    18cc13b  routed, ECO  +5.1      0         +4.9   0         0                  2026-12-24-closure.rst
2026-12-24  path_unit    0d2bc89  routed, ECO  -34.2     -153      +4.9   0         0                  2026-12-24-closure.rst
2026-12-24  path_unit    4abf85b  routed, ECO  +5.4      0         +4.9   0         0      4,774.2     2026-12-24-closure.rst
2026-12-24  srg_top      4abf85b  routed, ECO  +29.5     0         -7.5   0         0      2,050.3     2026-12-24-closure.rst
2026-12-24  plane_slice  7554694  routed, ECO  +0.7      0         +2.0   0         0      2,583.5     2026-12-24-closure.rst
2026-12-24  path_unit    7554694  routed, ECO  +5.4      0         +4.9   0         0      4,774.2     2026-12-24-closure.rst
2026-12-24  srg_top      7554694  routed, ECO  +31.1     0         +5.0   0         0      2,056.7     2026-12-24-closure.rst
2026-12-24  path_unit    eb4d324  glob. route  -10.2     -28       +6.3                                2026-12-24-release-1.1.rst
2026-12-24  plane_slice  ba99d42  routed, ECO  +0.7      0         +2.0   0         0      2,583.5     2026-12-24-release-1.1.rst
2026-12-24  path_unit    ba99d42  routed, ECO  +5.7      0         +3.7   0         0      4,767.4     2026-12-24-release-1.1.rst
2026-12-24  srg_top      ba99d42  routed, ECO  +51.0     0         +4.7   0         0      2,128.9     2026-12-24-release-1.1.rst
2026-12-25  plane_slice  a2ce89d  placement    +0.1      0                                 2,541.3     2026-12-25-spares.rst
2026-12-25  plane_slice  a2ce89d  glob. route  -14.3     -72       +4.0   0                            2026-12-25-spares.rst
2026-12-25  plane_slice  9003170  routed, ECO  -3.4      -3        +5.1   0         0                  2026-12-25-spares.rst
2026-12-25  plane_slice  b2a6ef6  routed, ECO  +4.5      0         +5.3   0         0                  2026-12-25-spares.rst
2026-12-25  path_unit    a2ce89d  placement    +0.1      0                                             2026-12-25-spares.rst
2026-12-25  path_unit    a2ce89d  glob. route  -24.9     -145      +5.1   0                            2026-12-25-spares.rst
2026-12-25  path_unit    3ba4e29  glob. route  -27.1     -157      +6.4   0                            2026-12-25-path-unit-eco.rst
2026-12-25  path_unit    3ba4e29  routed       -42.2     -233      +4.1             7                  2026-12-25-path-unit-eco.rst
2026-12-25  path_unit    f5ccc67  glob. route  -82.9     -478                0                            2026-12-25-defect-mends.rst
2026-12-25  path_unit    aabfe25  glob. route  -53.1     -216      -0.8   0                            2026-12-25-defect-mends.rst
2026-12-25  path_unit    aabfe25  routed       -76.6     -800                        2                  2026-12-25-defect-mends.rst
2026-12-25  path_unit    a2953df  routed, ECO  -41.3     -188      +5.0   0         0                  2026-12-25-defect-mends.rst
2026-12-25  plane_slice  a2953df  routed, ECO  +4.5      0         +5.3   0         0                  2026-12-25-defect-mends.rst
2026-12-26  path_unit    0ac071d  routed, ECO  +2.5      0         +5.0   0         0      4,903.3     2026-12-26-path-unit-closure.rst
2026-12-26  plane_slice  0ac071d  routed, ECO  +4.5      0         +5.1   0         0                  2026-12-26-path-unit-closure.rst
2026-12-26  srg_top      0ac071d  routed, ECO  +57.8     0         +4.8   0         0      2,200.4     2026-12-26-path-unit-closure.rst
2026-12-26  srg_top      285e302  routed, ECO  +74.3     0         +5.0   0         0      2,201.7     2026-12-26-skew-floor.rst
2026-12-27  plane_slice  d302b29  routed, ECO  +4.5      0         +5.1   0         0      2,596.1     2026-12-26-short-route-resets.rst
2026-12-27  path_unit    d302b29  routed, ECO  +2.5      0         +5.0   0         0      4,903.3     2026-12-26-short-route-resets.rst
2026-12-27  srg_top      d302b29  routed, ECO  +74.3     0         +5.0   0         0      2,201.7     2026-12-26-short-route-resets.rst
==========  ===========  =======  ===========  ========  ========  =====  ========  =====  ==========  =================================

Rows whose commit reads trial were built in scratch worktrees from a
commit of the run's record with one change, which the record describes.
The path unit's trial rows of 2026-12-23-path-unit-floorplan.rst are read
at global route before its repair. The two rows of
2026-12-25-path-unit-eco.rst give hold at FF, after the hold repair at
global route and before the ECO.

Functional runs: 2026-12-21-bench.rst (bench and mutants), 2026-12-21-size.rst
(cell counts and ``VALIANT_COUNT``), 2026-12-22-path-unit-mutants.rst (the path
unit's mutants after ee20bad, and again at ac6d937), 2026-12-25-mutants.rst (the survivors of the current draw at
every level, with their reasons).

The path unit's rows of 2026-12-25-defect-mends.rst come from one working
build: its stages up to the tree at f5ccc67, global route again at aabfe25,
and the ECO at a2953df, whose flow files for that stage equal aabfe25's.

Other records: 2026-12-25-eco-detour.rst (the cause of the path unit's long
ECO net in release 1.1), 2026-12-25-path-unit-eco.rst (the path unit's ECO
of release 1.2: hold repair at global route and the shorts beside a strap),
2026-12-25-defect-mends.rst (the mends of four defects, their tests, their
layout runs and release 1.1 rebuilt).

The rows of 2026-12-26 give setup and hold of the whole runs.
2026-12-26-skew-floor.rst holds the route clock's skew across the levels
and the top's ECO step that mends it.
2026-12-26-short-route-resets.rst holds the bench case of route resets
shorter than one ``clk_route`` cycle and the build from an empty folder
whose whole runs ran it at gate level; its rows, dated by the end of those
runs, give setup and hold of the whole runs.
