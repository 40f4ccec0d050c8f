source [file join [file dirname [info script]] flat_design.tcl]

# late, early and ideal arrival of each clock at a pin's rising edge, from the clock's own edge
proc clock_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach min_max {max min} {
    set paths [$vertex path_iterator rise $min_max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock edge kind]} continue
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]}]
      set side [expr {$min_max eq "max" ? "late" : "early"}]
      if {[dict exists $found $clock $side]} {
        set time [tcl::mathfunc::$min_max $time [dict get $found $clock $side]]
      }
      dict set found $clock $side $time
      dict set found $clock ideal [expr {$kind eq "ideal"}]
    }
    $paths finish
  }
  return $found
}

# a slack query brings every arrival up to date
sta::worst_slack -max

# register and macro clock pins
set unclocked 0
set spares 0
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  set arrivals [clock_arrivals $pin]
  if {![dict size $arrivals]} {
    if {[string match spare_* [lindex [split [get_full_name $pin] /] end-1]]} {
      incr spares
    } else {
      incr unclocked
    }
    continue
  }
  dict for {clock times} $arrivals {
    dict lappend sinks $clock [list [owner $pin] [dict get $times late] [dict get $times early] [dict get $times ideal]]
  }
}

puts $report "\nclock sinks"
puts $report [format "%-11s  %-9s  %-12s  %6s  %6s  %12s  %11s  %8s  %12s" \
  clock owner level sinks ideal insertion_ps earliest_ps skew_ps early_skew_ps]
foreach clock [lsort [dict keys $sinks]] {
  foreach name [concat top $partitions all] {
    set count 0
    set ideal 0
    set late {}
    set early {}
    foreach sink [dict get $sinks $clock] {
      lassign $sink sink_owner sink_late sink_early sink_ideal
      if {$name ne "all" && $sink_owner ne $name} continue
      incr count
      if {$sink_ideal} {
        incr ideal
      } else {
        lappend late $sink_late
        lappend early $sink_early
      }
    }
    if {!$count} continue
    set level [expr {$name eq "all" ? "-" : [dict get $level_of $name]}]
    if {[llength $late]} {
      set latest [tcl::mathfunc::max {*}$late]
      set earliest [tcl::mathfunc::min {*}$late]
      set figures [list [ps $latest] [ps $earliest] [ps [expr {$latest - $earliest}]] \
        [ps [expr {$latest - [tcl::mathfunc::min {*}$early]}]]]
    } else {
      set figures {ideal ideal ideal ideal}
    }
    puts $report [format "%-11s  %-9s  %-12s  %6d  %6d  %12s  %11s  %8s  %12s" $clock $name $level $count $ideal {*}$figures]
  }
}
puts $report "\nunclocked sinks $unclocked"
puts $report "spare flops, clock pin tied $spares"

# taps, timed at the first cells inside each partition
puts $report "\nclock taps"
puts $report [format "%-11s  %-24s  %10s" clock tap arrival_ps]
foreach name $partitions {
  dict for {tap loads} [clock_taps $name] {
    set tap_arrivals {}
    foreach load $loads {
      dict for {clock times} [clock_arrivals $load] {
        set time [dict get $times late]
        if {[dict get $times ideal]} {
          set time ideal
        } elseif {[dict exists $tap_arrivals $clock] && [dict get $tap_arrivals $clock] ne "ideal"} {
          set time [expr {max($time, [dict get $tap_arrivals $clock])}]
        }
        dict set tap_arrivals $clock $time
      }
    }
    dict for {clock time} $tap_arrivals {
      puts $report [format "%-11s  %-24s  %10s" $clock $tap [expr {$time eq "ideal" ? $time : [ps $time]}]]
    }
  }
}

# tree root
if {[llength $::env(FLAT_ROOT)]} {
  set roots {}
  set missing {}
  foreach name $::env(FLAT_ROOT) {
    if {[llength [get_pins -quiet $name]]} {
      lappend roots $name
    } else {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    puts $report ""
  }
  foreach name $missing {
    problem "root pin $name not found"
  }
  puts $report "\nclock root"
  puts $report [format "%-11s  %-24s  %10s  %10s" clock pin late_ps early_ps]
  foreach name $roots {
    set arrivals [clock_arrivals [get_pins $name]]
    if {![dict size $arrivals]} {
      puts $report [format "%-11s  %-24s  %10s  %10s" - $name none none]
    }
    dict for {clock times} $arrivals {
      if {[dict get $times ideal]} {
        set figures {ideal ideal}
      } else {
        set figures [list [ps [dict get $times late]] [ps [dict get $times early]]]
      }
      puts $report [format "%-11s  %-24s  %10s  %10s" $clock $name {*}$figures]
    }
  }
}

puts $report "\nend of report"
close $report
