.. ---------------------------------------------------------------------------
.. 040-150mhz-reading-release-1.5.rst
.. Placed timing of the 150 MHz grade on release 1.5
.. ---------------------------------------------------------------------------

========================================================
Run 040: Placed Timing of the 150 MHz Grade, Release 1.5
========================================================

Run 040 repeats the reading of run 038 on release 1.5's RTL, which adds
TX_SLOT_PERIOD with the synchronizer of the two resets, the transmit stop and
UNLOCK_MISSES, and whose flow builds the designed reset trees.
``make reading-150 THREADS=4`` ran at commit 057baa9 in 4 minutes 8 seconds.
It synthesized the grade and laid it out through the clock tree at four
threads in ``build/flow150``, and read its timing at the slow corner with 5%
OCV after global placement, after detailed placement and repair, and after
the tree. The 137.5 MHz build beside it is the layout at eight threads of the
same commit, whose routed database went through the sign-off command in
run 039. Make found it up to date and only read it. Every figure below comes from
``build/flow150/reading/compare.txt`` and ``tables.txt``, the endpoint lists
and full paths beside them, and the logs named where they are used. The
constraints, the reading and the units of the rotator, resampler and macro
wrappers have not changed since run 038.

.. code-block:: text

   reading place  func   wns   -1.703 ns  tns   -227.452 ns  failing    256  under 0.30 ns    598 endpoints
   reading dplace func   wns   -0.482 ns  tns     -4.215 ns  failing     10  under 0.30 ns    120 endpoints
   reading cts    func   wns   -0.113 ns  tns     -0.975 ns  failing     16  under 0.30 ns     27 endpoints
   reading cts    shift  wns    0.743 ns  tns      0.000 ns  failing      0  under 0.30 ns      0 endpoints

After the tree two classes fail. The BIST compare behind the macros' read
data (10 endpoints, -0.113 ns) needs useful skew, as in run 038. The
resampler's second chain in stage 1 (6 endpoints, -0.096 ns) needs the
retiming within its stages that run 038 planned. The test-mode reset in
shift no longer appears, because the designed trees took it out of the
endpoints under 1 ns. No class needs an added cycle, and one of the 18
receive-to-FIFO cycles stays free.

1. Build
========

The grade's synthesis gave 49,314 cells, against 47,983 at 137.5 MHz. After
the tree the grade has 63,103 cells in 1,154,098 um2, against 61,043 cells in
1,136,351 um2 at 137.5 MHz, both counted from the tree stage's DEF over every
instance but the macros with the cell sizes of the library's LEF. The tree
stage added 847 hold buffers at 150 MHz and 784 at 137.5 MHz. Its own figures
after the tree were -0.10 ns setup (-0.54 ns total) and +0.10 ns hold at 150
MHz, and +0.32 ns and +0.10 ns at 137.5 MHz. The placement stage built the
reset trees in both builds. At 150 MHz ``core_rst_n`` reaches 3,486 loads
through 512 buffers in 4 levels, and ``apb_rst_n`` 39 loads through 6 buffers
in 2 levels.

2. Timing by Stage
==================

The setup figures of both builds are listed below. Func and mbist give the
same figures at every stage, as in run 038.

.. list-table:: Setup by stage and mode, slow corner
   :header-rows: 1

   * - Stage
     - Mode
     - 150 MHz WNS (ns)
     - TNS (ns)
     - Failing
     - Under 0.30 ns
     - 137.5 MHz WNS (ns)
     - Failing
     - Under 0.30 ns
   * - Global placement, before repair
     - func, mbist
     - -1.703
     - -227.452
     - 256
     - 598
     - -1.953
     - 89
     - 147
   * - Detailed placement and repair
     - func, mbist
     - -0.482
     - -4.215
     - 10
     - 120
     - +0.098
     - 0
     - 10
   * - Clock tree and repair
     - func, mbist
     - -0.113
     - -0.975
     - 16
     - 27
     - +0.296
     - 0
     - 1
   * - Global placement, before repair
     - shift
     - +0.318
     - 0
     - 0
     - 0
     - +0.760
     - 0
     - 0
   * - Detailed placement and repair
     - shift
     - +0.710
     - 0
     - 0
     - 0
     - +0.626
     - 0
     - 0
   * - Clock tree and repair
     - shift
     - +0.743
     - 0
     - 0
     - 0
     - +0.551
     - 0
     - 0

