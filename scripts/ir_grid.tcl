set out $::env(IR_OUT)
set supply $::env(IR_SUPPLY)
set rails $::env(IR_RAILS)
set report [open $out/grid.txt w]

proc problem {text} {
  puts $::report "problem: $text"
  puts "problem: $text"
  close $::report
  exit 1
}

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# design
set design $::env(IR_DESIGN)
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  foreach lef $::env(IR_LEFS) {
    read_lef $lef
  }
  read_def $design
}
set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# layer resistance from the kit's file, because the database keeps whatever
# set_layer_rc said last. M8 and M9 take M7's sheet resistance and V9 takes
# V8's, as in the ir check, because the kit gives none for them.
set kit_rc [dict create]
set handle [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $line -> kind name value]} {
    dict set kit_rc $name $value
  }
}
close $handle
set routing_ohms ""
set cut_ohms ""
foreach layer [$tech getLayers] {
  set name [$layer getName]
  set type [$layer getType]
  if {$type eq "ROUTING"} {
    if {[dict exists $kit_rc $name]} {
      set routing_ohms [expr {1000.0 * [dict get $kit_rc $name] * [$layer getWidth] / $dbu}]
    }
    if {$routing_ohms eq ""} {
      problem "the kit gives no resistance for $name"
    }
    $layer setResistance $routing_ohms
    puts $report "layer $name [format %.4g $routing_ohms]"
  } elseif {$type eq "CUT" && [$layer getName] ne "V0"} {
    if {[dict exists $kit_rc $name]} {
      set cut_ohms [expr {1000.0 * [dict get $kit_rc $name]}]
    }
    if {$cut_ohms eq ""} {
      problem "the kit gives no resistance for $name"
    }
    $layer setResistance $cut_ohms
    puts $report "layer $name [format %.4g $cut_ohms]"
  }
}

# probe cells, one pin on M5 each
set probe_size 48
set lef [open $out/probes.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach rail $rails {
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    problem "$rail is not a net of [$block getName]"
  }
  set use [expr {[$net getSigType] eq "GROUND" ? "GROUND" : "POWER"}]
  set side [format %.3f [expr {$probe_size / double($dbu)}]]
  puts $lef "MACRO ir_probe_$rail\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE $side BY $side ;"
  puts $lef "  PIN $rail\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M5 ;"
  puts $lef "        RECT 0 0 $side $side ;\n    END\n  END $rail\nEND ir_probe_$rail"
}
puts $lef "END LIBRARY"
close $lef
read_lef -library $out/probes.lef

# hardened blocks, whose current goes in at the probes instead
set block_power $::env(IR_BLOCK_POWER)
set blocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {![dict exists $block_power $master]} {
    problem "[$inst getName] is a $master, which has no power figure"
  }
  if {![$inst isPlaced]} {
    problem "[$inst getName] is not placed"
  }
  lappend blocks $inst
  set_pdnsim_inst_power -inst [$inst getName] -power 0
}
foreach master [dict keys $block_power] {
  if {[lsearch -exact [lmap inst $blocks {[$inst getMaster] getName}] $master] < 0} {
    problem "no instance of $master is placed in [$block getName]"
  }
}

# top cells
set cell_power $::env(IR_CELL_POWER)
if {$cell_power ne ""} {
  set powers [dict create]
  set handle [open $cell_power]
  gets $handle header
  if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
    problem "$cell_power has no instance and total_w columns: $header"
  }
  set number 1
  while {[gets $handle line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[llength $fields] < 2 || ![string is double -strict [lindex $fields end]]} {
      problem "$cell_power line $number is not parsed: $line"
    }
    dict set powers [lindex $fields 0] [lindex $fields end]
  }
  close $handle
  set block_names [lmap inst $blocks {$inst getName}]
  set matched 0
  set total 0.0
  set unplaced {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $powers $name]} {
      continue
    }
    set watts [dict get $powers $name]
    dict unset powers $name
    if {$name in $block_names} {
      continue
    }
    if {![$inst isPlaced]} {
      lappend unplaced $name
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    incr matched
    set total [expr {$total + $watts}]
  }
  foreach name $block_names {
    dict unset powers $name
  }
  if {[llength $unplaced]} {
    problem "[llength $unplaced] instances of $cell_power are not placed, [lindex $unplaced 0] first"
  }
  set missing [dict keys $powers]
  if {[llength $missing] == 1} {
    problem "$cell_power names [lindex $missing 0] but the design has no such instance"
  } elseif {[llength $missing]} {
    problem "$cell_power names [llength $missing] instances that are not in the design, [lindex $missing 0] first"
  }
  puts $report "cells $matched [format %.6g [expr {1e3 * $total}]]"
}

# one probe on each via from M5 to M6 over a block
foreach rail $rails {
  set net [$block findNet $rail]

  set pin_layers {}
  set pin_shapes 0
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
        incr pin_shapes
      }
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  if {[llength $pin_layers] != 1} {
    problem "$rail needs its pins on one layer, and has them on [expr {$pin_layers eq {} ? {none} : $pin_layers}]"
  }
  puts $report "sources $rail $pin_shapes $pin_layers"

  set master [$db findMaster ir_probe_$rail]
  set probes [dict create]
  set count 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "M5"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach inst $blocks {
        set bounds [$inst getBBox]
        if {$x > [$bounds xMin] && $x < [$bounds xMax] && $y > [$bounds yMin] && $y < [$bounds yMax]} {
          set name "ir_probe_${rail}_[incr count]"
          set probe [odb::dbInst_create $block $master $name]
          $probe setLocation [expr {$x - $probe_size / 2}] [expr {$y - $probe_size / 2}]
          $probe setPlacementStatus FIRM
          [$probe findITerm $rail] connect $net
          dict lappend probes [$inst getName] $name
          puts $report "probe $name [$inst getName] $rail [microns $x] [microns $y]"
          break
        }
      }
    }
  }

  foreach inst $blocks {
    if {![dict exists $probes [$inst getName]]} {
      problem "[$inst getName] has no $rail via from M5 to M6 over it"
    }
    set names [dict get $probes [$inst getName]]
    set watts [dict get $block_power [[$inst getMaster] getName]]
    foreach name $names {
      set_pdnsim_inst_power -inst $name -power [expr {$watts / [llength $names]}]
    }
    puts $report "block [$inst getName] [[$inst getMaster] getName] $rail [llength $names] [format %.6g [expr {1e3 * $watts}]]"
  }

  foreach other $rails {
    set_pdnsim_net_voltage -net $other -voltage [expr {[[$block findNet $other] getSigType] eq "GROUND" ? 0 : $supply}]
  }
  analyze_power_grid -net $rail -voltage_file $out/$rail.voltage.csv
  puts $report "solved $rail"
}

puts $report "end of report"
close $report
