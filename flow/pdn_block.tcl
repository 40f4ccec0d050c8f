add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, and M5 straps that are also the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins [setting supply_pin_layer]
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch [setting strap_pitch] \
  -offset [setting strap_offset]
# extra straps over the bank column, because the banks draw their current
# through the V4 cuts under the straps
if {[dict exists $config bank_straps]} {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch [setting strap_pitch] \
    -offset [expr {[setting strap_offset] + [setting strap_pitch] / 2.0}] \
    -number_of_straps [setting bank_straps]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# macro pins are M4 bars under the straps
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [setting macro_master] \
  -halo [list [setting macro_halo] [setting grid_halo_y]]
add_pdn_connect -grid macros -layers {M4 M5}
