# Test input of scripts/handoff_same.py; README.rst beside it says what each file holds
create_clock -name clk_core -period 941.176 [get_ports {clk_core}]
create_clock -name clk_reg -period 10000.000 [get_ports {clk_reg}]
set_input_delay 380.000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_bus.west_stage[115]$_SDFF_PP0_/CLK}] [get_ports {lnk0_i[0]}]
set_input_delay 0.000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_bus.west_stage[115]$_SDFF_PP0_/CLK}] [get_ports {lnk0_i[0]}]
set_input_delay 4000.000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_reg_file.dwell_frames[15]$_SDFFE_PP0P_/CLK}] [get_ports {reg_req}]
