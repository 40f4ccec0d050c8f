proc ports_of_group {group} {
  set found {}
  foreach pattern [split $group +] {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> name low high]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend found "$name\[$bit\]"
      }
    } elseif {[regexp {^\w+\[\d+\]$} $pattern]} {
      lappend found $pattern
    } else {
      lappend found {*}[ports_matching $pattern]
    }
  }
  if {$found eq {}} {
    utl::error FLW 1 "pin group $group matches no port"
  }
  return $found
}

# entries are EDGE:GROUP:START:END, with START and END as fractions of the edge
# from its west or south end. GROUP joins port patterns with +.
proc place_pin_groups {entries} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  set placed {}

  foreach entry $entries {
    if {![regexp {^(\w+):(.+?):([\d.]+)(?::([\d.]+))?$} $entry -> edge group start end]} {
      utl::error FLW 5 "pin entry $entry is not EDGE:GROUP:START:END"
    }
    set ports [ports_of_group $group]
    if {$end eq ""} {
      set end $start
    }
    switch $edge {
      south - north {
        set layer M5
        set pitch 0.048
        set offset 0.012
        set length $width
        set size {0.024 0.192}
      }
      west - east {
        set layer M4
        set pitch 0.048
        set offset 0.012
        set length $height
        set size {0.192 0.024}
      }
    }

    set first [expr {$start * $length}]
    set last [expr {$end * $length}]
    set count [llength $ports]
    set step [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0.0}]
    if {$count > 1 && $step < 2 * $pitch} {
      utl::error FLW 2 "pin group $group needs [expr {2 * $pitch * $count}] um on the $edge edge"
    }

    set index 0
    foreach port $ports {
      set along [expr {$offset + $pitch * round(($first + $index * $step - $offset) / $pitch)}]
      switch $edge {
        south {set location [list $along 0.096]}
        north {set location [list $along [expr {$height - 0.096}]]}
        west {set location [list 0.096 $along]}
        east {set location [list [expr {$width - 0.096}] $along]}
      }
      if {[dict exists $placed $edge,$along]} {
        utl::error FLW 3 "pins $port and [dict get $placed $edge,$along] share a track"
      }
      dict set placed $edge,$along $port
      place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
        -force_to_die_boundary
      incr index
    }
  }

  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      utl::error FLW 4 "port [$bterm getName] is in no pin group"
    }
  }
}
