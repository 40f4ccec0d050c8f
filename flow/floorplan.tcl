source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/pins.tcl
suppress_message STA 1212

read_views
read_verilog $out/synth.v
link_design [setting top]
timing_setup $::env(SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# area with the scan flops at their final size
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_area [expr {$scan_area + ([$scan_master getWidth] - [$master getWidth]) \
      * [$master getHeight] / double($dbu * $dbu)}]
    incr flops
  }
}

# outline
proc snap {value pitch {offset 0.0}} {
  return [expr {$offset + $pitch * round(($value - $offset) / $pitch)}]
}

# tap allowance of one TAPCELL per 25 um of row and two end caps
proc block_outline {used} {
  global site_width row_height
  set utilisation [setting utilisation]
  set aspect [setting aspect]
  set margin [setting core_margin]
  set core_area [expr {$used / $utilisation}]
  for {set pass 0} {$pass < 4} {incr pass} {
    set core_width [expr {sqrt($core_area / $aspect)}]
    set tap_fraction [expr {0.108 * (1.0 / 25.0 + 2.0 / $core_width)}]
    set core_area [expr {$used / ($utilisation - $tap_fraction)}]
  }
  set core_width [expr {sqrt($core_area / $aspect)}]
  set core_height [expr {$core_area / $core_width}]

  # an odd number of half M5 pitches across the die, so that pins mirrored
  # about the vertical axis still land on the parent's tracks
  set core_width [expr {$site_width * ceil($core_width / $site_width)}]
  set core_height [expr {$row_height * ceil($core_height / $row_height)}]
  set margin_y [expr {$row_height * ceil($margin / $row_height)}]
  set margin_x [expr {$site_width * ceil($margin / $site_width)}]
  set die_width [expr {$core_width + 2 * $margin_x}]
  set die_width [expr {0.048 * ceil(($die_width - 0.024) / 0.048) + 0.024}]
  set die_height [expr {0.048 * ceil(($core_height + 2 * $margin_y) / 0.048)}]
  return [list $die_width $die_height $margin_x $margin_y $core_width $core_height]
}

source $::env(FLOW_DIR)/floorplan_$level.tcl
lassign [outline] die_width die_height margin_x margin_y core_width core_height

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

set summary [open $out/floorplan.summary.txt w]
puts $summary [format "cell_area_um2 %.2f" $cell_area]
puts $summary [format "scan_area_um2 %.2f" $scan_area]
puts $summary [format "macro_area_um2 %.2f" $macro_area]
puts $summary "flops $flops"
puts $summary [format "die_um %.3f %.3f" $die_width $die_height]
puts $summary [format "core_um %.3f %.3f %.3f %.3f" $core_llx $core_lly $core_urx $core_ury]
close $summary

# macros
place_macros

# pins
place_pin_groups [setting pins]

# taps
set halo [setting macro_halo]
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y [setting macro_halo_y]

# power grid
source $::env(FLOW_DIR)/pdn_[setting grid].tcl
pdngen

# grid connectivity
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/floorplan.grid.$net.txt
}

write_db $out/floorplan.odb
