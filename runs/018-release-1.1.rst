.. ---------------------------------------------------------------------------
.. 018-release-1.1.rst
.. Release run of carrier_sync 1.1
.. ---------------------------------------------------------------------------

====================
Run 018: Release 1.1
====================

Release 1.1 is commit d0377d8. ``make signoff SIGNOFF_FLAGS=--release``
ran at that commit in a fresh clone with an empty build folder: synthesis,
every layout stage to the merged GDS, the whole sign-off command with its
release bars, and the project's own checks on the same routed database. It
took 45 minutes 19 seconds. The synthesis netlist and the routed DEF have the same
SHA-256 as run 017's (cbf5728f and 85e3a1f5), so every layout, timing,
power and drop figure equals run 017's.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 194 s
   PASS  coverage     3 of 3 items passed, 289 s
   PASS  gatesim      24 of 24 items passed, 1509 s
   PASS  mutants      2 of 2 items passed, 1768 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS carrier_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS supply_em: worst 0.889 of the limit on Metal1 cell pins (VSS 0.3111 mA/um in 0.255 um at (1637.44, 986.64))
   PASS supply_em_balanced: worst 0.872 of the limit on Metal1 rails (VSS 0.3053 mA/um in 0.440 um, 0.0145 mA through and 0.1272 mA drawn between 1130.84 and 1192.66, at (1130.84, 480.06))
   own-checks: 0 of 9 failed

The release bars pass with nothing open in the sign-off command, with the
goals of release 1.1 and the record of run 017. Every own check passes.
``signoff/pending`` keeps the tool fault of the command's current files,
under which ``supply_em_balanced`` stays the supply EM of record. ``make
own-checks-faults`` in the same clone afterwards caught every planted bad
input (0 of 9 missed, 942 s), and CI (``.ci/run`` in a fresh clone of commit
05dbd1a with an empty home folder) passed in 655 s with 5 passed and 0
failed.

1. Against Release 1.0.1
========================

The main figures of release 1.0.1 (run 014) and release 1.1 are given
below.

.. list-table:: Run 014 against run 018
   :header-rows: 1

   * - Figure
     - Run 014 (88d56ce)
     - Run 018 (d0377d8)
   * - Power at workload, slow corner
     - 53.92 mW
     - 38.21 mW
   * - Internal, switching, leakage
     - 38.72, 15.11, 0.09 mW
     - 26.52, 11.61, 0.08 mW
   * - Setup, slow corner, func and mbist
     - +0.265 ns
     - +0.316 ns
   * - Setup, slow corner, shift
     - +0.928 ns
     - +1.019 ns
   * - Hold, fast corner
     - +0.061 ns
     - +0.100 ns
   * - Cells at synthesis
     - 50,896
     - 47,862
   * - Cells after routing, without fill
     - 64,542
     - 61,065
   * - Cell area after routing
     - 1,240,683 um2
     - 1,142,065 um2
   * - Flops behind a clock gate
     - 6,287 of 9,875 on core_clk (63.7%)
     - 9,388 of 9,885 (95.0%)
   * - Clock gates
     - 113
     - 183
   * - Clock insertion delay, latest register
     - 2.269 ns
     - 2.328 ns
   * - Macro clock pins ahead of the registers
     - 0.459 ns
     - 0.471 ns
   * - Static drop at workload, VSS
     - 0.602%
     - 0.445%
   * - Static drop at 1.25 times workload, VSS
     - 0.753%
     - 0.557%
   * - Supply EM of record (``supply_em_balanced``)
     - 0.725, Metal1 rail, VSS
     - 0.872, Metal1 rail, VSS
   * - Supply EM on the raw currents (``supply_em``)
     - 1.82x, fails at tied nodes
     - 0.889, passes
   * - Mutants caught, all and control
     - 93.3%, 95.0%
     - 90.0%, 95.0%
   * - Coverage, lines and branches
     - 99.3%, 99.1%
     - 99.3%, 99.1%

``make power-breakdown`` split both runs by unit and kind. The flops' clock
pins count in the clock network.

.. list-table:: Power by unit and kind (mW), run 014 against run 018
   :header-rows: 1

   * - Unit or kind
     - Run 014
     - Run 018
     - Change
   * - Resampler
     - 15.40
     - 10.06
     - -5.34
   * - Decimator
     - 9.45
     - 6.53
     - -2.92
   * - Loop controller
     - 3.91
     - 1.17
     - -2.74
   * - FIFOs, with their macros
     - 4.45
     - 2.53
     - -1.92
   * - Correlator, with its buffers
     - 11.15
     - 9.51
     - -1.64
   * - Frequency corrector
     - 5.74
     - 5.03
     - -0.70
   * - Ports, control and BIST
     - 3.81
     - 3.39
     - -0.42
   * - Clock network
     - 27.67
     - 13.60
     - -14.07
   * - Register
     - 13.87
     - 13.00
     - -0.88
   * - Combinational
     - 10.13
     - 9.38
     - -0.75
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
     - 38.21
     - -15.71

