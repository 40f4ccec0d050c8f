source $::env(FLOW_DIR)/common.tcl
suppress_message STA 1212

read_views
read_db $out/floorplan.odb
timing_setup $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# rebuild each flop as a scan flop under its own name, because scan_replace
# crashes on this kit. the DFFASRHQN synchronisers have no scan equivalent and stay.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

set report [open $out/scan.summary.txt w]
puts $report "scan_flops $swapped"
close $report
utl::info FLW 10 "$swapped flops swapped for scan flops"

write_db $out/scan.odb
