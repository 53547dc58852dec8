.. ---------------------------------------------------------------------------
.. 022-eco-signoff.rst
.. Sign-off of the strobe width ECO, release 1.2 candidate
.. ---------------------------------------------------------------------------

=========================================================
Run 022: Sign-off of the Strobe Width ECO, 1.2 Candidate
=========================================================

Run 022 is the whole sign-off command under
``signoff/carrier_sync_strobe_width.toml`` with ``--record``, on the ECO
layout of commit 985dc92, then the project's own checks on the same
database. It gave SIGNOFF PASS with every goal of release 1.2 met, wrote the
configuration's record, and every own check passed (0 of 9 failed).

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 769 s
   PASS  electrical   28 of 28 items passed, 885 s
   PASS  slack        60 of 60 items passed, 922 s
   PASS  power        4 of 4 items passed, 1117 s
   PASS  clocks       24 of 24 items passed, 1223 s
   PASS  ir           2 of 2 items passed, 1647 s
   PASS  gatesim      24 of 24 items passed, 1871 s
   PASS  mutants      2 of 2 items passed, 2057 s
   PASS  goals        15 of 15 items passed, 0 s
   SIGNOFF PASS carrier_sync_strobe_width: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS supply_em_balanced: worst 0.872 of the limit on Metal1 rails (VSS 0.3052 mA/um in 0.440 um, 0.0144 mA through and 0.1272 mA drawn between 1130.84 and 1192.66, at (1130.84, 480.06))
   PASS scan_shift: 256 bits through each of 8 chains of 1412 1412 1412 1416 1430 1412 1412 76 flops, out after exactly each length
   own-checks: 0 of 9 failed

1. The ECO
==========

The patch generator compared the patched RTL's synthesis (48,008 cells)
with release 1.1's (47,862). Of the 72 sinks that the cones file lists or
that are new, it built the new cones from 91 cells (21 flops and 70 gates)
and took 19 nets from the release netlist by proof, the six frame strobe
starts and the old read data among them. The ECO stages then added the cells
below. No start cell moved, was removed or changed size.

.. list-table:: Cells added by the ECO, run 022
   :header-rows: 1

   * - Kind
     - Cells
   * - Patch flops (``sg13g2_sdfrbp_1`` 12, ``sg13g2_sdfrbpq_1`` 9)
     - 21
   * - Patch gates
     - 70
   * - New clock leaf buffers
     - 2
   * - Buffers beside the frame strobe starts' drivers and ``_2486_``'s
     - 7
   * - Repair buffers for slew, load and hold
     - 44
   * - Total (``cells_added``)
     - 144

The router took 220 nets of the patch and its repair. With every other net
held, 139 start nets whose Metal1 or Metal2 crossed a new cell were routed
with them, and 45 of those came out with other wiring, two clock leaves and
the ``frame_strobe[1]`` and ``[3]`` port nets among them. No clock trunk net
and no supply wire changed. ``nets_rerouted`` is 265. The stages took 9 s
(patch), 7 s (insert), 9 s (repair) and 21 s (route) in run 023's rebuild.

2. Against Release 1.1
======================

The main figures of release 1.1 and of the ECO are given below.

.. list-table:: Run 018 against run 022
   :header-rows: 1

   * - Figure
     - Run 018 (release 1.1)
     - Run 022 (ECO)
   * - Power at workload, slow corner
     - 38.21 mW
     - 38.33 mW
   * - Internal, switching, leakage
     - 26.52, 11.61, 0.08 mW
     - 26.61, 11.64, 0.08 mW
   * - Setup, slow corner, func and mbist
     - +0.316 ns
     - +0.316 ns
   * - Setup, slow corner, shift
     - +1.019 ns
     - +1.018 ns
   * - Hold, fast corner
     - +0.100 ns
     - +0.100 ns
   * - Cells after routing, without fill
     - 61,065
     - 61,209
   * - Cell area after routing
     - 1,142,065 um2
     - 1,144,616 um2
   * - Static drop at workload (VSS)
     - 0.445%
     - 0.447%
   * - Supply EM of record (``supply_em_balanced``)
     - 0.872
     - 0.872
   * - Clock insertion delay, macros ahead
     - 2.328 ns, 0.471 ns
     - 2.328 ns, 0.472 ns
   * - Coverage, lines and branches
     - 99.3%, 99.1%
     - 99.3%, 99.1%
   * - Mutants caught, all and control
     - 90.0%, 95.0%
     - 90.0%, 95.0%

The ECO's power rises by 0.12 mW, mostly in the 21 flops on the free clock.
The worst rail stretch is release 1.1's, with 0.0001 mA/um less, since the
keep-out left the rows beside it alone. The four mutant survivors are those
that the specification's verification section lists. ``make eco-views``
built the ECO's hand-off views, and its abstract equals release 1.1's in all
188 pins and the outline.

3. Not Run or Weak
==================

The 18 counter flops joined chain 4 and the three width flops chain 3, so
the chains now run from 1,412 to 1,430 flops. The unlock of a carrier during
a stretch is arranged from the strobe's own sample, and the testbench cannot
show that the unlock came before the stretch ended. The keep-out beside the
least-margin net is named in the settings, and not derived from a sign-off
report.
