# Kopje-VXP top, scan shift mode, bounds through the clear arcs

set_cmd_units -time ps -capacitance fF

# The layout's timer and the sign-off time no clear or preset arc, so for them a raw reset reaches
# only the synchronizers' clear pins, and the sign-off fails an exception that matches no path.
# These bounds are therefore kept apart from the mode's constraints. Only the exception check, which
# times those arcs, and the writer of the hand-off constraints read them, after the mode's own.

# The outputs that reset forces low are sampled on clk (pt_tready, vx_tvalid) and reg_clk (reg_ack,
# reg_rdata), both at 10 ns in shift. Bound the assertion there to one such period instead of the
# core period of the general reset bound. The output budget takes half of it, as for any output in
# shift, and the general bound's false path drops the hold check.
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}] -to [get_ports {pt_tready vx_tvalid reg_ack reg_rdata[*]}]
