set platform $::env(FLOW_HOME)/platforms/asap7
set case_dir [file dirname [info script]]
set out $::env(OUT_DIR)
file mkdir $out

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog $case_dir/detour_case.v
link_design detour_case

initialize_floorplan -site asap7sc7p5t -die_area {0 0 30.024 30.24} -core_area {1.08 1.08 28.944 29.16}
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

# three pairs of inverters, each pair 6 um apart
foreach {name x y} {around 4 5 blocked 18 27 direct 4 27} {
  place_inst -name u_${name}_drive -location [list $x $y] -status PLACED
  place_inst -name u_${name}_load -location [list [expr {$x + 6}] $y] -status PLACED
}
detailed_placement

# walls on every routing layer between the pairs' cells
# the one across the around pair goes after the route, so that the pair is
# left routed round a wall that is no longer there. the one across the blocked
# pair stays.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc wall {x0 y0 x1 y1} {
  set walls {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    lappend walls [odb::dbObstruction_create $::block [[ord::get_db_tech] findLayer $layer] \
      [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]]
  }
  return $walls
}
set temporary [wall 5.5 0.0 8.5 17.0]
wall 19.5 15.0 22.5 30.24

set_routing_layers -signal M2-M5 -clock M4-M5
global_route -allow_congestion
detailed_route -verbose 0
foreach obstruction $temporary {
  odb::dbObstruction_destroy $obstruction
}
write_db $out/routed.odb
