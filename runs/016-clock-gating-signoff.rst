.. ---------------------------------------------------------------------------
.. 016-clock-gating-signoff.rst
.. First sign-off of the clock-gated design
.. ---------------------------------------------------------------------------

==============================================
Run 016: First Sign-off of the Clock-Gated RTL
==============================================

Run 016 is ``make signoff`` at commit 051a396 on a build from scratch of
the changes that run 015 pointed to: the RTL with 70 more clock gates
(b4d98d1), the scan swap to ``sg13g2_sdfrbpq_1`` where Q_N is open
(4a51443), and the trees behind the clock gates built of the smaller
buffers (9b2ba26). It gave SIGNOFF FAIL on two checks. Workload power fell
from 53.92 to 38.33 mW, and every own check passed.

.. code-block:: text

   PASS  slack        60 of 60 items passed, 836 s
   PASS  power        4 of 4 items passed, 977 s
   FAIL  goals        9 of 12 items passed, 0 s
           fail hold_slack_func_fast_1p32V_m40C_ns: 0.023741 (at least 0.05)
   FAIL  record       16 of 21 items passed, 0 s
   SIGNOFF FAIL carrier_sync (not signed off): 28 passed; failed: goals, record; ...
   PASS supply_em: worst 0.907 of the limit on Metal1 cell pins (VSS 0.3175 mA/um ...)
   PASS supply_em_balanced: worst 0.615 of the limit on Metal1 rails (VSS 0.2152 mA/um ...)
   own-checks: 0 of 9 failed

The record check failed because power, area, cells and wire length moved
from release 1.0.1's figures, as intended. The goals check failed on hold
at the fast corner, +0.024 ns against the goal of +0.05 ns. Setup was
+0.300 ns in func and mbist.

1. Hold at the Fast Corner
==========================

The worst hold path runs in the decimator from a comb delay word to the scan
input of ``comb_i[29]``, between two gated branches. Sign-off had the
capture clock 0.2 ns later than the flow did. Two buffers on that branch
drive wires with many vias, and the flow's extraction gave one of their nets
48 ohm where sign-off's gave 352. The flow had set every via to the
platform's 2 ohm a cut, while the technology LEF and sign-off take 20 ohm.
With the LEF's values the flow's extraction gives 336 ohm on that net.
Commit 6b8c5e5 sets the vias to the LEF's values in every stage. Run 017
signs off the layout that this gives.

2. Power Against Run 014
========================

``make power-breakdown`` split both runs by unit and kind. The table below
gives the totals.

.. list-table:: Run 014 against run 016 (mW)
   :header-rows: 1

   * - Unit or kind
     - Run 014
     - Run 016
     - Change
   * - Resampler
     - 15.40
     - 9.99
     - -5.42
   * - Decimator
     - 9.45
     - 6.57
     - -2.87
   * - Loop controller
     - 3.91
     - 1.23
     - -2.68
   * - FIFOs, with their macros
     - 4.45
     - 2.48
     - -1.97
   * - Correlator, with its buffers
     - 11.15
     - 9.58
     - -1.57
   * - Frequency corrector
     - 5.74
     - 5.02
     - -0.71
   * - Other units
     - 3.81
     - 3.45
     - -0.36
   * - Clock network
     - 27.67
     - 13.97
     - -13.70
   * - Register
     - 13.87
     - 12.95
     - -0.93
   * - Combinational
     - 10.13
     - 9.17
     - -0.96
   * - Macros
     - 2.15
     - 2.15
     - 0.00
   * - Leakage
     - 0.09
     - 0.08
     - -0.01
   * - Total
     - 53.92
     - 38.33
     - -15.59

Of the 9,885 flops on core_clk, 9,388 (95.0%) now sit behind a clock gate,
against 63.7% in run 014, and their clock pins draw 6.17 mW against 14.20.
