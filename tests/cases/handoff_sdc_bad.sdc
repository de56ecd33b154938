# Stand-alone constraints case (ps, fF): helpers, variables and a computed
# delay, no hold uncertainty and no early derate
source /opt/signoff/sdc.tcl
set period 941.176
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_timing_derate -late 1.05
set_input_delay [expr {0.6 * 941.176}] -clock clk [get_ports {a}]
set_output_delay 470.000 -clock clk -reference_pin [get_pins {r0$_DFF_P_/CLK}] [get_ports {y}]
