source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
suppress_message STA 1212

read_views
read_db $out/spares.odb
timing_setup $::env(SDC)
set block [ord::get_db_block]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]

buffer_ports
set placement_modes -timing_driven
if {[setting routability_driven]} {
  lappend placement_modes -routability_driven
}
global_placement {*}$placement_modes -density [setting place_density] -pad_left 1 -pad_right 1
estimate_parasitics -placement

# scan chains by location
stitch_chains [setting scan_chains] [setting scan_first_port]
global_connect
estimate_parasitics -placement

if {$stage eq "global"} {
  source $::env(FLOW_DIR)/gate.tcl
  write_db $out/global.odb
  write_def $out/global.def
  exit
}

# release the test ports, or their nets stay unbuffered
set test_ports [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports
if {[setting repair_timing]} {
  repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer,vt_swap" \
    -skip_last_gasp
}
detailed_placement

# repair again after legalisation, which moves some buffers by tens of
# microns. slew goes last because unbuffering for setup can leave a long
# wire on a weak driver.
estimate_parasitics -placement
if {[setting repair_timing]} {
  repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer,vt_swap" \
    -skip_last_gasp
}
repair_design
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
