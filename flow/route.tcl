source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
suppress_message STA 1212

read_corners
read_db $out/cts.odb
timing_setup $::env(SDC)
read_tree_sdc

# layers
# M1 carries only cell pins and rails, so signals start on M2.
set top_layer [lindex [setting route_layers] end]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# The path unit's overflow is horizontal, on M2 and M4, so those keep the
# least in reserve. A reserve of 0.45 on M2 doubled the overflow.
foreach {layer adjustment} {M2 0.20 M3 0.20 M4 0.05 M5 0.10} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# both corners after the repairs
estimate_parasitics -placement
stage_reports cts

# global route
# Congestion is allowed, so that the overflow is reported and the detailed
# router shows where it lands rather than the run stopping here.
global_route -congestion_report_file $out/grt.congestion.rpt -congestion_iterations 20 \
  -allow_congestion -verbose
global_connect
check_antennas -report_file $out/grt.antenna.txt
estimate_parasitics -global_routing
write_guides $out/route.guide
write_db $out/grt.odb
stage_reports grt
