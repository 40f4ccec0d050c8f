proc flop_domains {} {
  set domains [dict create]
  foreach clock [all_clocks] {
    foreach register [all_registers -cells -clock $clock] {
      dict set domains [[sta::sta_to_db_inst $register] getName] [get_name $clock]
    }
  }
  return $domains
}

proc flop_domain {inst} {
  if {[dict exists $::flop_domain [$inst getName]]} {
    return [dict get $::flop_domain [$inst getName]]
  }
  return unclocked
}

# serpentine order through vertical stripes
proc serpentine {flops stripes} {
  set located {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend located [list $inst $x $y]
  }
  set located [lsort -integer -index 1 $located]
  set per_stripe [expr {int(ceil([llength $located] / double($stripes)))}]
  set ordered {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set members [lrange $located [expr {$stripe * $per_stripe}] [expr {($stripe + 1) * $per_stripe - 1}]]
    set members [lsort -integer -index 2 $members]
    if {$stripe % 2} {
      set members [lreverse $members]
    }
    foreach member $members {
      lappend ordered [lindex $member 0]
    }
  }
  return $ordered
}

proc split_chains {flops count} {
  set chains {}
  set size [expr {int(ceil([llength $flops] / double($count)))}]
  for {set index 0} {$index < $count} {incr index} {
    lappend chains [lrange $flops [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
  }
  return $chains
}

proc first_stage {inst} {
  return [string match *first_stage* [$inst getName]]
}

proc stitch_chains {chain_count first_port} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lappend flops $inst
    }
  }

  set ::flop_domain [flop_domains]

  # chains per clock domain, shared out by flop count
  set domains [dict create]
  foreach inst $flops {
    dict lappend domains [flop_domain $inst] $inst
  }
  set order [lsort -command {apply {{a b} {
    expr {[llength [dict get $::domains_for_sort $b]] - [llength [dict get $::domains_for_sort $a]]}
  }}} [set ::domains_for_sort $domains; dict keys $domains]]
  set remaining $chain_count
  set chains {}
  foreach domain $order {
    set members [dict get $domains $domain]
    set left [expr {[llength $order] - [lsearch $order $domain] - 1}]
    if {$domain eq [lindex $order end]} {
      set share $remaining
    } else {
      set share [expr {max(1, min($remaining - $left,
        int(round($chain_count * [llength $members] / double([llength $flops])))))}]
    }
    set stripes [expr {max(1, $share)}]
    lappend chains {*}[split_chains [serpentine $members $stripes] $share]
    set remaining [expr {$remaining - $share}]
  }

  set report [open $::out/scan_chains.txt w]
  set index $first_port
  foreach chain $chains {
    # a chain must not end on a synchroniser's first stage
    if {[llength $chain] > 1 && [first_stage [lindex $chain end]]} {
      set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
    }
    # scan_in buffer, because the input was unused when the ports were buffered
    set scan_port [$block findBTerm "scan_in\[$index\]"]
    set port_net [$scan_port getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_port connect $port_net
    }
    set input_buffer [odb::dbInst_create $block \
      [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_in_buffer_$index"]
    set pin [$scan_port getBBox]
    $input_buffer setLocation [$pin xMin] [$pin yMin]
    $input_buffer setPlacementStatus PLACED
    [$input_buffer findITerm A] connect $port_net
    set previous [odb::dbNet_create $block "scan_in_chain_$index"]
    [$input_buffer findITerm Y] connect $previous
    foreach inst $chain {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    # drive scan_out through the buffer that synthesis left behind the tie, or a
    # new one beside the last flop. moving the port onto the flop's net would
    # leave that buffer on a net named after the port.
    set scan_output [$block findBTerm "scan_out\[$index\]"]
    set port_net [$scan_output getNet]
    set port_buffer NULL
    if {$port_net ne "NULL"} {
      foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          if {[string match BUF* [[$driver getMaster] getName]]} {
            set port_buffer $driver
          }
        }
      }
    }
    if {$port_buffer eq "NULL"} {
      if {$port_net ne "NULL"} {
        foreach iterm [$port_net getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm disconnect
          }
        }
      } else {
        set port_net [odb::dbNet_create $block "scan_out\[$index\]"]
        $scan_output connect $port_net
      }
      set port_buffer [odb::dbInst_create $block \
        [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
      lassign [[lindex $chain end] getLocation] x y
      $port_buffer setLocation $x $y
      $port_buffer setPlacementStatus PLACED
      [$port_buffer findITerm Y] connect $port_net
    }
    set buffer_input [$port_buffer findITerm A]
    $buffer_input disconnect
    $buffer_input connect $previous
    puts $report "chain $index [llength $chain] [flop_domain [lindex $chain 0]] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]"
    incr index
  }
  close $report

  # ties left without loads
  foreach inst [$block getInsts] {
    if {[string match TIELO* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm L] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
      }
    }
  }
}
