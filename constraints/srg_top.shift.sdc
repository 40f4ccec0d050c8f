create_clock -name clk_route -period 10000 [get_ports clk_route]
set_clock_uncertainty -setup 50 [get_clocks clk_route]
set_clock_uncertainty -hold 8 [get_clocks clk_route]

# the tester drives both clocks at one rate and phase, so paths between them are timed as synchronous
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]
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

# shift mode
# scan_en high selects the scan inputs and holds the clock gates open
set_case_analysis 1 [get_ports scan_en]
# test_mode high bypasses the reset synchronisers, so the tester drives both resets at its clock edges
set_case_analysis 1 [get_ports test_mode]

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

# ports of the route clock, every chain but 23
set route_scan_in {}
set route_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend route_scan_in "scan_in\[$chain\]"
  lappend route_scan_out "scan_out\[$chain\]"
}
set route_inputs [get_ports [concat {rst_route_n req_valid req_dest* req_flow_key* req_class* req_ordered route_ready hint_*} $route_scan_in]]
set route_outputs [get_ports [concat {req_ready route_valid route_data*} $route_scan_out]]
set_input_delay {*}$route -max 4000 $route_inputs
set_input_delay {*}$route -min 0 $route_inputs
set_output_delay {*}$route -max 4000 $route_outputs
set_output_delay {*}$route -min 0 $route_outputs

# ports of the fabric clock
set fabric_inputs [get_ports {rst_fabric_n ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready scan_in[23]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* scan_out[23]}]
set_input_delay {*}$fabric -max 4000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 4000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# crossings in shift
# the qualified buses (the committed set and held counter number into the route domain, the snapshot
# into the fabric domain) end only on functional D inputs, which scan_en high deselects, and their hold
# is cut for that reason. every chain stays within one domain, so no scan path is cut. setup stays timed
# at the tester's period.
set into_route [get_cells {committed_set* u_snapshot.number_held*}]
set into_fabric [get_cells {u_snapshot.snapshot*}]
set_false_path -hold -from $into_route -to [get_clocks clk_route]
set_false_path -hold -from $into_fabric -to [get_clocks clk_fabric]
