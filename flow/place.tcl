source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
suppress_message STA 1212

read_views
read_db $out/scan.odb
timing_setup $::env(SDC)
set block [ord::get_db_block]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]

buffer_ports
global_placement -timing_driven -density [setting place_density] -pad_left 1 -pad_right 1
estimate_parasitics -placement

# chains by location, then the tree-free repairs
stitch_chains [setting scan_chains] [setting scan_first_port]
global_connect
estimate_parasitics -placement

if {$stage eq "global"} {
  write_db $out/global.odb
  source $::env(FLOW_DIR)/gate.tcl
  exit
}

# the functional SDC holds scan_en at 0, which would leave its net unbuffered
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
if {[setting repair_timing]} {
  repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer,vt_swap" \
    -skip_last_gasp
}
detailed_placement
global_connect
estimate_parasitics -placement
write_db $out/place.odb
check_placement -verbose -report_file_name $out/place.check_placement.txt

write_verilog $out/place.v
write_def $out/place.def
write_reports place
report_utilisation $out/place.utilisation.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/place.drv.txt
