.. ---------------------------------------------------------------------------
.. 038-150mhz-reading.rst
.. Placed timing of the 150 MHz grade
.. ---------------------------------------------------------------------------

==============================================
Run 038: Placed Timing of the 150 MHz Grade
==============================================

The 150 MHz grade runs core_clk at 6.6666 ns in func and mbist and bounds the
crossings and asynchronous inputs at 6.6 ns. Every other constraint is as at
137.5 MHz. Run 038 laid out release 1.4's RTL, UNLOCK_MISSES included, at
that grade through the clock tree with the tree's own latencies, and read its
timing at the slow corner with 5% OCV after global placement, after detailed
placement and repair, and after the tree and its repair. The same flow and
reading at 7.2727 ns ran beside it. ``make reading-150`` at commit e1a2da0
rebuilt both from a fresh clone in 4 minutes 20 seconds on four threads and
wrote ``build/flow150/reading/compare.txt``, the same byte for byte as in the
working tree, from which every figure below is taken. No RTL was changed.

.. code-block:: text

   reading place  func   wns   -2.521 ns  tns    -75.036 ns  failing    121  under 0.30 ns    237 endpoints
   reading dplace func   wns   -0.514 ns  tns     -4.831 ns  failing     24  under 0.30 ns    123 endpoints
   reading cts    func   wns   -0.230 ns  tns     -1.574 ns  failing     10  under 0.30 ns     42 endpoints
   reading cts    shift  wns   -0.014 ns  tns     -0.065 ns  failing      6  under 0.30 ns     23 endpoints

After the tree only two classes fail. These are the BIST compare behind
the macros' read data, which useful skew mends, and the test-mode reset in
shift, which the balanced reset tree of the coming release mends. The
rotator's multiply stage and the resampler's first two stages stand within
the 0.30 ns repair margin, and retiming inside their present stages gives
them room. No class needs an added cycle.

1. Constraints of the Grade
===========================

The grade is ``constraints/grade_150.sdc``, read ahead of a mode's
constraints. It sets two global variables, and ``func.sdc``, ``mbist.sdc``
and ``carrier_sync.sdc`` take the core_clk period and the crossing bound from
them, with 7.2727 ns and 7.2 ns where they are not set. Shift keeps its
40 ns clocks, and its crossings take the 6.6 ns bound too. ``GRADE=150``
builds the grade in ``build/flow150``, where synthesis and every layout stage
read the grade file first.

The 137.5 MHz constraints are the same commands as before. Written back by
the timer on the synthesized netlist, all three modes read the same line
for line before and after the change (592, 592 and 591 lines). With the grade
file ahead they differ only in the core_clk period of func and mbist and in
the three crossing bounds. The 137.5 MHz synthesis netlist is the same byte
for byte, and the floorplan, placement and detailed placement DEFs of the
137.5 MHz build equal those that the flow at commit ddb8c16 writes.

The grade's synthesis gave 48,742 cells, 775 more than at 137.5 MHz. Its
estimate of the layout missed the 6.67 ns clock by 0.48 ns, on the path from
``u_corr_buffer_1`` read data to its BIST compare. After the tree the grade
has 61,694 cells in 1,140,488 um2, against 61,369 cells in 1,137,083 um2 at
137.5 MHz, and 969 hold buffers against 941.

2. Clock Tree Stage on This RTL
===============================

