source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
suppress_message STA 1212

# shift-mode hold at the top, at the slow and then at the fast corner
# both clocks run at one rate in shift, so the crossings and reset paths that
# the func SDC cuts are timed for hold. the top's early and late flops are
# about 100 ps apart. release 1.0 repaired them at the slow corner alone (the
# shift branch of repair.tcl), and the top of fbbbf39 then missed hold in
# shift at FF at sign-off by 0.4 ps (u_transfer.reload_acknowledge to the
# first stage of its synchroniser). repair.tcl is left as it was, because the
# plane slice's tree and repair stages key on it.
# SHIFT_CORNER is slow or fast; the slow session reads cts.odb and writes
# cts_shift_slow.odb, the fast one reads that and writes cts_shift.odb.
set corner $::env(SHIFT_CORNER)
if {$corner eq "slow"} {
  set input $out/cts.odb
  set output $out/cts_shift_slow.odb
} elseif {$corner eq "fast"} {
  set input $out/cts_shift_slow.odb
  set output $out/cts_shift.odb
} else {
  utl::error FLW 61 "SHIFT_CORNER is $corner, not slow or fast"
}
read_views $corner
read_db $input
timing_setup $::env(SDC)
read_tree_sdc
estimate_parasitics -placement
corner_reports cts_shift_${corner}_before

set_dont_use [get_lib_cells {*/BUF* */HB*}]
unset_dont_use [get_lib_cells */HB4xp67*]
repair_timing -hold -hold_margin 8 -allow_setup_violations -verbose
detailed_placement
global_connect
estimate_parasitics -placement
check_placement -verbose -report_file_name $out/cts_shift_$corner.check_placement.txt
write_db $output
corner_reports cts_shift_$corner
