.. ---------------------------------------------------------------------------
.. 012-release-1.0.rst
.. Release run of carrier_sync 1.0
.. ---------------------------------------------------------------------------

====================
Run 012: Release 1.0
====================

Release 1.0 is commit 717ab70. ``make signoff SIGNOFF_FLAGS=--release`` ran
at that commit in a fresh clone with an empty build folder: synthesis, every
layout stage to the merged GDS, the whole sign-off command with its release
bars, and the project's own checks on the same routed database. It took 38
minutes 17 seconds. The routed DEF has the same SHA-256 (0598ae0a) as run
010's, so the release database is the closing run's layout, and the kit's
extra DRC rules passed on its GDS in run 011.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1488 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS carrier_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL supply_em: over 35% of the LEF limit on Metal1 1.26x (VSS 0.4411 mA/um in 0.440 um at (2504.98, 480.06), 16 over); Metal1 cell pins 1.82x (VSS 0.6376 mA/um in 0.255 um at (2248.97, 639.07), 57 over)
   PASS supply_em_solved: worst 0.634 of the limit on Metal5 (VDD 0.4437 mA/um in 2.400 um at (815.34, 1748.25))
   own-checks: 1 of 9 failed

The release bars pass with nothing open in the sign-off command. The own
check ``supply_em`` fails as in run 010, on the sign-off currents that break
Kirchhoff's current law, and stands in ``signoff/pending`` as a tool fault
with ``supply_em_solved`` in its place. Memory BIST passes in the gate-level
runs of the final netlist and the scan shift simulation passes through all
eight chains.

1. Against the README
=====================

Every figure of the release run equals run 010's, which the README's table
of targets gives, as the record check confirms (21 of 21 within 2% of
runs/signoff.csv).

.. list-table:: Run 010 against the release run
   :header-rows: 1

   * - Figure
     - Run 010 (bae2af2)
     - Run 012 (717ab70)
   * - Setup, slow corner, func and mbist
     - +0.265 ns
     - +0.265 ns
   * - Hold, fast corner
     - +0.061 ns
     - +0.061 ns
   * - Power at workload
     - 53.92 mW
     - 53.92 mW
   * - Static drop at 1.25 times, worst rail
     - 0.753%
     - 0.753%
   * - Supply EM, solved currents
     - 0.634
     - 0.634
   * - core_clk insertion, macro lead
     - 2.269 ns, 0.459 ns
     - 2.269 ns, 0.459 ns
   * - Cells
     - 64,542
     - 64,542

2. Hand-off Views
=================

``make views`` built the twelve views from the release database into
``build/flow/views/`` without rebuilding a stage (GDS, abstract, netlist, SDC
of func, mbist and shift, SPEF and Liberty of the slow, typical and fast
corners). The abstract check passed and ``make views-fault`` caught a moved
pin, an obstructed notch and obstructed pins (on the same layout in run 010's
clone).

.. code-block:: text

   PASS check_abstract: 188 ports as in the layout (186 signal pins within their layout shapes), SIZE 2780 x 1760 um, OVERLAP equal to the die area, Metal1 to Metal5 blocked over the L but for an opening from each signal pin to its edge, clear of the notch, nothing on TopMetal2, VDD and VSS on TopMetal1 at the ten feed points, GDS top cell carrier_sync merged and clear of the notch