At commit ddb8c16 the clock tree stage stopped at its placement check, at
137.5 MHz as at 150 MHz, with FIRM cells overlapping. Release 1.4 was a
change in metal alone on release 1.3's layout, so the flow had not laid out
this RTL before. The stage holds high-current cells FIRM on the rails' via
stacks. A cell found already on a stack was set FIRM without being counted as
taken, so a later cell could be moved onto it (``u_freq_corrector._11326_``
onto ``u_freq_corrector.i_4[4]``), and timing repair rebuilt one stack cell
(``remap13306``) on top of another. Commit f010e6b counts a cell left in
place on its stack as taken, and sets PLACED a FIRM cell that repair left on
another, so that it returns to a stack with the late cells. Both builds now pass. The 137.5 MHz
build released no cell and the 150 MHz build released one.

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (2).
    u_freq_corrector.i_4\[4\]$_DFF_P_ (sg13g2_sdfrbp_1) overlaps u_freq_corrector._11326_ (sg13g2_xor2_1)
    remap13306 (sg13g2_xnor2_1) overlaps u_freq_corrector._11315_ (sg13g2_xor2_1)
   [ERROR DPL-0033] detailed placement checks failed during check placement.

3. Timing by Stage
==================

Setup is read on placement estimates of the wires at the slow corner, with
ideal clocks before the tree and propagated clocks after it. The flow repairs
setup to 0.30 ns after the tree, because sign-off reads the slow corner's
wires about 12% heavier, so an endpoint under 0.30 ns there is at risk at
sign-off. Func and mbist give the same figures at every stage. ``mbist_en``
reaches the logic only through its synchronizer, so its case analysis
removes no path, and the BIST compare is timed in func as well. The figures
of both grades are listed below.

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
     - -2.521
     - -75.036
     - 121
     - 237
     - -1.816
     - 64
     - 89
   * - Detailed placement and repair
     - func, mbist
     - -0.514
     - -4.831
     - 24
     - 123
     - +0.095
     - 0
     - 10
   * - Clock tree and repair
     - func, mbist
     - -0.230
     - -1.574
     - 10
     - 42
     - +0.319
     - 0
     - 0
   * - Global placement, before repair
     - shift
     - +0.587
     - 0
     - 0
     - 0
     - +0.729
     - 0
     - 0
   * - Detailed placement and repair
     - shift
     - -0.873
     - -21.000
     - 49
     - 87
     - +0.705
     - 0
     - 0
   * - Clock tree and repair
     - shift
     - -0.014
     - -0.065
     - 6
     - 23
     - +1.311
     - 0
     - 0

The flow's own figures after the tree, with both corners loaded, were
-0.21 ns setup and +0.10 ns hold at 150 MHz, and +0.33 ns and +0.10 ns at
137.5 MHz. Before repair the grade failed in the decimator (48 endpoints,
-2.020 ns, the carrier select of ``comb_carrier`` at 2.37 ns clock to output
before buffering), the resampler (53 against 3 at 137.5 MHz, -1.117 ns), the
BIST compare (10, -0.807 ns), the ports (8, -2.521 ns on ``scan_out[5]``) and
one BIST controller path. Sizing and buffering at detailed placement took
every class of func but the BIST compare to within 0.1 ns. In shift the same
repair took the test-mode reset from +0.587 ns to -0.873 ns (section 6.5).

4. Endpoints by Class
=====================

Each endpoint is counted once in each path group under the worst path to it.
A register-to-register endpoint goes to the unit of its capturing register.
Macro outputs are the paths that start at a macro's read data, macro inputs
those that end at a macro pin, and ports those that start or end at a port
other than the resets and ``mbist_en``. Crossings are the paths bounded by the
6.6 ns maximum delay, and reset the recovery checks and the paths from the
reset ports. The units that are not listed (``rx_port``, ``control_regs``,
``apb_bridge`` and the macro wrappers) have no register-to-register endpoint
under 1 ns in either grade. The classes are listed below, worst first after
the tree.

