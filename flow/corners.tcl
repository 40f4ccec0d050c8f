# slow and fast corners in one session
proc read_corners {} {
  set lef_dir $::platform/lef
  set lib_dir $::platform/lib/NLDM
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $lef_dir/fakeram7_64x28.lef
  read_lef $lef_dir/fakeregfile_128x64.lef
  foreach block [partitions] {
    read_lef $::env(BUILD_DIR)/$block/$block.lef
  }

  define_corners slow fast
  foreach {corner kit_corner} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
    }

    # the macros have a typical view only, derated in the SDC
    read_liberty -corner $corner $lib_dir/fakeram7_64x28.lib
    read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
    foreach block [partitions] {
      read_liberty -corner $corner $::env(BUILD_DIR)/$block/${block}_$corner.lib
    }
  }
}

# SDC with the built tree
proc read_tree_sdc {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
}

proc stage_reports {stage} {
  set path $::out/$stage.timing.txt
  set handle [open $path w]
  foreach corner {slow fast} {
    foreach {check min_max} {setup max hold min} {
      puts $handle [format "%s %s_wns_ps %.1f" $corner $check [sta::worst_slack -corner $corner -$min_max]]
      puts $handle [format "%s %s_tns_ps %.1f" $corner $check [sta::total_negative_slack -corner $corner -$min_max]]
    }
  }
  close $handle

  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $path
  report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $path
  report_clock_skew -digits 1 >> $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::out/$stage.drv.txt
  report_utilisation $::out/$stage.utilisation.txt
}

# reports with one corner loaded
proc corner_reports {stage} {
  set path $::out/$stage.timing.txt
  set handle [open $path w]
  foreach {check min_max} {setup max hold min} {
    puts $handle [format "%s_wns_ps %.1f" $check [sta::worst_slack -$min_max]]
    puts $handle [format "%s_tns_ps %.1f" $check [sta::total_negative_slack -$min_max]]
  }
  close $handle
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $path
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $path
  report_utilisation $::out/$stage.utilisation.txt
}