Before repair the grade failed mostly in the loop controller (109 endpoints,
-1.703 ns, from ``u_cic_decimator.dec_carrier`` to the strobe and sample
counters, a median 1,460 um apart) and the correlator (66, -0.908 ns). At
137.5 MHz the decimator led instead (71, -1.953 ns), as the grade did in run
038, so the worst class before repair follows the global placement rather
than the period. Repair at detailed placement left only the BIST compare
failing. In shift the only endpoints under 1 ns at any stage are those of
the APB read-data crossing.

3. Endpoints by Class
=====================

The classes after the tree are listed below, worst first, with run 038 and
the 137.5 MHz build beside them. Func and mbist give the same rows. A class
marked over 1 has no endpoint under 1 ns, since the reading lists only those.

.. list-table:: Endpoints by class after the tree (func and mbist, shift where marked)
   :header-rows: 1

   * - Class
     - Failing
     - Worst (ns)
     - Total (ns)
     - Under 0.30 ns
     - Run 038: failing, worst, under 0.30 ns
     - 137.5 MHz worst (ns)
   * - Macro outputs to ``bist_mismatch``
     - 10
     - -0.113
     - -0.643
     - 10
     - 10, -0.230, 10
     - +0.296
   * - ``farrow_resampler``
     - 6
     - -0.096
     - -0.332
     - 13
     - 0, +0.072, 13
     - +0.301
   * - ``freq_corrector``
     - 0
     - +0.210
     - 0
     - 2
     - 0, +0.016, 14
     - +0.351
   * - ``pss_correlator``
     - 0
     - +0.223
     - 0
     - 2
     - 0, +0.215, 2
     - +0.715
   * - Macro outputs to ``b_rdata``
     - 0
     - +0.319
     - 0
     - 0
     - 0, +0.372, 0
     - +0.455
   * - Ports
     - 0
     - +0.398
     - 0
     - 0
     - 0, +0.427, 0
     - +0.513
   * - ``loop_controller``
     - 0
     - +0.451
     - 0
     - 0
     - 0, +0.230, 3
     - +0.628
   * - ``cic_decimator``
     - 0
     - +0.464
     - 0
     - 0
     - 0, +0.309, 0
     - +0.598
   * - Crossings (func, mbist and shift)
     - 0
     - +0.743
     - 0
     - 0
     - 0, +0.835, 0
     - +0.551
   * - ``elastic_fifo``
     - 0
     - +0.986
     - 0
     - 0
     - 0, +0.730, 0
     - +0.772
   * - Reset, func
     - 0
     - over 1
     - 0
     - 0
     - 0, +0.582, 0
     - over 1
   * - Reset, shift
     - 0
     - over 2.1
     - 0
     - 0
     - 6, -0.014, 23
     - over 3.6
   * - ``mbist_controller``
     - 0
     - over 1
     - 0
     - 0
     - 0, +0.695, 0
     - over 1
   * - ``tx_port``
     - 0
     - over 1
     - 0
     - 0
     - 0, over 1, 0
     - over 1
   * - Macro inputs (``A_BIST_DIN``)
     - 0
     - +1.202
     - 0
     - 0
     - 0, +1.365, 0
     - +1.540

The RTL of the BIST compare, the rotator and the resampler did not change
between the two runs, so their moves (+0.117, +0.194 and -0.168 ns) come
from synthesis and layout. The registers that close the one-cycle recurrences
keep room. The resampler's phase (``g_carrier.phase_word``) has +0.654 ns
and the decimator's integrators (``bank_q``, ``bank_i``) +0.531 and
+0.606 ns, and the rotator's phase accumulator is over 1 ns. None of the
endpoints under 0.30 ns closes a recurrence.

4. Worst Paths after the Tree
=============================

The 20 worst paths of func after the tree are listed below, with the columns
of run 038. Launch and capture are the clock network delays at the two ends,
and the skew is their difference with the pessimism credit. The first arc is
the macro's access or the register's clock to output. Depth counts the cells
after it, buffers and inverters in parentheses. The uncertainty is 0.22 ns
throughout.

