source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
suppress_message STA 1212

set step $::env(ECO_STEP)
set block_name route

# instance names that are also net names
# write_verilog would give a cell and a wire of one name, which netlist readers
# reject. older tree-stage databases named the macro clock buffers after their
# nets, so those are renamed, with no change to the layout.
proc rename_clashes {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
      set new_name ${name}_buffer
      while {[$block findInst $new_name] ne "NULL" || [$block findNet $new_name] ne "NULL"} {
        append new_name _
      }
      $inst rename $new_name
      incr renamed
    }
  }
  utl::info FLW 30 "$renamed instances renamed"
}

proc routing_layers {} {
  set top_layer [lindex [setting route_layers] end]
  set clock_layers [expr {[dict exists $::config clock_layers] ? [setting clock_layers] : "M4 $top_layer"}]
  set_routing_layers -signal M2-$top_layer -clock [join $clock_layers -]
}

# signal nets on the pins of a list of instances
proc nets_of_insts {insts} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# pins over the slew limit, from the report, as pin and limit
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit]} {
      utl::error FLW 41 "unparsed line in the slew report: $line"
    }
    lappend pins $pin $limit
  }
  return $pins
}

# drivers of the slew misses that repair_design leaves
# repair_design can leave a long net on a small driver without inserting a
# buffer. the driver of each pin still over its limit less the margin takes
# the next larger cell of its function and Vt until the pin meets it.
# a register keeps its cell and gets a buffer beside it for all its loads,
# whose new nets also get new guides.
proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc buffer_register_output {inst net target} {
  set location [[sta::sta_to_db_inst $inst] getLocation]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set loads [get_pins -of_objects $net -filter "direction==input"]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads \
    -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
    -buffer_name slew_buffer -net_name slew
  set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction==output"]]
  foreach size {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8} {
    replace_cell $buffer ${size}_ASAP7_75t_R
    if {[worst_slew $loads] <= $target} {
      break
    }
  }
  return $buffer
}

proc upsize_slew_drivers {margin_pct} {
  set upsized 0
  foreach {pin_name limit} [slew_violators] {
    set pin [get_pins $pin_name]
    set target [expr {$limit * (1.0 - $margin_pct / 100.0)}]
    if {[get_property $pin slew_max] <= $target} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
      utl::warn FLW 42 "$pin_name: no single driver"
      continue
    }
    set inst [get_cells -of_objects $driver]
    set cell [get_lib_cells -of_objects $inst]
    set name [get_name $cell]
    if {[regexp {^(SDF|DFF)} $name]} {
      set net [get_nets -of_objects $pin]
      set before [worst_slew [get_pins -of_objects $net]]
      set buffer [buffer_register_output $inst $net $target]
      utl::info FLW 46 [format "%s: %s after register %s, worst slew of its net %.1f ps, then %.1f ps at the register and %.1f ps at the loads" \
        [get_full_name $buffer] [get_name [get_lib_cells -of_objects $buffer]] [get_full_name $inst] $before \
        [get_property $driver slew_max] [worst_slew [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]]]]
      incr upsized
      continue
    }
    if {[regexp {^ICG} $name]
        || ![regexp {^(.+)x(p?[0-9]+(p[0-9]+)?f?)_ASAP7_75t_([A-Z]+)$} $name -> base - - vt]} {
      utl::warn FLW 43 "$pin_name: driver [get_full_name $inst] ($name) is not resized here"
      continue
    }
    # larger cells of the function and Vt, outside the flow's dont_use names
    set area [get_property $cell area]
    set candidates [dict create]
    foreach equiv [get_lib_cells */${base}x*_ASAP7_75t_$vt] {
      set equiv_name [get_name $equiv]
      if {[regexp "^${base}x(p?\\d+(p\\d+)?f?)_ASAP7_75t_$vt\$" $equiv_name] && [get_property $equiv area] > $area
          && ![string match *xp* $equiv_name] && ![string match *x1p* $equiv_name]} {
        dict set candidates $equiv_name [get_property $equiv area]
      }
    }
    set before [get_property $pin slew_max]
    set chosen ""
    foreach {candidate -} [lsort -real -stride 2 -index 1 $candidates] {
      replace_cell $inst $candidate
      set chosen $candidate
      if {[get_property $pin slew_max] <= $target} {
        break
      }
    }
    if {$chosen ne ""} {
      utl::info FLW 44 [format "%s: %s to %s, slew at %s %.1f to %.1f ps" [get_full_name $inst] $name $chosen \
        $pin_name $before [get_property $pin slew_max]]
      incr upsized
    }
  }
  utl::info FLW 45 "$upsized drivers upsized or buffered for slew"
}

