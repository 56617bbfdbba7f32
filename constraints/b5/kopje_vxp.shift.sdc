# Kopje-VXP top, scan shift mode, revision B (1.0625 GHz), B5 with the commit and reset mends

set_cmd_units -time ps -capacitance fF

# define the core clock
create_clock -name clk -period 10000.0 [get_ports clk]
set_clock_uncertainty -setup 300.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# define the register port clock
create_clock -name reg_clk -period 10000.0 [get_ports reg_clk]
set_clock_uncertainty -setup 300.0 [get_clocks reg_clk]
set_clock_uncertainty -hold 8.0 [get_clocks reg_clk]

# derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold scan_en high so that the chains shift.
set_case_analysis 1 [get_ports scan_en]

# drive and load the pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# budget chains 0 to 14 on clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max 5000.0 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 5000.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs

# budget chain 15 on reg_clk
set_input_delay {*}$register_clock -max 5000.0 [get_ports scan_in[15]]
set_input_delay {*}$register_clock -min 0.0 [get_ports scan_in[15]]
set_output_delay {*}$register_clock -max 5000.0 [get_ports scan_out[15]]
set_output_delay {*}$register_clock -min 0.0 [get_ports scan_out[15]]

# budget the streams
set core_inputs [get_ports {pt_tvalid pt_tdata[*] pt_tlast vx_tready}]
set core_outputs [get_ports {pt_tready vx_tvalid vx_tdata[*] vx_tuser[*] vx_tlast}]
set_input_delay {*}$core_clock -max 5000.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 5000.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# budget the register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_clock -max 5000.0 $register_inputs
set_input_delay {*}$register_clock -min 0.0 $register_inputs
set_output_delay {*}$register_clock -max 5000.0 $register_outputs
set_output_delay {*}$register_clock -min 0.0 $register_outputs

# The raw resets assert asynchronously. They reach the clear pins of the two reset synchronizers
# and, through the synchronizers' clear arcs, the outputs that reset forces low (pt_tready,
# vx_tvalid, reg_ack and reg_rdata) and the first reset registers, which are the core's release
# register, the partitions' reset registers and the register side's reset register. Each of
# these is the only register of its units that samples the assertion, like a synchronizer's
# first stage, and every other register takes the reset from them at a clock edge. Bound the
# assertion to one core period and drop its hold check, since it is asynchronous to the clocks
# that sample it. The release is launched by the synchronizers' clocks and keeps its setup and
# hold checks. The synchronizers are on no chain, so shift keeps the functional bound.
set_max_delay 941.2 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# The clocks stay asynchronous in shift. Keep the functional crossing bound and drop the hold
# checks, because every crossing ends at a synchronizer or a toggle-qualified payload register.
set_max_delay 941.2 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 941.2 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
