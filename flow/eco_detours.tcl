source $::env(FLOW_DIR)/common.tcl

set ratio_limit $::env(ECO_DETOURS_RATIO)
set floor_um $::env(ECO_DETOURS_FLOOR_UM)
set reroute [expr {[info exists ::env(ECO_DETOURS_REROUTE)] && $::env(ECO_DETOURS_REROUTE) eq "1"}]
set reroute_all [expr {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL) eq "1"}]
set carry [expr {[info exists ::env(ECO_DETOURS_CARRY)] && $::env(ECO_DETOURS_CARRY) eq "1"}]

if {![file exists $out/eco.odb]} {
  utl::error FLW 50 "$out/eco.odb is missing"
}
read_db $out/eco.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {\\ {}} $name]]
  }
  return $net
}

# nets the ECO route unrouted
# the changed cells' nets, the retry nets, and the nets of the route's
# violations, or every signal net after an attempt that rerouted them all
set changed [dict create]
if {$reroute_all} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
} else {
  if {![file exists $out/eco.nets.txt]} {
    utl::error FLW 51 "$out/eco.nets.txt is missing"
  }
  set names {}
  foreach file [list $out/eco.nets.txt $out/eco.retry.txt] {
    if {[file exists $file]} {
      set handle [open $file]
      lappend names {*}[split [string trim [read $handle]] "\n"]
      close $handle
    }
  }
  if {[file exists $out/route.drc.rpt]} {
    set handle [open $out/route.drc.rpt]
    foreach {- name} [regexp -all -inline {net:(\S+)} [read $handle]] {
      lappend names $name
    }
    close $handle
  }
  foreach name $names {
    if {$name eq ""} {
      continue
    }
    set net [net_named $name]
    if {$net eq "NULL" && [$block findITerm $name] ne "NULL"} {
      set net [[$block findITerm $name] getNet]
    }
    if {$net eq "NULL"} {
      utl::error FLW 52 "changed net $name is not in $out/eco.odb"
    }
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}

# the first round's changed nets, in a second ECO round
# a net that the second round's repair removed has no wire left to judge
if {[file exists $out/eco.carried.txt]} {
  set handle [open $out/eco.carried.txt]
  set carried [split [string trim [read $handle]] "\n"]
  close $handle
  set gone 0
  foreach name $carried {
    if {$name eq ""} {
      continue
    }
    set net [net_named $name]
    if {$net eq "NULL"} {
      incr gone
    } elseif {[$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
  utl::info FLW 66 "[llength $carried] nets carried from the first round, $gone carried nets are no longer in $out/eco.odb"
}

set handle [open $out/eco.changed.txt w]
puts $handle [join [lsort [dict keys $changed]] "\n"]
close $handle

# pins' box, from the pin shapes' centres
proc pin_box {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# centre-line length and box of the routed paths
# every path restarts at its first point, and vias and patches add no length
proc wire_extent {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set previous {}
  set box {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {$previous ne {}} {
        lassign $previous previous_x previous_y
        incr length [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
      }
      set previous [list $x $y]
      if {$box eq {}} {
        set box [list $x $y $x $y]
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
      }
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                            $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    }
  }
  return [list $length $box]
}

proc guide_box {net} {
  set box {}
  foreach guide [$net getGuides] {
    set rect [$guide getBox]
    if {$box eq {}} {
      set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$rect xMin])}] [expr {min($y0, [$rect yMin])}] \
        [expr {max($x1, [$rect xMax])}] [expr {max($y1, [$rect yMax])}]]
    }
  }
  return $box
}

# how far the outer box reaches past the inner one, in um
proc reach {outer inner} {
  lassign $outer x0 y0 x1 y1
  lassign $inner i0 j0 i1 j1
  return [expr {max(0, $i0 - $x0, $j0 - $y0, $x1 - $i1, $y1 - $j1) / $::dbu}]
}

proc overlaps {box x0 y0 x1 y1} {
  lassign $box i0 j0 i1 j1
  return [expr {$x0 < $i1 && $i0 < $x1 && $y0 < $j1 && $j0 < $y1}]
}

