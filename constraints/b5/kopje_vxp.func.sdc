# Kopje-VXP top, functional mode, revision B (1.0625 GHz), B5 with the commit and reset mends

set_cmd_units -time ps -capacitance fF

# define the core clock
create_clock -name clk -period 941.2 [get_ports clk]
set_clock_uncertainty -setup 29.5 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# define the register port clock
create_clock -name reg_clk -period 20000.0 [get_ports reg_clk]
set_clock_uncertainty -setup 600.0 [get_clocks reg_clk]
set_clock_uncertainty -hold 8.0 [get_clocks reg_clk]

# derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold scan_en low so that only the functional paths of the chain flops are timed.
set_case_analysis 0 [get_ports scan_en]

# drive and load the pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# budget the point stream
set point_inputs [get_ports {pt_tvalid pt_tdata[*] pt_tlast}]
set_input_delay {*}$core_clock -max 376.5 $point_inputs
set_input_delay {*}$core_clock -min 0.0 $point_inputs
set_output_delay {*}$core_clock -max 376.5 [get_ports pt_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports pt_tready]

# budget the voxel stream
set voxel_outputs [get_ports {vx_tvalid vx_tdata[*] vx_tuser[*] vx_tlast}]
set_input_delay {*}$core_clock -max 423.5 [get_ports vx_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports vx_tready]
set_output_delay {*}$core_clock -max 423.5 $voxel_outputs
set_output_delay {*}$core_clock -min 0.0 $voxel_outputs

# budget the register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_clock -max 10000.0 $register_inputs
set_input_delay {*}$register_clock -min 0.0 $register_inputs
set_output_delay {*}$register_clock -max 10000.0 $register_outputs
set_output_delay {*}$register_clock -min 0.0 $register_outputs

# The raw resets assert asynchronously. They reach the clear pins of the two reset synchronizers
# and, through the synchronizers' clear arcs, the outputs that reset forces low (pt_tready,
# vx_tvalid, reg_ack and reg_rdata) and the first reset registers, which are the core's release
# register, the partitions' reset registers and the register side's reset register. Each of
# these is the only register of its units that samples the assertion, like a synchronizer's
# first stage, and every other register takes the reset from them at a clock edge. Bound the
# assertion to one core period and drop its hold check, since it is asynchronous to the clocks
# that sample it. The release is launched by the synchronizers' clocks and keeps its setup and
# hold checks.
set_max_delay 941.2 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# The clocks are asynchronous and every crossing passes a two-flop synchronizer or is a payload
# held stable while its request toggle crosses. Bound each crossing to one core period, so that
# a payload always settles before the receiver sees its toggle, and drop the hold checks.
set_max_delay 941.2 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 941.2 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# The chains carry no data while scan_en is low. Bound their ports to the shift budget
# instead of timing them at the core clock, and drop their hold checks.
set_max_delay 5000.0 -ignore_clock_latency -from [get_ports scan_in[*]]
set_max_delay 5000.0 -ignore_clock_latency -to [get_ports scan_out[*]]
set_false_path -hold -from [get_ports scan_in[*]]
set_false_path -hold -to [get_ports scan_out[*]]
