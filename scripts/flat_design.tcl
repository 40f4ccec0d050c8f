set top $::env(FLAT_TOP)
set corner $::env(FLAT_CORNER)
set ideal_top [expr {$::env(FLAT_CLOCKS) eq "ideal"}]
set trees $::env(FLAT_TREES)
set report [open $::env(FLAT_REPORT) w]
puts $report "$top flat at $corner"

set problems 0
proc problem {text} {
  puts $::report "problem: $text"
  puts "problem: $text"
  incr ::problems
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc stop_on_problems {} {
  if {$::problems} {
    close $::report
    exit 1
  }
}

# kit views of the corner
foreach file $::env(FLAT_LIBERTY) {
  read_liberty $file
}

# netlists, linked at the top
foreach file $::env(FLAT_NETLISTS) {
  read_verilog $file
}
link_design $top

# a timing view for every leaf but the kit's well taps and spacers
set physical_only $::env(FLAT_PHYSICAL)
set leaf_count 0
set physical_count 0
set unlinked {}
foreach inst [sta::network_leaf_instances] {
  incr leaf_count
  if {[$inst liberty_cell] ne "NULL"} continue
  if {[[$inst cell] name] in $physical_only} {
    incr physical_count
  } else {
    lappend unlinked "[get_full_name $inst] ([[$inst cell] name])"
  }
}
puts $report "leaf instances $leaf_count, physical-only $physical_count, unlinked [llength $unlinked]"
foreach name [lrange $unlinked 0 9] {
  problem "unlinked instance $name"
}

# partitions, the hierarchical instances of the top
set partitions {}
set level_of [dict create top $top]
foreach inst [get_cells *] {
  if {![$inst is_leaf]} {
    set name [get_full_name $inst]
    lappend partitions $name
    dict set level_of $name [get_property $inst ref_name]
  }
}
set partitions [lsort -dictionary $partitions]
puts $report "partitions: [join [lmap name $partitions {format "%s (%s)" $name [dict get $level_of $name]}] {, }]"
if {![llength $partitions]} {
  problem "the top $top holds no hierarchical instance"
}
stop_on_problems

proc owner {pin} {
  set name [get_full_name $pin]
  set slash [string first / $name]
  if {$slash > 0} {
    set prefix [string range $name 0 [expr {$slash - 1}]]
    if {$prefix in $::partitions} {
      return $prefix
    }
  }
  return top
}

# parasitics, one file for the top and one for every copy of a partition
# the top's file is read first, because a partition's file read later joins its boundary nets to
# the top's pieces at the partition pins, while a top's file read last replaces those nets whole.
set spef_of $::env(FLAT_SPEF)
if {[dict size $spef_of]} {
  foreach level [lsort -unique [dict values $level_of]] {
    if {![dict exists $spef_of $level]} {
      problem "no SPEF given for $level"
    }
  }
  set order [concat [list $top] [lsearch -all -inline -not -exact [dict keys $spef_of] $top]]
  foreach level $order {
    if {![dict exists $spef_of $level]} continue
    set file [dict get $spef_of $level]
    if {![file readable $file]} {
      problem "SPEF of $level not readable: $file"
      continue
    }
    if {$level eq $top} {
      set read_ok [read_spef $file]
      puts $report "parasitics: $level from $file"
    } else {
      set copies {}
      foreach name $partitions {
        if {[dict get $level_of $name] eq $level} {
          lappend copies $name
        }
      }
      if {![llength $copies]} {
        problem "SPEF given for $level, which the top does not instantiate"
      }
      set read_ok 1
      foreach name $copies {
        set read_ok [expr {[read_spef -path $name $file] && $read_ok}]
      }
      puts $report "parasitics: $level ([join $copies {, }]) from $file"
    }
    if {!$read_ok} {
      problem "SPEF of $level not read: $file"
    }
  }
  stop_on_problems

  # every loaded driver must be fully annotated. cells with a floating output are left out.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set kind ""
  dict set missing unannotated {}
  dict set missing partially {}
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> kind]} {
      set kind [lindex $kind 0]
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $kind eq ""} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      problem "annotation report names an unknown driver: $name"
      continue
    }
    set loads 0
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
          incr loads
        }
      }
      $edges finish
    }
    if {$loads} {
      dict lappend missing $kind $name
    }
  }
  puts $report "drivers without parasitics [llength [dict get $missing unannotated]], partly annotated [llength [dict get $missing partially]]"
  foreach name [lrange [dict get $missing unannotated] 0 9] {
    problem "driver without parasitics: $name"
  }
  foreach name [lrange [dict get $missing partially] 0 9] {
    problem "driver with partial parasitics: $name"
  }
} else {
  puts $report "parasitics: none, wires have no delay"
}

# partition clock pins, the scalar inputs whose inner net feeds the clock network
proc clock_taps {partition} {
  set taps {}
  foreach pin [get_pins $partition/*] {
    set port [$pin port_name]
    if {[get_property $pin direction] ne "input" || [string first {[} $port] >= 0} continue
    set loads {}
    foreach load [get_pins -quiet -of_objects [get_nets -quiet $partition/$port]] {
      if {[$load is_leaf] && [get_property $load direction] eq "input" && [sta::is_clock $load]} {
        lappend loads $load
      }
    }
    if {[llength $loads]} {
      dict set taps [get_full_name $pin] $loads
    }
  }
  return $taps
}

# constraints
set clock_tree_built [expr {!$ideal_top}]
if {$ideal_top && [llength $trees]} {
  # the clock ports drop the SDC's driving cell, so that the partition trees start from an ideal
  # top at zero. it would otherwise drive every untreed top register from one buffer.
  rename set_driving_cell set_driving_cell_of_sdc
  proc set_driving_cell {args} {
    set data_ports [lmap port [all_inputs -no_clocks] {get_full_name $port}]
    set kept {}
    foreach port [lindex $args end] {
      if {[get_full_name $port] in $data_ports} {
        lappend kept $port
      }
    }
    if {[llength $kept]} {
      set_driving_cell_of_sdc {*}[lrange $args 0 end-1] $kept
    }
  }
}
read_sdc $::env(FLAT_SDC)

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# clocks
if {!$ideal_top} {
  set_propagated_clock [all_clocks]
  puts $report "clocks: propagated from the clock ports"
} else {
  set propagated {}
  foreach name $partitions {
    if {[dict get $level_of $name] ni $trees} continue
    set taps [clock_taps $name]
    if {![dict size $taps]} {
      problem "no clock pin found on $name, whose tree was to be propagated"
    }
    dict for {tap loads} $taps {
      set_propagated_clock $loads
      lappend propagated $tap
    }
  }
  if {[llength $propagated]} {
    puts $report "clocks: ideal at the top, propagated from [join $propagated {, }]"
  } else {
    puts $report "clocks: ideal"
  }
}
