source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
suppress_message STA 1212

read_corners
read_db $out/place.odb
timing_setup $::env(SDC)
set block [ord::get_db_block]

# macros off the tree
# the macro clock pins are detached here and hung on the register tree later,
# because the tree builder would give the macros their own tree, clocked well
# ahead of the flops
set root_net [$block findNet [get_name [get_ports clk_route]]]
set root_flops {}
foreach iterm [$root_net getITerms] {
  if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    lappend root_flops $iterm
  }
}
set macro_pins {}
foreach macro [macros_of [setting macro_master]] {
  foreach pin {clk rclk wclk} {
    set iterm [$macro findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend macro_pins $iterm
      $iterm disconnect
    }
  }
}

# tree
# small buffers keep the insertion within the partition budget, and no NDR
# is applied, to leave tracks for the signal nets
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
repair_clock_inverters
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

proc nearest_net {iterm candidates} {
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance {}
  foreach candidate $candidates {
    set box [[$candidate getInst] getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return [$best getNet]
}

# macro clock buffers
# each macro clock pin gets its own buffer beside the nearest leaf buffer,
# fed from that buffer's input, because the pin load on the leaf itself
# degraded the clock slew at the leaf's flops.
# with macro_clock_under_strap, each buffer is placed under the nearest M5
# strap clear of the macros, and each further one at that strap two rows
# higher on a rail of its own. two buffers on one rail far from a strap gave
# the partition's worst IR drop.
set strap_columns {}
if {[dict exists $config macro_clock_under_strap] && [setting macro_clock_under_strap]} {
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDX] < [$box getDY]} {
        lappend strap_columns [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set strap_columns [lsort -integer -unique $strap_columns]
  set halo [expr {round([setting macro_halo] * [$block getDbUnitsPerMicron])}]
  set macro_boxes {}
  foreach macro [macros_of [setting macro_master]] {
    set box [$macro getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macro_buffers 0
set buffers_at_column [dict create]
foreach iterm $macro_pins {
  set leaf [nearest_net $iterm $root_flops]
  set leaf_driver [$leaf getFirstOutput]
  set branch $leaf
  if {$leaf_driver ne "NULL" && [string match BUF* [[[$leaf_driver getInst] getMaster] getName]]} {
    set branch [[[$leaf_driver getInst] findITerm A] getNet]
  }
  set name "clock_macro_[incr macro_buffers]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] ${name}_buffer]
  set pin [$iterm getBBox]
  set x [$pin xMin]
  set y [$pin yMin]
  if {[llength $strap_columns]} {
    set width [[$buffer getMaster] getWidth]
    set centre [expr {$x + $width / 2}]
    set column ""
    foreach candidate $strap_columns {
      set free 1
      foreach span $macro_boxes {
        if {$candidate + $width / 2 > [lindex $span 0] && $candidate - $width / 2 < [lindex $span 1]} {
          set free 0
        }
      }
      if {$free && ($column eq "" || abs($candidate - $centre) < abs($column - $centre))} {
        set column $candidate
      }
    }
    set x [expr {$column - $width / 2}]
    dict incr buffers_at_column $column
    set y [expr {$y + 2 * $row_height * ([dict get $buffers_at_column $column] - 1)}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts "macro clock [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $name from [$branch getName]"
}
global_connect

read_tree_sdc


# gates balanced against the free flops
# the tree builder leaves gated branches up to 100 ps from the free flops,
# which setup repair cannot mend. an early gate gets buffers ahead of its
# clock pin and a late one is hung higher up the tree, so that its flops come
# near the mean arrival of the free flops.
# with hang_gates, the large gates first move onto the register tree and each
# gate is judged by the mean of its flops in two rounds. otherwise a gate is
# judged by its first flop in one round of 30 ps buffers, because hanging the
# path unit's gates delayed its free flops and cost setup.
set hang_gates [expr {[dict exists $config hang_gates] && [setting hang_gates]}]
if {$hang_gates} {
  # force a timing update, because the path iterator reads the last one
  proc pin_arrival {pin} {
    sta::worst_slack -max
    set arrival ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set time [expr {[[$paths next] arrival] * 1e12}]
      if {$arrival eq "" || $time > $arrival} {
        set arrival $time
      }
    }
    $paths finish
    return $arrival
  }

  proc clock_arrival {flop} {
    return [pin_arrival [get_pins [$flop getName]/CLK]]
  }

  # up to 40 flops below a gate, through its tree's buffers
  proc gated_flops {net} {
    set flops {}
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets] > 0 && [llength $flops] < 40} {incr depth} {
      set next {}
      foreach net $nets {
        if {$net eq "NULL"} {
          continue
        }
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[string match SDFH* $master] && [llength $flops] < 40} {
            lappend flops $inst
          } elseif {[string match BUF* $master]} {
            lappend next [[$inst findITerm Y] getNet]
          }
        }
      }
      set nets $next
    }
    return $flops
  }

  proc mean_arrival {flops} {
    set values {}
    foreach flop $flops {
      set arrival [clock_arrival $flop]
      if {$arrival ne ""} {
        lappend values $arrival
      }
    }
    if {[llength $values] == 0} {
      return ""
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }

  set free_arrivals {}
  foreach iterm [lrange $root_flops 0 [expr {min([llength $root_flops], 200) - 1}]] {
    set arrival [clock_arrival [$iterm getInst]]
    if {$arrival ne ""} {
      lappend free_arrivals $arrival
    }
  }
  set free_mean [expr {[tcl::mathop::+ {*}$free_arrivals] / [llength $free_arrivals]}]
  puts [format "free flops at %.1f ps" $free_mean]

  # gates and their flops
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set flops [gated_flops [[$inst findITerm GCLK] getNet]]
      if {[llength $flops] > 0} {
        lappend gates $inst $flops
      }
    }
  }

  # register tree nets and their arrivals
  # a gate's own branch from the root shares only the port buffers with the
  # launch clock, and OCV on the rest costs setup. each gate moves to the
  # nearby register tree net that reaches it latest without passing the time
  # its flops need.
  sta::worst_slack -max
  set register_nets [dict create]
  foreach iterm $root_flops {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      if {[dict exists $register_nets [$net getName]]} {
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set box [$inst getBBox]
      set arrival [pin_arrival [get_pins [$inst getName]/Y]]
      if {$arrival ne ""} {
        dict set register_nets [$net getName] [list $net $arrival [$box xMin] [$box yMin]]
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  proc move_clock_pin {inst net} {
    set pin [get_pins [$inst getName]/CLK]
    disconnect_pin [$pin net] $pin
    connect_pin [get_nets [$net getName]] $pin
  }

  # move the gates before any parasitics are estimated, because pins moved in
  # the database afterwards leave the estimator inconsistent (EST-0104) at the
  # next buffer insertion. arrivals here have no wire load.
  # only gates of 32 flops or more move, at most four to a net, because the
  # small gates loaded the register tree and delayed the free flops.
  set moves {}
  foreach {inst flops} $gates {
    if {![dict exists $config hang_gates] || ![setting hang_gates] || [llength $flops] < 32} {
      continue
    }
    set own [expr {[mean_arrival $flops] - [pin_arrival [get_pins [$inst getName]/CLK]]}]
    lappend moves $inst [expr {$free_mean - $own}]
  }
  set gates_hung 0
  set hung_on [dict create]
  foreach {inst need} $moves {
    set clock_pin [$inst findITerm CLK]
    set latest ""
    dict for {name entry} $register_nets {
      set arrival [lindex $entry 1]
      if {$arrival <= $need + 5.0 && ($latest eq "" || $arrival > $latest)} {
        set latest $arrival
      }
    }
    if {$latest eq ""} {
      continue
    }
    set box [$inst getBBox]
    set best ""
    set best_distance ""
    dict for {name entry} $register_nets {
      lassign $entry net arrival x y
      if {$arrival < $latest - 15.0 || $arrival > $need + 5.0} {
        continue
      }
      if {[dict exists $hung_on [$net getName]] && [dict get $hung_on [$net getName]] >= 4} {
        continue
      }
      set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best ne "" && $best ne [$clock_pin getNet] && [$best getFirstOutput] ne "NULL"} {
      move_clock_pin $inst $best
      dict incr hung_on [$best getName]
      incr gates_hung
      puts [format "gate %s needs %.1f ps, hung on %s" [$inst getName] $need [$best getName]]
    }
  }

  puts "gates hung $gates_hung"

  estimate_parasitics -placement
  stage_reports cts_built
  set free_mean [mean_arrival [lmap iterm [lrange $root_flops 0 199] {$iterm getInst}]]
  puts [format "free flops at %.1f ps with wire load" $free_mean]

  # delay buffers in two rounds, the second after the first is measured
  set gates_moved 0
  set step 25.0
  for {set round 0} {$round < 2} {incr round} {
    set arrivals {}
    foreach {inst flops} $gates {
      lappend arrivals $inst [mean_arrival $flops]
    }
    foreach {inst arrival} $arrivals {
      if {$arrival eq ""} {
        continue
      }
      set stages [expr {min(int(round(($free_mean - $arrival) / $step)), 4)}]
      for {set stage 0} {$stage < $stages} {incr stage} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$inst getName]/CLK] \
          -buffer_name [$inst getName]_clock_delay -net_name [$inst getName]_clock_delay
      }
      if {$stages > 0} {
        incr gates_moved
        puts [format "round %d: gate %s flops at %.1f ps, %d buffers" $round [$inst getName] $arrival $stages]
      }

      # a late gate climbs the tree, one clock buffer for each 30 ps
      if {$round > 0} {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      set net [$clock_pin getNet]
      set levels 0
      while {$levels < int(($arrival - $free_mean) / 30.0)} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set upper [[[$driver getInst] findITerm A] getNet]
        if {[$upper getFirstOutput] eq "NULL"} {
          break
        }
        set net $upper
        incr levels
      }
      if {$levels > 0} {
        move_clock_pin $inst $net
        incr gates_moved
        puts [format "gate %s flops at %.1f ps, up %d levels to %s" [$inst getName] $arrival $levels [$net getName]]
      }
    }
    estimate_parasitics -placement
  }
  foreach {inst flops} $gates {
    puts [format "gate %s flops now at %.1f ps" [$inst getName] [mean_arrival $flops]]
  }
  puts "gates moved $gates_moved"
} else {
  estimate_parasitics -placement
  stage_reports cts_built

  # gates balanced by their first flop
  proc clock_arrival {flop} {
    set path $::out/clock_arrival.txt
    report_checks -from [get_pins [$flop getName]/CLK] -path_delay max -format full_clock_expanded \
      -digits 1 > $path
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp {([-0-9.]+) \^ [^ ]+/CLK \(} $text -> arrival]} {
      return ""
    }
    return $arrival
  }

  proc first_flop {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
          return $inst
        }
        if {[string match BUF* $master]} {
          set next [[$inst findITerm Y] getNet]
        }
      }
      if {$next eq ""} {
        return ""
      }
      set net $next
    }
    return ""
  }

  set free_arrivals {}
  foreach iterm [lrange $root_flops 0 [expr {min([llength $root_flops], 200) - 1}]] {
    set arrival [clock_arrival [$iterm getInst]]
    if {$arrival ne ""} {
      lappend free_arrivals $arrival
    }
  }
  set free_mean [expr {[tcl::mathop::+ {*}$free_arrivals] / [llength $free_arrivals]}]
  puts [format "free flops at %.1f ps" $free_mean]
  set gates_moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set flop [first_flop [[$inst findITerm GCLK] getNet]]
    if {$flop eq ""} {
      continue
    }
    set arrival [clock_arrival $flop]
    if {$arrival eq ""} {
      continue
    }
    set stages [expr {int(round(($free_mean - $arrival) / 30.0))}]
    for {set stage 0} {$stage < min($stages, 4)} {incr stage} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$inst getName]/CLK] \
        -buffer_name [$inst getName]_clock_delay -net_name [$inst getName]_clock_delay
    }
    if {$stages > 0} {
      incr gates_moved
      puts [format "gate %s flops at %.1f ps, %d buffers" [$inst getName] $arrival [expr {min($stages, 4)}]]
    }

    # a late gate climbs the tree, one clock buffer for each 30 ps
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    set levels 0
    while {$levels < int(($arrival - $free_mean) / 30.0)} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
      incr levels
    }
    if {$levels > 0} {
      $clock_pin disconnect
      $clock_pin connect $net
      incr gates_moved
      puts [format "gate %s flops at %.1f ps, up %d levels to %s" [$inst getName] $arrival $levels [$net getName]]
    }
  }
  puts "gates moved $gates_moved"
  estimate_parasitics -placement
}

