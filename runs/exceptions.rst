Reset and crossing exceptions at the top
========================================

The top's constraints hold three kinds of exception: the reset bounds from ``rst_n`` and
``reg_rst_n``, the crossing bounds between ``clk`` and ``reg_clk``, and the scan port bounds in func.
Each is a ``set_max_delay -ignore_clock_latency`` with the hold check dropped. Run signoff-2 timed
21,054 endpoints at the top and recorded 1,868 as excepted (``excepted_endpoints``), against 8 in a
bank and 16 in the key-and-sort partition.

``make check-exceptions`` (``scripts/exception_coverage.tcl``) reads the top's final layout with its
parasitics in each mode at SS and FF, times through the clear and preset arcs, and counts the
endpoints that each exception reaches. The counts below come from the revision A layout of run
route-3, read with the script and constraints of commit 5d20640. The sign-off's own figure of 1,868
is counted by the sign-off's rule, which this script does not reproduce, so the two are not
compared.

.. list-table::
   :header-rows: 1

   * - Exception (hold dropped as well)
     - Endpoints in func
     - Endpoints in shift
     - Of which
   * - ``set_max_delay 980.4 -from [get_ports {rst_n reg_rst_n}]``
     - 186
     - 186
     - 6 synchronizer pins, 145 register pins behind the synchronizers, 35 outputs
   * - ``set_max_delay 980.4 -from [get_clocks reg_clk] -to [get_clocks clk]``
     - 248
     - 248
     - register pins
   * - ``set_max_delay 980.4 -from [get_clocks clk] -to [get_clocks reg_clk]``
     - 199
     - 199
     - register pins
   * - ``set_max_delay 5000.0 -from [get_ports scan_in[*]]`` (func only)
     - 16
     -
     - 12 partition pins, 4 top registers
   * - ``set_max_delay 5000.0 -to [get_ports scan_out[*]]`` (func only)
     - 16
     -
     - 16 outputs
   * - any exception
     - 665
     - 633
     -

The reset bounds reach more than the synchronizers' clear pins. Through each synchronizer's clear
arc the raw reset asserts the synchronous resets of the registers behind it, and it forces
``pt_tready``, ``vx_tvalid``, ``reg_ack`` and ``reg_rdata`` low. That assertion is asynchronous by
design and no clock samples it, so the bound and the dropped hold check are justified there too, and
no exception was changed. The constraints' comments now name all of it.

The release of each reset is launched by its synchronizer's last stage and is timed as an ordinary
path. The script times it separately and fails if it has no timed path or a negative slack.

.. list-table::
   :header-rows: 1

   * - Release from
     - Endpoints
     - Setup, func SS / FF (ps)
     - Hold, func SS / FF (ps)
     - Setup, shift SS / FF (ps)
     - Hold, shift SS / FF (ps)
   * - ``u_core_rst_sync.stage2``
     - 37
     - +266.5 / +379.6
     - +89.8 / +37.9
     - +4456.8 / +4569.9
     - +89.8 / +37.9
   * - ``u_reg_rst_sync.stage2``
     - 143
     - +8721.7 / +9029.6
     - +195.4 / +97.4
     - +4021.7 / +4329.6
     - +195.4 / +97.4

One weakness remains. With the clear arcs timed, the reset bound is not met at the 33 register port
outputs (worst -9,725 ps in func at SS), because those ports' output budget of 10 ns counts against
the bound of 980.4 ps. The assertion itself reaches ``reg_rdata[24]`` 706 ps after ``reg_rst_n``
falls, inside one core period. The sign-off's slack check does not time the clear arcs and does not
report these paths. The script reports the worst slack under each exception but does not fail on it.

The script was seen to fail once, on a copy of the top's constraints with the core synchronizer's
release cut by a false path: ``exceptions: 3 items fail in kopje_vxp func_ss``.
