# ECO repair of the top: the flow's own slew steps act on pins over a share
# of the limit, not only on pins over it
#
# upsize_slew_drivers (flow/eco.tcl) and the split (flow/eco_split.tcl) take
# their pins from report_check_types -violators, which lists only pins over
# the limit, so a pin under it but over the top's slew margin is left alone.
# at 943b617 the top's second round read u_queue.entry[761]/SI at 297.1 ps,
# and after that round's route its net had 10% more capacitance (19.75 to
# 21.72 fF, neighbours rerouted) and sign-off read 324.3 ps against 320.
# here the design's max transition is set to ECO_SLEW_LIST_PCT below the
# cells' limit (ECO_SLEW_LIMIT_PS) for the rest of the repair session, ahead
# of those steps, so that they list and repair every pin over it. the
# session writes no SDC, so later stages see the cells' limit again.
# route.mk runs this file at the top only; it then runs flow/eco_split.tcl,
# which runs flow/eco.tcl, so the path unit and the plane slice keep their
# ECO keys.

set slew_list_limit [expr {$::env(ECO_SLEW_LIMIT_PS) * (1.0 - $::env(ECO_SLEW_LIST_PCT) / 100.0)}]

trace add execution proc leave {apply {{command code result operation} {
  if {[lindex $command 1] eq "upsize_slew_drivers"} {
    trace add execution upsize_slew_drivers enter {apply {{command operation} {
      set_max_transition $::slew_list_limit [current_design]
      utl::info FLW 62 [format "slew steps act on pins over %.1f ps" $::slew_list_limit]
    }}}
  }
}}}

# the skew floor of the route clock (flow/eco_clock_floor.tcl) goes ahead of
# the hold repair
source $::env(FLOW_DIR)/eco_clock_floor.tcl

source $::env(FLOW_DIR)/eco_split.tcl
