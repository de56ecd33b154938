# Scan chains stitched by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follows buffers, inverters and clock gates back to the clock port
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL" || [$next getNet] eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Scan flops by clock
set domains [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  dict lappend domains $clock $inst
}

# Each domain's flops are ordered in a serpentine over bands of the core and
# cut into its chains. A chain never ends on a first synchronizer stage,
# because its output then feeds the crossing.
set band_height [expr {round($scan_band_height * $dbu)}]
set chain_count 0
dict for {clock flops} $domains {
  if {![dict exists $scan_chains $clock]} {
    error "Scan: flops on clock '$clock' have no chain"
  }
  set keyed {}
  set spare_flops [dict create]
  foreach flop $flops {
    if {[regexp {^spare_ff_(\d+)_(\d+)$} [$flop getName] -> chain number]} {
      dict lappend spare_flops $chain [list $number $flop]
      continue
    }
    lassign [$flop getLocation] x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $flop]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

  set chains [dict get $scan_chains $clock]
  set length [expr {int(ceil(double([llength $ordered]) / [llength $chains]))}]
  set first 0
  foreach chain $chains {
    lassign $chain input_port output_port
    set members [lrange $ordered $first [expr {$first + $length - 1}]]
    incr first $length
    set last [lindex $members end]
    foreach pattern $scan_chain_end_exclude {
      if {[string match $pattern [$last getName]] && [llength $members] > 1} {
        set members [linsert [lrange $members 0 end-1] end-1 $last]
      }
    }

    # Spare flops end their chain, in the order of their numbers
    if {[regexp {\[(\d+)\]$} $output_port -> chain] && [dict exists $spare_flops $chain]} {
      foreach spare [lsort -integer -index 0 [dict get $spare_flops $chain]] {
        lappend members [lindex $spare 1]
      }
      dict unset spare_flops $chain
    }

    set previous [[$block findBTerm $input_port] getNet]
    foreach flop $members {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$flop findITerm QN] getNet]
    }

    # The scan output leaves its tie cell for the last flop
    set output [$block findBTerm $output_port]
    set tie_net [$output getNet]
    $output disconnect
    if {$tie_net ne "NULL"} {
      if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
      }
    }
    $output connect $previous
    puts "Scan: chain $input_port to $output_port on $clock, [llength $members] flops"
    incr chain_count
  }
  if {[dict size $spare_flops]} {
    error "Scan: spare flops of chains [dict keys $spare_flops] are on no chain of $clock"
  }
}
