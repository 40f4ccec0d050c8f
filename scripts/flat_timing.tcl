source [file join [file dirname [info script]] flat_design.tcl]

set checks $::env(FLAT_CHECKS)
set check_names {max setup min hold}
set path_limit 1000000

# worst path to each endpoint
proc path_ends {min_max from through to count {slack_max ""}} {
  if {![llength $from] || ![llength $to]} {
    return {}
  }
  set options [list -path_delay $min_max -from $from -to $to -group_path_count $count -endpoint_path_count 1]
  if {[llength $through]} {
    lappend options -through $through
  }
  if {$slack_max ne ""} {
    lappend options -slack_max $slack_max
  }
  return [find_timing_paths {*}$options]
}

# worst slack and failing endpoints of one set of paths
proc summary {min_max from through to} {
  set found [path_ends $min_max $from $through $to 1]
  if {![llength $found]} {
    return {none 0}
  }
  set worst [tcl::mathfunc::min {*}[lmap end $found {$end slack}]]
  set failing {}
  if {$worst < 0} {
    foreach end [path_ends $min_max $from $through $to $::path_limit 0] {
      if {[$end slack] < 0} {
        dict set failing [get_full_name [$end pin]] 1
      }
    }
  }
  return [list [ps $worst] [dict size $failing]]
}

# startpoints and endpoints by owner
set starts [dict create]
set ends [dict create]
foreach pin [concat [all_registers -clock_pins] [all_inputs -no_clocks]] {
  dict lappend starts [owner $pin] $pin
}
foreach pin [sta::endpoints] {
  dict lappend ends [owner $pin] $pin
}

# levels, the top first
set levels [list $top]
foreach level [lsort -unique [lmap name $partitions {dict get $level_of $name}]] {
  lappend levels $level
}
set owners [concat top $partitions]
foreach level $levels {
  dict set level_starts $level {}
  dict set level_ends $level {}
  dict set level_inputs $level {}
}
set boundary {}
foreach name $owners {
  set level [dict get $level_of $name]
  if {[dict exists $starts $name]} {
    dict lappend level_starts $level {*}[dict get $starts $name]
  }
  if {[dict exists $ends $name]} {
    dict lappend level_ends $level {*}[dict get $ends $name]
  }
  if {$name ne "top"} {
    foreach pin [get_pins $name/*] {
      if {[get_property $pin direction] eq "input"} {
        dict lappend level_inputs $level $pin
      }
      lappend boundary $pin
    }
  }
}
puts $report "startpoints [llength [concat {*}[dict values $starts]]], endpoints [llength [concat {*}[dict values $ends]]], boundary pins [llength $boundary]"

# inter-partition paths
# paths are picked by where they start and end, because OpenSTA finds none through two -through
# points on one wire (a score from a slice straight into the path unit). they must pass a partition
# input only where both ends lie in partitions of the same level.
puts $report "\ninter-partition paths"
puts $report [format "%-6s  %-12s  %-12s  %9s  %7s" check source destination worst_ps failing]
foreach min_max $checks {
  foreach source $levels {
    foreach destination $levels {
      if {$source eq $top && $destination eq $top} continue
      set through [expr {$source eq $destination ? [dict get $level_inputs $destination] : {}}]
      lassign [summary $min_max [dict get $level_starts $source] $through [dict get $level_ends $destination]] worst failing
      puts $report [format "%-6s  %-12s  %-12s  %9s  %7s" [dict get $check_names $min_max] $source $destination $worst $failing]
    }
  }
}

# in-partition paths, for comparison with each partition's own run
puts $report "\nin-partition paths"
puts $report [format "%-6s  %-12s  %-12s  %9s  %7s" check instance level worst_ps failing]
foreach min_max $checks {
  foreach name $owners {
    set from [expr {[dict exists $starts $name] ? [dict get $starts $name] : {}}]
    set to [expr {[dict exists $ends $name] ? [dict get $ends $name] : {}}]
    lassign [summary $min_max $from {} $to] worst failing
    puts $report [format "%-6s  %-12s  %-12s  %9s  %7s" [dict get $check_names $min_max] $name [dict get $level_of $name] $worst $failing]
  }
}

# all paths of the corner
puts $report "\nall paths"
foreach min_max $checks {
  puts $report [format "%-6s  worst_ps %s  tns_ps %s" [dict get $check_names $min_max] \
    [format %.1f [sta::worst_slack -$min_max]] [format %.1f [sta::total_negative_slack -$min_max]]]
}

# worst crossings in full
set format_options {-format full_clock_expanded -fields {slew cap fanout} -digits 1}
sta::parse_report_path_options report_checks format_options full 1
foreach min_max $checks {
  set found [find_timing_paths -path_delay $min_max -through $boundary -group_path_count 10 -endpoint_path_count 1]
  set found [lrange [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]}}}} $found] 0 9]
  puts $report "\nworst inter-partition paths, [dict get $check_names $min_max]\n"
  sta::redirect_string_begin
  if {[llength $found]} {
    sta::report_path_ends $found
  } else {
    sta::report_line "No paths found."
  }
  puts $report [sta::redirect_string_end]
}

puts $report "end of report"
close $report
