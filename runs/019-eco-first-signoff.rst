.. ---------------------------------------------------------------------------
.. 019-eco-first-signoff.rst
.. First sign-off of the strobe width ECO
.. ---------------------------------------------------------------------------

==============================================
Run 019: First Sign-off of the Strobe Width ECO
==============================================

Run 019 is the whole sign-off command under
``signoff/carrier_sync_strobe_width.toml`` at commit 0762344, on the first
ECO layout: release 1.1's routed database with the patch of the strobe width
change inserted, repaired and routed by the ECO stages. The patch generator
took 72 nets of the new cones from the release netlist by structure or proof
and added 91 cells (21 flops and 70 gates). Repair then added 148 cells and
rebuilt 23 of the patch's, for 216 cells added in all. The run failed on
parasitics, clock slew, power, drop, the hold goal and the missing record.
Every check of function and logic passed.

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 644 s
   PASS  equiv        6 of 6 items passed, 758 s
   FAIL  parasitics   0 of 3 items passed, 785 s
           fail slow_1p08V_125C: 100 of 64005 loaded nets have no or partial parasitics (unrouted or open?): _0436_, _0437_, _0438_, _1180_, _2310_ and 95 more
   FAIL  clocks       21 of 24 items passed, 1474 s
           fail slew/func/typ_1p20V_25C: 326.51 ps (at most 150), u_mbist_controller.expect_one$_DFF_PN0_/CLK; 42 of 9982 pins over
   ERROR power        0 of 1 items passed, 1618 s
           error run: the parasitics do not fit the layout (net u_loop_controller.g_strobe\[1\].stretch_q\[0\]$_DFFE_PN0P_ not found)
   PASS  mutants      2 of 2 items passed, 1908 s
   PASS  lvs          10 of 10 items passed, 2160 s
   FAIL  goals        11 of 15 items passed, 0 s
           fail hold_slack_func_fast_1p32V_m40C_ns: 0.01697 (at least 0.05)

1. Causes and Fixes
===================

The new cells and nets took the netlist's names as written, with bare
brackets (``u_control_regs.strobe_width[0]$_DFF_PN0_``). The layout holds the
same names with escaped brackets, and the sign-off command's reading of the
DEF did not join the pins of the bare names to their nets, so 100 nets had
partial parasitics and power and drop could not run. The insert stage now
escapes the brackets of every name that it takes from the patch.

Each new cell started at the mean of the pins that it joins, which the far
drivers of the buffer trees pulled away from the loop controller. The
legalizer then moved 55 cells over 12 rows, one flop by 149 um. Five
stretch counters landed beside the clock leaf of ``u_fifo_ram_4``'s wrapper,
whose slew rose to 327 ps at the typical corner and whose flops lost hold
(+0.017 ns at the fast corner, on ``u_fifo_ram_4.read_pending``). Setup at
placement was -1.86 ns before repair. New cells now start at the median of
the start registers that they feed, counted through new cells, a new flop
behind a clock gate among that gate's flops, and each goes into the nearest
run of fill that fits. The clock, reset and scan joins follow the legalized
places. At the same patch, setup at placement is +0.33 ns before repair and
the repair adds 65 cells instead of 148.

Setup was +0.316 ns in func and mbist, as in release 1.1, and no start cell
moved (``cells_moved`` 0). The router rerouted 372 nets, of which about 50
were start nets beside the patch, clock leaves among them. Run 021 holds
them.
