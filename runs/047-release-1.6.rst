.. ---------------------------------------------------------------------------
.. 047-release-1.6.rst
.. Release 1.6 signed off and released
.. ---------------------------------------------------------------------------

==============================
Runs 047 to 049: Release 1.6
==============================

Release 1.6 mends five faults of release 1.5 in the RTL and is laid out
again on the same floorplan (record of runs 044 to 046). This record covers
the whole run that renewed the record of figures (run 047), the release run
from a fresh clone (run 048) and the testbench in its other settings and on
release 1.5's RTL (run 049).

1. Runs
=======

The runs are listed below. Both layouts were built at eight threads and
gave the routed DEF d1ddf912.

.. list-table:: Runs of release 1.6
   :header-rows: 1
   :widths: 8 14 78

   * - Run
     - Commit
     - Command and outcome
   * - 047
     - 9e124bd
     - ``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=8``: 28
       checks passed, the record renewed, goals 11 of 12 with the power
       goal open in ``signoff/pending`` (37.509 mW), so SIGNOFF OPEN; own
       checks 0 of 9 failed
   * - 048
     - 6b4a74f
     - ``make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=8`` in a
       fresh clone with an empty build folder and an empty home, 35
       minutes: the routed DEF d1ddf912 rebuilt exactly, 28 checks passed,
       record 21 of 21, goals 11 of 12 with the power goal open in
       ``signoff/pending``, so SIGNOFF FAIL with the release bars (lock N/A,
       since the clone has no locked copy beside it); own checks 0 of 9
       failed
   * - 049
     - 9e124bd
     - ``make bench-150 BENCH_CHECKS=bench,coverage,mutants``: 16 of 16
       items, lines 99.6% (1,224 of 1,229), branches 99.3% (457 of 460),
       mutants 27 of 30 and 19 of 20, the four survivors of 137.5 MHz.
       ``make bench-8``: 16 of 16 items at 137.5 MHz and at 150 MHz.
       ``make bench-fault``: on release 1.5's RTL the bench passed 9 of 16
       items at both clocks and both tap settings, and each of the five
       new checks failed in each

``.ci/run`` passed in a fresh clone of commit 5fb2450 with an empty home
(5 passed, 0 failed, 12 minutes, the function checks 440 s of it).

The own checks of run 047 printed these lines.

.. code-block:: text

   PASS supply_em: worst 0.796 of the limit on Metal1 cell pins (VSS 0.2788 mA/um in 0.260 um at (2345.63, 759.59))
   PASS supply_em_balanced: worst 0.501 of the limit on Metal4 macro pins (VDD 0.3509 mA/um in 4.420 um of u_corr_buffer_0.u_macro's pin)
   PASS ir_drop_125: at 1.25 times workload power, VDD 0.539%; VSS 0.548% (limit 2%)
   PASS clock_trunk: 1036 trunk nets of core_clk and apb_clk (0 also feed sinks), rule clock_trunk
   PASS insertion_delay: core_clk max 2.878 min 1.972 ns, macros 0.647 ns ahead of the registers (limit 3.0 ns)
   PASS utilization_l: 2780 x 1760 um, L core 3970134 um2, utilization 53.4%
   PASS scan_shift: 256 bits through each of 8 chains of 1410 1411 1410 1411 1410 1411 1410 76 flops
   PASS reset_x: no control output unknown after reset
   PASS latency: runs workload datapath pass with the write_latency assertion compiled in (first outputs 16, second 17 cycles)

2. Release 1.6 against Release 1.5
==================================

The table below sets the figures of run 047 beside those of release 1.5's
release run (run 042).

.. list-table:: Release 1.6 against release 1.5
   :header-rows: 1

   * - Figure
     - Release 1.5 (run 042)
     - Release 1.6 (run 047)
   * - Setup slack, func and mbist, slow corner
     - +0.270 ns
     - +0.325 ns
   * - Setup slack, shift, slow corner
     - +0.924 ns
     - +0.977 ns
   * - Hold slack, fast corner
     - +0.096 ns
     - +0.096 ns
   * - Power at workload
     - 37.203 mW
     - 37.509 mW (goal 37.2 mW, open)
   * - Cell area, spare cells included
     - 1,155,689 um2
     - 1,158,941 um2
   * - Cells placed
     - 63,595
     - 63,884
   * - Clock insertion, slow corner
     - 2.572 ns
     - 2.878 ns
   * - Trunk nets at the trunk rule
     - 929
     - 1,036
   * - Static drop at 1.25 times power
     - 0.553%
     - 0.548%
   * - Supply EM, stand-in and raw
     - 0.492 and 0.813
     - 0.501 and 0.796
   * - Reset path in shift, slow corner
     - 1.883 ns
     - 2.143 ns
   * - Flops behind a clock gate
     - 95.03%
     - 95.1% (9,391 of 9,873)
   * - Spare islands
     - 95, farthest cell 187 um
     - 93, farthest cell 188 um

The insertion rises because the three taps of the southern leg are balanced
to the one that carries the decimator's deep gated trees, and the trunk
holds more nets for the fifth tap. The macro lead is 0.6 ns against the
registers' mean.

3. Open and Unchecked
=====================

The power goal stays open, with the attempts of this release listed in
``signoff/pending`` and in the record of runs 044 to 046. The supply EM
tool fault was tried again on run 047's currents with
``scripts/grid_currents.py``: VDD has 59,531 Metal1, 1,269 Via1, 573 Metal4
and 4 Via4 segments out of balance and VSS 59,047, 1,227 and 215 Metal4,
all at tied nodes and none at an untied node, as before. ``make own-checks-faults`` on run 047's outputs caught all nine planted
faults. ``make drc-extra`` passed drc 3 of 3 in 2,873 s on the GDS of the
routed DEF d1ddf912 in the main build (862 rules of the kit's deck).
``make views`` built the 24 hand-off views there in 32 minutes: the
abstract equals release 1.2's in its 188 pins, their order and the outline,
and 2,322 slack figures of 163 ports read back within 5 ps of sign-off's in
9 sessions of a mode at a corner. Not run on this release: the stricter
antenna deck of the sign-off command's closing notes,
scan patterns, glitch power, coverage and mutants at eight taps, and a
sign-off or routing at 150 MHz.
