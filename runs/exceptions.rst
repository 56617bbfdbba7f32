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

The script was seen to fail once, on a copy of the top's constraints with the core synchronizer's
release cut by a false path: ``exceptions: 3 items fail in kopje_vxp func_ss``.

Reset bound at the outputs (run exceptions-2)
---------------------------------------------

With the clear arcs timed, the reset bound was not met at the 33 register port outputs, because
their output delay of 10 ns counted against the bound of 980.4 ps (941.2 ps in revision B, 888.8 ps
in revision C). The host samples ``reg_ack`` and ``reg_rdata`` on ``reg_clk``, so the register
reset's assertion there is now bounded to one ``reg_clk`` period, 20 ns, of which the output delay
takes half, as it does for a clocked change of those outputs. ``rst_n`` has no path to them. In
shift, the same cause hid a second miss behind the first: ``rst_n`` reaches ``pt_tready`` and
``vx_tvalid`` about 430 ps after it falls, against the core period less their 5 ns output delay.
Both clocks run at 10 ns in shift, so one bound of 10 ns from both resets to all four outputs is
used there. The existing false path keeps the hold check of these paths dropped. The bounds are
the same for revisions A, B and C, because ``reg_clk`` and the shift clocks do not change between
them. The script now also fails on a negative worst slack under any exception.

The new bounds first went into the mode's constraints. The layout was unchanged by them, but the
sign-off's exception check failed on them, because its timer does not time the clear arcs and it
fails an exception that matches no path::

    FAIL  exceptions   2 of 3 items passed, 167 s
            fail paths: 2 of 20 exceptions match no path in any mode: set_max_delay at constraints/kopje_vxp.func.sdc:66, set_max_delay at constraints/kopje_vxp.shift.sdc:74

The bounds therefore stand in files of their own beside each mode's constraints
(``kopje_vxp.func.clear_arcs.sdc`` and ``kopje_vxp.shift.clear_arcs.sdc`` in each constraint
folder). The script reads them after the mode's constraints, and the writer of the hand-off
constraints reads them for the top. The layout and the sign-off do not read them, and the top's
constraints are unchanged.

Run exceptions-2 read A2 of release 1.3 (the build of commit f650001) with the scripts and
constraints of commit 206fd1a, in both modes at SS and FF. Every session passed. The figures before
the change are those of the same sessions in run release-4, on the same layout.

.. list-table:: Worst slack under each exception on A2 (ps)
   :header-rows: 1

   * - Exception (hold dropped as well)
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - ``set_max_delay 980.4 -from [get_ports {rst_n reg_rst_n}]``, before
     - -9,611.0
     - -9,335.7
     - -4,611.0
     - -4,335.7
   * - the same, after
     - +105.6
     - +309.9
     - +301.7
     - +619.4
   * - ``set_max_delay 20000.0 -from [get_ports reg_rst_n] -to [get_ports {reg_ack reg_rdata[*]}]``
       (func only, 33 endpoints)
     - +9,408.6
     - +9,683.9
     -
     -
   * - ``set_max_delay 10000.0 -from [get_ports {rst_n reg_rst_n}] -to [get_ports {pt_tready
       vx_tvalid reg_ack reg_rdata[*]}]`` (shift only, 35 endpoints)
     -
     -
     - +4,408.6
     - +4,683.9
   * - ``set_max_delay 980.4 -from [get_clocks reg_clk] -to [get_clocks clk]``
     - +796.8
     - +889.9
     - +796.8
     - +889.9
   * - ``set_max_delay 980.4 -from [get_clocks clk] -to [get_clocks reg_clk]``
     - +854.5
     - +915.7
     - +854.5
     - +915.7
   * - ``set_max_delay 5000.0 -from [get_ports scan_in[*]]``
     - +4,597.8
     - +4,793.3
     -
     -
   * - ``set_max_delay 5000.0 -to [get_ports scan_out[*]]``
     - +4,319.2
     - +4,625.8
     -
     -

After the change, the worst path under the general reset bound ends at ``vx_tvalid`` in func, whose
output delay of 441.2 ps leaves 539.2 ps, and at a register behind a synchronizer in shift. The
release paths keep the figures of run release-4 (in func at SS, setup +284.1 ps from the core
synchronizer and +8,881.2 ps from the register synchronizer). The same sessions on B2 and C2, with
their own constraints and build folders, passed as well. The new bounds read the figures above
there, since the top keeps A2's layout, and the general reset bound read +84.1 ps (B2) and +55.2 ps
(C2) in func at SS.

The layout stages were rerun on a copy of release 1.3's build twice: with the bounds in the mode's
constraints, which are inputs of the top's synthesis, its layout stages and the ECO stages of B2 and
C2, and again with those constraints restored. Both times synthesis, every layout stage of the top
and both ECO stages gave the same netlist, DEF, database and parasitics byte for byte in A2, B2 and
C2, so the GDS stages did not run again. With the final files every stage's input stamp equals that
of release 1.3. In the same run, the sign-off's slack, constraint and exception checks alone on A2
passed with the figures of the release (setup +240.4 ps, hold +10.4 ps, 18 exceptions, 1,868
excepted endpoints). The standalone hand-off constraints of the top, written again in func and shift
at SS, differ from release 1.3's by the new bound alone, and read back with the same worst slack as
the project's constraints.

On a copy of the constraints with the register port bound set back to the core period, the script
failed in func at SS. The three failing items are the general bound, its hold false path, whose
endpoints are counted on the setup side, and the copied bound::

    exceptions: negative slack of -9611.0 ps under set_max_delay 980.4 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
    exceptions: negative slack of -9611.0 ps under set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
    exceptions: negative slack of -9611.0 ps under set_max_delay 980.4 -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_ports {reg_ack reg_rdata[*]}]
    exceptions: 3 items fail in kopje_vxp func_ss

Without the bounds' file the script stops, since the file cannot be read. A first version bounded
only the register port outputs in shift as well, and the script then failed in shift at SS at
``vx_tvalid`` (``negative slack of -4453.2 ps under set_max_delay 980.4``), which led to the shift
bound above.

The sign-off's other checks, the hand-off's timing models, and the hand-off constraints at FF and
of B2 and C2 were not run for this change. Whether the timing models carry the new bounds was not
checked.