.. list-table:: Endpoints by class, func (shift for the reset row marked so)
   :header-rows: 1

   * - Class
     - After placement: failing, WNS, TNS (ns)
     - After the tree: failing, WNS, TNS (ns)
     - Under 0.30 ns after the tree
     - 137.5 MHz after the tree, WNS (ns)
   * - Macro outputs to ``bist_mismatch``
     - 10, -0.514, -4.435
     - 10, -0.230, -1.574
     - 10
     - +0.319
   * - Reset, shift
     - 49, -0.873, -21.000
     - 6, -0.014, -0.064
     - 23
     - over 1
   * - ``freq_corrector``
     - 2, -0.089, -0.108
     - 0, +0.016
     - 14
     - +0.442
   * - ``farrow_resampler``
     - 3, -0.094, -0.160
     - 0, +0.072
     - 13
     - +0.423
   * - ``pss_correlator``
     - 0, +0.098
     - 0, +0.215
     - 2
     - +0.687
   * - ``loop_controller``
     - 0, +0.107
     - 0, +0.230
     - 3
     - +0.629
   * - ``cic_decimator``
     - 0, +0.314
     - 0, +0.309
     - 0
     - +0.623
   * - Macro outputs to ``b_rdata``
     - 0, +0.071
     - 0, +0.372
     - 0
     - +0.533
   * - Ports
     - 1, -0.073, -0.073
     - 0, +0.427
     - 0
     - +0.764
   * - Reset, func
     - 8, -0.008, -0.053
     - 0, +0.582
     - 0
     - over 1
   * - ``mbist_controller``
     - 0, +0.592
     - 0, +0.695
     - 0
     - over 1
   * - ``elastic_fifo``
     - 0, over 1
     - 0, +0.730
     - 0
     - +0.931
   * - Crossings
     - 0, +0.671
     - 0, +0.835
     - 0
     - over 1
   * - ``tx_port``
     - 0, +0.730
     - 0, over 1
     - 0
     - over 1
   * - Macro inputs (``A_BIST_DIN``)
     - 0, +1.583
     - 0, +1.365
     - 0
     - +1.580

The registers that close the one-cycle recurrences keep room after the
tree. The resampler's phase (``g_carrier.phase_word``) has +0.477 ns, the
decimator's integrators (``bank_q``, ``bank_i``) +0.531 and +0.546 ns and the
rotator's phase accumulator +0.879 ns, each worst on the path from the
carrier tag. None of the endpoints under 0.30 ns closes a recurrence.

5. Worst Paths after the Tree
=============================

The 20 worst paths of func after the tree are listed below (mbist gives the
same). Launch and capture are the clock network delays at the two ends, and
the skew is their difference with the pessimism credit. The first arc is the
macro's access or the register's clock to output, and the cells and wires
follow it. Depth counts the cells after the first arc, buffers and
inverters in parentheses. The uncertainty is 0.22 ns throughout.

