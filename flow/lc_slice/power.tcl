# Slice grid: M1 and M2 rails, M5 straps that are also the supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# SRAM supply pins lie on M4 under the straps
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE
add_pdn_connect -grid sram -layers [list M4 $strap_layer]

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
