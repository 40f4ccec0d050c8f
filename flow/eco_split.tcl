# ECO repair with long nets split, at the levels that set ECO_SPLIT in
# flow/route.mk (the path unit and the top)
#
# repair_design judges buffering on placement estimates, so a routed net
# whose extracted slew is over its limit but whose estimate is not gets no
# buffer, and the largest driver of its function cannot bring a long wire
# under the limit either. at 9d7e477 the path unit's second ECO round left
# such a net: a BUFx24 with 20 loads over 48 x 38 um and 200 um of route read
# 340 ps at FF against 320.
#
# after upsize_slew_drivers of flow/eco.tcl, each net with a pin still over
# its limit less the ECO's slew margin is split: the half of its loads
# farthest from the driver moves to a new buffer at their centroid, of the
# size that gives the best setup slack through both nets among those that
# meet the slew target. the ECO's later steps
# place the buffer and route both nets again. a register's net is left to
# eco.tcl, which buffers it, and a net that cannot be split or still misses
# is reported with FLW-0049 and left to sign-off's electrical check.
#
# the buffer and its net take different names (slew_split and
# slew_split_net), since one name for both, as first written, stopped
# sign-off's netlist reader on the path unit.
#
# eco.tcl itself is not changed, so that the stage keys and results of the
# plane slice, whose RTL is unchanged since release 1.0, stay those of that
# release: this file attaches the split to eco.tcl's procedure by a trace
# and then runs eco.tcl.

# worst setup slack of paths through the given pins, in ps
proc worst_setup_slack {pins} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || [string match -nocase *inf* $slack]} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return 1e30
  }
  return $worst
}

proc split_net_loads {net target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    return [list 0 "no single driver"]
  }
  set driver_inst [get_cells -of_objects $driver]
  set driver_cell [get_name [get_lib_cells -of_objects $driver_inst]]
  if {[regexp {^(SDF|DFF|ICG)} $driver_cell]} {
    return [list 0 "driver $driver_cell is left to eco.tcl"]
  }
  set loads [get_pins -of_objects $net -filter "direction==input"]
  if {[llength $loads] < 2} {
    return [list 0 "[llength $loads] load"]
  }
  set origin [[sta::sta_to_db_inst $driver_inst] getLocation]
  set ranked {}
  foreach load $loads {
    set location [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation]
    set distance [expr {abs([lindex $location 0] - [lindex $origin 0]) + abs([lindex $location 1] - [lindex $origin 1])}]
    lappend ranked [list $load $distance [lindex $location 0] [lindex $location 1]]
  }
  set ranked [lsort -integer -index 1 $ranked]
  set near_count [expr {[llength $ranked] / 2}]
  set far {}
  set x 0.0
  set y 0.0
  foreach entry [lrange $ranked $near_count end] {
    lappend far [lindex $entry 0]
    set x [expr {$x + [lindex $entry 2]}]
    set y [expr {$y + [lindex $entry 3]}]
  }
  set x [expr {$x / [llength $far] / double($dbu)}]
  set y [expr {$y / [llength $far] / double($dbu)}]
  set near [lmap entry [lrange $ranked 0 [expr {$near_count - 1}]] {lindex $entry 0}]

  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $far -location [list $x $y] \
    -buffer_name slew_split -net_name slew_split_net
  set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $far 0]] -filter "direction==output"]]
  # the size with the best worst setup slack through the two nets, among
  # those that meet the slew target; sized by slew alone, a BUFx2 at
  # ea4b372 put 217 ps on a critical path (setup -31.1 ps at SS)
  set input [get_pins [get_full_name $buffer]/A]
  set best_size ""
  set best_slack ""
  foreach size {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f} {
    replace_cell $buffer ${size}_ASAP7_75t_R
    set worst [expr {max([worst_slew $far], [worst_slew $near])}]
    set slack [worst_setup_slack [concat $near [list $input]]]
    if {$worst <= $target && ($best_slack eq "" || $slack > $best_slack + 0.5)} {
      set best_size $size
      set best_slack $slack
    }
  }
  if {$best_size eq ""} {
    set best_size BUFx16f
  }
  replace_cell $buffer ${best_size}_ASAP7_75t_R
  set worst [expr {max([worst_slew $far], [worst_slew $near])}]
  return [list $buffer [format "%d loads to %s (%s) at %.1f %.1f um, worst slew then %.1f ps, worst setup slack through it %.1f ps" \
    [llength $far] [get_full_name $buffer] [get_name [get_lib_cells -of_objects $buffer]] $x $y $worst \
    [worst_setup_slack [concat $near [list $input]]]] $worst]
}

