# Top grid: rails and M5 straps in the top's rows, M8 and M9 mesh over all

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]
add_pdn_connect -grid core -layers [list $strap_layer M8] -cut_pitch $stack_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $mesh_cut_pitch

# Slice supply pins on M5, reached by via stacks from the mesh
define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch $stack_cut_pitch

# Target SRAM supply pins lie on M4 under the top's straps
define_pdn_grid -name srams -macro -cells $sram_master -voltage_domains CORE
add_pdn_connect -grid srams -layers [list M4 $strap_layer]

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
