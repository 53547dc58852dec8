.. ---------------------------------------------------------------------------
.. 025-release-1.3-layout.rst
.. Layout runs of release 1.3, 025 to 031
.. ---------------------------------------------------------------------------

=====================================
Runs 025 to 031: Release 1.3 Layout
=====================================

Release 1.3 lays the block out again from RTL that holds the strobe width,
with the stretch counts and frame strobe flops behind clock gates, islands
of spare cells, and the high-current cells on the rails' via stacks. The
runs below took it from the first layout of that RTL to the candidate whose
sign-off renewed the record. Each built the flow at eight threads from
synthesis or from the stage that changed.

1. Baseline, Run 025
====================

Run 025 laid out the RTL of commit 9538c1f with release 1.2's flow and ran
the whole sign-off command on it (synthesis e1334271, routed DEF cc8de992).
Only ``record`` failed, on figures that moved with the new RTL. The run read
the configuration before the goals of release 1.3 were written, and its
power missed the new goal.

.. code-block:: text

   FAIL  record       20 of 21 items passed, 0 s
         fail excepted_endpoints: 9524, recorded as 9464 (within 0.02)
   power_mw=38.758 setup_slack_ns=0.32105 hold_slack_ns=0.10413 cell_area_um2=1.1441e+06
   PASS supply_em_balanced: worst 0.689 of the limit on Metal1 rails (VSS ..., 0.1068 mA drawn
        between 1130.84 and 1192.66, at (1130.84, 480.06))

``make power-breakdown`` put 14.15 mW in the clock network. The trees
behind the clock gates held 1,918 sg13g2_buf_8 driving 5.5 loads each, which
drew 3.77 mW. The worst supply EM stretch was release 1.2's, at 0.689 of the
limit against 0.872, because fewer clock cells now stood beside the south
macro clock feed buffer. Meeting 0.8 there was a matter of placement.

2. Supply EM, Runs 026 and 027
==============================

The diagnosis on run 025 found no wire or via above 0.7 of the limit. The
two worst rail stretches each carried one clock buffer's current: the south
macro clock feed (0.101 mA) beside a via stack at 0.689, and the trunk root
(0.069 mA) on a stretch fed from one end at 0.607. The fix places every
high-current cell centred on a via stack of one of its rails
(specification, section 10.6).

Run 026 (a trial left uncommitted) moved six cells onto stacks. The worst
stretch became the trunk root's other rail, fed from one end, at 0.550, so
the stack's site must have the other rail fed from both sides. Run 027 added
that rule and the power, IR, slack, electrical, placement, grid, routing and
antenna checks passed (routed DEF b12b118a).

.. list-table:: Supply EM runs
   :header-rows: 1

   * - Figure
     - Run 025
     - Run 026
     - Run 027
   * - ``supply_em_balanced``
     - 0.689 (Metal1 rail)
     - 0.550 (Metal1 rail, one end)
     - 0.510 (Metal4 macro pin), rails 0.373
   * - ``supply_em``, raw currents
     - 0.870
     - -
     - 0.812
   * - Static drop at workload
     - 0.446%
     - 0.441%
     - 0.445%
   * - Setup, hold
     - +0.321, +0.104 ns
     - -
     - +0.323, +0.105 ns

The sign-off command's current files were read again on run 027 by
``scripts/grid_currents.py``. They break Kirchhoff's current law only at
the nodes where cells and macros are tied into the grid (VDD 59,391 Metal1,
1,353 Via1, 579 Metal4 and 5 Via4 segments, VSS 58,761 Metal1, 1,316 Via1
and 224 Metal4) and nowhere else, so the tool row of ``signoff/pending``
stays.

3. Clock Power, Runs 028 and 029
================================

The trees behind the clock gates were limited to sg13g2_buf_2 and buf_4. Run
028 (a trial left uncommitted) gave 37.57 mW against 38.76, setup +0.300 ns
and hold +0.102 ns, but failed ``electrical`` on one fanout.

.. code-block:: text

   FAIL  electrical   19 of 28 items passed, 514 s
         fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_pss_correlator.u_align_gate.u_cell/GCLK 9 (at most 8)

The tree builder had started that gate's tree with nine buffers. The split
of a gate left without a tree now also splits a gate whose tree starts with
more loads than the fanout limit. Run 029 passed ``electrical`` 28 of 28,
with 37.66 mW, setup +0.288 ns and hold +0.105 ns.

4. Spare Islands, Run 030
=========================

Run 030 (commit 68247dc) added 96 spare islands after global placement and
the reset and scan enable trees with their buffers at their loads' centres.
Those buffers had all been placed at x = 1 dbu, since the placement call
returns a status ahead of the coordinates, and detailed placement had
stacked them along the west edge. The fix took global placement from
-3.20 ns (TNS -4,849 ns) to -1.85 ns (TNS -38 ns) before repair, and the
routed wire length is 4% under run 025's. The islands take 20,379 um2 (1.8% of the cell area) and
every logic cell lies within 187 um of one. The whole sign-off failed only
``record``, and the sign-off command's ``constrained`` check passed with the
96 spare flops' clock pins tied.

5. Candidate, Run 031
=====================

Run 031 (commit a1d3321) joined all of the above with the frame strobe
flops behind a gate, and ran the whole sign-off command with ``--record``
(synthesis 02a408e8, routed DEF b87ffa45). An island overlap after the new
synthesis (islands 30 and 65, DPL-0033) first stopped detailed placement, so
an island is now taken only clear of those chosen before it.

