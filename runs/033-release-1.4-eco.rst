.. ---------------------------------------------------------------------------
.. 033-release-1.4-eco.rst
.. Metal-only change of release 1.4, runs 033 and 034
.. ---------------------------------------------------------------------------

===============================================
Runs 033 and 034: Release 1.4 Metal-Only Change
===============================================

Release 1.4 adds UNLOCK_MISSES to CONTROL[6:4] (specification, section
3.5.2) as the change ``unlock_misses``, made in metal alone on the routed
layout of release 1.3 with the spare cells of its islands (specification,
section 13.4). Run 033 is the building of the metal-only stages on that
change, through layouts that were judged by the stages and by partial
sign-off runs and left. Run 034 is the ECO's whole sign-off, with its own
checks, the equivalence of its routed netlist with the patched RTL and the
stages' timing held to its sign-off. Every layout started from release
1.3's routed DEF (b87ffa45), rebuilt by ``make gds THREADS=8``, and ran at
eight threads.

1. Stages, Run 033
==================

The attempts below led to the stages as committed. None is a recorded run,
and their layouts were not kept.

.. list-table:: Attempts of run 033
   :header-rows: 1
   :widths: 6 47 47

   * - Step
     - Found
     - Taken
   * - A
     - Each changed net was routed whole on Metal1 to Metal3. Start nets
       that had wiring on Metal4 then lost it, so Metal4 and Via4 changed,
       which the frozen layers forbid.
     - A changed net with wiring on Metal4 and above keeps all of it, and
       its new pins are routed as a branch net landed at its nearest pin
       (specification, section 13.4.5).
   * - B
     - The held nets kept their wiring as special wiring, which the router
       did not join to a branch, so a branch ended beside its net.
     - The branches are spliced into their nets after the route
       (``scripts/eco_splice.py``).
   * - C
     - The router found no access point on pins of some spares that held
       wiring shut in, and stopped.
     - Such a spare is set aside and the change mapped, trimmed and judged
       again without it. Start nets whose lower wiring lies within 0.5 um
       of a spare used are routed with the change.
   * - D
     - A branch's Via1 landed beside a Via1 of its net and broke the cut
       spacing.
     - The branch is jogged on Metal2 to the net's own Via1, or on Metal3
       to its Via2, and a landing that still breaks a rule is set aside and
       routed again. Six routes at most.
   * - E
     - The read of bits 6:4 through new read logic judged +0.145 ns of
       setup, under the bar of +0.25 ns.
     - The read is taken at input A of the start's read NANDs, which
       judged +1.332 ns.
   * - F
     - The equivalence of the routed netlist with the patched RTL failed
       twice on ``count_next[3]``, which the start's compare of three left
       set at an unlock from seven misses or more (design review, section 7,
       M1).
     - Bit 3 is taken through a spare multiplexer with its other input on
       the island's tie, selected by the unlock's own two terms. An earlier
       clear judged +0.169 ns; the multiplexer +0.271 ns.
   * - G
     - The stages' routed timing differed from sign-off's by up to 195 ps
       with the changed nets estimated from their length, and by up to
       93 ps with each changed net's routed wire and cuts by layer.
     - The routed change is extracted with sign-off's rules and cut
       resistances and merged into the start's sign-off parasitics
       (specification, section 13.4.6), which gave 71 ps in run 034 and
       1 ps after the fix given in section 2.

The whole route of the final mapping, from the start check to the GDS, took
4 minutes in run 034. No attempt needed Metal4 signal tracks, so the
fallback that the change allowed after three attempts was not taken.

2. Sign-off, Run 034
====================

Run 034 rebuilt release 1.3's layout from main's flow (``make gds``, routed
DEF b87ffa45, synthesis 02a408e8), ran its whole sign-off and own checks
(``make signoff``), built the change (``make eco ECO=unlock_misses``) and
ran ``make signoff-eco ECO=unlock_misses SIGNOFF_FLAGS=--record``. That is
the ECO's whole sign-off with ``--record``, the nine own checks on its
database, the equivalence of its routed netlist with the patched RTL and the
comparison of the stages' timing with its sign-off. The first attempt of
that command stopped in the sign-off's size and equiv checks, because a
fresh build had no synthesis of the patched RTL, which the configuration
names. ``signoff-eco`` now builds it. The change's routed DEF is d2996008.

