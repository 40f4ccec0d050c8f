add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 straps under an M8 and M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins [setting supply_pin_layer]
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch [setting strap_pitch] \
  -offset [setting strap_offset]
add_pdn_stripe -grid core -layer M8 -width [setting mesh_width] -spacing 2.0 \
  -pitch [setting mesh_pitch] -offset 4.0
add_pdn_stripe -grid core -layer M9 -width [setting mesh_width] -spacing 2.0 \
  -pitch [setting mesh_pitch] -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# M5 to M8 stacks keep to four rows of cuts, because a full array leaves M6
# pads wider than the 640 nm limit (M6.W.2). the cut pitches are given because
# the stock arrays above M6 break the deck's cut spacing.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partition strap pins to the mesh
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [setting partitions] \
  -halo [lrepeat 4 [setting macro_halo]]
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4
