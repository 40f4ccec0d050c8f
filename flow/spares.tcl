source $::env(FLOW_DIR)/common.tcl
suppress_message STA 1212

read_views
read_db $out/scan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]

# cluster mix, one list of cell names and masters a row
set mix [dict create]
set handle [open $::env(FLOW_DIR)/spares.txt]
while {[gets $handle line] >= 0} {
  if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
    continue
  }
  lassign $line row name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 70 "spare master $master_name is not in the libraries"
  }
  dict lappend mix $row [list $name $master]
}
close $handle
set cluster_rows [dict size $mix]
set cluster_width 0
dict for {row cells} $mix {
  set width 0
  foreach cell $cells {
    incr width [[lindex $cell 1] getWidth]
  }
  set cluster_width [expr {max($cluster_width, $width)}]
}

# obstacles: placed cells, macros with their halos, and every blockage
set halo_x [expr {round([setting macro_halo] * $dbu)}]
set halo_y [expr {[dict exists $config macro_halo_y] ? round([setting macro_halo_y] * $dbu) : $halo_x}]
set obstacles {}
set keepouts {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    lappend keepouts [lindex $obstacles end]
  } else {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend keepouts [lindex $obstacles end]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {![$blockage isSoft]} {
    lappend keepouts [lindex $obstacles end]
  }
}

# free intervals of each row height
proc subtract {intervals low high} {
  set result {}
  foreach interval $intervals {
    lassign $interval a b
    if {$high <= $a || $low >= $b} {
      lappend result $interval
      continue
    }
    if {$a < $low} {
      lappend result [list $a $low]
    }
    if {$high < $b} {
      lappend result [list $high $b]
    }
  }
  return $result
}

proc intersect {first second} {
  set result {}
  foreach one $first {
    foreach two $second {
      set low [expr {max([lindex $one 0], [lindex $two 0])}]
      set high [expr {min([lindex $one 1], [lindex $two 1])}]
      if {$low < $high} {
        lappend result [list $low $high]
      }
    }
  }
  return $result
}

set free [dict create]
set logic_rows {}
set row_origin [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set intervals [list [list [$box xMin] [$box xMax]]]
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$y0 < $y + $row_height && $y < $y1} {
      set intervals [subtract $intervals $x0 $x1]
    }
  }
  dict lappend free $y {*}$intervals
  set logic [list [list [$box xMin] [$box xMax]]]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$y0 < $y + $row_height && $y < $y1} {
      set logic [subtract $logic $x0 $x1]
    }
  }
  lappend logic_rows [list $y $logic]
  dict set row_origin $y [$box xMin]
  dict set row_orient $y [$row getOrient]
}
set row_ys [lsort -integer [dict keys $free]]

# nearest free place for a cluster, as its lower left corner
proc nearest_place {target_x target_y} {
  global free row_ys row_height cluster_rows cluster_width site row_origin
  set best ""
  set best_distance ""
  for {set index 0} {$index + $cluster_rows <= [llength $row_ys]} {incr index} {
    set y [lindex $row_ys $index]
    set intervals [dict get $free $y]
    set joined 1
    for {set step 1} {$step < $cluster_rows} {incr step} {
      set next [lindex $row_ys [expr {$index + $step}]]
      if {$next != $y + $step * $row_height} {
        set joined 0
        break
      }
      set intervals [intersect $intervals [dict get $free $next]]
    }
    if {!$joined} {
      continue
    }
    set centre_y [expr {$y + $cluster_rows * $row_height / 2.0}]
    foreach interval $intervals {
      lassign $interval low high
      if {$high - $low < $cluster_width} {
        continue
      }
      set origin [dict get $row_origin $y]
      set x [expr {$target_x - $cluster_width / 2.0}]
      set x [expr {min(max($x, $low), $high - $cluster_width)}]
      set x [expr {$origin + $site * int(ceil(($x - $origin) / double($site)))}]
      if {$x + $cluster_width > $high} {
        continue
      }
      set distance [expr {hypot($x + $cluster_width / 2.0 - $target_x, $centre_y - $target_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $x $y]
        set best_distance $distance
      }
    }
  }
  return $best
}

# a placed cluster leaves the rows, with a site's gap either side
proc occupy {x y} {
  global free row_height cluster_rows cluster_width site
  for {set step 0} {$step < $cluster_rows} {incr step} {
    set row_y [expr {$y + $step * $row_height}]
    dict set free $row_y [subtract [dict get $free $row_y] [expr {$x - $site}] \
      [expr {$x + $cluster_width + $site}]]
  }
}

proc kept_out {px py} {
  foreach keepout $::keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
      return 1
    }
  }
  return 0
}

