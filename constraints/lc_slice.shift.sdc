# Levanter-LC slice, scan shift mode (ps, fF)

# Core clock
set shift_period 10000
create_clock -name clk_core -period $shift_period [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Scan enable is held high for the whole shift.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The factor SRAMs have a typical view only, so their delays carry 10% each
# way and their setup and hold checks 10% more.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram7_256x32]

# Port drivers and loads
# The slice's timing views are written with writing_timing_view set to 1,
# because a driver on the clock port would count into every arc of the view.
if {![info exists ::writing_timing_view] || !$::writing_timing_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Every port
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set port_half [expr {0.5 * $shift_period}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core_clock -max $port_half $inputs
set_input_delay {*}$core_clock -min 0 $inputs
set_output_delay {*}$core_clock -max $port_half [all_outputs]
set_output_delay {*}$core_clock -min 0 [all_outputs]
