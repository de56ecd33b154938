# Levanter-LC top, scan shift mode (ps, fF)

# Speed grade
# These are release 1.3's values. A speed grade is named in LC_GRADE (the
# flow's environment, or the variables of the grade's sign-off modes), and
# its file constraints/GRADE.tcl then sets its own.
# Every set_max_delay of both modes takes one bound, below the core period.
set max_delay_bound 900
if {[info exists ::env(LC_GRADE)] && $::env(LC_GRADE) ne ""} {
    source constraints/$::env(LC_GRADE).tcl
}

# Clocks
# Every clock shifts at 100 MHz from its own port.
set shift_period 10000
foreach clock {clk_core clk_bus clk_reg} {
    create_clock -name $clock -period $shift_period [get_ports $clock]
    set_clock_uncertainty -setup 300 [get_clocks $clock]
    set_clock_uncertainty -hold 8 [get_clocks $clock]
}

# Scan enables are held high for the whole shift.
set_case_analysis 1 [get_ports {scan_en scan_en_bus scan_en_reg}]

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
set port_half [expr {0.5 * $shift_period}]

# Core ports
set core_inputs [get_ports {lnk*_valid lnk*_i[*] lnk*_q[*] lnk*_ant[*] lnk*_tag[*] cfg_block_id[*] scan_en
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_outputs [get_ports {imp*_valid imp*_i[*] imp*_q[*] imp*_ant[*]
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core_clock -max $port_half $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max $port_half $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Bus ports
set bus_inputs [get_ports {nbr_in[*] scan_en_bus scan_in[10] scan_in[11]}]
set bus_outputs [get_ports {nbr_out[*] scan_out[10] scan_out[11]}]
set_input_delay {*}$bus_clock -max $port_half $bus_inputs
set_input_delay {*}$bus_clock -min 0 $bus_inputs
set_output_delay {*}$bus_clock -max $port_half $bus_outputs
set_output_delay {*}$bus_clock -min 0 $bus_outputs

# Register ports
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_en_reg scan_in[12]}]
set register_outputs [get_ports {reg_ack reg_err reg_rdata[*] scan_out[12]}]
set_input_delay {*}$register_clock -max $port_half $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max $port_half $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# Resets
# Each reset port is asynchronous and enters only its own synchronizer, so we
# bound the wire to it instead of timing it to a clock.
set reset_ports [get_ports {rst_core_n rst_bus_n rst_reg_n}]
set_max_delay $max_delay_bound -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Register handshake crossings
# The clocks stay asynchronous in shift, and functional paths between them are
# bounded as in the functional mode.
set_max_delay $max_delay_bound -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay $max_delay_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
