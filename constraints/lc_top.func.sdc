# Levanter-LC top, functional mode (ps, fF)

# Speed grade
# These are release 1.3's values. A speed grade is named in LC_GRADE (the
# flow's environment, or the variables of the grade's sign-off modes), and
# its file constraints/GRADE.tcl then sets its own.
# 1/1.0625 GHz is 941.17647 ps; the period is rounded down to the
# femtosecond, so that it is at most the locked 0.941176 ns. Every
# set_max_delay of both modes takes one bound, below the core period.
set core_period 941.176
set max_delay_bound 900
if {[info exists ::env(LC_GRADE)] && $::env(LC_GRADE) ne ""} {
    source constraints/$::env(LC_GRADE).tcl
}

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

set bus_period 1000
create_clock -name clk_bus -period $bus_period [get_ports clk_bus]
set_clock_uncertainty -setup 30 [get_clocks clk_bus]
set_clock_uncertainty -hold 8 [get_clocks clk_bus]

set register_period 10000
create_clock -name clk_reg -period $register_period [get_ports clk_reg]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The target SRAMs have a typical view only, so their delays carry 10% each
# way and their setup and hold checks 10% more.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x128]

# Port drivers and loads
# The timing views are written with writing_timing_view set to 1, because a
# driver on a clock port would count into every arc of the view.
if {![info exists ::writing_timing_view] || !$::writing_timing_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set bus_clock [at_mean_arrival clk_bus]
set register_clock [at_mean_arrival clk_reg]

# Link sums
set link_ports [get_ports {lnk*_valid lnk*_i[*] lnk*_q[*] lnk*_ant[*] lnk*_tag[*]}]
set_input_delay {*}$core_clock -max 376 $link_ports
set_input_delay {*}$core_clock -min 0 $link_ports

# Impaired samples
set sample_ports [get_ports {imp*_valid imp*_i[*] imp*_q[*] imp*_ant[*]}]
set_output_delay {*}$core_clock -max 470 $sample_ports
set_output_delay {*}$core_clock -min 0 $sample_ports

# Block strap
# The strap is tied off at the ASIC and static at run time. We budget its
# arrival at 20% of the period, which leaves the top the same 40% to the slice
# pins that a link sum gets.
set_input_delay {*}$core_clock -max [expr {0.2 * $core_period}] [get_ports {cfg_block_id[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {cfg_block_id[*]}]

# Neighbour bus
set_input_delay {*}$bus_clock -max 450 [get_ports {nbr_in[*]}]
set_input_delay {*}$bus_clock -min 0 [get_ports {nbr_in[*]}]
set_output_delay {*}$bus_clock -max 450 [get_ports {nbr_out[*]}]
set_output_delay {*}$bus_clock -min 0 [get_ports {nbr_out[*]}]

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_clock -max 4000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_err reg_rdata[*]}]
set_output_delay {*}$register_clock -max 4000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# Scan
# Chains 0 to 9 shift on the core clock, 10 and 11 on the bus clock and 12 on
# the register clock.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core_clock -max [expr {0.5 * $core_period}] $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max [expr {0.5 * $core_period}] $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out

set_input_delay {*}$bus_clock -max [expr {0.5 * $bus_period}] [get_ports {scan_in[10] scan_in[11]}]
set_input_delay {*}$bus_clock -min 0 [get_ports {scan_in[10] scan_in[11]}]
set_output_delay {*}$bus_clock -max [expr {0.5 * $bus_period}] [get_ports {scan_out[10] scan_out[11]}]
set_output_delay {*}$bus_clock -min 0 [get_ports {scan_out[10] scan_out[11]}]

set_input_delay {*}$register_clock -max [expr {0.5 * $register_period}] [get_ports {scan_in[12]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[12]}]
set_output_delay {*}$register_clock -max [expr {0.5 * $register_period}] [get_ports {scan_out[12]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[12]}]

# Each clock domain has its own scan enable, timed to that clock alone.
set_input_delay {*}$core_clock -max [expr {0.5 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$bus_clock -max [expr {0.5 * $bus_period}] [get_ports scan_en_bus]
set_input_delay {*}$bus_clock -min 0 [get_ports scan_en_bus]
set_input_delay {*}$register_clock -max [expr {0.5 * $register_period}] [get_ports scan_en_reg]
set_input_delay {*}$register_clock -min 0 [get_ports scan_en_reg]

# Resets
# Each reset port is asynchronous and enters only its own synchronizer, so we
# bound the wire to it instead of timing it to a clock.
set reset_ports [get_ports {rst_core_n rst_bus_n rst_reg_n}]
set_max_delay $max_delay_bound -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Register handshake crossings
# Request, address and data cross from the register clock through two-flop
# synchronizers, and acknowledge and read data cross back the same way. We
# bound each crossing below one core period so that held data arrives before
# its synchronized strobe.
set_max_delay $max_delay_bound -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay $max_delay_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
