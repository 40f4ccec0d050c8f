set ::env(STAGE) global
source $::env(FLOW_DIR)/place.tcl
