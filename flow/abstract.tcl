source $::env(FLOW_DIR)/common.tcl
suppress_message STA 1212

set view $::env(VIEW)
read_views $view
read_db $out/place.odb

# write_timing_model counts the clock port's driving cell into every arc, so
# the view is written from a copy of the SDC without it
set source [open $::env(SDC)]
set view_sdc [open $out/abstract.sdc w]
while {[gets $source line] >= 0} {
  if {![regexp {set_driving_cell .*clk_} $line]} {
    puts $view_sdc $line
  }
}
close $source
close $view_sdc

read_sdc $out/abstract.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${level}_$view -cell_name $level $out/${level}_$view.lib
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
