# Clock trees, then the SRAM clock pins hung on the register tree

source $::env(FLOW_DIR)/load_corners.tcl
source $::env(FLOW_DIR)/stage_report.tcl
estimate_parasitics -placement

# SRAM clock pins off the tree
set block [ord::get_db_block]
set late_sinks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $late_clock_masters} {
    set pin [$inst findITerm clk]
    dict set late_sinks [$inst getName] [$pin getNet]
    $pin disconnect
  }
}

clock_tree_synthesis -buf_list $tech(clock_buffers) -root_buf $clock_root_buffer {*}[clock_tree_options]

# Leaf buffers of each tree, found from its root net
proc tree_leaves {net} {
  global tech
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set drives_sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] in $tech(clock_buffers)} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        set drives_sinks 1
      }
    }
    set driver [$net getFirstOutput]
    if {$drives_sinks && $driver ne "NULL"} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

# Each SRAM gets a buffer like the leaf buffer nearest to its clock pin, fed
# from that leaf's input, so that it is clocked at the registers' level.
dict for {name root} $late_sinks {
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  set nearest ""
  foreach leaf [tree_leaves $root] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "No register leaf on the tree of [$root getName] for $name"
  }
  foreach input [$nearest getITerms] {
    if {[$input isInputSignal]} {
      $pin connect [$input getNet]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set plain [string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
  insert_buffer -buffer_cell [[$nearest getMaster] getName] -load_pins [get_pins $name/clk] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${plain}_clock -net_name ${plain}_clock
  puts "Clock tree: $name hung beside leaf [$nearest getName]"
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

read_tree_constraints
report_clock_latency
report_clock_skew
report_stage clock_tree
