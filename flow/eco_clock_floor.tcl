# skew floor of the route clock at the top, on the routed parasitics of the
# ECO repair (sourced by flow/eco_slew_list.tcl, which route.mk runs at the
# top only, so the partitions keep their ECO keys)
#
# the block implementation specification (Targets, clock) allows 100 ps of
# skew, and make clock-report measures it flat over the top's flops and the
# partitions' flops together. the top's tree stage (flow/cts_top.tcl) aims the
# top's flops at the partitions' mean insertion on placement estimates, which
# at the top read the tree below the arms 20 to 55 ps later than the routed
# SPEF, and global-route estimates 11 to 43 ps later, group by group (0ac071d's
# working build). the routed top's earliest flops then came 116.3 ps ahead of
# the path unit's latest: the hint port's gated flops at 329.1 ps flat against
# the stage 8 flops at 445.4 ps.
#
# here every group of top flops on clk_route whose earliest flop lies under a
# floor, the partitions' latest flop less the limit and a margin, gets delay
# buffers ahead of its clock gate's CLK pin (gated flops) or ahead of its leaf
# buffer's input (free flops), one at a time and each measured, while
# - the group's latest flop stays under a ceiling, the partitions' earliest
#   flop plus the limit less the margin, and
# - the setup paths that start at its flops and end outside the group keep the
#   buffer's delay plus 10 ps.
# a partition's flops lie at the arrival at its clk_route pin plus its own
# insertion (min and max of clock_insertion.txt, written with its views from
# its routed SPEF). the step runs ahead of the ECO's hold repair, which then
# repairs the hold paths into the delayed flops, at both rounds of the ECO.
# a group left under the floor is listed, and make clock-report then fails.

set clock_floor_limit_ps 100.0
set clock_floor_margin_ps 10.0
set clock_floor_slack_margin_ps 10.0
set clock_floor_cell BUFx2_ASAP7_75t_L
set clock_floor_done 0

# late arrival of clk_route at a pin at the slow corner, or "" where the clock
# does not reach it
proc floor_arrival {pin} {
  get_property $pin arrival_max_rise
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ clk_route \^ \(clock prop\)} [$path tag]]} {
      lappend found [$path arrival]
    }
  }
  $paths finish
  if {![llength $found]} {
    return ""
  }
  return [sta::time_sta_ui [tcl::mathfunc::max {*}$found]]
}

proc floor_is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} {
    return 0
  }
  set name [$master getName]
  return [expr {[string match SDF* $name] || [string match *DFF* $name]}]
}

# registers behind a net, through buffers
proc floor_registers {net depth} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[floor_is_register $inst]} {
      lappend found $inst
    } elseif {[string match BUF* [[$inst getMaster] getName]] && $depth < 12} {
      lappend found {*}[floor_registers [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    }
  }
  return $found
}

# the clock gate above a register, through buffers, or ""
proc floor_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set above [$driver getInst]
    if {[string match ICG* [[$above getMaster] getName]]} {
      return $above
    }
    set input [$above findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# partitions' earliest and latest flops, from their clock pins' arrival and
# their own insertion
proc floor_partition_bounds {} {
  set earliest ""
  set latest ""
  foreach level [partitions] {
    set path $::env(BUILD_DIR)/$level/clock_insertion.txt
    set handle [open $path]
    set line [string trim [gets $handle]]
    close $handle
    if {![regexp {^insertion_ps ([0-9.]+) ([0-9.]+) ([0-9.]+)$} $line -> mean low high]} {
      utl::error FLW 70 "clock floor: unparsed line in $path: $line"
    }
    foreach part [macros_of $level] {
      set tap [floor_arrival [get_pins [$part getName]/clk_route]]
      if {$tap eq ""} {
        utl::error FLW 71 "clock floor: no clk_route arrival at [$part getName]/clk_route"
      }
      set low_flop [expr {$tap + $low}]
      set high_flop [expr {$tap + $high}]
      if {$earliest eq "" || $low_flop < $earliest} {
        set earliest $low_flop
      }
      if {$latest eq "" || $high_flop > $latest} {
        set latest $high_flop
      }
      utl::info FLW 72 [format "clock floor: %s tap %.1f ps, flops %.1f to %.1f ps" [$part getName] $tap $low_flop $high_flop]
    }
  }
  return [list $earliest $latest]
}

# the top's clk_route registers by the point that moves them: a clock gate, or
# the leaf buffer of a free register. each point maps to its registers' CLK
# pins.
proc floor_points {} {
  set points [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![floor_is_register $inst]} {
      continue
    }
    set pin [get_pins [$inst getName]/CLK]
    if {[floor_arrival $pin] eq ""} {
      continue
    }
    set gate [floor_gate_of $inst]
    if {$gate ne ""} {
      dict set points [$gate getName] gate
    } else {
      set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
      if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
        continue
      }
      dict set points [[$driver getInst] getName] leaf
    }
  }
  return $points
}

