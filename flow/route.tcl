source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
suppress_message STA 1212

# slow corner only
read_views slow
# the top starts from its shift-mode hold repair
read_db $out/[expr {[dict exists $config shift_hold_repair] ? "cts_shift.odb" : "cts.odb"}]
timing_setup $::env(SDC)
read_tree_sdc

# hold at the slow corner
# the top's flops are clocked between the slices and the path unit, so paths
# into the later partition can miss hold at SS
if {[dict exists $config slow_hold_repair] && [setting slow_hold_repair]} {
  estimate_parasitics -placement
  set test_ports [get_ports -quiet {scan_en test_mode}]
  unset_case_analysis $test_ports
  set_dont_use [get_lib_cells {*/BUF* */HB*}]
  unset_dont_use [get_lib_cells */HB4xp67*]
  repair_timing -hold -hold_margin 5 -allow_setup_violations -verbose
  set_case_analysis 0 $test_ports
  unset_dont_use [get_lib_cells */BUF*]
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQx4*}
  detailed_placement
  global_connect
}

# layers
set top_layer [lindex [setting route_layers] end]
set clock_layers [expr {[dict exists $config clock_layers] ? [setting clock_layers] : "M4 $top_layer"}]
set_routing_layers -signal M2-$top_layer -clock [join $clock_layers -]

# M2 and M4 keep the least in reserve, because the path unit overflows on them
foreach {layer adjustment} {M2 0.20 M3 0.20 M4 0.05 M5 0.10} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route
# allow congestion so that the detailed router shows where it lands
global_route -congestion_report_file $out/grt_before.congestion.rpt -congestion_iterations 20 \
  -allow_congestion -verbose
estimate_parasitics -global_routing
corner_reports grt_before

# repair on routed parasitics
# detours cost the slice tens of ps, so slew and setup are repaired again and
# the block is routed afresh. a full route was faster than an incremental one
# in the path unit.
if {![dict exists $config grt_repair] || [setting grt_repair]} {
  repair_design
  repair_timing -setup -setup_margin 15 -repair_tns 30 -max_utilization [repair_utilisation] -max_iterations 80 \
    -verbose
  detailed_placement
  global_route -congestion_report_file $out/grt.congestion.rpt -congestion_iterations 20 \
    -allow_congestion -verbose
}
global_connect
check_antennas -report_file $out/grt.antenna.txt
estimate_parasitics -global_routing
write_guides $out/route.guide
write_db $out/grt.odb
corner_reports grt
sta::redirect_file_begin $out/grt.drv.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