.. csv-table:: Twenty worst setup paths, func, after the tree, 150 MHz (ns)
   :header: "Slack", "Start", "End", "Depth", "Launch", "First arc", "Cells", "Wires", "Capture", "Skew", "Setup"

   -0.230, ``u_corr_buffer_3`` A_DOUT[18], ``u_corr_buffer_3.bist_mismatch``, 8 (1), 1.808, 5.587, 0.952, 0.017, 2.021, +0.231, 0.351
   -0.219, ``u_corr_buffer_1`` A_DOUT[3], ``u_corr_buffer_1.bist_mismatch``, 9 (2), 1.807, 5.615, 0.928, 0.034, 2.030, +0.241, 0.330
   -0.204, ``u_fifo_ram_5`` A_DOUT[9], ``u_fifo_ram_5.bist_mismatch``, 5 (0), 1.821, 5.634, 0.927, 0.015, 2.067, +0.264, 0.338
   -0.181, ``u_fifo_ram_3`` A_DOUT[27], ``u_fifo_ram_3.bist_mismatch``, 6 (1), 1.817, 5.616, 0.904, 0.034, 2.042, +0.243, 0.316
   -0.166, ``u_corr_buffer_0`` A_DOUT[29], ``u_corr_buffer_0.bist_mismatch``, 10 (4), 1.808, 5.580, 0.970, 0.028, 2.089, +0.299, 0.333
   -0.156, ``u_fifo_ram_0`` A_DOUT[30], ``u_fifo_ram_0.bist_mismatch``, 8 (1), 1.813, 5.581, 0.882, 0.009, 1.971, +0.176, 0.307
   -0.135, ``u_fifo_ram_1`` A_DOUT[26], ``u_fifo_ram_1.bist_mismatch``, 7 (1), 1.772, 5.583, 0.970, 0.015, 2.088, +0.334, 0.347
   -0.134, ``u_corr_buffer_2`` A_DOUT[27], ``u_corr_buffer_2.bist_mismatch``, 6 (1), 1.808, 5.588, 0.865, 0.023, 2.005, +0.215, 0.320
   -0.081, ``u_fifo_ram_4`` A_DOUT[1], ``u_fifo_ram_4.bist_mismatch``, 8 (2), 1.774, 5.615, 0.838, 0.018, 2.012, +0.256, 0.313
   -0.068, ``u_fifo_ram_2`` A_DOUT[16], ``u_fifo_ram_2.bist_mismatch``, 7 (1), 1.819, 5.596, 0.845, 0.013, 2.057, +0.256, 0.314
   +0.016, ``u_freq_corrector.q_3[1]``, ``u_freq_corrector.i_4[7]``, 28 (2), 2.214, 0.435, 5.582, 0.021, 2.087, -0.038, 0.350
   +0.020, ``u_freq_corrector.q_3[1]``, ``u_freq_corrector.i_4[8]``, 28 (2), 2.214, 0.435, 5.580, 0.020, 2.087, -0.038, 0.350
   +0.031, ``u_freq_corrector.cosine_3[2]``, ``u_freq_corrector.i_4[14]``, 32 (4), 2.211, 0.405, 5.607, 0.028, 2.091, -0.031, 0.343
   +0.072, ``u_freq_corrector.out_carrier[2]``, ``u_farrow_resampler.g_rail[1].w1_1[17]``, 32 (6), 2.245, 0.465, 5.273, 0.058, 1.983, -0.214, 0.359
   +0.082, ``u_freq_corrector.q_3[1]``, ``u_freq_corrector.i_4[6]``, 27 (3), 2.214, 0.435, 5.498, 0.020, 2.087, -0.038, 0.369
   +0.119, ``u_freq_corrector.cosine_3[2]``, ``u_freq_corrector.i_4[12]``, 31 (4), 2.211, 0.405, 5.506, 0.028, 2.091, -0.031, 0.357
   +0.135, ``u_freq_corrector.out_carrier[1]``, ``u_farrow_resampler.g_rail[0].w1_1[16]``, 32 (5), 2.247, 0.432, 5.285, 0.029, 1.981, -0.218, 0.347
   +0.136, ``u_freq_corrector.out_carrier[2]``, ``u_farrow_resampler.g_rail[1].w1_1[18]``, 32 (5), 2.245, 0.465, 5.218, 0.055, 1.983, -0.214, 0.351
   +0.149, ``u_freq_corrector.out_carrier[1]``, ``u_farrow_resampler.g_rail[0].w1_1[18]``, 32 (4), 2.247, 0.432, 5.280, 0.031, 1.981, -0.218, 0.337
   +0.160, ``u_freq_corrector.out_carrier[2]``, ``u_farrow_resampler.g_rail[1].w1_1[16]``, 32 (6), 2.245, 0.465, 5.197, 0.055, 1.983, -0.214, 0.348

Wires take under 0.07 ns on every one of these paths, so placement is not
what limits them. At 137.5 MHz the same three groups head the list in the
same order of kind, the BIST compare from +0.319 ns and the rotator and
resampler from +0.423 ns.

6. Causes and Fixes
===================

6.1 BIST Compare
----------------

