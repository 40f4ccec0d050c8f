proc block_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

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

# slices above and below a band that holds the path unit between the two arms.
# the band is the height left by the slice rows and channels in whole steps of
# 0.432 um, which gives back the band that the released outline was derived from.
proc outline {} {
  lassign [block_size plane_slice] - slice_height
  lassign [block_size path_unit] - path_height
  set channel [setting channel]
  set boxes [released_boxes]
  lassign [dict get $boxes die] - - die_width die_height
  lassign [dict get $boxes core] llx lly urx ury
  set core_height [expr {$ury - $lly}]

  set band_height [expr {0.432 * floor(($core_height - 2 * $slice_height - 2 * $channel) / 0.432 + 1e-6)}]
  if {$band_height < $path_height} {
    utl::error FLW 53 "band of $band_height um is lower than the path unit ($path_height um)"
  }
  dict set ::config band_height $band_height
  return [list $die_width $die_height $llx $lly [expr {$urx - $llx}] $core_height]
}

# slice 0 as drawn in the north-west, the others mirrored so that every port
# edge faces the band and every clock pin the centre
proc place_macros {} {
  global core_llx core_lly core_urx core_ury
  lassign [block_size plane_slice] slice_width slice_height
  lassign [block_size path_unit] path_width path_height
  set channel [setting channel]
  set band_height [setting band_height]

  set centre [expr {($core_llx + $core_urx) / 2}]
  set west [snap [expr {$centre - $channel / 2 - $slice_width}] 0.048]
  set east [snap [expr {$centre + $channel / 2}] 0.048]
  set south [snap $core_lly 0.048]
  set band [snap [expr {$core_lly + $slice_height + $channel}] 0.048]
  set north [snap [expr {$band + $band_height + $channel}] 0.048]

  set path_x [snap [expr {$centre - $path_width / 2}] 0.048]
  set path_y [snap [expr {$band + ($band_height - $path_height) / 2}] 0.048]
  set locations [list $path_x $path_y $west $north $east $north $west $south $east $south]
  foreach name {u_path u_slice0 u_slice1 u_slice2 u_slice3} orientation [setting macro_orientations] \
    {x y} $locations {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  }

  foreach name {u_slice0 u_slice1 u_slice2 u_slice3 u_path} {
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  }
}
