source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
suppress_message STA 1212

read_corners
read_db $out/eco.odb
timing_setup $::env(SDC)
read_tree_sdc

# fill
# fillers of every Vt to avoid DPL-0050, and no decap cells, which would land
# beside routed wires
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose -report_file_name $out/final.check_placement.txt
global_connect

# views
# written before extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/final.v

# extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/final.spef
}
# the tree SDC once more, because the port delays' reference register is
# chosen from the arrivals, which change with the wires
read_tree_sdc
stage_reports final
report_power -scene slow > $out/final.power.txt