# insertion matched across the partitions
# the H-tree delivers the clock to every partition pin within a few ps, so
# skew across the levels comes from the partitions' own insertion. with
# clock_insertion_ps, delay buffers at the clock port bring the free flops
# to that mean.
if {[dict exists $config clock_insertion_ps]} {
  set target [setting clock_insertion_ps]
  proc free_mean_now {flops} {
    set values {}
    foreach iterm $flops {
      set arrival [clock_arrival [$iterm getInst]]
      if {$arrival ne ""} {
        lappend values $arrival
      }
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  set sample [lrange $root_flops 0 [expr {min([llength $root_flops], 200) - 1}]]
  set port [$block findBTerm clk_route]
  set step 0.0
  set stages 0
  for {set round 0} {$round < 4} {incr round} {
    set before [free_mean_now $sample]
    set count [expr {$step > 0 ? int(($target - $before) / $step + 0.5) : 1}]
    if {$target - $before <= 5.0 || $count <= 0 || $stages + $count > 12} {
      break
    }
    set box [$port getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    for {set index 0} {$index < $count} {incr index} {
      set loads {}
      foreach iterm [[$port getNet] getITerms] {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads -location $location \
        -buffer_name clock_insertion -net_name clock_insertion
      set buffer [[lindex [[$port getNet] getITerms] 0] getInst]
      [[$buffer findITerm Y] getNet] setSigType CLOCK
    }
    incr stages $count
    estimate_parasitics -placement
    set step [expr {([free_mean_now $sample] - $before) / $count}]
  }
  puts [format "clock insertion: %d buffers, free flops at %.1f ps (target %.1f)" $stages \
    [free_mean_now $sample] $target]
}

# clock buffers left without loads by the moved gates
if {$hang_gates} {
  set removed 1
  set buffers_removed 0
  while {$removed > 0} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        [$inst findITerm A] disconnect
        $output disconnect
        odb::dbNet_destroy $net
        odb::dbInst_destroy $inst
        incr removed
        incr buffers_removed
      }
    }
  }
  puts "clock buffers removed $buffers_removed"
}

detailed_placement
estimate_parasitics -placement
check_placement -verbose -report_file_name $out/cts_tree.check_placement.txt
write_db $out/cts_tree.odb
stage_reports cts_tree
