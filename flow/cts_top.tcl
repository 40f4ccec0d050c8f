source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
suppress_message STA 1212

read_corners
read_db $out/place.odb
timing_setup $::env(SDC)
set block [ord::get_db_block]

source $::env(FLOW_DIR)/htree.tcl

# partitions' own insertion
if {![info exists ::env(INSERTION_DIR)]} {
  error "cts_top: INSERTION_DIR must name the folder with the partitions' clock_insertion.txt"
}
proc read_insertion {level} {
  set path $::env(INSERTION_DIR)/$level/clock_insertion.txt
  set handle [open $path]
  set line [string trim [gets $handle]]
  close $handle
  if {![regexp {^insertion_ps ([0-9.]+) ([0-9.]+) ([0-9.]+)$} $line -> mean low high]} {
    error "cts_top: unparsed line in $path: $line"
  }
  return [list $mean $low $high]
}

# the top's flops are matched to the partitions' insertion, weighted by the
# pins each partition shares with the top
set weighted 0.0
set shared_pins 0
foreach level [partitions] {
  set insertion($level) [read_insertion $level]
  foreach part [macros_of $level] {
    set pins 0
    foreach iterm [$part getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {![[[$other getInst] getMaster] isBlock]} {
          incr pins
          break
        }
      }
    }
    set weighted [expr {$weighted + $pins * [lindex $insertion($level) 0]}]
    incr shared_pins $pins
  }
}
set partition_insertion [expr {$weighted / $shared_pins}]
set tap_sum 0.0
foreach tap $htree_taps {
  set tap_sum [expr {$tap_sum + [clock_arrival_at $tap/clk_route max]}]
}
set tap_mean [expr {$tap_sum / [llength $htree_taps]}]
set target [expr {$tap_mean + $partition_insertion}]
puts [format "top flops to %.1f ps: taps at %.1f, partitions' insertion %.1f" $target $tap_mean $partition_insertion]

# own trees
# the arm, gated and fabric clock nets are listed, because without a list the
# builder buffers the H-tree again. the builder splits the list at spaces, so
# the escaped names go in as one plain string.
set tree_nets [list htree_west htree_east [[[$block findBTerm clk_fabric] getNet] getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# CTS-0179 comes at every sink, because the builder's latency balancing looks
# for clock paths from the listed nets, which start at the port instead. the
# gates are balanced further down.
suppress_message CTS 179
repair_clock_inverters
clock_tree_synthesis -clk_nets [join $tree_nets] -buf_list $tree_buffers -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

detailed_placement

# leaf buffers beside their sinks
# legalisation pushes some leaf buffers tens of microns from their flops, which
# then see poor clock slew, so a leaf more than 15 um from its sinks' centre is
# moved back beside them
set leaves_moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  set dummies {}
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if {$sink eq $inst || [[$sink getMaster] isBlock]} {
      continue
    }
    if {[string match clkload* [$sink getName]]} {
      lappend dummies $sink
      continue
    }
    lassign [centre_of $sink] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    continue
  }
  set sink_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set sink_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [centre_of $inst] x y
  if {abs($x - $sink_x) + abs($y - $sink_y) > 15 * $htree_dbu} {
    if {[catch {place_near $inst $sink_x $sink_y} message]} {
      puts "leaf [$inst getName]: $message"
      continue
    }
    # the tree builder's dummy loads stay beside their buffer
    foreach dummy $dummies {
      catch {place_near $dummy $sink_x $sink_y}
    }
    incr leaves_moved
    puts [format "leaf %s moved %.1f um to its sinks" [$inst getName] \
      [expr {(abs($x - $sink_x) + abs($y - $sink_y)) / double($htree_dbu)}]]
  }
}
puts "leaf buffers moved $leaves_moved"
detailed_placement
read_tree_sdc
estimate_parasitics -placement

# clock tree and nearest gate above a pin
proc clock_source {iterm} {
  set net [$iterm getNet]
  set gate ""
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      return [list [expr {[llength $ports] ? [[lindex $ports 0] getName] : ""}] $gate]
    }
    set inst [$driver getInst]
    if {[$inst getName] in {htree_west_buffer htree_east_buffer}} {
      return [list [$inst getName] $gate]
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {$gate eq ""} {
        set gate $inst
      }
      set input [$inst findITerm CLK]
    } else {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return [list "" $gate]
    }
    set net [$input getNet]
  }
  return [list "" $gate]
}

