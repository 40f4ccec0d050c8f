set htree_block [ord::get_db_block]
set htree_dbu [$htree_block getDbUnitsPerMicron]
set htree_cells {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

proc box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc centre_of {object} {
  lassign [box_of $object] llx lly urx ury
  return [list [expr {($llx + $urx) / 2}] [expr {($lly + $ury) / 2}]]
}

# nearest free site for a cell, nothing else moved
proc free_site {master x y {skip NULL}} {
  set block [ord::get_db_block]
  set width [$master getWidth]
  set reach [expr {20 * [$block getDbUnitsPerMicron]}]
  set boxes {}
  set objects [$block getBlockages]
  foreach inst [$block getInsts] {
    if {$inst ne $skip && [$inst isPlaced]} {
      lappend objects $inst
    }
  }
  foreach object $objects {
    lassign [box_of $object] llx lly urx ury
    if {$urx > $x - $reach && $llx < $x + $reach && $ury > $y - $reach && $lly < $y + $reach} {
      lappend boxes [list $llx $lly $urx $ury]
    }
  }

  # skip rows shorter than a strap pitch, such as the pieces the halos leave at
  # the channel corners, because they may meet no strap and their rails float
  set shortest [expr {round(([setting strap_pitch] + 0.2) * [$block getDbUnitsPerMicron])}]
  set best {}
  set best_cost {}
  foreach row [$block getRows] {
    lassign [box_of $row] row_llx row_lly row_urx row_ury
    if {$row_urx - $row_llx < $shortest} {
      continue
    }
    set row_y [expr {($row_lly + $row_ury) / 2}]
    if {abs($row_y - $y) > $reach || $row_urx < $x - $reach || $row_llx > $x + $reach} {
      continue
    }
    set busy {}
    foreach box $boxes {
      lassign $box llx lly urx ury
      if {$lly < $row_ury && $ury > $row_lly} {
        lappend busy [list $llx $urx]
      }
    }
    set gaps {}
    set cursor $row_llx
    foreach span [lsort -integer -index 0 $busy] {
      lassign $span start end
      if {$start > $cursor} {
        lappend gaps [list $cursor $start]
      }
      set cursor [expr {max($cursor, $end)}]
    }
    lappend gaps [list $cursor $row_urx]

    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    foreach gap $gaps {
      # a busy span may reach past the row's end
      lassign $gap low high
      set low [expr {max($low, $row_llx)}]
      set high [expr {min($high, $row_urx)}]
      set first [expr {int(ceil(($low - $origin) / double($site)))}]
      set last [expr {int(floor(($high - $width - $origin) / double($site)))}]
      if {$first > $last} {
        continue
      }
      set index [expr {round(($x - $width / 2.0 - $origin) / $site)}]
      set index [expr {min(max($index, $first), $last)}]
      set site_x [expr {$origin + $index * $site}]
      set cost [expr {abs($site_x + $width / 2.0 - $x) + abs($row_y - $y)}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best [list $site_x $row_lly [$row getOrient]]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "htree: no free site for [$master getName] within 20 um of ($x, $y)"
  }
  return $best
}

proc place_near {inst x y} {
  lassign [free_site [$inst getMaster] $x $y $inst] site_x site_y orient
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus PLACED
}

proc htree_buffer {name cell x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $cell] $name]
  place_near $inst $x $y
  dict set ::htree_targets $name [list $x $y]
  return $inst
}

proc htree_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# rising-edge clock arrival at a pin, slow corner
proc clock_arrival_at {pin_name side {clock clk_route}} {
  set pin [get_pins $pin_name]
  get_property $pin arrival_max_rise
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ slow \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
      lappend found [$path arrival]
    }
  }
  $paths finish
  if {![llength $found]} {
    error "htree: no propagated $clock arrival at $pin_name at the slow corner"
  }
  return [sta::time_sta_ui [tcl::mathfunc::$side {*}$found]]
}

# replace_cell drops the estimate of the cell's nets, so they are estimated
# again here. a full estimate_parasitics must still come before the next
# resizer command (EST-0104).
proc resize {inst cell} {
  replace_cell [$inst getName] $cell
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {CLOCK SIGNAL}} {
      est::estimate_parasitic_net [get_nets [$net getName]]
    }
  }
}