proc floor_point_registers {name kind} {
  set inst [[ord::get_db_block] findInst $name]
  set output [expr {$kind eq "gate" ? "GCLK" : "Y"}]
  return [floor_registers [[$inst findITerm $output] getNet] 0]
}

proc floor_span {registers} {
  set arrivals [lmap inst $registers {floor_arrival [get_pins [$inst getName]/CLK]}]
  set arrivals [lsearch -all -inline -not -exact $arrivals ""]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# worst setup slack of the paths from the registers to anything outside them
proc floor_launch_slack {registers} {
  set own [dict create]
  foreach inst $registers {
    dict set own [string map {\\ {}} [$inst getName]] 1
  }
  set pins {}
  foreach inst $registers {
    lappend pins {*}[get_pins [$inst getName]/CLK]
  }
  set ends [find_timing_paths -from $pins -path_delay max -group_path_count 2000 -endpoint_path_count 4]
  set worst 1e9
  foreach end $ends {
    set name [string map {\\ {}} [get_full_name [get_property $end endpoint]]]
    regsub {/[^/]*$} $name {} name
    if {![dict exists $own $name] && [get_property $end slack] < $worst} {
      set worst [get_property $end slack]
    }
  }
  return $worst
}

proc clock_floor {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::worst_slack -max
  lassign [floor_partition_bounds] earliest latest
  set floor [expr {$latest - $::clock_floor_limit_ps + $::clock_floor_margin_ps}]
  set ceiling [expr {$earliest + $::clock_floor_limit_ps - $::clock_floor_margin_ps}]
  utl::info FLW 73 [format "clock floor: partitions' flops %.1f to %.1f ps, top flops kept within %.1f to %.1f ps" \
    $earliest $latest $floor $ceiling]
  set rows {}
  set buffers 0
  set short 0
  dict for {name kind} [floor_points] {
    set registers [floor_point_registers $name $kind]
    if {![llength $registers]} {
      continue
    }
    lassign [floor_span $registers] low high
    if {$low >= $floor} {
      continue
    }
    lappend rows [list $name $kind $registers $low $high]
  }
  foreach row [lsort -real -index 3 $rows] {
    lassign $row name kind registers low high
    set inst [$block findInst $name]
    set input [expr {$kind eq "gate" ? "CLK" : "A"}]
    set location [$inst getLocation]
    set xy [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
    set step 15.0
    set count 0
    set reason "floor reached"
    set first_low $low
    while {$low < $floor} {
      if {$count >= 6} {
        set reason "six buffers"
        break
      }
      if {$high + $step > $ceiling} {
        set reason [format "ceiling: latest flop at %.1f ps" $high]
        break
      }
      set slack [floor_launch_slack $registers]
      if {$slack < $step + $::clock_floor_slack_margin_ps} {
        set reason [format "setup: %.1f ps on the paths from its flops" $slack]
        break
      }
      insert_buffer -buffer_cell $::clock_floor_cell -load_pins [get_pins $name/$input] -location $xy \
        -buffer_name ${name}_floor_buffer -net_name ${name}_floor
      [[$inst findITerm $input] getNet] setSigType CLOCK
      incr count
      incr buffers
      set before $low
      lassign [floor_span $registers] low high
      set step [expr {max(5.0, $low - $before)}]
    }
    if {$low < $floor} {
      incr short
    }
    utl::info FLW 74 [format "clock floor: %s %s, %d flops from %.1f to %.1f ps with %d buffers (%s)" \
      $kind $name [llength $registers] $first_low $low $count [expr {$low < $floor ? $reason : "floor reached"}]]
  }
  utl::info FLW 75 [format "clock floor: %d delay buffers, %d groups left under the floor" $buffers $short]
}

# ahead of the first hold repair of the session
trace add execution repair_timing enter {apply {{command operation} {
  if {!$::clock_floor_done && "-hold" in $command} {
    set ::clock_floor_done 1
    clock_floor
  }
}}}