.. code-block:: text

   PASS  frozen       13 of 13 items passed, 766 s
   PASS  goals        18 of 18 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS carrier_sync_unlock_misses: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS supply_em_balanced: worst 0.492 of the limit on Metal4 macro pins (VDD 0.3442 mA/um ... u_corr_buffer_0.u_macro's pin ...)
   PASS scan_shift: 256 bits through each of 8 chains of 1415 1416 1417 1416 1415 1415 1415 76 flops, out after exactly each length
   own-checks: 0 of 9 failed
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0 ...
   largest difference 71 ps over 5 reports; limit 50 ps
   FAIL eco_timing_compare: 18 slacks differ by more than the limit
   (after the extraction fix, on the same database)
   largest difference 1 ps over 5 reports; limit 50 ps

The release 1.3 configuration passed in the same build (SIGNOFF PASS, 30
passed, own checks 0 of 9 failed). The stages mapped the patch's 18 cells
onto spares of islands 1, 82, 86, 87, 88, 89 and 92, after setting aside
``spare_88_flop_0`` and ``spare_1_inv_1``, whose pins the router could not
reach (integration notes, section 8.4). The route took three routes.

.. list-table:: Release 1.4 against release 1.3
   :header-rows: 1

   * - Figure
     - Goal
     - Release 1.3 (run 032)
     - Release 1.4 (run 034)
   * - Cells added, removed, resized, moved
     - 0
     - -
     - 0, 0, 0, 0
   * - Nets routed again
     - 150 or less
     - -
     - 69
   * - Layers changed
     - Metal1 to Metal3, Via1 to Via3
     - -
     - Metal2, Metal3, Via1, Via2
   * - Setup, func and mbist, slow corner
     - +0.25 ns or more
     - +0.267 ns
     - +0.267 ns
   * - Setup, shift, slow corner
     - met
     - +0.172 ns
     - +0.172 ns
   * - Hold, fast corner, every mode
     - +0.05 ns or more
     - +0.103 ns
     - +0.103 ns
   * - Power at workload, slow corner
     - 37.2 mW or less
     - 36.96 mW
     - 36.96 mW
   * - Cell area
     - 1,152,333 um2
     - 1,152,333 um2
     - 1,152,333 um2
   * - Supply EM of record (``supply_em_balanced``)
     - 0.80 or less
     - 0.492, Metal1 rails 0.417
     - 0.492, Metal1 rails 0.417
   * - Static drop, workload and 1.25 times
     - 1.6% and 2%
     - 0.435%, 0.543% (VSS)
     - 0.435%, 0.543% (VSS)
   * - Clock insertion, slow corner
     - 3.0 ns or less
     - 2.540 ns
     - 2.540 ns
   * - Utilization, routed
     - -
     - 53.3%
     - 53.3%

The change moved no figure of the release at the precision of the table.
Its paths have 0.27 ns or more of setup slack, so the worst path of each
mode is release 1.3's. Power rose by less than 1 uW, since the three new
flops sit behind CONTROL's clock gate.

The stages' timing before and after routing is set beside sign-off's below
for the five least-slack changed nets at the slow corner in func, and the
worst of the others.

.. list-table:: Setup through changed nets, slow corner, func (ns)
   :header-rows: 1

   * - Net
     - Before routing
     - After routing
     - After routing, extraction as sign-off's
     - Sign-off
   * - ``eco_unlock_misses_count_high``
     - 0.271
     - 0.282
     - 0.288
     - 0.288
   * - ``eco_unlock_misses__13_``
     - 0.462
     - 0.458
     - 0.470
     - 0.470
   * - ``u_loop_controller._03945_``
     - 0.939
     - 0.936
     - 0.936
     - 0.936
   * - ``u_control_regs._0125_``
     - 1.019
     - 1.002
     - 1.007
     - 1.007
   * - ``eco_unlock_misses__01_``
     - 1.332
     - 1.308
     - 1.298
     - 1.298
   * - ``u_loop_controller._00114_``, worst difference
     - 1.896
     - 2.045
     - 2.116
     - 2.116

In run 034 the routed change was extracted by the layout tool. Hold at the
fast corner agreed within 12 ps on every changed net, but the setup slack
of 18 figures through nine nets, all with 1.8 ns of slack or more, read 50
to 71 ps under sign-off's, so the comparison failed its 50 ps limit. On the
worst path through ``u_loop_controller._00114_`` every stage matched to
0.1 ps up to the nand3_1 ``u_loop_controller._04805_``, which drove 76.2 fF
on the stages' parasitics and 71.9 fF on sign-off's. Its delay was 44 ps
longer and its slew 57 ps slower, which added 5 to 10 ps at each of the
next five cells. The layout tool's extraction reads about 5% more
capacitance than OpenROAD's with the same rules and cut resistances (41,495
nets, median +5.6%), and sign-off extracts with OpenROAD from the DEF.
Grounding the couplings also lost capacitance where a pin node names
another instance, and the neighbours of a changed net kept their start
entries without their coupling to the new wiring (up to 26 ps optimistic
once the extractor matched).

The routed change is now extracted in OpenROAD from the routed DEF, and
the merge also takes from that extraction every net coupled to a changed
net before or after the change (1,177 neighbours beside the 66 timed nets)
and grounds each coupling on the net's own nodes. ``make
eco-timing-compare ECO=unlock_misses`` on run 034's database then gave a
largest difference of 1 ps, and the least setup and hold slacks through a
changed net equal sign-off's (+0.288 ns and +0.143 ns). Before routing the
largest difference is 580 ps, on the estimate of the compare's wiring, and
the least-slack net came within 17 ps.
