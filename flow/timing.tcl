source $::env(FLOW_DIR)/common.tcl
suppress_message STA 1212

read_views
read_db $out/place.odb
timing_setup $::env(SDC)
estimate_parasitics -placement
write_reports $::env(STAGE)
