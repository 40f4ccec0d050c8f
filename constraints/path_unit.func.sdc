create_clock -name clk_route -period 1000 [get_ports clk_route]
set_clock_uncertainty -setup 30 [get_clocks clk_route]
set_clock_uncertainty -hold 8 [get_clocks clk_route]

# clock tree
# the flow sets clock_tree_built and rereads this file once the tree is built, and the port budgets then follow the tree
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode
# scan_en low selects the functional inputs and leaves the clock gates to their enables
set_case_analysis 0 [get_ports scan_en]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the flowlet macros have a typical view only, so they get twice the design's derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [get_ports clk_route]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs -no_clocks]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set route [at_mean_arrival clk_route]

# broadcast, settings, stall and reset from the top
set from_top [get_ports {rst_route_n bcast_* cfg_* route_hold}]
set_input_delay {*}$route -max 550 $from_top
set_input_delay {*}$route -min 0 $from_top

# scores from the slices
set_input_delay {*}$route -max 500 [get_ports score_*]
set_input_delay {*}$route -min 0 [get_ports score_*]

# route and event pulses to the top
set to_top [get_ports {route_valid route_data* stat_*}]
set_output_delay {*}$route -max 550 $to_top
set_output_delay {*}$route -min 0 $to_top

# scan
set_input_delay {*}$route -max 400 [get_ports scan_in*]
set_input_delay {*}$route -min 0 [get_ports scan_in*]
set_output_delay {*}$route -max 400 [get_ports scan_out*]
set_output_delay {*}$route -min 0 [get_ports scan_out*]
