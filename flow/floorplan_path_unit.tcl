# die and core of release 1.0, which the NIC floorplan holds fixed
proc released_boxes {} {
  set path $::env(FLOW_DIR)/released/$::level.txt
  set handle [open $path]
  set boxes {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^(die|core) (\S+) (\S+) (\S+) (\S+)$} $line -> name llx lly urx ury]} {
      foreach value [list $llx $lly $urx $ury] {
        if {![string is double -strict $value]} {
          utl::error FLW 50 "$path: $line is not a box"
        }
      }
      dict set boxes $name [list $llx $lly $urx $ury]
    }
  }
  close $handle
  if {![dict exists $boxes die] || ![dict exists $boxes core]} {
    utl::error FLW 51 "$path has no die or no core"
  }
  if {[lindex [dict get $boxes die] 0] != 0 || [lindex [dict get $boxes die] 1] != 0} {
    utl::error FLW 52 "$path: the die does not start at 0 0"
  }
  return $boxes
}

proc outline {} {
  set boxes [released_boxes]
  lassign [dict get $boxes die] - - die_width die_height
  lassign [dict get $boxes core] llx lly urx ury
  return [list $die_width $die_height $llx $lly [expr {$urx - $llx}] [expr {$ury - $lly}]]
}

proc place_macros {} {
  global config dbu site_width row_height core_llx core_lly core_urx core_ury
  # the pin columns of each pair face across a channel, so that the write and
  # read data of one bit meet at one height. centres of 0 and 1 clamp the pairs
  # against the west and east core edges, clear of the nets that cross the block.
  set tables [macros_of [setting macro_master]]
  set master [[lindex $tables 0] getMaster]
  set table_width [expr {[$master getWidth] / double($dbu)}]
  set table_height [expr {[$master getHeight] / double($dbu)}]
  set channel [setting macro_channel]
  set pair_width [expr {2 * $table_width + $channel}]
  set y [snap [expr {($core_lly + $core_ury - $table_height) / 2}] 0.048]
  set core_span [expr {$core_urx - $core_llx}]
  set index 0
  foreach centre [setting macro_pair_centres] {
    set x [expr {$core_llx + $centre * $core_span - $pair_width / 2}]
    set x [expr {min(max($x, $core_llx), $core_urx - $pair_width)}]
    set x [expr {$core_llx + $site_width * floor(($x - $core_llx) / $site_width + 1e-6)}]
    foreach side {0 1} {
      set table [lindex $tables $index]
      set orientation [lindex [setting macro_orientations] $index]
      place_macro -macro_name [$table getName] -location [list $x $y] -orientation $orientation -exact
      $table setPlacementStatus FIRM
      set x [expr {$x + $table_width + $channel}]
      incr index
    }
  }
  dict set config macro_halo_y [setting macro_halo]
  dict set config grid_halo_y [setting macro_halo]

  # room for hold buffers at the table pins
  set band [setting hold_band]
  foreach table $tables {
    set box [$table getBBox]
    set left [expr {[$box xMin] / double($dbu)}]
    set right [expr {[$box xMax] / double($dbu)}]
    set halo [setting macro_halo]
    if {[$table getOrient] eq "R0"} {
      set region [list [expr {$left - $halo - $band}] [expr {$y - $halo}] [expr {$left - $halo}] \
        [expr {$y + $table_height + $halo}]]
    } else {
      set region [list [expr {$right + $halo}] [expr {$y - $halo}] [expr {$right + $halo + $band}] \
        [expr {$y + $table_height + $halo}]]
    }
    create_blockage -region $region -soft
  }
}