``bist_mismatch`` in each macro wrapper compares ``a_dout`` with the
expected word, which is one bit copied 32 times, and loads in the same
cycle. Port A's read access is 5.58 to 5.63 ns at the slow corner with OCV,
the compare takes 0.84 to 0.97 ns in 5 to 10 cells, and the flop's setup is
0.31 to 0.35 ns. The macro lead gives back only 0.18 to 0.33 ns, because the
compare flops are clocked at 1.97 to 2.09 ns, below the registers' mean of
2.25 ns, and the macros at 1.77 to 1.82 ns. At 137.5 MHz the class keeps
+0.319 ns. The 0.549 ns that it loses is the 0.606 ns between the periods,
less what repair won back.

The path starts at the macro, so there is nothing to retime before it, and
sizing cannot find 0.53 ns (to the margin) in an XOR and a 32-input OR,
which need about six levels. An added cycle, with the read data registered
ahead of the compare, would bring ``mbist_done`` one cycle later, which
changes a port's cycle behaviour. Useful skew is the fix. The compare flops
drive only the controller's ``macro_fail`` and ``result_fail``, and their
outputs keep 2.29 to 4.24 ns. Clocking the ten flops 0.55 ns later, on leaf
branches of their own, takes the worst to about +0.32 ns and their insertion
delay to about 2.6 ns, under the 3.0 ns limit. Hold does not bind there,
since the macro's access is 1.87 ns at the fast corner. A larger macro lead
would serve as well, since the macro inputs keep at least 1.365 ns
(``A_BIST_DIN``) after the tree and the read data registers ``b_rdata``
would gain with it.

6.2 Rotator Multiply
--------------------

Stage 4 of ``freq_corrector`` forms both 16 x 16 products of each rail,
their sum and the rounding half in one cycle (``i_4``, ``q_4``, from ``i_3``,
``q_3``, ``sine_3`` and ``cosine_3``). It takes 5.37 to 5.61 ns of cells in
27 to 32 cells, with under 0.05 ns of wire, and 14 endpoints stand under the
margin, the worst at +0.016 ns. The stages around it are nearly empty. Stage 3
only registers the sample and the signed table values, which leaves 4.39 to
5.54 ns before it, and stage 5 only saturates, which leaves 4.71 to 5.48 ns
after it. Retiming within the existing stages is the fix. Stage 4 registers
the merged product tree in carry-save form, and stage 5 does the carry
propagating add, the rounding and the saturation. The unit keeps its six
cycles.

6.3 Resampler Stages 1 and 2
----------------------------

In stage 1 of ``farrow_resampler`` the second chain's ``w1_1 = v1 + v2``
follows the carrier tag compare, the select of the carrier's three history
words and the sums for v1 and v2. That is 5.05 to 5.29 ns in 30 to 32 cells,
and the launching ``out_carrier`` of the rotator is clocked 0.21 ns after the
capturing flops. Eleven endpoints stand under the margin, the worst at
+0.072 ns. The tag comes from the rotator's carrier pipeline, with 5.38 ns
before it, and stage 2 of the second chain leaves 3.7 to 4.96 ns after
``w1_1``. Retiming within the stages is the fix. The tag is decoded to one
bit per carrier one stage earlier, beside ``out_carrier``, and the sum of v1
and v2 for the second chain moves into its stage 2. Balancing
``out_carrier`` with its loads gives the 0.21 ns as well. The history words
themselves must be read in the cycle of the sample, since a carrier's
samples can arrive in consecutive cycles.

Stage 2's first chain (``mu_1`` to ``h1_2``, the v2 times mu product) has
+0.253 ns with only 0.54 to 0.60 ns after it, since stage 3 multiplies again.
It has 3.39 ns before ``mu_1``, so launching ``mu_1`` earlier by useful skew,
or preparing the shifted v1 term in stage 1, gives it the margin.

6.4 Correlator and Loop Controller
----------------------------------