# macros and routing obstructions that lie across the pins' box
proc blockers {box} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set rect [$inst getBBox]
      if {[overlaps $box [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]} {
        lappend found [$inst getName]
      }
    }
  }
  set layers {}
  foreach obstruction [$::block getObstructions] {
    set rect [$obstruction getBBox]
    if {[overlaps $box [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]} {
      lappend layers [[$rect getTechLayer] getName]
    }
  }
  if {$layers ne {}} {
    lappend found "obstructions on [lsort -unique $layers]"
  }
  return $found
}

# names in a retry list (nets or pins) or in a violation report (net:NAME)
proc names_in {file} {
  set names [dict create]
  if {[file exists $file]} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {[string match *.rpt $file]} {
      set tokens [lmap {- name} [regexp -all -inline {net:(\S+)} $text] {set name}]
    } else {
      set tokens [split $text "\n"]
    }
    foreach name $tokens {
      dict set names [string map {\\ {}} $name] 1
    }
  }
  return $names
}

proc named_in {net names} {
  foreach name [list [$net getName] {*}[lmap iterm [$net getITerms] {$iterm getName}]] {
    if {[dict exists $names [string map {\\ {}} $name]]} {
      return 1
    }
  }
  return 0
}

# cause of a detour, as far as the database shows it
# a pin the router could not reach counts first, then a macro or obstruction
# across the pins' box, then guides that leave the box (the global route went
# round gcells that had no room)
proc detour_cause {net pins wire_box} {
  set cause "detailed route within its guides"
  set guides [guide_box $net]
  if {[named_in $net [names_in $::out/eco.retry.txt]]} {
    set cause "pin access (a pin in eco.retry.txt)"
  } elseif {[set blocked [blockers $pins]] ne {}} {
    set cause "blockage ([join $blocked {, }] across the pins' box)"
  } elseif {$guides ne {} && [reach $guides $pins] > 1.0} {
    set cause [format "congestion (guides %.1f um outside the pins' box, no macro or obstruction across it)" \
      [reach $guides $pins]]
  } elseif {$guides ne {} && [reach $wire_box $guides] > 1.0} {
    set cause [format "detailed route %.1f um outside its guides" [reach $wire_box $guides]]
  } elseif {$guides eq {}} {
    set cause "no guides"
  }
  if {[named_in $net [names_in $::out/eco.drc.rpt]]} {
    append cause ", in the route's violations"
  }
  return $cause
}

# one row a changed net: name pins half-perimeter length ratio cause
proc listing {nets} {
  set rows {}
  foreach net $nets {
    set pins [pin_box $net]
    if {$pins eq {}} {
      continue
    }
    lassign $pins x0 y0 x1 y1
    set half_perimeter [expr {($x1 - $x0 + $y1 - $y0) / $::dbu}]
    set pin_count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend rows [list [$net getName] $pin_count $half_perimeter 0.0 0.0 unrouted]
      continue
    }
    lassign [wire_extent $wire] length wire_box
    set length [expr {$length / $::dbu}]
    set ratio [expr {$length / max($half_perimeter, 0.1)}]
    set cause -
    if {$ratio > $::ratio_limit && $length - $half_perimeter > $::floor_um} {
      set cause [detour_cause $net $pins $wire_box]
    }
    lappend rows [list [$net getName] $pin_count $half_perimeter $length $ratio $cause]
  }
  return [lsort -real -decreasing -index 4 $rows]
}

proc failed_rows {rows} {
  return [lsearch -all -inline -not -index 5 -exact $rows -]
}

proc write_listing {rows header} {
  set handle [open $::out/eco.detours.txt w]
  foreach line $header {
    puts $handle "# $line"
  }
  puts $handle [format "%-48s %5s %10s %10s %7s  %s" net pins hpwl_um length_um ratio detour]
  foreach row $rows {
    lassign $row name pin_count half_perimeter length ratio cause
    puts $handle [format "%-48s %5d %10.2f %10.2f %7.2f  %s" $name $pin_count $half_perimeter $length $ratio $cause]
  }
  close $handle
}

set rule [format "over %.1f times the pins' half-perimeter and %.0f um beyond it" $ratio_limit $floor_um]
set rows [listing [dict values $changed]]
set detours [failed_rows $rows]
set header [list "$out/eco.odb: [llength $rows] changed nets, [llength $detours] routed $rule"]
utl::info FLW 53 [lindex $header 0]