proc tap_spread {side} {
  set values {}
  foreach tap $::htree_taps {
    lappend values [clock_arrival_at $tap/clk_route $side]
  }
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc worst_tap_spread {} {
  return [expr {max([tap_spread max], [tap_spread min])}]
}

proc sdc_derate {side} {
  set handle [open $::env(SDC)]
  set text [read $handle]
  close $handle
  if {![regexp -line "^set_timing_derate -$side (\[0-9.\]+)\$" $text -> value]} {
    error "htree: no set_timing_derate -$side for the whole design in $::env(SDC)"
  }
  return $value
}

proc write_tap_report {path parasitics} {
  set root [clock_arrival_at htree_root_buffer/A max]
  set handle [open $path w]
  puts $handle "clock clk_route, slow corner (SS), rising edge, parasitics from $parasitics"
  puts $handle "derate late [sdc_derate late] early [sdc_derate early]"
  puts $handle [format "port_to_root_ps %.1f" $root]
  puts $handle ""
  puts $handle [format "%-10s %-16s %8s %8s %15s" tap driver late_ps early_ps root_to_tap_ps]
  foreach tap $::htree_taps {
    set late [clock_arrival_at $tap/clk_route max]
    set early [clock_arrival_at $tap/clk_route min]
    set driver [[[[[ord::get_db_block] findInst $tap] findITerm clk_route] getNet] getFirstOutput]
    puts $handle [format "%-10s %-16s %8.1f %8.1f %15.1f" $tap \
      [string map {_ASAP7_75t_L ""} [[[$driver getInst] getMaster] getName]] $late $early [expr {$late - $root}]]
  }
  puts $handle ""
  puts $handle [format "spread_late_ps %.1f" [tap_spread max]]
  puts $handle [format "spread_early_ps %.1f" [tap_spread min]]
  close $handle
}

# channels from the partitions' placed outlines
set htree_path [lindex [macros_of path_unit] 0]
lassign [box_of $htree_path] path_llx path_lly path_urx path_ury
set north_slices {}
set south_slices {}
foreach slice [macros_of plane_slice] {
  if {[lindex [box_of $slice] 1] >= $path_ury} {
    lappend north_slices $slice
  } else {
    lappend south_slices $slice
  }
}
set north_slices [lsort -command {apply {{a b} {expr {[lindex [box_of $a] 0] - [lindex [box_of $b] 0]}}}} $north_slices]
set centre_x [expr {([lindex [box_of [lindex $north_slices 0]] 2] + [lindex [box_of [lindex $north_slices 1]] 0]) / 2}]
set north_y [expr {($path_ury + [lindex [box_of [lindex $north_slices 0]] 1]) / 2}]
set south_y [expr {($path_lly + [lindex [box_of [lindex $south_slices 0]] 3]) / 2}]
set htree_parts [concat [list $htree_path] $north_slices $south_slices]
set htree_taps [lmap part $htree_parts {$part getName}]

# stop here if the database already holds the tree
if {[$htree_block findInst htree_root_buffer] ne "NULL"} {
  return
}

# top clock sinks, split at the centre line
set clock_port [$htree_block findBTerm clk_route]
set clock_net [$clock_port getNet]
set west_sinks {}
set east_sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[lindex [centre_of $inst] 0] < $centre_x} {
    lappend west_sinks $iterm
  } else {
    lappend east_sinks $iterm
  }
}

# buffers
# the arms get their own buffer from the root, so that their long wires load
# neither the root nor the tap branches
set htree_targets {}
set core [$htree_block getCoreArea]
set band_y [expr {($path_lly + $path_ury) / 2}]
lassign [centre_of $clock_port] port_x port_y
set port_buffer [htree_buffer htree_port_buffer BUFx16f_ASAP7_75t_L $port_x $port_y]
set root_buffer [htree_buffer htree_root_buffer BUFx24_ASAP7_75t_L $centre_x $north_y]
set north_buffer [htree_buffer htree_north_buffer BUFx16f_ASAP7_75t_L $centre_x $north_y]
set south_buffer [htree_buffer htree_south_buffer BUFx16f_ASAP7_75t_L $centre_x $south_y]
set arm_buffer [htree_buffer htree_arm_buffer BUFx16f_ASAP7_75t_L $centre_x $north_y]
set west_buffer [htree_buffer htree_west_buffer BUFx16f_ASAP7_75t_L \
  [expr {([$core xMin] + $path_llx) / 2}] $band_y]
