# useful skew at the clock gates, on the parasitics that the caller has set up

# flops behind a gate, through its buffers
proc gate_flops {net depth} {
  set flops {}
  if {$net eq "NULL"} {
    return $flops
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops $inst
    } elseif {[string match BUF* $master] && $depth < 8} {
      lappend flops {*}[gate_flops [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    }
  }
  return $flops
}

# worst setup slack of the paths that start or end at a flop outside the gate,
# because a path between two of its own flops keeps its slack when the gate
# moves
proc outside_slack {side pins own} {
  if {$pins eq {}} {
    return 1e9
  }
  set ends [find_timing_paths -$side $pins -path_delay max -group_path_count 2000 -endpoint_path_count 4]
  set worst 1e9
  foreach end $ends {
    set far [expr {$side eq "from" ? [get_property $end endpoint] : [get_property $end startpoint]}]
    set name [string map {\\ {}} [get_full_name $far]]
    regsub {/[^/]*$} $name {} name
    if {![dict exists $own $name] && [get_property $end slack] < $worst} {
      set worst [get_property $end slack]
    }
  }
  return $worst
}

# a gate's flops as capture and launch pins, and their names
proc gate_pins {inst} {
  set capture_pins {}
  set launch_pins {}
  set own [dict create]
  foreach flop [gate_flops [[$inst findITerm GCLK] getNet] 0] {
    dict set own [string map {\\ {}} [$flop getName]] 1
    lappend capture_pins {*}[get_pins -quiet [$flop getName]/D]
    lappend launch_pins {*}[get_pins -quiet [$flop getName]/QN]
  }
  return [list $capture_pins $launch_pins $own]
}

# the delay buffer that drives a gate's clock pin, if the tree stage or this
# step put one there (names *_clock_delay* and *_skew_buffer*)
proc gate_delay_buffer {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    return ""
  }
  if {![string match *_clock_delay* [$buffer getName]] && ![string match *_skew_buffer* [$buffer getName]]} {
    return ""
  }
  # only a buffer that drives this gate alone
  if {[llength [[$driver getNet] getITerms]] != 2} {
    return ""
  }
  return $buffer
}

# useful skew at the clock gates
# a gate whose flops end setup misses gets delay buffers ahead of its clock
# pin, one at a time and each measured. by default the paths that start at its
# flops keep margin_ps more than a buffer's delay. with balance, a buffer goes
# in while it raises the worse of the two slacks, the paths ending at the
# gate's flops and the paths starting there, by more than margin_ps, and a
# gate whose starting paths are the worse moves earlier by losing a delay
# buffer ahead of its clock pin under the same rule. two passes, because the
# gates of one pipeline share paths.
proc gate_skew_delay {block {margin_ps 10.0} {balance 0}} {
  set skew_buffers 0
  set removed 0
  set dbu [$block getDbUnitsPerMicron]
  for {set pass 0} {$pass < ($balance ? 2 : 1)} {incr pass} {
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      lassign [gate_pins $inst] capture_pins launch_pins own
      if {$capture_pins eq {}} {
        continue
      }
      set location [$inst getLocation]
      set step_ps 30.0
      for {set count 0} {$count < 4} {incr count} {
        set capture [outside_slack to $capture_pins $own]
        set launch [outside_slack from $launch_pins $own]
        set worse [expr {min($capture, $launch)}]
        if {$worse >= 0} {
          break
        }
        if {$balance} {
          set later [expr {$capture < $launch && min($capture + $step_ps, $launch - $step_ps) > $worse + $margin_ps}]
        } else {
          set later [expr {$capture < 0 && $launch >= $step_ps + $margin_ps}]
        }
        if {$later} {
          set arrival [get_property [get_pins [$inst getName]/GCLK] arrival_max_rise]
          insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$inst getName]/CLK] \
            -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
            -buffer_name [$inst getName]_skew_buffer -net_name [$inst getName]_skew
          [[$inst findITerm CLK] getNet] setSigType CLOCK
          set step_ps [expr {max(10.0, [get_property [get_pins [$inst getName]/GCLK] arrival_max_rise] - $arrival)}]
          incr skew_buffers
          utl::info FLW 39 [format "gate %s: setup %.1f ps at its flops, %.1f ps from them, one buffer of %.1f ps" \
            [$inst getName] $capture $launch $step_ps]
          continue
        }
        set buffer [expr {$balance ? [gate_delay_buffer $inst] : ""}]
        if {$buffer eq ""} {
          break
        }
        set buffer_ps [expr {[get_property [get_pins [$buffer getName]/Y] arrival_max_rise] \
          - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
        if {!($launch < $capture && min($capture - $buffer_ps, $launch + $buffer_ps) > $worse + $margin_ps)} {
          break
        }
        set name [$buffer getName]
        # balance is for global route only, where the nets are estimated again
        # after the removal; remove_buffers keeps the estimator consistent, and
        # a network edit of our own left it inconsistent (EST-0104) at the next
        # buffer insertion
        remove_buffers [get_cells $name]
        estimate_parasitics -global_routing
        incr removed
        utl::info FLW 41 [format "gate %s: setup %.1f ps at its flops, %.1f ps from them, delay buffer %s of %.1f ps taken out" \
          [$inst getName] $capture $launch $name $buffer_ps]
      }
    }
  }
  utl::info FLW 40 "$skew_buffers skew buffers at the clock gates, $removed delay buffers taken out"
}