# top flops by tree and by gate
proc collect_flops {} {
  set ::tree_flops [dict create]
  set ::gate_flops [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match *DFF* [$master getName]] && ![string match SDF* [$master getName]]} {
      continue
    }
    # spare flops have their clock pin tied and belong to no tree
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    lassign [clock_source [$inst findITerm CLK]] tree gate
    if {$tree eq ""} {
      error "cts_top: [$inst getName] is on neither an arm branch nor a clock port"
    }
    dict lappend ::tree_flops $tree [$inst getName]/CLK
    if {$gate ne ""} {
      dict lappend ::gate_flops [$gate getName] [$inst getName]/CLK
    }
  }
}

# both clocks are named after their ports
proc tree_clock {tree} {
  return [expr {[string match htree_* $tree] ? "clk_route" : $tree}]
}

proc arrivals {pins tree {side max}} {
  set values {}
  foreach pin $pins {
    lappend values [clock_arrival_at $pin $side [tree_clock $tree]]
  }
  return $values
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc free_flops {tree} {
  set gated {}
  dict for {gate pins} $::gate_flops {
    lappend gated {*}$pins
  }
  set free {}
  foreach pin [dict get $::tree_flops $tree] {
    if {$pin ni $gated} {
      lappend free $pin
    }
  }
  return $free
}

proc driver_centre {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [centre_of [lindex [$net getBTerms] 0]]
  }
  return [centre_of [$driver getInst]]
}

proc um_point {point} {
  return [lmap value $point {expr {$value / double($::htree_dbu)}}]
}

# gates balanced against the free flops of their tree
# each gate moves up the tree by its lateness plus 20 ps and gets a feed buffer
# of its own, sized to bring its flops to the free flops' mean. the feed keeps
# the gates from loading one another.
collect_flops
dict for {tree pins} $tree_flops {
  set free_mean($tree) [mean [arrivals [free_flops $tree] $tree]]
  puts [format "%s free flops at %.1f ps" $tree $free_mean($tree)]
}
set gate_feeds {}
dict for {gate pins} $gate_flops {
  set clock_pin [[$block findInst $gate] findITerm CLK]
  set tree [lindex [clock_source $clock_pin] 0]
  set clock [tree_clock $tree]
  set late [expr {[mean [arrivals $pins $tree]] - $free_mean($tree)}]
  set here [clock_arrival_at $gate/CLK max $clock]
  set net [$clock_pin getNet]
  while {[$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    set input [$driver findITerm A]
    if {[$driver getName] eq $tree || $input eq "NULL" ||
        $here - [clock_arrival_at [$driver getName]/Y max $clock] > $late + 20.0} {
      break
    }
    set net [$input getNet]
  }
  if {$net ne [$clock_pin getNet]} {
    move_pin $clock_pin $net
  }
  dict set gate_feeds $gate [driver_centre $net]
  puts [format "gate %s late by %.1f ps, on %s" $gate $late [$net getName]]
}

# moved pins leave their nets unestimated, which insert_buffer refuses
estimate_parasitics -placement
dict for {gate feed} $gate_feeds {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $gate/CLK] -location [um_point $feed] \
    -buffer_name ${gate}_feed -net_name ${gate}_feed
  [[[$block findInst $gate] findITerm CLK] getNet] setSigType CLOCK
}
estimate_parasitics -placement
set delay_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

proc best_size {inst cells pins tree target} {
  set best_cell ""
  set best_error ""
  foreach cell $cells {
    resize $inst $cell
    set error [expr {abs([mean [arrivals $pins $tree]] - $target)}]
    if {$best_error eq "" || $error < $best_error} {
      set best_cell $cell
      set best_error $error
    }
  }
  resize $inst $best_cell
  return [list $best_cell $best_error]
}