.. code-block:: text

   PASS  goals        12 of 12 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS carrier_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS supply_em_balanced: worst 0.492 of the limit on Metal4 macro pins (VDD ... u_corr_buffer_0.u_macro's pin ...)
   Metal1 rails         worst  0.417 of its limit, VDD ..., 0.1184 mA drawn between 1100.84 and 1162.66, at (1100.84, 483.84)
   PASS supply_em: worst 0.813 of the limit on Metal1 cell pins (VSS 0.2845 mA/um in 0.250 um at (2332.17, 789.81))
   stacks: 142 cells above 0.037 mA, 0 on no stack
   own-checks: 0 of 9 failed

The figures of release 1.2 and of run 031 are given below.

.. list-table:: Release 1.2 against run 031
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 023)
     - Run 031
   * - Setup, slow corner, func and mbist
     - +0.316 ns
     - +0.267 ns
   * - Setup, slow corner, shift
     - +1.018 ns
     - +0.172 ns
   * - Hold, fast corner, every mode
     - +0.100 ns
     - +0.103 ns
   * - Power at workload, slow corner
     - 38.33 mW
     - 36.96 mW
   * - Internal, switching, leakage
     - 26.61, 11.64, 0.08 mW
     - 25.47, 11.41, 0.07 mW
   * - Clock network (power breakdown)
     - 13.60 mW (release 1.1)
     - 12.50 mW
   * - Cells at synthesis
     - 48,008 (patched RTL)
     - 47,895
   * - Cells after routing, without fill
     - 61,209
     - 63,839, of which 1,598 spare cells
   * - Cell area after routing
     - 1,144,616 um2
     - 1,152,333 um2
   * - Spare islands
     - none
     - 94, 19,955 um2, every logic cell within 189 um
   * - Wire length, vias
     - 4,077,866 um, 519,699
     - 3,954,536 um, 531,632
   * - Flops on core_clk behind a clock gate
     - 9,388 of 9,885 in release 1.1 (94.97%), 9,409 of 9,906 in run 025
     - 9,415 of 9,906 (95.04%)
   * - Scan chains
     - 1,412 to 1,430 and 76 flops
     - 1,415 to 1,416 and 76 flops
   * - Static drop at workload, VSS
     - 0.447%
     - 0.435%
   * - Supply EM of record (``supply_em_balanced``)
     - 0.872, Metal1 rail
     - 0.492, Metal4 macro pin; Metal1 rails 0.417
   * - Supply EM on the raw currents (``supply_em``)
     - 0.889
     - 0.813
   * - Clock insertion, slow corner
     - 2.328 ns, macros 0.472 ns ahead
     - 2.540 ns, macros 0.532 ns ahead

Shift setup fell to +0.172 ns on the path from ``core_rst_n`` through the
test mode's reset bypass into the reset tree, which the 7.2 ns bound of the
specification's timing budgets holds. It passed 45 buffers on the way,
strung by the tree and by repair. Func and mbist setup fell from +0.316 to
+0.267 ns with the smaller buffers behind the clock gates, within the goal
of +0.25 ns.

The layout tool's power query, with its default activity on data, reads
many flops of the datapath far above sign-off (0.113 mA against 0.008 mA
for ``u_freq_corrector.q_4[5]``), so the clock tree stage moved 207 cells
onto stacks where the buffers alone needed it. The over-reading is
conservative for supply EM. It cost no setup at routing in the flow's
reading.

6. Testbench and Mutants
========================

The ``mbist`` run plants a stuck read bit in ``u_fifo_ram_5`` and then in
``u_corr_buffer_2`` through the bench's model of the macro, and now catches
the BIST compare stuck at 0 that survived release 1.2's mutants. Run 030
caught 28 of 30 mutants of the whole draw (93.3%, 4 more proved equivalent).
Run 031, with the frame strobe flops gated, caught 27 of 30 (90.0%, 3 more
proved equivalent): the run enable stuck at 1 in the stretch term, proved
equivalent in run 030, was not proved again and survived. The strobe outputs
are masked by that run enable, so the mutant changes no output
(specification, section 12). A check that every strobe is low in the last
cycle before ``rx_tready`` falls at a BIST entry was added, and failed the
``mbist`` run on RTL with that mask removed and the stretch term mutated
(three errors at cycle 19,426), while the mutant alone still passes every
run.

7. ECO Stages on Run 025
========================

The ECO stages, now given the change and its start database by make
variables, ran on a copy of run 025's routed database with a one-line
change of the ID register kept outside the project. The first trials found
four faults in the patch generator and the stages, each fixed: a start gate
that the layout had removed, a Q_N that the scan swap had dropped, old
wiring left on nets that lost a pin to the dead-logic sweep (248 dead ends
and 65 Metal1 area faults after the splice), and a named start net that an
inverter of the layout's repair had turned into its complement, which broke
equivalence on ``apb_prdata[0]``. The patch generator now proves every start
net that it takes in the start's DEF. The final trial added 87 cells,
removed 43 and added 38 repair cells, routed with no DRC or antenna
violation, and its netlist was proved equivalent to the patched RTL. Its
sign-off with ``--only`` passed frozen, placement, routing, antenna,
parasitics, corners, electrical and clocks, and failed setup by 0.185 ns on
six endpoints of the APB read path at the slow corner, where the stages'
own timing on nominal parasitics read +0.255 ns. The patch had loaded a
start decode net (a nor2_1 driving 72 fF) that repair may not resize. Only
a change's own sign-off judges its timing (specification, section 13).

8. Not Run
==========

The stricter antenna deck of the kit was not run, scan patterns were not
generated and glitch power is not counted, as in every run before.