``pss_correlator.operand_b`` to ``product_low`` (+0.215 ns, two endpoints)
has 3.0 ns before and 2.0 ns after, and ``loop_controller.carrier`` to the
window flags ``relative_zero``, ``relative_last`` and ``relative_inside``
(+0.230 ns, three endpoints) has 1.64 ns before and at least 1.97 ns after.
Sizing or useful skew at either end gives them the margin.

6.5 Test-Mode Reset and Ports
-----------------------------

In shift ``test_mode`` takes ``core_rst_n`` around the reset synchronizer,
and the path to the flops is bounded at 6.6 ns. It runs through 31 to 34
buffers in series (6.07 ns of cells after the tree, 6.90 ns after placement)
over about 1,470 um, strung by repair along the longest wires, against a
recovery time of 0.26 ns. The func recovery checks from
``u_core_reset_sync.stage2`` pass through the same buffers and keep
+0.582 ns after the tree. At 137.5 MHz, with the 7.2 ns bound, the shift path
kept +0.705 ns after placement. The fix is placement of a balanced tree
from the bypass multiplexer, about five levels at the fanout limit of 8,
which the release's reset tree brings (every flop within 5.6 ns at the slow
corner).

After placement ``scan_out[6]`` missed by 0.073 ns from
``u_pss_correlator.block_offset``, the chain's last flop, 3,060 um from the
pin. The tree stage's repair took it to +0.427 ns. No port or crossing stands
under the margin after the tree.

6.6 Fixes by Class
------------------

The fix for each class is listed below.

.. list-table:: Fixes by class, 150 MHz after the tree
   :header-rows: 1

   * - Class
     - Worst (ns)
     - Cause
     - Fix
   * - Macro outputs to ``bist_mismatch``
     - -0.230
     - 5.6 ns read access, 0.9 ns compare
     - Useful skew, the ten compare flops 0.55 ns later (or a larger macro
       lead)
   * - Reset, shift
     - -0.014
     - 31 to 34 buffers in series
     - Placement, a balanced reset tree
   * - ``freq_corrector`` stage 4
     - +0.016
     - Two products, sum and rounding in one stage
     - Retiming into stage 5
   * - ``farrow_resampler`` stage 1, second chain
     - +0.072
     - Tag compare, history select and three sums
     - Retiming (one-hot tag a stage earlier, v1 + v2 into stage 2), skew
       of 0.21 ns
   * - ``farrow_resampler`` stage 2
     - +0.253
     - v2 times mu
     - Useful skew on ``mu_1``
   * - ``pss_correlator``, ``loop_controller``
     - +0.215, +0.230
     - Product, window compare
     - Sizing or useful skew

7. Added Cycles and the Latency Budget
======================================

No class needs an added cycle. The receive-to-FIFO bound is 18 cycles and
the budget below uses 17, so one cycle is left.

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
     - ``freq_corrector`` stage 4 (+0.016 ns)
   * - Farrow filter, two mu multiplies, rounding
     - 6
     - ``farrow_resampler`` stages 1 and 2 (+0.072, +0.253 ns)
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

Should routing take more than the retiming of section 6 gives, an added
cycle would go into ``freq_corrector`` between ``i_4``/``q_4`` and the
saturation, or into ``farrow_resampler`` between ``w1_1`` and ``g1_2``. Both
lie on the receive-to-FIFO path, and the one spare cycle serves only one of
them. The BIST compare and the reset tree lie off that path.

8. Not Run
==========

The reading rests on the layout tool's placement estimates of the wires.
Nothing was routed or extracted, and no sign-off check ran, so the figures
after the tree are about as far from sign-off as the 0.30 ns repair margin.
Hold and the fast corner were not read beyond the flow's own +0.10 ns after
the tree. Each grade was synthesized and laid out for its own clock, while
the grade is to be closed later on one database signed off at both clocks.
The fixes of section 6 were not built, and their figures are estimates from
the slacks before and after each stage. The frame strobe's latency, which
an added cycle in the synchronization branch would move, was not read.
