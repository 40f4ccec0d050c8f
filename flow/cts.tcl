source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
suppress_message STA 1212

read_corners
read_db $out/place.odb
timing_setup $::env(SDC)
set block [ord::get_db_block]
estimate_parasitics -placement
stage_reports place

# tables off the tree
# The tree builder would put the flowlet tables on a macro tree of their own,
# clocked well ahead of the flops. Their clock pins are taken off and hung on
# the nearest leaf of the register tree once it is built.
set root_net [$block findNet [get_name [get_ports clk_route]]]
set root_flops {}
foreach iterm [$root_net getITerms] {
  if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    lappend root_flops $iterm
  }
}
set table_pins {}
foreach table [macros_of [setting macro_master]] {
  foreach pin {rclk wclk} {
    set iterm [$table findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      lappend table_pins $iterm
      $iterm disconnect
    }
  }
}

# tree
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets

proc nearest_leaf {iterm flops} {
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance {}
  foreach flop $flops {
    set box [[$flop getInst] getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return [$best getNet]
}

foreach iterm $table_pins {
  set leaf [nearest_leaf $iterm $root_flops]
  $iterm connect $leaf
  puts "table clock [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$leaf getName]"
}

read_tree_sdc
detailed_placement
estimate_parasitics -placement
stage_reports cts_tree

# hold at both corners
# Setup repair is left to a later pass, because after the tree it stalled at
# -79 ps on the stage 7 sums after 450 iterations. Hold is repaired with scan_en
# free, so that the shift paths between chained flops get their buffers too.
# Delay cells are allowed for hold only.
set test_ports [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $test_ports
unset_dont_use [get_lib_cells */HB*xp67*]
repair_timing -hold -hold_margin 10 -verbose
set_dont_use [get_lib_cells */HB*xp67*]
set_case_analysis 0 $test_ports

detailed_placement
global_connect
estimate_parasitics -placement
check_placement -verbose -report_file_name $out/cts.check_placement.txt
write_db $out/cts.odb
stage_reports cts
