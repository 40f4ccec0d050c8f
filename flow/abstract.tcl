source $::env(FLOW_DIR)/common.tcl
suppress_message STA 1212

# source stage and view folder
set view $::env(VIEW)
set source_stage [expr {[info exists ::env(SOURCE_STAGE)] ? $::env(SOURCE_STAGE) : "place"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $out}]
set before_tree [expr {$source_stage in {scan place}}]
file mkdir $view_dir
read_views $view
read_db $out/$source_stage.odb

# drop set_driving_cell from the view's SDC, because write_timing_model
# counts a port's driving cell into every arc
set source [open $::env(SDC)]
set view_sdc [open $view_dir/abstract.sdc w]
while {[gets $source line] >= 0} {
  if {![regexp {^\s*set_driving_cell } $line]} {
    puts $view_sdc $line
  }
}
close $source
close $view_sdc

if {!$before_tree} {
  set ::clock_tree_built 1
}
read_sdc $view_dir/abstract.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# scan-stage views have no wire load, port buffers or repairs. the chains are
# stitched in memory, in any order, only to give the scan ports arcs, and their
# list goes to the view folder to leave the placed one alone.
if {$source_stage eq "scan"} {
  source $::env(FLOW_DIR)/scan_stitch.tcl
  set out $view_dir
  stitch_chains [setting scan_chains] [setting scan_first_port]
}
if {$source_stage eq "final"} {
  read_spef $out/final.spef
} elseif {$source_stage ne "scan"} {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# insertion from the clock pin to the flops, for the top's tree
if {!$before_tree && $view eq "slow"} {
  sta::worst_slack_cmd max
  set port_arrival 0.0
  set paths [[lindex [[sta::get_port_pin [get_ports clk_route]] vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set port_arrival [expr {max($port_arrival, [sta::time_sta_ui [[$paths next] arrival]])}]
  }
  $paths finish
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {[string match SDFH* [get_property $cell ref_name]] && ![string match spare_* [get_full_name $cell]]} {
      lappend arrivals [expr {[get_property $pin arrival_max_rise] - $port_arrival}]
    }
  }
  set handle [open $out/clock_insertion.txt w]
  puts $handle [format "insertion_ps %.1f %.1f %.1f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  close $handle
}

write_timing_model -library_name ${level}_$view -cell_name $level $view_dir/${level}_$view.lib
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
