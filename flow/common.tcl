source $::env(FLOW_DIR)/config.tcl

set level $::env(LEVEL)
set config [read_config $::env(CONFIG)]
set out $::env(OUT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

proc setting {name} {
  return [dict get $::config $name]
}

# resizer area limit, which at the top also counts the partitions
proc repair_utilisation {} {
  if {[dict exists $::config repair_utilisation]} {
    return [expr {round(100 * [setting repair_utilisation])}]
  }
  return 72
}

proc partitions {} {
  if {[dict exists $::config partitions]} {
    return [setting partitions]
  }
  return {}
}

# views of one corner, LVT first so that the SDC units are ps
proc read_views {{view slow}} {
  set corner [dict get {slow SS typical TT fast FF} $view]
  set lef_dir $::platform/lef
  set lib_dir $::platform/lib/NLDM
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $lef_dir/fakeram7_64x28.lef
  read_lef $lef_dir/fakeregfile_128x64.lef
  foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/fakeram7_64x28.lib
  read_liberty $lib_dir/fakeregfile_128x64.lib
  foreach block [partitions] {
    read_lef $::env(BUILD_DIR)/$block/$block.lef
    read_liberty $::env(BUILD_DIR)/$block/${block}_$view.lib
  }
}

# analysis settings
proc timing_setup {sdc} {
  set_timing_derate -late 1.05
  set_timing_derate -early 0.95
  read_sdc $sdc
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  # scan flops stay usable so that repair can upsize x1 flops on wide fanouts
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQx4*}

  # cap the fanout, because wide nets on one strong buffer meet slew on the
  # placement estimate and fail once routed
  set_max_fanout 24 [current_design]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc ports_matching {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend found [$bterm getName]
    }
  }
  return [lsort -dictionary $found]
}

proc report_utilisation {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master getType] eq "BLOCK"} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  set handle [open $path w]
  puts $handle [format "core_area_um2 %.1f" $core_area]
  puts $handle [format "cell_area_um2 %.1f" $cells]
  puts $handle [format "macro_area_um2 %.1f" $macros]
  puts $handle [format "utilisation %.3f" [expr {($cells + $macros) / $core_area}]]
  close $handle
}

proc write_reports {stage} {
  report_tns > $::out/$stage.timing.txt
  report_wns >> $::out/$stage.timing.txt
  report_worst_slack -max >> $::out/$stage.timing.txt
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $::out/$stage.timing.txt
}
