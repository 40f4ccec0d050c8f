source $::env(FLOW_DIR)/common.tcl

read_db $out/grt.odb
set top_layer [lindex [setting route_layers] end]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# optional early stop, which keeps the DRC markers
set end_iteration {}
if {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne ""} {
  set end_iteration [list -droute_end_iter $::env(DROUTE_END_ITER)]
}
detailed_route -output_drc $out/route.drc.rpt -verbose 1 -drc_report_iter_step 5 {*}$end_iteration
check_antennas -report_file $out/route.antenna.txt
write_db $out/route.odb
