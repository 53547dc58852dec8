.. ---------------------------------------------------------------------------
.. 010-closing-run.rst
.. Closing run from a fresh clone
.. ---------------------------------------------------------------------------

=========================
Run 010: The Closing Run
=========================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit bae2af2 in a fresh
clone with an empty build folder. It synthesized the frozen RTL, built every
layout stage to the merged GDS with eight threads, ran the whole sign-off
command without the kit's extra DRC rules (as a release does at this size),
recorded its figures in runs/signoff.csv, and ran the project's own checks on
the same routed database. It took 43 minutes 45 seconds. The layout differs
from run 009's by the setup repair margins (0.30 ns after the tree, 0.28 ns
after routing), and its DEF is identical to that of the trial layout that run
009 timed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        60 of 60 items passed, 799 s
   PASS  drc          3 of 3 items passed, 1920 s
   PASS  lvs          10 of 10 items passed, 2019 s
   SIGNOFF PASS carrier_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL supply_em: over 35% of the LEF limit on Metal1 1.26x (VSS 0.4411 mA/um in 0.440 um at (2504.98, 480.06), 16 over); Metal1 cell pins 1.82x (VSS 0.6376 mA/um in 0.255 um at (2248.97, 639.07), 57 over)
   PASS supply_em_solved: worst 0.634 of the limit on Metal5 (VDD 0.4437 mA/um in 2.400 um at (815.34, 1748.25))
   PASS ir_drop_125: at 1.25 times workload power, VDD 0.741%, VSS 0.753% (limit 2%)
   PASS clock_trunk: 834 trunk nets of core_clk and apb_clk, rule clock_trunk
   PASS insertion_delay: core_clk max 2.269 min 1.627 ns, macros 0.459 ns ahead of the registers; apb_clk max 0.601 min 0.595 ns
   PASS utilization_l: 2780 x 1760 um, L core 3970134 um2, utilization 55.5%
   PASS scan_shift: 256 bits through each of 8 chains of 1411 1410 1411 1411 1411 1410 1411 76 flops
   PASS reset_x: no control output unknown after reset
   PASS latency: first outputs 16, second 17 cycles
   own-checks: 1 of 9 failed

The sign-off command passes, and every own check passes but ``supply_em``.
That check fails only on Metal1 pieces of the sign-off currents that break
Kirchhoff's current law (runs 008 and 009): on the worst rail the pieces from
2,504.20 to 2,505.50 um carry 0.194 mA, the piece west of them 0.6 uA and the
one east 1.3 uA, and the cells within 35 um draw 0.8 uA. 20,278 VSS Metal1
nodes are out of balance by more than 10 uA. It stands in
``signoff/pending`` as a tool fault, and ``supply_em_solved`` stands in for
it.

1. Figures
==========

The figures of run 010 are listed below against run 009.

.. list-table:: Run 009 against run 010
   :header-rows: 1

   * - Figure
     - Run 009 (6f23e41)
     - Run 010 (bae2af2)
   * - Setup, slow corner, func and mbist
     - +0.157 ns
     - +0.265 ns
   * - Setup, slow corner, shift
     - +0.748 ns
     - +0.928 ns
   * - Hold, fast corner
     - +0.053 ns
     - +0.061 ns
   * - core_clk insertion, slow corner
     - 2.262 ns
     - 2.269 ns
   * - Macro clock lead
     - 0.454 ns
     - 0.459 ns
   * - Power at workload
     - 53.71 mW
     - 53.92 mW
   * - Static drop at workload power, worst rail
     - 0.598%
     - 0.602%
   * - Supply EM, solved currents
     - 0.632 (Metal5)
     - 0.634 (Metal5)
   * - Cells
     - 63,620
     - 64,542
   * - Cell area
     - 1,239,375 um2
     - 1,240,683 um2

2. Added Cells
==============

The routed design has 64,542 cells against 50,896 at synthesis. Repair
removed 4,665 of the synthesized cells and added the cells below.

.. list-table:: Cells added after synthesis, run 010
   :header-rows: 1

   * - Kind
     - Cells
   * - Setup repair
     - 7,140
   * - Clock tree
     - 2,575
   * - Remapped cells
     - 2,258
   * - Tie cells
     - 1,960
   * - Hold repair
     - 1,812
   * - Slew, load and fanout repair
     - 1,331
   * - Reset and scan enable trees
     - 1,052
   * - Port buffers
     - 155
   * - Antenna diodes
     - 29
   * - Scan input buffers
     - 8

3. Not Run
==========

The kit's extra DRC rules are not part of this run; ``make drc-extra`` ran
them on a GDS streamed from the same routed DEF (run 011). Density is not
checked by the sign-off DRC.