proc split_slew_nets {margin_pct} {
  set split 0
  set done {}
  foreach {pin_name limit} [slew_violators] {
    set pin [get_pins $pin_name]
    set target [expr {$limit * (1.0 - $margin_pct / 100.0)}]
    set before [get_property $pin slew_max]
    if {$before <= $target} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]
    if {$net_name in $done} {
      continue
    }
    lappend done $net_name
    set result [split_net_loads $net $target]
    if {[lindex $result 0] eq "0"} {
      utl::warn FLW 49 [format "%s: slew %.1f ps over %.1f ps, net %s not split: %s" $pin_name $before $target $net_name [lindex $result 1]]
      continue
    }
    utl::info FLW 47 [format "%s: slew %.1f ps, net %s split, %s" $pin_name $before $net_name [lindex $result 1]]
    if {[lindex $result 2] > $target} {
      utl::warn FLW 49 [format "%s: net %s still at %.1f ps after the split, over %.1f ps" $pin_name $net_name [lindex $result 2] $target]
    }
    incr split
  }
  utl::info FLW 48 "$split nets split for slew"
}

# cells at the detailed route's violations are placed again
# the path unit's route at 3ba4e29 left M2 shorts beside the via stacks of a
# VDD strap (x 104.1 um) in a dense cluster of abutted cells, and the ECO's
# route of their nets stalled on three of them from its 8th iteration to its
# 41st. each cell within 0.3 um of a marker, other than clock cells and fixed
# ones, is unlocked with one site of padding on either side, so that the
# ECO's detailed_placement moves it, and eco.tcl then counts it as moved and
# routes its nets again. no marker, no change.
proc spread_violation_cells {} {
  set report $::out/route.drc.rpt
  if {![file exists $report]} {
    utl::error FLW 62 "$report is missing"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(0.3 * $dbu)}]
  set boxes {}
  foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [list [expr {round($x0 * $dbu) - $reach}] [expr {round($y0 * $dbu) - $reach}] \
      [expr {round($x1 * $dbu) + $reach}] [expr {round($y1 * $dbu) + $reach}]]
  }
  if {[llength $boxes] != [regexp -all {violation type:} $text]} {
    utl::error FLW 63 "$report: [regexp -all {violation type:} $text] violations but [llength $boxes] boxes read"
  }
  set picked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "LOCKED" || [[$inst getMaster] isBlock]} {
      continue
    }
    set clocked 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {$clocked} {
      continue
    }
    set rect [$inst getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$rect xMin] < $x1 && $x0 < [$rect xMax] && [$rect yMin] < $y1 && $y0 < [$rect yMax]} {
        lappend picked $inst
        break
      }
    }
  }
  foreach inst $picked {
    $inst setPlacementStatus PLACED
  }
  if {$picked ne {}} {
    set_placement_padding -instances [lmap inst $picked {get_cells [$inst getName]}] -left 1 -right 1
  }
  utl::info FLW 64 "[llength $picked] cells at [llength $boxes] route violations placed again: [join [lmap inst $picked {$inst getName}] {, }]"
}

# attach the split and the spreading to upsize_slew_drivers once eco.tcl
# defines it
trace add execution proc leave {apply {{command code result operation} {
  if {[lindex $command 1] eq "upsize_slew_drivers"} {
    trace add execution upsize_slew_drivers leave {apply {{command code result operation} {
      split_slew_nets [lindex $command 1]
      spread_violation_cells
    }}}
  }
}}}

# the ECO route step also runs through this file at these levels. with
# ECO_ROUTE_END_ITER set (the first round at the levels that set it in
# flow/route.mk), its detailed route stops after that many iterations, and
# the second round takes up the nets left in violation.
if {[info exists ::env(ECO_ROUTE_END_ITER)] && $::env(ECO_ROUTE_END_ITER) ne ""} {
  rename detailed_route ::eco_split_detailed_route
  proc detailed_route {args} {
    ::eco_split_detailed_route {*}$args -droute_end_iter $::env(ECO_ROUTE_END_ITER)
  }
}

source $::env(FLOW_DIR)/eco.tcl
