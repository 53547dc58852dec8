.. ---------------------------------------------------------------------------
.. 009-signoff-new-grid.rst
.. Whole sign-off run on the grid sized from its current
.. ---------------------------------------------------------------------------

==========================================
Run 009: Sign-off of the Grid from Current
==========================================

``make signoff`` ran in the working tree at commit 6f23e41, on a layout built
with the grid of the specification's power section (three more Metal5 straps
of each net over the upper buffer row), scan chains that end on flops with a
reset, and a hold margin of 0.06 ns in the last repair. The sign-off command
gave SIGNOFF PASS on 30 checks, and the own checks ran after it on the same
database.

.. code-block:: text

   PASS  slack        60 of 60 items passed, 671 s
   PASS  ir           2 of 2 items passed, 1579 s
   PASS  drc          3 of 3 items passed, 1651 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS carrier_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL supply_em: over 35% of the LEF limit on Metal1 1.32x (VSS 0.4625 mA/um in 0.440 um at (2505.22, 480.06), 28 over); Metal1 cell pins 1.58x (VSS 0.5540 mA/um in 0.235 um at (2521.86, 571.03), 59 over)
   PASS supply_em_solved: worst 0.632 of the limit on Metal5 (VDD 0.4421 mA/um in 2.400 um at (815.34, 1748.25))
   PASS reset_x: no control output unknown after reset
   PASS scan_shift: 256 bits through each of 8 chains of 1411 1410 1411 1411 1411 1410 1411 76 flops

1. Supply EM
============

On the solved currents the grid holds every layer and via class under 0.8 of
the limit, and Metal5 beside the north feeds reads 0.632, as the placed grid
study predicted (0.479 at 40.3 mW, 0.63 scaled). The sign-off currents fail
on Metal1 pieces that break Kirchhoff's current law, as in run 008: the
pieces from 2,504.20 to 2,505.98 um at y = 480.06 carry 0.204 mA, the piece
west of them 0.6 uA and the one east 5 uA, and the cells within 35 um draw
0.6 uA. 20,052 VSS Metal1 nodes are out of balance by more than 10 uA. This
stands in ``signoff/pending`` as a tool fault, with ``supply_em_solved`` in
its place.

.. list-table:: Supply EM, run 008 layout against run 009 (solved currents)
   :header-rows: 1

   * - Layer or via
     - Run 008
     - Run 009
   * - Metal5
     - 0.943
     - 0.632
   * - TopVia1
     - 0.641
     - 0.357
   * - Metal1 rails
     - 0.453
     - 0.428
   * - TopMetal1
     - 0.350
     - 0.364
   * - Macros' Metal4 pin metal
     - 0.123
     - 0.221
   * - Cells' own Metal1 pin metal
     - 0.098
     - 0.091

The drop fell with the wider Metal5 too, to 0.598% at workload power and
0.747% at 1.25 times (run 008: 0.720% and 0.900%).

2. Scan Outputs After Reset
===========================

Four chains had ended on flops that the RTL does not reset, whose reset pin
is tied off: chains 6 and 7 on flops without any reset, which left
``scan_out[6]`` and ``[7]`` unknown in func mode, and chains 2 and 4 on flops
with a synchronous reset. The stitching now moves the reset flop nearest the
end of each chain to its end (158 to 173 flops back on chains 2, 4 and 6).
Chain lengths and order by location are unchanged, the four-state reset
simulation and the scan shift through all eight chains pass on the final
netlist.

3. Added Cells
==============

The routed design has 63,620 cells against 50,896 at synthesis. Repair
removed 3,551 of the synthesized cells (mostly buffers and inverters) and
added the cells below.

.. list-table:: Cells added after synthesis, run 009
   :header-rows: 1

   * - Kind
     - Cells
     - Where
   * - Setup repair
     - 6,549
     - Detailed placement, from -1.26 ns to met
   * - Clock tree
     - 2,575
     - Trunk, taps, tree below them, macro clock feed
   * - Tie cells
     - 1,960
     - Reset pins of the 6,458 flops without a reset
   * - Hold repair
     - 1,853
     - Mostly SRAM inputs and shift paths
   * - Slew, load and fanout repair
     - 1,376
     - Long nets after placement
   * - Reset and scan enable trees
     - 1,281
     - Fanout of the resets and ``scan_en``
   * - Remapped cells
     - 503
     - Logic rebuilt by timing repair
   * - Port buffers
     - 155
     - One on every port that switches
   * - Antenna diodes
     - 24
     - Long nets after global routing
   * - Scan input buffers
     - 8
     - One per chain

The last hold repair had added 1,551 buffers for three endpoints below zero,
because it repaired every endpoint up to its margin of 0.08 ns. Sign-off had
read hold at most 0.05 ns worse than the flow, so the margin is now 0.06 ns,
and the repair adds 1,145 buffers. Sign-off hold is +0.053 ns at the fast
corner.

4. Setup Margin
===============

Setup shrank from +0.272 ns (run 006) to +0.157 ns. The worst path runs from
the frequency corrector's output carrier tag through the decimator's carrier
select to ``u_cic_decimator.comb_i[31]``, far from the new straps, and the
flow had read it at +0.22 ns. The repair margins after the tree and after
routing (0.20 and 0.18 ns) left it 0.06 ns short of what sign-off reads. With
0.30 and 0.28 ns a trial layout read +0.265 ns setup and +0.061 ns hold at
sign-off (``--only slack,electrical``) for 922 more cells, and that setting
is taken for the closing run.

.. list-table:: Run 006 against run 009
   :header-rows: 1

   * - Figure
     - Run 006
     - Run 009
   * - Setup, slow corner, func and mbist
     - +0.272 ns
     - +0.157 ns
   * - Setup, slow corner, shift
     - +1.168 ns
     - +0.748 ns
   * - Hold, fast corner
     - +0.062 ns
     - +0.053 ns
   * - core_clk insertion, slow corner
     - 2.245 ns
     - 2.262 ns
   * - Macro clock lead
     - 0.445 ns
     - 0.454 ns
   * - Power at workload
     - 53.1 mW
     - 53.7 mW
   * - Cells
     - 64,399
     - 63,620

5. Not Run
==========

The kit's extra DRC rules were not run on this layout (a run started on its
GDS was stopped when the setup margins changed), and density is not checked
by the sign-off DRC.
