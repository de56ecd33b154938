# Levanter-LC slice, functional mode (ps, fF)

# Speed grade
# These are release 1.3's values. A speed grade is named in LC_GRADE (the
# flow's environment, or the variables of the grade's sign-off modes), and
# its file constraints/GRADE.tcl then sets its own.
# 1/1.0625 GHz is 941.17647 ps; the period is rounded down to the
# femtosecond, so that it is at most the locked 0.941176 ns. The port split
# gives the top the first share of the period before an input pin, and the
# slice the rest; an output leaves the slice within the period less the
# output share. Link sums and impaired samples have shares of their own.
set core_period 941.176
set slice_input_share 0.6
set slice_output_share 0.7
set slice_link_share 0.6
set slice_sample_share 0.7
if {[info exists ::env(LC_GRADE)] && $::env(LC_GRADE) ne ""} {
    source constraints/$::env(LC_GRADE).tcl
}

# Core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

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

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set slice_input [expr {$slice_input_share * $core_period}]
set slice_output [expr {$slice_output_share * $core_period}]

# Link sum
set link_ports [get_ports {lnk_valid lnk_i[*] lnk_q[*] lnk_ant[*] lnk_tag[*]}]
set_input_delay {*}$core_clock -max [expr {$slice_link_share * $core_period}] $link_ports
set_input_delay {*}$core_clock -min 0 $link_ports

# Impaired sample
set sample_ports [get_ports {imp_valid imp_i[*] imp_q[*] imp_ant[*]}]
set_output_delay {*}$core_clock -max [expr {$slice_sample_share * $core_period}] $sample_ports
set_output_delay {*}$core_clock -min 0 $sample_ports

# Factor write
set write_ports [get_ports {fw_valid fw_addr[*] fw_data[*]}]
set_input_delay {*}$core_clock -max $slice_input $write_ports
set_input_delay {*}$core_clock -min 0 $write_ports
set_output_delay {*}$core_clock -max $slice_output [get_ports fw_busy]
set_output_delay {*}$core_clock -min 0 [get_ports fw_busy]

# Estimator tap
set tap_ports [get_ports {tap_valid tap_ant[*] tap_tag[*] tap_i[*] tap_q[*]}]
set_output_delay {*}$core_clock -max $slice_output $tap_ports
set_output_delay {*}$core_clock -min 0 $tap_ports

# Straps, configuration and reset
set config_ports [get_ports {cfg_slice_id[*] cfg_block_id[*] cfg_decim[*] cfg_seed[*] cfg_reseed rst_n}]
set_input_delay {*}$core_clock -max $slice_input $config_ports
set_input_delay {*}$core_clock -min 0 $config_ports

# Scan
# The scan inputs take the share of any other slice input. The scan enable
# crosses the die from the top's north edge to all four slices, up to 200 um,
# so it arrives at 70% of the period and leaves the top 20% from its 50%
# port, as a link sum has. Its distribution is never shorter than 2% of the
# period (the top's hold check against this view holds it there), and we
# give the slice that as its earliest arrival, so that the slice does not
# pad its scan enable tree for a hold time that the top already gives.
set_input_delay {*}$core_clock -max $slice_input [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -max [expr {0.7 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_clock -min [expr {0.02 * $core_period}] [get_ports scan_en]
set_output_delay {*}$core_clock -max $slice_output [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
