source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
suppress_message STA 1212

# one corner a session
# Repair with both corners loaded stalled at 2 to 3 s an iteration, so setup
# is repaired at the slow corner and hold at the fast corner, each alone.
set stage $::env(STAGE)
if {$stage eq "setup"} {
  read_views slow
  read_db $out/cts_tree.odb
} elseif {$stage eq "shift"} {
  read_views slow
  read_db $out/cts.odb
} else {
  read_views fast
  read_db $out/cts_setup.odb
}
timing_setup $::env(SDC)
read_tree_sdc
estimate_parasitics -placement
corner_reports cts_${stage}_before

# hold in the shift mode, at the top alone, from the shift SDC
# Both clocks run at one rate there and the synchronisers are bypassed, so
# the paths from the fabric's committed set into the route domain's shadow
# register, and the reset inputs into the synchronisers' clears, are timed
# for hold; the func SDC cuts both. The first full pass missed them by up to
# 58 ps at SS. The tree's early and late flops stand about 100 ps apart at
# the top, so the repair runs at the slow corner.
if {$stage eq "shift"} {
  set_dont_use [get_lib_cells {*/BUF* */HB*}]
  unset_dont_use [get_lib_cells */HB4xp67*]
  repair_timing -hold -hold_margin 8 -allow_setup_violations -verbose
  detailed_placement
  global_connect
  estimate_parasitics -placement
  check_placement -verbose -report_file_name $out/cts_shift.check_placement.txt
  write_db $out/cts_shift.odb
  corner_reports cts_shift
  exit
}

# The margin covers global routing's parasitics, which took 50 ps from the
# slice. Past 120 iterations the path unit's stage 7 paths stand still.
if {$stage eq "setup"} {
  repair_timing -setup -setup_margin 20 -repair_tns 30 -max_utilization [repair_utilisation] -max_iterations 120 -verbose
  detailed_placement
  global_connect
  estimate_parasitics -placement
  write_db $out/cts_setup.odb
  corner_reports cts_setup
  exit
}

# hold
# Hold is repaired with scan_en free, so that the shift paths between chained
# flops get their delay cells too. The resizer takes a single hold cell a run,
# chosen by delay over area, which was HB4xp67 everywhere. Large misses are
# taken to 20 ps short with it, and a second run closes what is left with
# HB1xp67.
set test_ports [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $test_ports
set_dont_use [get_lib_cells {*/BUF* */HB*}]
unset_dont_use [get_lib_cells */HB4xp67*]
repair_timing -hold -hold_margin -20 -allow_setup_violations -verbose
set_dont_use [get_lib_cells */HB4xp67*]
unset_dont_use [get_lib_cells */HB1xp67*]
repair_timing -hold -hold_margin 8 -allow_setup_violations -verbose
set_case_analysis 0 $test_ports

detailed_placement
global_connect
estimate_parasitics -placement
check_placement -verbose -report_file_name $out/cts.check_placement.txt
write_db $out/cts.odb
corner_reports cts
