source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
suppress_message STA 1212

# hold at both corners on global-route parasitics, ahead of detailed routing
# the placement estimate of the tree stage misses how much later the routed
# tree clocks the registers that lie far from the port budgets' reference
# register. in the path unit of release 1.2's working build the fast corner's
# hold was +3.8 ps on the placement estimate of grt.odb, -13.0 ps on its
# global-route estimate and -13.4 ps on the routed SPEF (score_data ports and
# shift paths), and the ECO then added 171 hold buffers into a routed block.
# on release 1.1's top the same estimates gave +6.9 ps and -20.0 ps at the
# fast corner, and the routed SPEF -13.3 ps. repaired here, those buffers are
# routed with the rest of the block.
read_corners
read_db $out/grt.odb
timing_setup $::env(SDC)
read_tree_sdc

# layers and adjustments as in route.tcl
set top_layer [lindex [setting route_layers] end]
set clock_layers [expr {[dict exists $config clock_layers] ? [setting clock_layers] : "M4 $top_layer"}]
set_routing_layers -signal M2-$top_layer -clock [join $clock_layers -]
foreach {layer adjustment} {M2 0.20 M3 0.20 M4 0.05 M5 0.10} {
  set_global_routing_layer_adjustment $layer $adjustment
}

estimate_parasitics -global_routing
stage_reports grt_hold_before

# useful skew at the clock gates, on global-route parasitics
# the tree stage balances each gate by its first flop on placement estimates,
# one 30 ps buffer for each 30 ps, and that rounding alone can cost tens of ps
# once the tree is routed. in the path unit's run at f5ccc67 it delayed the
# plane 0 gate and not the stage 8 gate, which left setup -82.9 ps here on the
# running sums sums8 from plane 0's scores, while the paths out of the stage 8
# flops kept +39.2 ps. a delay buffer here needs only its own delay in hand on
# the launch side, because the ECO's setup repair and skew step follow on
# routed parasitics. gates are moved before the hold repair, which follows
# them. the step balances: a gate also moves earlier by losing a delay buffer
# of the tree stage where the paths from its flops are the worse. on a scratch
# copy of the path unit at 9aac7de this took the plane 0 gate's buffer out
# and put two at the stage 8 gate, and global route read -41.8 ps against
# -53.1 after the hold repair, which took 663 hold buffers against 423
# (runs/2026-12-26-path-unit-closure.rst).
if {[info exists ::env(GRT_GATE_SKEW)] && $::env(GRT_GATE_SKEW) eq "1"} {
  source $::env(FLOW_DIR)/gate_skew.tcl
  set block [ord::get_db_block]
  # the legaliser places the new buffers, and its grid is built by a first run
  # on the legal placement
  detailed_placement
  gate_skew_delay $block 0.0 1
  estimate_parasitics -global_routing
  stage_reports grt_skew
}

# scan_en is released so that the shift paths are repaired too, as at the tree
# stage, and to the tree stage's margin of 8 ps. setup violations are not
# allowed, since the block still misses setup by tens of ps here and the ECO
# repairs both.
set test_ports [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $test_ports
set_dont_use [get_lib_cells {*/BUF* */HB*}]
unset_dont_use [get_lib_cells */HB1xp67*]
repair_timing -hold -hold_margin 8 -verbose
set_case_analysis 0 $test_ports
unset_dont_use [get_lib_cells */BUF*]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQx4*}

# the new buffers are legalised and the block is routed globally afresh, as
# after the setup repair in route.tcl
detailed_placement
global_route -congestion_report_file $out/grt_hold.congestion.rpt -congestion_iterations 20 \
  -allow_congestion -verbose
global_connect
check_antennas -report_file $out/grt.antenna.txt
estimate_parasitics -global_routing
write_guides $out/route.guide
write_db $out/grt.odb
stage_reports grt_hold
