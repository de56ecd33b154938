# Synthesis of one level at the slow corner

set option [dict create -parameters {} -defines {} -blackboxes {} -views {} -resets {} -threads 1]
foreach {key value} $argv {
    if {![dict exists $option $key] && $key ni {-design -out -sdc -tech -sources}} {
        error "synth.tcl: unknown option $key"
    }
    dict set option $key $value
}
foreach key {-design -out -sdc -tech -sources} {
    if {![dict exists $option $key]} {
        error "synth.tcl: $key is required"
    }
}
set design [dict get $option -design]
set out [dict get $option -out]
file mkdir $out

source [dict get $option -tech]
set_thread_count [dict get $option -threads]

# Libraries
# Standard cells come first, since the first library sets the units (ps, fF).
read_liberty {*}$tech(libs_slow)
read_liberty {*}$tech(macro_libs)
foreach view [dict get $option -views] {
    read_liberty $view
}
set_dont_use $tech(dont_use)
read_lef {*}$tech(lefs) {*}$tech(macro_lefs)
flow_source $tech(layer_rc)

set_tie_cells -high [list $tech(tie_high) H] -low [list $tech(tie_low) L]
set_port_buffer $tech(port_buffer)

# Layout estimate
# Port budgets count from the registers' mean clock arrival, so the estimate
# takes no clock tree depth at the ports. Paths between registers get 5% more
# than the sign-off derate, since the wires of the real layout are longer than
# any estimate. A leak price of 0.02 keeps SLVT near a tenth of the cells and
# leaves room under the cap for repair after placement.
set_layout_estimate -figures {latency 0 derate 0.05 leak_price 0.02}

# Registers
# Every register of the RTL keeps its cell, name and polarity, so that the
# sign-off comparison with the RTL pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Logic is optimized across module borders and then grouped back into its
# modules, whose paths the flat netlist's names keep for the count per unit.
# Kept borders cost the slice 17% more cells than this.
set_keep_hierarchy -all -across

# Design
set sources {}
set listing [open [dict get $option -sources]]
foreach line [split [read $listing] \n] {
    if {[string trim $line] ne ""} {
        lappend sources [string trim $line]
    }
}
close $listing
set read_options [list -top $design]
foreach parameter [dict get $option -parameters] {
    lappend read_options -parameter $parameter
}
foreach module [dict get $option -blackboxes] {
    lappend read_options -blackbox $module
}
foreach define [dict get $option -defines] {
    lappend read_options -define $define
}
read_rtl {*}$read_options {*}$sources
if {[llength [dict get $option -resets]]} {
    set_reset_inputs [dict get $option -resets]
}
read_sdc -read_dir /opt/signoff [dict get $option -sdc]

# A single build's slack moves by some ten picoseconds with its seed, so we
# build four times and keep the best by the estimate.
synthesize -tries 4 -stages $out/stages

# Netlist and reports
write_netlist -flat -paths $out/$design.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 40 -format end > $out/endpoints.txt
report_checks -path_count 10 > $out/paths.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
report_check_types > $out/electrical.txt
