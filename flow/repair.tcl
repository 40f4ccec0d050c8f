source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
suppress_message STA 1212

# one corner per session, because repair with both corners loaded took 2 to 3 s an iteration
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

# shift-mode hold at the top
# both clocks run at one rate in shift, so the crossings and reset paths that
# the func SDC cuts are timed for hold. it runs at the slow corner because the
# top's early and late flops are about 100 ps apart.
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

# setup, with margin for the parasitics of global routing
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
# scan_en is released so that the shift paths are repaired too. the resizer
# uses one hold cell per run, so HB4xp67 brings large misses to within 20 ps
# and HB1xp67 closes the rest.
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
