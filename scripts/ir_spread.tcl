# Static drop of one supply of the top, with each block's current drawn along its supply pins

if {[catch {
  source $::env(TECH_TCL)

  # Technology, cells and the block, whose supply pins come cut into pieces
  foreach lef [concat $tech(lefs) $tech(macro_lefs) [list $::env(BLOCK_LEF)]] {
    read_lef $lef
  }
  read_def $::env(LAYOUT)
  set block [ord::get_db_block]
  set tech_db [ord::get_db_tech]

  # Resistances
  # Each metal takes the extraction rules' resistance of its narrowest
  # width as a sheet resistance, and each cut the resistance fitted to
  # extraction. V7 and V8 take V6's value, since no signal net of the fit
  # crosses them.
  set channel [open $::env(RCX_RULES)]
  set rules [read $channel]
  close $channel
  foreach layer {1 2 3 4 5 6 7 8 9} {
    set pattern "Metal $layer RESOVER 0\\s*\\nDIST count \\d+ width (\\S+)\\s*\\n\\s*\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)"
    if {![regexp $pattern $rules -> width kohms_per_um]} {
      error "no resistance of M$layer in $::env(RCX_RULES)"
    }
    [$tech_db findLayer M$layer] setResistance [expr {$kohms_per_um * 1000 * $width}]
  }
  set channel [open $::env(LAYER_RC_FITTED)]
  set cuts {}
  foreach line [split [read $channel] \n] {
    if {[regexp {set_layer_rc -via (V\d) -resistance (\S+)} $line -> cut kohms]} {
      dict set cuts $cut [expr {$kohms * 1000}]
    }
  }
  close $channel
  foreach cut {V1 V2 V3 V4 V5 V6} {
    if {![dict exists $cuts $cut]} {
      error "no fitted resistance of $cut in $::env(LAYER_RC_FITTED)"
    }
  }
  dict set cuts V7 [dict get $cuts V6]
  dict set cuts V8 [dict get $cuts V6]
  dict for {cut ohms} $cuts {
    [$tech_db findLayer $cut] setResistance $ohms
  }

  # For the split of a drop: another table of resistances (a layer and its
  # ohms a square or a cut on each line), and layers taken as ideal
  if {[info exists ::env(RESISTANCES)] && $::env(RESISTANCES) ne ""} {
    set channel [open $::env(RESISTANCES)]
    foreach line [split [string trim [read $channel]] \n] {
      lassign $line layer ohms
      [$tech_db findLayer $layer] setResistance $ohms
    }
    close $channel
  }
  if {[info exists ::env(IDEAL_LAYERS)]} {
    foreach layer $::env(IDEAL_LAYERS) {
      [$tech_db findLayer $layer] setResistance 1e-6
    }
  }

  # Supplies and instance power
  # No Liberty is read, or the solver would add power of its own to the
  # table's.
  foreach net [$block getNets] {
    switch [$net getSigType] {
      POWER {set_pdnsim_net_voltage -net [$net getName] -voltage $::env(SUPPLY)}
      GROUND {set_pdnsim_net_voltage -net [$net getName] -voltage 0}
    }
  }
  set channel [open $::env(POWERS)]
  set watts [dict create]
  foreach line [split [read $channel] \n] {
    if {$line ne ""} {
      dict set watts {*}[split $line \t]
    }
  }
  close $channel
  set powered 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $watts $name]} {
      psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
      incr powered
    }
  }
  if {$powered != [dict size $watts]} {
    error "[expr {[dict size $watts] - $powered}] instances of the power table are not in the layout"
  }

  # Feed points
  # The net's own pins become plain wires, and each feed point a small pin
  # on its layer, so that the solver feeds the net there alone.
  set net [$block findNet $::env(NET)]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  set dbu [$block getDbUnitsPerMicron]
  set half [expr {round($::env(POINT_SIZE) * $dbu / 2)}]
  set channel [open $::env(POINTS)]
  set fed 0
  foreach point [split [string trim [read $channel]] \n] {
    lassign $point point_net layer x y
    if {$point_net eq $::env(NET)} {
      set x [expr {round($x * $dbu)}]
      set y [expr {round($y * $dbu)}]
      odb::dbBox_create $pin [$tech_db findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] \
        [expr {$x + $half}] [expr {$y + $half}]
      incr fed
    }
  }
  close $channel
  if {$fed == 0} {
    error "no feed point of $::env(NET)"
  }
  $pin setPlacementStatus FIRM
  puts "$::env(NET): $powered instances powered, fed at $fed points"

  analyze_power_grid -net $::env(NET) -voltage_file $::env(VOLTAGE_FILE)
} message]} {
  puts "FAIL spread drop: $message"
  exit 1
}
exit 0
