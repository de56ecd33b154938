# Scan flop swap

# Each plain flop becomes its scan twin of the same drive and Vt, in the same
# placement group. SE goes to the scan enable of the flop's clock domain, as
# the level's settings map them. Until the chains are stitched, SI takes the
# flop's own output, so that no input floats and placement sees no false
# fan-out.
set db [ord::get_db]
set block [ord::get_db_block]

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  if {![dict exists $::scan_enables [$clock getName]]} {
    error "Scan: flop $name is clocked by [$clock getName], which has no scan enable"
  }
  set scan_enable [[$block findBTerm [dict get $::scan_enables [$clock getName]]] getNet]
  set group [$inst getGroup]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
  }

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  [$flop findITerm D] connect $data
  [$flop findITerm CLK] connect $clock
  [$flop findITerm QN] connect $output
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $output
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  incr swapped
}
puts "Scan: $swapped flops swapped"

global_connect