# regular pattern
# one cluster at the centre of each cell of a grid laid over the core at no more
# than spare_pitch, at the nearest free rows. centres over a macro or a hard
# blockage are dropped, and the rows round it are covered below.
set core [$block getCoreArea]
set pitch [expr {[setting spare_pitch] * $dbu}]
set columns [expr {int(ceil([$core dx] / $pitch))}]
set grid_rows [expr {int(ceil([$core dy] / $pitch))}]
set places {}
for {set j 0} {$j < $grid_rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set target_x [expr {[$core xMin] + ($i + 0.5) * [$core dx] / double($columns)}]
    set target_y [expr {[$core yMin] + ($j + 0.5) * [$core dy] / double($grid_rows)}]
    if {[kept_out $target_x $target_y]} {
      continue
    }
    set place [nearest_place $target_x $target_y]
    if {$place eq ""} {
      utl::error FLW 71 "no free rows for a spare cluster"
    }
    occupy {*}$place
    lappend places $place
  }
}

# rows left beyond the planned reach get a cluster of their own, farthest first.
# only the rows' room for logic counts, so taps, end caps, macros and hard
# blockages are left out.
set reach [expr {[setting spare_reach] * $dbu}]
set cluster_height [expr {$cluster_rows * $row_height}]
proc distance_to {place px py} {
  global cluster_width cluster_height
  lassign $place x y
  set dx [expr {max($x - $px, 0, $px - $x - $cluster_width)}]
  set dy [expr {max($y - $py, 0, $py - $y - $cluster_height)}]
  return [expr {hypot($dx, $dy)}]
}
set sample [expr {round(1.0 * $dbu)}]
set points {}
foreach logic_row $logic_rows {
  lassign $logic_row y intervals
  set py [expr {$y + $row_height / 2}]
  foreach interval $intervals {
    lassign $interval low high
    for {set px $low} {$px <= $high} {incr px $sample} {
      set nearest ""
      foreach place $places {
        set distance [distance_to $place $px $py]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      lappend points [list $px $py $nearest]
    }
  }
}
set added 0
while 1 {
  set worst ""
  set worst_distance $reach
  foreach point $points {
    if {[lindex $point 2] > $worst_distance} {
      set worst [lrange $point 0 1]
      set worst_distance [lindex $point 2]
    }
  }
  if {$worst eq ""} {
    break
  }
  set place [nearest_place {*}$worst]
  if {$place eq ""} {
    utl::error FLW 72 "no free rows for a spare cluster near $worst"
  }
  if {[distance_to $place {*}$worst] > $reach} {
    utl::error FLW 74 "the nearest free rows to $worst lie beyond the spares' reach"
  }
  occupy {*}$place
  lappend places $place
  incr added
  set updated {}
  foreach point $points {
    lassign $point px py nearest
    lappend updated [list $px $py [expr {min($nearest, [distance_to $place $px $py])}]]
  }
  set points $updated
}
utl::info FLW 73 "[llength $places] spare clusters, $added of them beyond the regular pattern"

# clusters
# inputs are tied to their row's tie cell, outputs stay open. gates, ties and
# tie nets are made dont_touch once connected, and the flop is left free
# because the tree builder stops on a dont_touch flop. all are FIRM, which DEF
# writes as FIXED.
set report [open $out/spares.txt w]
set untouched {}
set index 0
foreach place $places {
  lassign $place x y
  set row 0
  foreach row_key [lsort -integer [dict keys $mix]] {
    set row_y [expr {$y + $row * $row_height}]
    set cell_x $x
    set tie_net [odb::dbNet_create $block "spare_${index}_low_$row_key"]
    foreach cell [dict get $mix $row_key] {
      lassign $cell name master
      set inst [odb::dbInst_create $block $master "spare_${index}_$name"]
      $inst setOrient [dict get $row_orient $row_y]
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
          [$inst findITerm [$mterm getName]] connect $tie_net
        } elseif {[string match TIELO* [$master getName]]} {
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }
      if {![string match SDFH* [$master getName]]} {
        lappend untouched $inst
      }
      puts $report [format "spare_%d_%s %s %.3f %.3f" $index $name [$master getName] \
        [expr {$cell_x / double($dbu)}] [expr {$row_y / double($dbu)}]]
      incr cell_x [$master getWidth]
    }
    lappend untouched $tie_net
    incr row
  }
  incr index
}
close $report

# supplies first, because global_connect skips dont_touch cells
global_connect
foreach object $untouched {
  $object setDoNotTouch 1
}

write_db $out/spares.odb
