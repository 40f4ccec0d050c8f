create_clock -name clk_route -period 1000 [get_ports clk_route]
set_clock_uncertainty -setup 30 [get_clocks clk_route]
set_clock_uncertainty -hold 8 [get_clocks clk_route]

create_clock -name clk_fabric -period 1666.7 [get_ports clk_fabric]
set_clock_uncertainty -setup 50 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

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
# test_mode low puts the reset synchronisers in the reset paths
set_case_analysis 0 [get_ports test_mode]

# partition outputs tied low
# bit 15 of every score and the top bits of hops 4 and 5 are tied inside the partitions and have
# no arc in the block Liberty. holding them at 0 keeps the inputs behind them from reading as unconstrained.
set_case_analysis 0 [get_pins {u_slice*/score_data[26] u_slice*/score_data[53] u_slice*/score_data[80] u_slice*/score_data[107]}]
set_case_analysis 0 [get_pins {u_path/route_data[40] u_path/route_data[46] u_path/route_data[47]}]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the bank and flowlet macros have a typical view only, so they get twice the design's derate
# they are present only when the partitions are read flat
foreach macro {fakeram7_64x28 fakeregfile_128x64} {
  set typical_only [get_lib_cells -quiet */$macro]
  if {[llength $typical_only]} {
    set_timing_derate -cell_delay -early 0.90 $typical_only
    set_timing_derate -cell_delay -late 1.10 $typical_only
  }
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [get_ports {clk_route clk_fabric}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs -no_clocks]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set route [at_mean_arrival clk_route]
set fabric [at_mean_arrival clk_fabric]

# request intake
set requests [get_ports {req_valid req_dest* req_flow_key* req_class* req_ordered}]
set_input_delay {*}$route -max 450 $requests
set_input_delay {*}$route -min 0 $requests
set_output_delay {*}$route -max 450 [get_ports req_ready]
set_output_delay {*}$route -min 0 [get_ports req_ready]

# route output
set_input_delay {*}$route -max 400 [get_ports route_ready]
set_input_delay {*}$route -min 0 [get_ports route_ready]
set_output_delay {*}$route -max 400 [get_ports {route_valid route_data*}]
set_output_delay {*}$route -min 0 [get_ports {route_valid route_data*}]

# load hints
set_input_delay {*}$route -max 550 [get_ports hint_*]
set_input_delay {*}$route -min 0 [get_ports hint_*]

# AHB-Lite slave
set bus_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric -max 830 $bus_inputs
set_input_delay {*}$fabric -min 0 $bus_inputs
set_output_delay {*}$fabric -max 830 $bus_outputs
set_output_delay {*}$fabric -min 0 $bus_outputs

# scan, chain 23 on the fabric clock
set route_scan_in {}
set route_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend route_scan_in "scan_in\[$chain\]"
  lappend route_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$route -max 400 [get_ports $route_scan_in]
set_input_delay {*}$route -min 0 [get_ports $route_scan_in]
set_output_delay {*}$route -max 400 [get_ports $route_scan_out]
set_output_delay {*}$route -min 0 [get_ports $route_scan_out]
set_input_delay {*}$fabric -max 667 [get_ports {scan_in[23]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$fabric -max 667 [get_ports {scan_out[23]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[23]}]

# resets
# both resets are asynchronous and, with test_mode low, reach only the clears of their synchronisers,
# which hold req_ready, route_valid and ahb_hreadyout low from assertion. they are bounded to one
# route period, and removal is cut because each synchroniser retimes the release.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_route_n rst_fabric_n}]
set_false_path -hold -from [get_ports {rst_route_n rst_fabric_n}]

# crossings
# the two clocks are asynchronous. toggles and levels enter a synchroniser's first stage, and each
# qualified bus is held while the toggle that loads it is in flight. every crossing is bounded to
# one route period without clock latency, and hold is cut because no edge of the other clock relates to it.
set first_stages [get_pins {*_sync.first_stage*/D}]
set into_route [get_cells {committed_set* u_snapshot.number_held*}]
set into_fabric [get_cells {u_snapshot.snapshot*}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_fabric] -to $first_stages
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_route] -to $first_stages
set_max_delay 1000 -ignore_clock_latency -from $into_route -to [get_clocks clk_route]
set_max_delay 1000 -ignore_clock_latency -from $into_fabric -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to $first_stages
set_false_path -hold -from [get_clocks clk_route] -to $first_stages
set_false_path -hold -from $into_route -to [get_clocks clk_route]
set_false_path -hold -from $into_fabric -to [get_clocks clk_fabric]