The cells added after synthesis are given below by kind, as in run 009.

.. list-table:: Cells added after synthesis, run 014 against run 018
   :header-rows: 1

   * - Kind
     - Run 014, cells
     - Run 014, mW
     - Run 018, cells
     - Run 018, mW
   * - Setup repair, rebuffer
     - 7,140
     - 2.08
     - 6,254
     - 1.67
   * - Setup repair, remap
     - 2,258
     - 0.49
     - 862
     - 0.16
   * - Clock tree
     - 2,576
     - 13.21
     - 2,312
     - 6.88
   * - Tie cells
     - 1,960
     - 0.00
     - 1,960
     - 0.00
   * - Hold repair
     - 1,812
     - 0.13
     - 2,246
     - 0.14
   * - Slew, load and fanout repair
     - 1,331
     - 0.30
     - 1,442
     - 0.29
   * - Reset and scan enable trees
     - 1,052
     - 0.00
     - 1,248
     - 0.00
   * - Port and scan input buffers
     - 163
     - 0.10
     - 163
     - 0.11
   * - Antenna diodes
     - 29
     - 0.00
     - 0
     - 0.00

2. Fixes Taken and Left
=======================

Run 015 found 27.67 mW of the 53.92 in the clock network, 14.20 mW of it in
the flops' clock pins, with 3,588 flops clocked on every cycle. The fixes
below were chosen from its figures.

.. list-table:: Fixes taken
   :header-rows: 1

   * - Fix
     - Reason, run 015
     - Commit
   * - 70 clock gates in the RTL and 12 narrowed enables, in front of
       carrier state, write data, pointers, read data, comb words, the
       transmit queue, the loop words and the stream pipelines, which also
       hold the multipliers' inputs on idle cycles
     - Ungated flops drew 11.47 mW at their clock pins; the loop
       controller's frequency and ratio gates were open on every cycle
     - b4d98d1, reviewed in the design review's section 4
   * - Trees behind the clock gates of ``sg13g2_buf_2`` to ``buf_8``, held
       while the taps' trees are built
     - 1,634 ``sg13g2_buf_16`` drove about five loads each (4.03 mW of
       internal power)
     - 9b2ba26
   * - ``sg13g2_sdfrbpq_1`` for the flops whose Q_N is open
     - 7,964 flops; 5.4 um2 less each and no Q_N output to switch
     - 4a51443
   * - Vias timed at the LEF's 20 ohm a cut in the flow
     - Run 016's hold at the fast corner, 0.146 ns worse at sign-off than
       in the flow on a gated branch
     - 6b8c5e5

The candidates left are given below with the figures that decided them.

.. list-table:: Fixes left
   :header-rows: 1

   * - Candidate
     - Figures
   * - RTL stages on the BIST compare and the decimator's carrier select
     - They lead the setup paths at placement (-1.24 and -0.94 ns), but
       every setup repair cell together draws 1.83 mW in run 018 and
       sign-off setup is +0.316 ns. A stage on the BIST compare would move
       the edge at which ``mbist_done`` rises, which the testbench checks.
   * - Macros clocked later, to save hold buffers on their inputs
     - All 2,246 hold buffers draw 0.14 mW; the early clock gives the
       SRAM read paths, the worst setup paths, their room.
   * - Scan chains ordered for fewer shift hold buffers
     - As above, hold buffers draw 0.14 mW.
   * - Setup repair margins lowered
     - Sign-off setup is +0.316 ns against the goal of +0.25 ns with the
       margins of 0.30 and 0.28 ns, and the flow now reads within 0.02 ns
       of sign-off, so the margins are what keep the goal.
   * - Power recovery by downsizing on paths with slack
     - ``repair_timing -recover_power 100`` after the tree, tried on the
       layout of commit 9b2ba26, changed 34 um2 of cells and was left.
   * - One tie cell for several neighbouring pins
     - The 1,960 tie cells draw no power and take about 10,600 um2; area
       is 98,618 um2 under the goal without them.
   * - One macro clock feed buffer for each three macros
     - Built and left, run 017, section 2.

3. Not Run
==========

``make drc-extra`` (the kit's DRC deck with its extra rules) was not run on
this layout. The stricter antenna deck of the kit, which the sign-off command
does not run, was not run either. Scan patterns were not generated. Glitch
power is not counted, as in every run before.