.. csv-table:: Twenty worst setup paths, func, after the tree, 150 MHz (ns)
   :header: "Slack", "Start", "End", "Depth", "Launch", "First arc", "Cells", "Wires", "Capture", "Skew", "Setup"

   -0.113, ``u_corr_buffer_3`` A_DOUT[17], ``u_corr_buffer_3.bist_mismatch``, 8 (1), 1.911, 5.624, 0.848, 0.009, 2.121, +0.228, 0.305
   -0.096, ``u_freq_corrector.out_carrier[1]``, ``u_farrow_resampler.g_rail[1].w1_1[17]``, 42 (14), 2.361, 0.375, 5.647, 0.057, 2.147, -0.104, 0.354
   -0.088, ``u_fifo_ram_1`` A_DOUT[29], ``u_fifo_ram_1.bist_mismatch``, 10 (4), 1.872, 5.582, 0.921, 0.031, 2.186, +0.332, 0.332
   -0.087, ``u_freq_corrector.out_carrier[1]``, ``u_farrow_resampler.g_rail[1].w1_1[19]``, 42 (14), 2.361, 0.375, 5.644, 0.058, 2.147, -0.104, 0.346
   -0.083, ``u_corr_buffer_0`` A_DOUT[27], ``u_corr_buffer_0.bist_mismatch``, 10 (4), 1.913, 5.590, 0.864, 0.031, 2.187, +0.292, 0.334
   -0.076, ``u_corr_buffer_2`` A_DOUT[17], ``u_corr_buffer_2.bist_mismatch``, 7 (1), 1.912, 5.566, 0.902, 0.009, 2.188, +0.294, 0.340
   -0.073, ``u_freq_corrector.out_carrier[1]``, ``u_farrow_resampler.g_rail[1].w1_1[18]``, 41 (12), 2.361, 0.375, 5.623, 0.058, 2.147, -0.104, 0.356
   -0.066, ``u_fifo_ram_0`` A_DOUT[23], ``u_fifo_ram_0.bist_mismatch``, 8 (1), 1.915, 5.601, 0.866, 0.012, 2.182, +0.285, 0.318
   -0.066, ``u_corr_buffer_1`` A_DOUT[30], ``u_corr_buffer_1.bist_mismatch``, 8 (2), 1.913, 5.582, 0.828, 0.019, 2.149, +0.254, 0.336
   -0.051, ``u_fifo_ram_3`` A_DOUT[19], ``u_fifo_ram_3.bist_mismatch``, 6 (0), 1.919, 5.588, 0.855, 0.003, 2.172, +0.271, 0.322
   -0.045, ``u_fifo_ram_2`` A_DOUT[0], ``u_fifo_ram_2.bist_mismatch``, 8 (2), 1.918, 5.586, 0.847, 0.034, 2.207, +0.307, 0.332
   -0.043, ``u_fifo_ram_5`` A_DOUT[9], ``u_fifo_ram_5.bist_mismatch``, 8 (2), 1.922, 5.609, 0.815, 0.013, 2.174, +0.270, 0.323
   -0.038, ``u_freq_corrector.out_carrier[1]``, ``u_farrow_resampler.g_rail[0].w1_1[17]``, 37 (10), 2.361, 0.375, 5.566, 0.082, 2.145, -0.106, 0.350
   -0.024, ``u_freq_corrector.out_carrier[1]``, ``u_farrow_resampler.g_rail[0].w1_1[16]``, 39 (12), 2.361, 0.375, 5.547, 0.084, 2.145, -0.106, 0.356
   -0.013, ``u_freq_corrector.out_carrier[1]``, ``u_farrow_resampler.g_rail[0].w1_1[19]``, 38 (10), 2.361, 0.375, 5.549, 0.082, 2.145, -0.106, 0.343
   -0.012, ``u_fifo_ram_4`` A_DOUT[0], ``u_fifo_ram_4.bist_mismatch``, 8 (1), 1.876, 5.601, 0.883, 0.008, 2.200, +0.342, 0.306
   +0.015, ``u_freq_corrector.out_carrier[1]``, ``u_farrow_resampler.g_rail[1].w1_1[15]``, 40 (14), 2.361, 0.375, 5.532, 0.061, 2.147, -0.104, 0.356
   +0.030, ``u_freq_corrector.out_carrier[0]``, ``u_farrow_resampler.g_rail[1].w1_1[14]``, 35 (7), 2.361, 0.375, 5.465, 0.113, 2.146, -0.105, 0.355
   +0.057, ``u_freq_corrector.out_carrier[1]``, ``u_farrow_resampler.g_rail[1].w1_1[16]``, 40 (13), 2.361, 0.375, 5.494, 0.059, 2.147, -0.104, 0.353
   +0.128, ``u_freq_corrector.out_carrier[1]``, ``u_farrow_resampler.g_rail[0].w1_1[18]``, 38 (10), 2.361, 0.375, 5.401, 0.079, 2.145, -0.106, 0.354