set east_buffer [htree_buffer htree_east_buffer BUFx16f_ASAP7_75t_L \
  [expr {([$core xMax] + $path_urx) / 2}] $band_y]

set tap_buffers {}
foreach part $htree_parts {
  set name [$part getName]
  set pin [$part findITerm clk_route]
  set buffer [htree_buffer htree_tap_${name}_buffer BUFx12_ASAP7_75t_L {*}[centre_of $pin]]
  set net [htree_net htree_tap_$name]
  [$buffer findITerm Y] connect $net
  move_pin $pin $net
  lappend tap_buffers $buffer
  if {$part in $south_slices} {
    lappend south_loads $buffer
  } else {
    lappend north_loads $buffer
  }
}

# nets
set trunk_net [htree_net htree_trunk]
set root_net [htree_net htree_root]
set arm_net [htree_net htree_arms]
set north_net [htree_net htree_north]
set south_net [htree_net htree_south]
set west_net [htree_net htree_west]
set east_net [htree_net htree_east]
[$port_buffer findITerm A] connect $clock_net
[$port_buffer findITerm Y] connect $trunk_net
[$root_buffer findITerm A] connect $trunk_net
[$root_buffer findITerm Y] connect $root_net
foreach buffer [list $north_buffer $south_buffer $arm_buffer] {
  [$buffer findITerm A] connect $root_net
}
[$arm_buffer findITerm Y] connect $arm_net
[$west_buffer findITerm A] connect $arm_net
[$east_buffer findITerm A] connect $arm_net
[$north_buffer findITerm Y] connect $north_net
[$south_buffer findITerm Y] connect $south_net
[$west_buffer findITerm Y] connect $west_net
[$east_buffer findITerm Y] connect $east_net
foreach buffer $north_loads {
  [$buffer findITerm A] connect $north_net
}
foreach buffer $south_loads {
  [$buffer findITerm A] connect $south_net
}
foreach iterm $west_sinks {
  move_pin $iterm $west_net
}
foreach iterm $east_sinks {
  move_pin $iterm $east_net
}
global_connect

# tree wires on M6 and M7, not the M5 that timing_setup sets
set_wire_rc -clock -layers {M6 M7}
set_propagated_clock [get_clocks clk_route]
estimate_parasitics -placement

# balance
# one size step at a time on the branch and tap buffers, keeping the step
# that narrows the wider of the late and early spreads most
set tunable [concat [list $north_buffer $south_buffer] $tap_buffers]
for {set round 0} {$round < 24} {incr round} {
  set spread [worst_tap_spread]
  if {$spread <= 2.0} {
    break
  }
  set best_move {}
  set best_spread [expr {$spread - 0.2}]
  foreach buffer $tunable {
    set current [[$buffer getMaster] getName]
    set index [lsearch $htree_cells $current]
    foreach step {-1 1} {
      if {$index + $step < 0 || $index + $step >= [llength $htree_cells]} {
        continue
      }
      set candidate [lindex $htree_cells [expr {$index + $step}]]
      resize $buffer $candidate
      set trial [worst_tap_spread]
      if {$trial < $best_spread} {
        set best_spread $trial
        set best_move [list $buffer $candidate]
      }
      resize $buffer $current
    }
  }
  if {$best_move eq ""} {
    break
  }
  lassign $best_move buffer candidate
  resize $buffer $candidate
  puts [format "htree: %s to %s, spread %.1f ps" [$buffer getName] $candidate $best_spread]
}

# resized buffers back onto free sites and fixed
foreach buffer $tunable {
  place_near $buffer {*}[dict get $htree_targets [$buffer getName]]
}
dict for {name target} $htree_targets {
  [$htree_block findInst $name] setPlacementStatus FIRM
}
estimate_parasitics -placement
write_tap_report $out/tap_arrival.txt placement
