.. ---------------------------------------------------------------------------
.. 020-eco-second-signoff.rst
.. Second sign-off of the strobe width ECO
.. ---------------------------------------------------------------------------

===============================================
Run 020: Second Sign-off of the Strobe Width ECO
===============================================

Run 020 is the whole sign-off command under
``signoff/carrier_sync_strobe_width.toml`` with ``--record``, on the ECO
layout of commit e616ffe: escaped names, new cells beside the registers that
they feed and in the nearest fill, 91 patch cells and 65 repair cells. Every
check but the clock check passed, with every goal of release 1.2 met.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 703 s
   PASS  slack        60 of 60 items passed, 744 s
   PASS  power        4 of 4 items passed, 996 s
   FAIL  clocks       21 of 24 items passed, 1092 s
           fail slew/func/typ_1p20V_25C: 202.85 ps (at most 150), u_loop_controller.g_strobe[4].stretch_q[1]$_DFFE_PN0P_/CLK; 34 of 9982 pins over
   PASS  ir           2 of 2 items passed, 1322 s
   PASS  mutants      2 of 2 items passed, 1677 s
   PASS  drc          3 of 3 items passed, 1941 s
   PASS  goals        15 of 15 items passed, 0 s

Power at workload was 38.37 mW (release 1.1, run 018: 38.21 mW), setup
+0.316 ns in func and mbist, hold +0.071 ns at the fast corner, and cell area
1,145,170 um2.

The clock joins took, for each new flop, the nearest leaf of its tree with
room. Near the frame strobe registers every leaf was full, so the counters
went onto leaves whose drivers stood 140 to 360 um away, and two width flops
onto the clock gate's own output net, which the gate drives without a
buffer. Those leaves' clock slew rose to 203 ps at the typical corner,
against the limit of 150 ps. A new flop now takes a leaf driven by a buffer
within 80 um and stands beside that driver, or else a new leaf buffer like
its neighbours', fed from the same net as theirs.

The router also moved about 50 start nets beside the patch, five clock
leaves and the ``frame_strobe[1]`` port net among them. The route stage now
holds every other net as special wiring of its own shapes while the patch's
nets route, and splices the held nets' wiring back afterwards. Only the nets
whose Metal1 or Metal2 cross a new cell route again, since holding them shut
in two new pins.