Wires take at most 0.113 ns on these paths, so placement is not what limits
them. The delay lies in the macro's access on the BIST compare and in the
cells of the resampler's stage 1.

5. Causes and Fixes
===================

5.1 BIST Compare
----------------

Port A's read access takes 5.566 to 5.624 ns, the compare 0.815 to 0.921 ns
in 6 to 10 cells, and the flop's setup 0.305 to 0.340 ns. The macros are
clocked at 1.872 to 1.922 ns and the compare flops at 2.121 to 2.207 ns,
below the registers' mean of 2.402 ns, so the macro lead gives back only
+0.228 to +0.342 ns. The class gained 0.117 ns on run 038 from a slightly
larger macro lead and a slightly shorter compare, but all ten endpoints
still fail.

The cause and the fix are those of run 038. The path starts at the macro,
so nothing can be retimed ahead of it, and an added cycle would move
``mbist_done``. Clocking the ten compare flops about 0.42 ns later on leaf
branches of their own takes the worst to the 0.30 ns margin. Their clock
arrival then lies at about 2.54 to 2.63 ns, under the 3.0 ns insertion
limit, and their outputs keep at least 1.776 ns (``u_corr_buffer_0``) to
give. A larger macro lead serves as well, since the macro inputs keep at
least +1.202 ns (``A_BIST_DIN``) and ``b_rdata`` (+0.319 ns) would gain
with it.

5.2 Resampler Stages 1 and 2
----------------------------

In stage 1 of ``farrow_resampler`` the second chain's ``w1_1`` follows the
carrier tag from ``u_freq_corrector.out_carrier``, the select of the
carrier's history words and the sums for v1 and v2. The 11 endpoints under
the margin take 5.40 to 5.65 ns of cells in 35 to 42 cells, 7 to 14 of
them buffers and inverters, against 30 to 32 cells and 5.05 to 5.29 ns in
run 038. On the worst path the first nine cells (0.831 ns) only decode the
tag and drive its fanout. The skew with the pessimism credit is -0.104 ns,
half the -0.214 ns of run 038. Six endpoints fail and the worst needs
0.396 ns to reach the margin.

Retiming within the existing stages is the fix, as run 038 planned. The tag
is decoded to one bit per carrier a stage earlier beside ``out_carrier``,
whose own input keeps 4.996 ns, and the sum of v1 and v2 for the second chain
moves into stage 2, which keeps 4.021 to 4.975 ns after ``w1_1``. The
decode and its fanout alone take 0.831 ns, twice the 0.396 ns needed. The
history words are still read in the cycle of the sample, since a carrier's
samples can arrive in consecutive cycles.

Stage 2's first chain (``mu_1`` to ``h1_2``) stands at +0.278 and +0.290 ns
with 0.480 to 0.751 ns after it and 3.197 ns before ``mu_1``, so useful skew
that launches ``mu_1`` a few tens of picoseconds earlier gives it the
margin.

5.3 Rotator Multiply
--------------------

Stage 4 of ``freq_corrector`` (``sine_3`` to ``i_4``) has two endpoints
under the margin, +0.210 and +0.295 ns, in 25 to 27 cells of 5.2 to 5.3 ns.
Stage 3 leaves 3.988 ns before it and stage 5 at least 5.10 ns after it.
Useful skew on the two ``i_4`` flops would cover this layout, but the same
RTL read +0.016 ns with 14 endpoints under the margin in run 038, so the
class moves by 0.2 ns between layouts. The retiming of run 038 (products
registered in carry-save form in stage 4, the carry-propagating add,
rounding and saturation in stage 5) is the fix that holds for any layout,
and the unit keeps its six cycles.

