# Bank partition, scan shift mode, revision B (1.0625 GHz), B5, B2 with the overflow mark

set_cmd_units -time ps -capacitance fF

# define the core clock
create_clock -name clk -period 10000.0 [get_ports clk]
set_clock_uncertainty -setup 300.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so it takes twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x128]

# Hold scan_en high so that the chains shift.
set_case_analysis 1 [get_ports scan_en]

# model the top's repeater and wire at the pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# budget chains and links
set shift_inputs [get_ports {rst_n dist_valid dist_data[*] drn_ready seq_swap scan_in[*]}]
set shift_outputs [get_ports {dist_ready drn_valid drn_data[*] drn_mask[*] drn_overflow seq_ready seq_cleared cnt_overflow scan_out[*]}]
set_input_delay {*}$core_clock -max 5000.0 $shift_inputs
set_input_delay {*}$core_clock -min 0.0 $shift_inputs
set_output_delay {*}$core_clock -max 5000.0 $shift_outputs
set_output_delay {*}$core_clock -min 0.0 $shift_outputs
