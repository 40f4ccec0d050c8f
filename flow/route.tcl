source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
suppress_message STA 1212

read_corners
set stage $::env(STAGE)
if {$stage eq "grt"} {
  read_db $out/cts.odb
} else {
  read_db $out/grt.odb
}
timing_setup $::env(SDC)
read_tree_sdc

# layers
# M1 carries only cell pins and rails, so signals start on M2.
set top_layer [lindex [setting route_layers] end]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

if {$stage eq "drt"} {
  detailed_route -output_drc $out/route.drc.rpt -output_maze $out/route.maze.log \
    -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1 -drc_report_iter_step 5
  check_antennas -report_file $out/route.antenna.txt
  write_db $out/route.odb
  exit
}

# global route
# Congestion is allowed, so that the overflow is reported and the detailed
# router shows where it lands rather than the run stopping here.
global_route -congestion_report_file $out/grt.congestion.rpt -congestion_iterations 10 \
  -allow_congestion -verbose
global_connect
check_antennas -report_file $out/grt.antenna.txt
estimate_parasitics -global_routing
write_guides $out/route.guide
write_db $out/grt.odb
stage_reports grt