5.4 Correlator and Ports
------------------------

``pss_correlator.operand_a`` to ``product_low`` (+0.223 ns, two endpoints,
26 cells of 5.22 ns) has 1.939 ns before and at least 1.218 ns after, so
sizing or useful skew at either end gives it the margin. The worst port path
is ``scan_out[6]`` from ``u_pss_correlator.g_energy[3].remaining[3]``
(+0.398 ns, 2,785 um, 5 buffers and 0.372 ns of wire), then the paths from
``tx_tready`` (section 7). No port stands under the margin.

5.5 Reset in Shift after the Designed Trees
-------------------------------------------

No reset path has less than 1 ns of slack in any mode at any stage of
either build, and none is among the 40 worst paths of shift after the tree.
Those all start at the bridge's ``req_addr``, and the last has +2.127 ns
(+3.694 ns at 137.5 MHz with the 7.2 ns bound), so every reset path of
shift keeps at least that. In run 038 the test-mode path from
``core_rst_n`` ran through 31 to 34 buffers in series and failed at 49
endpoints (-0.873 ns) after placement and at 6 (-0.014 ns) after the tree.
The balanced tree from the bypass multiplexer is therefore the fix, and it
is built. The reading does not list the reset paths' own slack. On run 037's
routed layout at 137.5 MHz the longest ``core_rst_n`` path in shift was
2.10 ns.

5.6 Fixes by Class
------------------

The fix for each class is listed below.

.. list-table:: Fixes by class, 150 MHz after the tree
   :header-rows: 1

   * - Class
     - Worst (ns)
     - Cause
     - Fix
   * - Macro outputs to ``bist_mismatch``
     - -0.113
     - 5.6 ns read access, 0.8 to 0.9 ns compare
     - Useful skew, the ten compare flops about 0.42 ns later (or a larger
       macro lead)
   * - ``farrow_resampler`` stage 1, second chain
     - -0.096
     - Tag decode and fanout (0.83 ns), history select and three sums
     - Retiming within stages 1 and 2 (one-hot tag a stage earlier, v1 + v2
       into stage 2)
   * - ``farrow_resampler`` stage 2
     - +0.278
     - v2 times mu
     - Useful skew on ``mu_1``
   * - ``freq_corrector`` stage 4
     - +0.210
     - Two products, sum and rounding in one stage
     - Retiming into stage 5
   * - ``pss_correlator``
     - +0.223
     - Product
     - Sizing or useful skew
   * - Crossings
     - +0.743
     - Loaded nets of the read multiplexer on some layouts (section 6)
     - Placement of the read multiplexer beside the bridge
   * - Ports (``tx_tready``)
     - +0.411
     - 1,681 um from the pin to ``func_enable`` (section 7)
     - None now, placement if routing takes it under the margin
   * - Reset, shift
     - over 2.1
     - (fixed)
     - The designed reset trees

6. APB Read-Data Crossing
=========================

The core side loads ``u_control_regs.resp_rdata`` from the read multiplexer
in the cycle in which it takes a request, and the multiplexer's address
comes straight from the bridge's ``req_addr`` on apb_clk. The path is bounded
by the crossings' maximum delay, 7.2 ns at 137.5 MHz and 6.6 ns in the
faster grade. Its worst slack on the layouts at hand is listed below. The
RTL of ``apb_bridge`` and ``control_regs`` is the same in all of them. The
column at 6.6 ns takes the same path with the bound 0.6 ns lower. The
sign-off figures come from the ``path delay`` group of
``timing/func/slow_1p08V_125C/setup.rpt`` in ``build/signoff/probe`` and
``build/signoff/s039``.

