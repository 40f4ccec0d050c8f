proc outline {} {
  global cell_area scan_area macro_area
  return [block_outline [expr {$cell_area + $scan_area + $macro_area}]]
}

proc place_macros {} {
  global config dbu site_width row_height core_llx core_lly core_urx core_ury
  # bank column on the west edge, pins turned east to the logic
  set banks [macros_of [setting macro_master]]
  set bank_pitch [expr {($core_ury - $core_lly) / [llength $banks]}]
  set index 0
  foreach bank $banks {
    set master [$bank getMaster]
    set bank_width [expr {[$master getWidth] / double($dbu)}]
    set bank_height [expr {[$master getHeight] / double($dbu)}]
    set y [snap [expr {$core_lly + ($index + 0.5) * $bank_pitch - $bank_height / 2}] 0.048]
    place_macro -macro_name [$bank getName] -location [list $core_llx $y] \
      -orientation [lindex [setting macro_orientations] 0] -exact
    $bank setPlacementStatus FIRM
    incr index
  }

  # rows run through the gaps between the banks, because their rails are all
  # that ties the straps over the column to the rest of the grid
  dict set config macro_halo_y $row_height
  dict set config grid_halo_y [expr {$row_height / 2}]

  # keep cells out of the gaps but leave the rows' end caps outside the
  # blockage, which check_placement would count as cells out of their rows
  set end_cap [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
  set column_x [expr {$core_llx + $bank_width + [setting macro_halo]}]
  create_blockage -region [list [expr {$core_llx + [$end_cap getWidth] / double($dbu)}] $core_lly \
    $column_x $core_ury]

  # room for hold buffers at the bank pins, clear of the rows' end caps
  set band_x [expr {$column_x + 0.27}]
  create_blockage -region [list $band_x $core_lly [expr {$band_x + [setting hold_band]}] $core_ury] \
    -soft
}