# extraction runs in a session of its own, because ahead of detailed_route in
# one session it left the router with hundreds of thousands of violations
if {$step eq "extract"} {
  read_views slow
  read_db $out/route.odb
  rename_clashes
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/eco_before.spef
  exit
}

# repairs on the extracted parasitics
if {$step eq "repair"} {
  read_corners
  read_db $out/route.odb
  rename_clashes
  timing_setup $::env(SDC)
  read_tree_sdc
  # placement estimates go under the extracted parasitics so that a net the
  # resizer creates or changes has a wire. with the SPEF alone, new buffers
  # were judged without their wires.
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $out/eco_before.spef
  }
  # the tree SDC once more, because at_mean_arrival picks the reference
  # register of the port delays from the arrivals it sees. without wires it
  # took one 17 ps ahead of sign-off's at the top, so the hint inputs' hold
  # misses went unseen.
  read_tree_sdc
  stage_reports eco_before
  set block [ord::get_db_block]

  # lock every placed cell. cells the repairs add or resize are placed again.
  set before [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  global_route -start_incremental

  # registers keep their cells, because a resized register's nets lose their
  # wires, the clock net included. dont_use is used and not dont_touch, which
  # bars the buffers ahead of their pins (RSZ-3006).
  set register_cells [get_lib_cells {*/SDFH* */DFFH* */DFFL*}]
  set_dont_use $register_cells

  # slew and capacitance on the routed parasitics, at both corners
  # the test ports are released, because the resizer skips nets that case
  # analysis holds constant and sign-off still measures their slew
  set test_ports [get_ports -quiet {scan_en test_mode}]
  # eco_slew_margin_pct aims the repair under the limits, because a pin that
  # the repair had passed still read just over its limit at sign-off
  unset_case_analysis $test_ports
  set slew_margin [expr {[dict exists $::config eco_slew_margin_pct] ? [setting eco_slew_margin_pct] : 0}]
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose
  set_case_analysis 0 $test_ports
  # setup by sizing alone, because new cells on the critical paths would need
  # new routes for all their nets
  repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning -skip_pin_swap \
    -skip_buffer_removal -max_iterations 100 -verbose

  # useful skew at the clock gates
  # the tree stage balances the gated branches on estimated wires, and once
  # routed they can come tens of ps ahead of the free flops. with eco_gate_skew,
  # a gate whose flops end setup misses gets delay buffers ahead of its clock
  # pin, one at a time and each measured, while the paths that start at its
  # flops keep 10 ps more than a buffer's delay. this follows the slew and
  # setup repairs, because an unrepaired slew miss reads as setup at many gates.
  if {[dict exists $::config eco_gate_skew] && [setting eco_gate_skew]} {
    source $::env(FLOW_DIR)/gate_skew.tcl
    gate_skew_delay $block
  }

  # hold at both corners with scan_en free, as at the tree stage
  # only HB1xp67 is used and setup violations are not allowed, because with them
  # allowed an HB2 on a slice input broke its clock gating check
  unset_case_analysis $test_ports
  set_dont_use [get_lib_cells {*/BUF* */HB*}]
  unset_dont_use [get_lib_cells */HB1xp67*]
  repair_timing -hold -hold_margin [expr {[dict exists $::config eco_hold_margin_ps] ? [setting eco_hold_margin_ps] : 5}] -verbose
  set_case_analysis 0 $test_ports
  unset_dont_use [get_lib_cells */BUF*]
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQx4*}

  # slew misses left by repair_design, after the setup and hold repairs
  # a buffer inserted ahead of them changed their sizing, and the nets that
  # the route then redid lost 39 ps of setup on the path unit
  unset_case_analysis $test_ports
  upsize_slew_drivers $slew_margin
  set_case_analysis 0 $test_ports

  # new and resized cells
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
      lappend changed $inst
    }
  }
  utl::info FLW 31 "[llength $changed] cells added or resized"
  detailed_placement
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  # cells the placer moved, which should be only the changed ones
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
      if {$inst ni $changed} {
        lappend changed $inst
        incr moved
      }
    }
  }
  utl::info FLW 32 "$moved unchanged cells moved"
  check_placement -verbose -report_file_name $out/eco.check_placement.txt
  global_connect

  set nets [nets_of_insts $changed]
  utl::info FLW 33 "[destroy_wires $nets] of [llength $nets] nets unrouted"
  set handle [open $out/eco.nets.txt w]
  foreach net $nets {
    puts $handle [$net getName]
  }
  close $handle
  global_route -end_incremental -congestion_report_file $out/eco.congestion.rpt -allow_congestion -verbose
  estimate_parasitics -global_routing
  stage_reports eco_placed
  write_db $out/eco_placed.odb
  exit
}