.. list-table:: APB read-data crossing, slow corner, func
   :header-rows: 1

   * - Layout
     - Timing
     - Bound (ns)
     - Worst (ns)
     - At 6.6 ns (ns)
   * - Commit 2794e58, eight threads, before the reset trees and the OR
       of the two resets, routed
     - Sign-off
     - 7.2
     - -0.176
     - -0.776
   * - The same
     - Layout tool, after routing
     - 7.2
     - +0.32
     - -0.28
   * - Run 039, commit 057baa9, eight threads, after the tree
     - This reading, 137.5 MHz
     - 7.2
     - +0.551
     - -0.049
   * - Run 039, routed
     - Sign-off
     - 7.2
     - +0.924
     - +0.324
   * - Run 040, commit 057baa9, four threads, after the tree
     - This reading, 150 MHz
     - 6.6
     - +0.743
     - +0.743

Sign-off thus read the path from -0.176 to +0.924 ns on two layouts of the
same RTL, a spread of 1.10 ns. The layout tool stood 0.50 ns above sign-off on
the first layout, and this reading after the tree, before routing and its
repair, stood 0.37 ns below it on the second. On the first layout the path
runs through a decode gate driving 362 fF on five loads (sg13g2_and4_2, 1.094
ns, 1.16 ns slew) and two sg13g2_nand3_1 driving 125 and 80 fF (1.482 and
1.212 ns). With the inverter behind the slow slew (0.884 ns) they take 4.67 ns
of the 6.84 ns arrival. On run 039's layout no net of the worst path carries
more than 54 fF and no cell takes more than 0.78 ns. The lines of the first
layout's report are these:

.. code-block:: text

     5  361.9745    1.1580    1.0943    2.8866 ^ u_control_regs._1412_/X (sg13g2_and4_2)
     6   46.0287    0.4899    0.8835    3.7701 v rebuffer4589/Y (sg13g2_inv_1)
     1  124.9473    1.6926    1.4820    5.5999 v u_control_regs._2600_/Y (sg13g2_nand3_1)
     1   79.9101    0.8466    1.2124    6.8122 ^ u_control_regs._2602_/Y (sg13g2_nand3_1)
                                        6.8409   data arrival time
                              7.2000    7.2000   max_delay
                                       -0.1758   slack (VIOLATED)

The reading's +0.743 ns at 6.6 ns therefore does not settle the path for the
faster grade. With the first layout's 0.50 ns it would be about +0.24 ns at
sign-off, under the margin, and the first layout itself would miss by
0.776 ns. The path needs a layout in which the decode nets stay short.

Placement is that fix. The decode and select gates of the read multiplexer
are kept in a region beside the bridge and ``resp_rdata``, so that the long
wires fall on the paths from the register words to the multiplexer. Those
are core_clk paths of a full cycle, and ``control_regs`` has no
register-to-register endpoint under 1 ns in either build.

A register of the request payload on core_clk is the other fix. Loaded in
every cycle it adds no cycle, but it leaves the decode and multiplexer one
core_clk period less the 0.22 ns uncertainty, which is no more than the 6.6 ns
bound gives. It helps only with the decode registered as well, and the core
side then answers one core_clk cycle after it takes the request. Every
register access takes one core_clk cycle longer, 6.67 ns at 150 MHz or a third
of an apb_clk period, so it completes in the same apb_clk cycle or the next.

This is not an added cycle under the locked testbench. apb_clk is asynchronous
to core_clk, so the wait of an access already varies by a cycle and no port
has a fixed count for it. The testbench sees only the ports. It waits for
``apb_pready`` up to its 400-cycle timeout, applies a write to its model when
the access completes, and bounds only the wait of an access in the memory
clear (8 cycles), which the bridge refuses from its synchronized
``core_ready`` without issuing a request. Its reset cases check outcomes that
do not depend on the cycle in which the core takes the request. PSLVERR is
required for a core reset before the request is issued, a normal completion
after the access has completed and across an APB reset, and either of them for
a core reset between. The interface's access time would read five core_clk
cycles instead of four, and the receive-to-FIFO path does not pass through the
handshake. Placement comes first because it leaves the access as it is, and
the register stays in reserve for a layout that placement cannot hold.

7. Transmit Ready into the BIST Controller
==========================================