# reroute on new guides
# the global router reroutes a dirty net only when its pin positions have
# changed, so one load pin leaves each net for one incremental run and comes
# back for a second. the wire goes first, so that the detailed router takes
# the net up again.
if {$reroute && $detours ne {}} {
  set start [clock seconds]
  set top_layer [lindex [setting route_layers] end]
  set clock_layers [expr {[dict exists $::config clock_layers] ? [setting clock_layers] : "M4 $top_layer"}]
  set_routing_layers -signal M2-$top_layer -clock [join $clock_layers -]

  set taken {}
  global_route -start_incremental
  foreach row $detours {
    set net [$block findNet [lindex $row 0]]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    foreach candidate [$net getITerms] {
      if {[$candidate isInputSignal]} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq ""} {
      utl::error FLW 54 "[$net getName] has no pin that can leave it for the reroute"
    }
    $iterm disconnect
    lappend taken $iterm $net
  }
  global_route -end_incremental -allow_congestion
  global_route -start_incremental
  foreach {iterm net} $taken {
    $iterm connect $net
  }
  global_route -end_incremental -allow_congestion -congestion_report_file $out/eco.detours.congestion.rpt -verbose

  # the nets of the pins that had no access point in the ECO route, and the
  # spare tie nets, are unrouted again, because the router stops on those
  # pins (DRT-1231) unless it takes their nets up once more
  set unrouted 0
  if {[file exists $out/eco.retry.txt]} {
    set handle [open $out/eco.retry.txt]
    foreach name [split [string trim [read $handle]] "\n"] {
      set net [net_named $name]
      if {$net eq "NULL" && [$block findITerm $name] ne "NULL"} {
        set net [[$block findITerm $name] getNet]
      }
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
      }
    }
    close $handle
  }
  foreach net [$block getNets] {
    if {[string match spare_*_low_* [$net getName]] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  utl::info FLW 61 "$unrouted nets of the ECO route's retry list and spare tie nets unrouted again"

  # in the first round of the levels that set ECO_ROUTE_END_ITER in
  # flow/route.mk the reroute stops after that many iterations, as the ECO
  # route does, and the second round takes up what is left in violation
  set end_iteration {}
  if {[info exists ::env(ECO_ROUTE_END_ITER)] && $::env(ECO_ROUTE_END_ITER) ne ""} {
    set end_iteration [list -droute_end_iter $::env(ECO_ROUTE_END_ITER)]
  }
  if {[catch {detailed_route -output_drc $out/eco.drc.rpt -verbose 1 {*}$end_iteration} message]} {
    utl::error FLW 55 "detailed route of the detours stopped: $message"
  }
  check_antennas -report_file $out/eco.antenna.txt
  write_db $out/eco.odb
  set seconds [expr {[clock seconds] - $start}]

  set before [dict create]
  foreach row $detours {
    dict set before [lindex $row 0] $row
  }
  set rows [listing [dict values $changed]]
  set detours [failed_rows $rows]
  set rerouted {}
  foreach row $rows {
    set name [lindex $row 0]
    if {[dict exists $before $name]} {
      lappend rerouted [format "%s %.1f to %.1f um" $name [lindex [dict get $before $name] 3] [lindex $row 3]]
    }
  }
  lappend header "rerouted in $seconds s: [join $rerouted {, }]" \
    "after the reroute: [llength $detours] routed $rule"
  utl::info FLW 56 [lindex $header 1]
  utl::info FLW 57 [lindex $header 2]
}

write_listing $rows $header
foreach row $detours {
  lassign $row name pin_count half_perimeter length ratio cause
  if {$cause eq "unrouted"} {
    utl::warn FLW 60 [format "%s: %d pins and no wire" $name $pin_count]
  } else {
    utl::warn FLW 58 [format "detour %s, %s: %.1f um for a half-perimeter of %.1f um (%.1f times)" \
      $name $cause $length $half_perimeter $ratio]
  }
}
if {$detours ne {} && $carry} {
  utl::warn FLW 65 "[llength $detours] changed nets of $out/eco.odb carried to the second round: [join [lmap row $detours {lindex $row 0}] {, }]"
} elseif {$detours ne {}} {
  utl::error FLW 59 "[llength $detours] changed nets of $out/eco.odb are unrouted or detours: [join [lmap row $detours {lindex $row 0}] {, }]"
}
