set failures {}

# unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_text [sta::redirect_string_end]
set handle [open $out/gate.setup.txt w]
puts -nonewline $handle $setup_text
close $handle
if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $setup_text -> count] && $count > 0} {
  lappend failures "$count unconstrained endpoints"
}

# macros fixed, in the core, apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# supply pins on the grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type || [llength [$net getSWires]] == 0} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on the grid"
    }
  }
}

# grid connectivity, without the cells, which are not legal yet
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $out/gate.grid.$net.txt}]} {
    lappend failures "the $net grid is not connected, see gate.grid.$net.txt"
  }
}

set handle [open $out/gate.txt w]
foreach failure $failures {
  puts $handle $failure
  utl::warn FLW 20 $failure
}
close $handle
if {[llength $failures] > 0} {
  utl::error FLW 21 "[llength $failures] floorplan or constraint failures, see $out/gate.txt"
}