The transmit stop adds a port path in release 1.5. ``tx_port`` reports the
stop done when no word is presented or ``tx_tready`` takes it, and the BIST
controller leaves RUN or STOP on that in the same cycle. ``tx_tready``
therefore reaches ``u_mbist_controller.func_enable``, the controller's state
flops and the owed-slot counter of ``tx_port`` through logic alone. The
worst of these paths are listed below.

.. list-table:: Paths from tx_tready after the tree, func
   :header-rows: 1

   * - End
     - 150 MHz slack (ns)
     - Depth
     - Cells, wires (ns)
     - Pin to flop (um)
     - 137.5 MHz slack (ns)
   * - ``u_mbist_controller.func_enable``
     - +0.411
     - 11 (5)
     - 1.848, 0.164
     - 1,681
     - +0.662 (8 cells, 2,270 um)
   * - ``u_mbist_controller.bist_wen``
     - +0.436
     - 11 (4)
     - 1.928, 0.130
     - 1,297
     - +0.915
   * - ``u_tx_port.owed[3]``
     - +0.478
     - 10 (3)
     - 1.878, 0.143
     - 469
     - +0.675
   * - ``u_mbist_controller.bist_ren``
     - +0.487
     - 11 (4)
     - 1.894, 0.130
     - 1,290
     - +0.956

``func_enable`` also masks the frame strobes at the notch, and its paths to
them keep +0.872 ns, so the flop lies between the south edge and the notch.
The path to it stands 0.111 ns above the margin and needs no change now.
Should routing take it under, placement is the fix. The controller's state
and ``func_enable`` move toward ``tx_port`` within the +0.872 ns that the
strobe paths keep. A register on ``tx_tready`` would instead start BIST
entry one cycle after the presented word is taken, which changes the cycle
behaviour that the specification's transmit stop (section 3.8.2) states.

8. Added Cycles and the Latency Budget
======================================

No class needs an added cycle, so this reading calls for no new RTL
parameter. The receive-to-FIFO bound is 18 cycles and the budget below uses
17, so one cycle stays free.

.. list-table:: Receive-to-FIFO budget and the classes that lie on it
   :header-rows: 1

   * - Stage
     - Cycles
     - Class under the margin at 150 MHz
   * - Receive port register
     - 1
     -
   * - Phase select, sine and cosine lookup
     - 3
     -
   * - Complex multiply and rounding
     - 3
     - ``freq_corrector`` stage 4 (+0.210 ns)
   * - Farrow filter, two mu multiplies, rounding
     - 6
     - ``farrow_resampler`` stages 1 and 2 (-0.096, +0.278 ns)
   * - Repeater register on the FIFO write bus
     - 1
     -
   * - FIFO write register beside the macro, macro write
     - 2
     -
   * - Second output of a wrap, through the skid register
     - 1
     -
   * - Total, worst case
     - 17
     -

The rotator and the resampler lie on that path, and both have at least
3.99 ns in the stage before and 4.02 ns in the stage after, which retiming
within their stages uses. Should routing take more than that, the spare
cycle serves one of them only, as run 038 found. The BIST compare, the APB
crossing and the ``tx_tready`` paths lie off the receive-to-FIFO path. Of
these only the crossing has a fix that adds a cycle, and the locked
testbench does not see that cycle as a change of a port's cycle behaviour
(section 6).

9. Not Run
==========

The grade was not routed or extracted, and no sign-off check ran at 150 MHz.
Every figure of the grade rests on the layout tool's placement estimates of
the wires, and on the APB crossing the layout tool's figures stood 0.37 to
0.50 ns from sign-off, in either direction. Hold at the fast corner was not
read beyond the tree stage's own +0.10 ns. The grade was laid out at four
threads and the 137.5 MHz build at eight, so the two differ in placement as
well as in period. The fixes of sections 5 to 7 were not built, and their
figures are estimates from the slacks and the room before and after each
stage. The figures at 6.6 ns in section 6 take the 137.5 MHz layouts with a
lower bound and are not layouts of the grade. The two sign-off runs of section
6 are used for the crossing alone. Both failed the bench runs ``mbist`` and
``registers`` and the checks that run them, and the first also its capacitance
check on three pins, which this record does not treat. At 150 MHz the tree
stage left 13 of its 235 high-current cells on no via stack (none of 30 at
137.5 MHz), and supply EM was not read. The frame strobe's latency was not
read.