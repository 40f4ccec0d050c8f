suppress_message STA 1212
set platform $::env(FLOW_HOME)/platforms/asap7
set case_dir [file dirname [info script]]
set out $::env(OUT_DIR)
file mkdir $out
file delete $out/gate.txt

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x28.lef
foreach group {SEQ_LVT_SS_nldm_220123.lib INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
}
read_verilog $case_dir/sound.v
link_design gate_case
read_sdc $case_dir/sound.sdc

# one bank on the west edge, the logic beside it
initialize_floorplan -site asap7sc7p5t -die_area {0 0 30.024 12.0} -core_area {1.08 1.08 28.944 10.8}
source $platform/openRoad/make_tracks.tcl
place_macro -macro_name bank -location {1.08 2.112} -orientation MY -exact
[[ord::get_db_block] findInst bank] setPlacementStatus FIRM
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 -halo_width_y 1.08
place_pins -hor_layers M4 -ver_layers M5

# the partitions' grid script, with its settings
set config [dict create supply_pin_layer M5 strap_pitch 5.4 strap_offset 0.3 \
  macro_master fakeram7_64x28 macro_halo 1.0 grid_halo_y 1.0]
proc setting {name} {
  return [dict get $::config $name]
}
source $::env(FLOW_DIR)/pdn_block.tcl
pdngen

global_placement -skip_initial_place -density 0.5
detailed_placement
set block [ord::get_db_block]

if {$::env(CASE) ne "sound"} {
  source $case_dir/$::env(CASE).tcl
}
source $::env(FLOW_DIR)/gate.tcl
