# Slice power grid
#
# Metal1 rails, Metal5 straps between them and TopMetal1 straps across
# both, with the supply pins on TopMetal1 for the top's TopMetal2 straps.
# The SRAMs' supply pins run upright on Metal4 along their pin edge, so a
# macro grid crosses them with Metal5 straps.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer_high
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer_low -width $strap_width_low \
  -pitch $strap_pitch_low -offset $strap_offset_low
add_pdn_stripe -grid core -layer $strap_layer_high -width $strap_width_high \
  -pitch $strap_pitch_high -offset [expr {$strap_pitch_high / 2}]
add_pdn_connect -grid core -layers [list Metal1 $strap_layer_high]
add_pdn_connect -grid core -layers [list $strap_layer_low $strap_layer_high]

define_pdn_grid -name sram -macro -cells [list $hit_buffer_master $table_master] \
  -halo [list $macro_halo $macro_halo] -voltage_domains CORE
add_pdn_stripe -grid sram -layer $strap_layer_low -width $strap_width_low \
  -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram -layers [list Metal4 $strap_layer_low]
add_pdn_connect -grid sram -layers [list $strap_layer_low $strap_layer_high]

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

require_supplies
