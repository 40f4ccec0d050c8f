proc block_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# slices above and below a band that holds the path unit between the two arms
proc outline {} {
  global cell_area scan_area
  lassign [block_size plane_slice] slice_width slice_height
  lassign [block_size path_unit] path_width path_height
  set channel [setting channel]
  set margin [setting core_margin]
  set halo [setting macro_halo]

  set arm_area [expr {($cell_area + $scan_area) / [setting utilisation]}]
  set core_width [expr {max(2 * $slice_width + $channel,
    $path_width + 2 * $halo + $arm_area / $path_height)}]
  set core_width [expr {0.432 * ceil($core_width / 0.432)}]
  set band_height [expr {max($path_height, $arm_area / ($core_width - $path_width - 2 * $halo))}]
  set band_height [expr {0.432 * ceil($band_height / 0.432)}]
  set core_height [expr {2 * $slice_height + 2 * $channel + $band_height}]
  set core_height [expr {0.27 * ceil($core_height / 0.27)}]
  dict set ::config band_height $band_height

  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {0.048 * ceil(($core_height + 2 * $margin) / 0.048)}]
  return [list $die_width $die_height $margin $margin $core_width $core_height]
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
