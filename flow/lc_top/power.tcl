# Top grid: rails and M5 straps in the top's rows, M6 to M9 mesh over all

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]

# Narrow M6 and M7 straps carry the via stacks from M5 to the mesh. A stack
# with bare pads on M6 and M7 breaks the deck's maximum M6 width and its V7
# enclosure, so every cut lands on a strap of its own layer.
set strap_widths [list M6 $bridge_width(M6) M7 $bridge_width(M7) M8 $mesh_width M9 $top_mesh_width]
foreach {layer width} $strap_widths {
  if {$layer in $pair_layers} {
    continue
  }
  set pitch [expr {[info exists strap_pitch_of($layer)] ? $strap_pitch_of($layer) : $mesh_pitch}]
  add_pdn_stripe -grid core -layer $layer -width $width -spacing [expr {$pitch / 2 - $width}] \
    -pitch $pitch -offset [expr {$pitch / 4}]
}

# Horizontal straps in pairs, VDD below VSS
source $::env(FLOW_DIR)/$::env(LEVEL)/slice_array.tcl
foreach layer $pair_layers {
  set width [dict get $strap_widths $layer]
  set half [expr {($width + $pair_spacing($layer)) / 2}]
  set offset [expr {fmod($pair_centre - $half - double([$core yMin]) / $dbu, $pair_pitch)}]
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $pair_spacing($layer) \
    -pitch $pair_pitch -offset $offset -starts_with POWER
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]
add_pdn_connect -grid core -layers [list $strap_layer M6] -cut_pitch $stack_cut_pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $mesh_cut_pitch

# Slice supply pins on M5, joined to the M6 straps that cross them
define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE
add_pdn_connect -grid slices -layers {M5 M6} -cut_pitch $stack_cut_pitch

# Target SRAM supply pins lie on M4 under the top's straps
define_pdn_grid -name srams -macro -cells $sram_master -voltage_domains CORE
add_pdn_connect -grid srams -layers [list M4 $strap_layer]

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# No bus pin may face a strap on its layer, which would block its track into the core
set block [ord::get_db_block]
set spacing [[[ord::get_db_tech] findLayer $bus_pin_layer] getSpacing]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $bus_pin_layer} {
        continue
      }
      foreach bterm [$block getBTerms] {
        if {![string match nbr_* [$bterm getName]]} {
          continue
        }
        foreach pin [$bterm getBPins] {
          foreach shape [$pin getBoxes] {
            if {[$shape yMax] + $spacing > [$box yMin] && [$shape yMin] - $spacing < [$box yMax]} {
              error "Bus pin [$bterm getName] faces a $net strap on $bus_pin_layer"
            }
          }
        }
      }
    }
  }
}
