# Kopje-VXP top, functional mode, bounds through the clear arcs

set_cmd_units -time ps -capacitance fF

# The layout's timer and the sign-off time no clear or preset arc, so for them a raw reset reaches
# only the synchronizers' clear pins, and the sign-off fails an exception that matches no path.
# These bounds are therefore kept apart from the mode's constraints. Only the exception check, which
# times those arcs, and the writer of the hand-off constraints read them, after the mode's own.

# The host samples reg_ack and reg_rdata on reg_clk, so bound the register reset's assertion at
# those outputs to one reg_clk period instead of the core period of the general reset bound. Their
# output budget takes half of it, which leaves the block the same 10 ns as any register port
# output. The general bound's false path drops the hold check, and rst_n has no path to them.
set_max_delay 20000.0 -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_ports {reg_ack reg_rdata[*]}]
