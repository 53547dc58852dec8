.. ---------------------------------------------------------------------------
.. 006-signoff-after-fixes.rst
.. Whole sign-off run on the repaired layout
.. ---------------------------------------------------------------------------

============================================
Run 006: Sign-off After the Layout Fixes
============================================

``make signoff SIGNOFF_OUT=build/signoff/final SIGNOFF_FLAGS=--record`` ran at
commit c05a73e. The layout stages were rebuilt by make from their committed
scripts (the tool layer had changed), from the synthesized netlist of the
frozen RTL to GDS, and the whole sign-off command ran on the result without
the kit's extra DRC rules, as a release does at this size. The own checks ran
after it on the same database.

The command passed 29 checks and failed one: ``record``, which found nothing
under the pending row ``carrier_sync:record`` once the run had recorded its
figures in runs/signoff.csv.

.. code-block:: text

   PASS  slack        60 of 60 items passed, 838 s
   PASS  clocks       24 of 24 items passed, 1374 s
   PASS  electrical   28 of 28 items passed, 835 s
   PASS  drc          3 of 3 items passed, 1456 s
   PASS  ir           2 of 2 items passed, 1617 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row carrier_sync:record: remove the row
   SIGNOFF FAIL carrier_sync (not signed off): 29 passed; failed: record

The run 004 misses are closed, as the table shows. The kit's deck drew no
marker at all, so the 2,072 M2.b and 8 NW.b1 markers that run 004's deck drew
between the back-to-back macro rows (which the drc check did not count, since
both shapes belong to the kit's macros) are gone with the 2.4 um gap.

.. list-table:: Run 004 against run 006
   :header-rows: 1

   * - Figure
     - Run 004 (5a9cb83)
     - Run 006 (c05a73e)
   * - Setup slack, slow corner, func and mbist
     - +0.329 ns
     - +0.272 ns
   * - Hold slack, fast corner
     - -0.005 ns
     - +0.062 ns
   * - Clock-pin slew at typical, worst
     - 188.7 ps
     - 105.6 ps
   * - Signal slew over the limit
     - 6 pins
     - 0
   * - core_clk insertion, slow corner (own check)
     - 2.307 ns
     - 2.245 ns
   * - Macro clock lead over the registers (own check)
     - 0.517 ns
     - 0.445 ns
   * - Static IR drop at workload power, worst net
     - 0.72%
     - 0.72%
   * - Power at the workload
     - 53.6 mW
     - 53.1 mW
   * - Placed cells, fill excluded
     - 62,011
     - 64,399
   * - Utilization of the L-shaped core (own check)
     - 54.9%
     - 55.5%
   * - DRC deck markers, router violations
     - 2,080, 0
     - 0, 0

Two own checks fail and stand in the pending list:

- supply_em. Metal1 rails carry up to 1.42 times the derated limit at the east
  end of the southern leg (VSS 0.498 mA/um in a 0.44 um rail at (2466.79,
  570.78)). The rails reach the grid only where a TopMetal1 strap crosses
  them, every 70 um, because the Metal5 straps lie between the rails. The next
  grid puts the feed of the rails closer together there (denser TopMetal1
  pairs, which need narrower straps to fit beside the feed columns), and the
  check reruns on the sign-off's currents.
- reset_x. In the final netlist scan_out[6] and scan_out[7] stay unknown after
  reset in func mode, because chains 6 and 7 end on flops without a reset.
  Stitching each chain to end on a reset flop clears it.

The other own checks pass: drop at 1.25 times workload power 0.90% (limit
2%), the trunk rule on all 779 trunk nets, scan shift through all eight chains,
and the receive-to-FIFO latency assertion under the workload and datapath
runs.

Run 007
=======

``make signoff SIGNOFF_OUT=build/signoff/final2`` ran again at commit
ed43455, with the recorded figures committed and the stale row removed. The
layout stages were not rebuilt, since their inputs had not changed. The
command passed every check:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS carrier_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults

The block is still not signed off, because the own checks supply_em and
reset_x fail on this layout as they did in run 006.

