# Port buffers, electrical repair, and setup and hold repair on estimated wires

source $::env(FLOW_DIR)/load_corners.tcl
estimate_parasitics -placement

buffer_ports
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin(placement)

# Clocks are still ideal here. The paths that miss hold without any skew
# (SRAM data inputs, registers next to input ports) need their buffers
# whatever tree is built, so they get them before the tree.
repair_timing -hold -hold_margin $hold_margin(placement) -setup_margin $setup_margin(placement)

# Port buffers stay where placement put them, beside their ports. At the top
# the clock tree's repair rebuilt the port paths and moved 475 port buffers
# up to 18 um inward (run r18), and the wire left between buffer and port
# made the top's timing views up to 3.8 ps optimistic at its outputs.
if {$keep_port_buffers} {
  set kept {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "CORE" && [llength [$inst getITerms]] <= 4} {
        lappend kept [$inst getName]
      }
    }
  }
  set kept [lsort -unique $kept]
  set_dont_touch [get_cells $kept]
  puts "Port buffers kept: [llength $kept]"
}