# feed buffer sizes
dict for {gate pins} $gate_flops {
  set clock_pin [[$block findInst $gate] findITerm CLK]
  set tree [lindex [clock_source $clock_pin] 0]
  set feed [[[$clock_pin getNet] getFirstOutput] getInst]
  puts [format "gate %s feed %s, %.1f ps off" $gate {*}[best_size $feed $delay_cells $pins $tree $free_mean($tree)]]
}
estimate_parasitics -placement

# delay at the arms' branch points
# the delay goes ahead of each arm's branch buffer, so that the buffer beside
# the root still drives the long wires
foreach arm {htree_west_buffer htree_east_buffer} {
  set pins [dict get $tree_flops $arm]
  set arm_input [[$block findInst $arm] findITerm A]
  set location [um_point [centre_of [$block findInst $arm]]]
  set step 0.0
  set stages 0
  for {set round 0} {$round < 4} {incr round} {
    set before [mean [arrivals $pins $arm]]
    set count [expr {$step > 0 ? int(($target - $before) / $step + 0.5) : 1}]
    if {$target - $before <= 0 || $count <= 0 || $stages + $count > 24} {
      break
    }
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $arm/A] -location $location \
        -buffer_name ${arm}_delay -net_name ${arm}_delay
      [$arm_input getNet] setSigType CLOCK
    }
    incr stages $count
    estimate_parasitics -placement
    set step [expr {([mean [arrivals $pins $arm]] - $before) / $count}]
  }
  if {$stages > 0} {
    best_size [[[$arm_input getNet] getFirstOutput] getInst] [lrange $delay_cells 0 4] $pins $arm $target
    estimate_parasitics -placement
  }
  puts [format "%s %d delay buffers, flops at %.1f ps" $arm $stages [mean [arrivals $pins $arm]]]
}

detailed_placement
estimate_parasitics -placement
check_placement -verbose -report_file_name $out/cts_tree.check_placement.txt

# supplies for the new buffers, before the H-tree is set do-not-touch,
# because global_connect skips such cells
global_connect

# H-tree held through later repair
foreach inst [$block getInsts] {
  if {[string match htree_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# reports
write_tap_report $out/tap_arrival.txt placement

proc arrival_row {handle label pins tree} {
  set late [arrivals $pins $tree max]
  set early [arrivals $pins $tree min]
  puts $handle [format "%-18s %-10s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $label [tree_clock $tree] [llength $late] \
    [mean $late] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
}

collect_flops
set handle [open $out/cts_tree.top_clock.txt w]
puts $handle "slow corner (SS), rising edge, parasitics from placement"
foreach level [partitions] {
  puts $handle [format "%s insertion_ps mean %.1f min %.1f max %.1f" $level {*}$insertion($level)]
}
puts $handle [format "weighted_partition_insertion_ps %.1f" $partition_insertion]
puts $handle [format "tap_mean_ps %.1f" $tap_mean]
puts $handle [format "target_ps %.1f" $target]
puts $handle ""
puts $handle [format "%-18s %-10s %6s %9s %9s %9s %9s %9s" tree clock flops late_mean late_min late_max \
  early_min early_max]
set route_pins {}
foreach arm {htree_west_buffer htree_east_buffer} {
  arrival_row $handle $arm [dict get $tree_flops $arm] $arm
  lappend route_pins {*}[dict get $tree_flops $arm]
}
arrival_row $handle "both arms" $route_pins htree_west_buffer
arrival_row $handle clk_fabric [dict get $tree_flops clk_fabric] clk_fabric
close $handle

# slack at the slow corner, at the partition edges and over the whole top
set parts [get_cells [lmap part [concat {*}[lmap level [partitions] {macros_of $level}]] {$part getName}]]
set handle [open $out/cts_tree.boundary.txt w]
foreach {label options} [list to_partitions [list -to $parts] from_partitions [list -from $parts] all {}] {
  foreach check {max min} {
    set paths [find_timing_paths -path_delay $check -scenes slow -sort_by_slack {*}$options]
    if {![llength $paths]} {
      error "cts_top: no $check path $label at the slow corner"
    }
    puts $handle [format "%s %s_wns_ps %.1f" $label [dict get {max setup min hold} $check] \
      [get_property [lindex $paths 0] slack]]
  }
}
close $handle

write_db $out/cts_tree.odb
stage_reports cts_tree