# detailed routing of the changed nets
# the router can stop with DRT-1231 (a pin without an access point) on a net
# that the repair did not touch. the pins it names go into eco.retry.txt, and
# the next attempt unroutes their nets too.
if {$step eq "route"} {
  read_views slow
  read_db $out/eco_placed.odb
  set block [ord::get_db_block]
  set retry_nets {}
  if {[file exists $out/eco.retry.txt]} {
    set handle [open $out/eco.retry.txt]
    foreach name [split [read $handle] "\n"] {
      if {$name eq ""} {
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL" && [$block findITerm $name] ne "NULL"} {
        set net [[$block findITerm $name] getNet]
      }
      if {$net eq "NULL"} {
        utl::error FLW 34 "retry net or pin $name is not in the database"
      }
      lappend retry_nets $net
    }
    close $handle
  }

  # nets that the detailed router left in a violation
  # its last iterations can stall on a few shorts at a macro pin column, so
  # those nets are rerouted with the changed ones
  set handle [open $out/route.drc.rpt]
  set report [read $handle]
  close $handle
  set violating {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $report] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL"} {
      set net [$block findNet $name]
    }
    if {$net eq "NULL"} {
      utl::error FLW 37 "net $name of the detailed route's report is not in the database"
    }
    if {[$net getSigType] ni {POWER GROUND} && $net ni $violating} {
      lappend violating $net
    }
  }
  utl::info FLW 38 "[llength $violating] nets in the detailed route's violations"
  lappend retry_nets {*}$violating

  # spare tie nets are routed again in every round, because with their wires
  # in place the router found no access point on spare flops' SE pins
  # (DRT-1231) and stopped
  foreach net [$block getNets] {
    if {[string match spare_*_low_* [$net getName]]} {
      lappend retry_nets $net
    }
  }

  # ECO_REROUTE_ALL=1 unroutes every signal net, which keeps its guides
  if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL) eq "1"} {
    set retry_nets {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        lappend retry_nets $net
      }
    }
  }
  utl::info FLW 35 "[destroy_wires $retry_nets] more nets unrouted"
  routing_layers
  if {[catch {detailed_route -output_drc $out/eco.drc.rpt -verbose 1 -drc_report_iter_step 5} message]} {
    set text $message
    # the error names the pin only in the log and on the console, and the log
    # may not be flushed yet
    if {[info exists ::env(ECO_ATTEMPT)]} {
      foreach file [list $out/eco_route$::env(ECO_ATTEMPT).log $out/eco_route$::env(ECO_ATTEMPT).out] {
        if {![file exists $file]} {
          continue
        }
        set handle [open $file]
        foreach line [split [read $handle] "\n"] {
          if {[regexp {DRT-1231\] Pin (\S+) } $line -> pin]} {
            append text " $pin"
          }
        }
        close $handle
      }
    }
    set found {}
    foreach token [regexp -all -inline {[^\s(){},]+} $text] {
      set iterm [$block findITerm $token]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend found [[$iterm getNet] getName]
      } elseif {[$block findNet $token] ne "NULL"} {
        lappend found $token
      }
    }
    set handle [open $out/eco.retry.txt a]
    foreach name [lsort -unique $found] {
      puts $handle $name
    }
    close $handle
    puts "ECO route stopped: $message"
    puts "ECO route retry nets: [lsort -unique $found]"
    if {$found eq {}} {
      exit 4
    }
    exit 3
  }
  check_antennas -report_file $out/eco.antenna.txt
  write_db $out/eco.odb
  exit
}

utl::error FLW 36 "unknown ECO_STEP $step"
