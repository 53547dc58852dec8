.. ---------------------------------------------------------------------------
.. 023-release-1.2.rst
.. Release run of carrier_sync 1.2, the strobe width ECO
.. ---------------------------------------------------------------------------

=====================
Run 023: Release 1.2
=====================

Release 1.2 is commit c58a545. ``make signoff SIGNOFF_FLAGS=--release
THREADS=8 SIGNOFF_JOBS=8`` ran at that commit in a fresh clone with an empty
build folder. It rebuilt release 1.1 from synthesis to the merged GDS, built
the strobe width ECO on that routed database, ran the sign-off command with
its release bars under ``signoff/carrier_sync.toml`` and under
``signoff/carrier_sync_strobe_width.toml``, the project's own checks on both
databases, and the equivalence of the ECO's final netlist with the patched
RTL. It took 61 minutes 13 seconds and exited 0.

The rebuilt release 1.1 has the same SHA-256 as run 018 in its synthesis
netlist and routed DEF (cbf5728f and 85e3a1f5), so every release 1.1 figure
below equals run 018's. The ECO's synthesis netlist and routed DEF have the
same SHA-256 as in run 022 (783310bd and 024a7bc9), so the ECO's figures
equal run 022's.

.. code-block:: text

   SIGNOFF PASS carrier_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own-checks: 0 of 9 failed
   PASS  frozen       8 of 8 items passed, 401 s
         note: clock_tree: frozen.except allows 23 changes
   PASS  goals        15 of 15 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS carrier_sync_strobe_width: 31 passed; not applicable: rebuilt, levels, faults
   PASS supply_em_balanced: worst 0.872 of the limit on Metal1 rails (VSS 0.3052 mA/um in 0.440 um, 0.0144 mA through and 0.1272 mA drawn between 1130.84 and 1192.66, at (1130.84, 480.06))
   PASS scan_shift: 256 bits through each of 8 chains of 1412 1412 1412 1416 1430 1412 1412 76 flops, out after exactly each length
   own-checks: 0 of 9 failed
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0

Both configurations pass the release bars with nothing open in the sign-off
command. ``signoff/pending`` keeps its one row, the tool fault of the
command's supply current files, and ``supply_em_balanced`` stays the supply
EM of record (section 4).

1. The ECO
==========

The ECO added 144 cells to release 1.1's 61,065 and removed, resized and
moved none. The patch took 91 cells from the patched RTL's synthesis (21
flops and 70 gates, with 19 nets taken from the start by proof), the
insertion added two clock leaf buffers and seven buffers beside start
drivers, and repair added 44 buffers for slew, load and hold. The router
rerouted 265 nets: the patch's and its repair's, and 45 start nets that
crossed a new cell. The 63,574 other nets kept their start wiring.

.. list-table:: ECO figures of the sign-off command, run 023
   :header-rows: 1

   * - Figure
     - Goal of release 1.2
     - Run 023
   * - ``cells_added``
     - 300 or fewer
     - 144
   * - ``cells_removed``
     - (frozen placement)
     - 0
   * - ``cells_resized``
     - (frozen placement)
     - 0
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - 1,500 or fewer
     - 265

The times of the stages, from the times that each stage prints in the run's
log, are given below. Every stage used eight threads.

.. list-table:: Stage times, run 023
   :header-rows: 1

   * - Stage
     - From
     - Time
   * - Release 1.1, synthesis to merged GDS
     - 02:22:06
     - 2 min 17 s
   * - ECO: synthesis of the patched RTL
     - 02:24:24
     - 14 s
   * - ECO: patch (cone comparison and proofs)
     - 02:24:38
     - 9 s
   * - ECO: insertion, scan stitching and clock leaves
     - 02:24:47
     - 7 s
   * - ECO: repair of slew, load and hold
     - 02:24:54
     - 9 s
   * - ECO: held routing, splice, antenna check, fill
     - 02:25:03
     - 21 s
   * - ECO: merged GDS
     - 02:25:24
     - 12 s
   * - Sign-off command, release 1.1
     - 02:25:36
     - 21 min 8 s
   * - Own checks, release 1.1
     - 02:46:44
     - 6 min 44 s
   * - Sign-off command, ECO
     - 02:53:28
     - 22 min 33 s
   * - Own checks, ECO
     - 03:16:01
     - 5 min 7 s
   * - Equivalence of the ECO's final netlist
     - 03:21:08
     - 2 min 11 s

2. Against Release 1.1
======================

The figures of release 1.1 (run 018) and release 1.2 (run 023) are given
below. Each is the sign-off command's, or an own check's where it says so.

.. list-table:: Run 018 against run 023
   :header-rows: 1

   * - Figure
     - Run 018 (release 1.1)
     - Run 023 (release 1.2)
   * - Setup, slow corner, func and mbist
     - +0.316 ns
     - +0.316 ns
   * - Setup, slow corner, shift
     - +1.019 ns
     - +1.018 ns
   * - Hold, fast corner, every mode
     - +0.100 ns
     - +0.100 ns
   * - Hold, slow corner
     - +0.267 ns
     - +0.267 ns
   * - Power at workload, slow corner
     - 38.21 mW
     - 38.33 mW
   * - Internal, switching, leakage
     - 26.52, 11.61, 0.08 mW
     - 26.61, 11.64, 0.08 mW
   * - Cells at synthesis
     - 47,862
     - 48,008 (patched RTL)
   * - Cells after routing, without fill
     - 61,065
     - 61,209
   * - Cell area after routing
     - 1,142,065 um2
     - 1,144,616 um2
   * - Wire length, vias
     - 4,054,651 um, 517,980
     - 4,077,866 um, 519,699
   * - Static drop at workload, VSS and VDD
     - 0.445%, 0.431%
     - 0.447%, 0.432%
   * - Static drop at 1.25 times workload, VSS (own check)
     - 0.557%
     - 0.558%
   * - Supply EM of record (``supply_em_balanced``, own check)
     - 0.872, Metal1 rail, VSS at (1130.84, 480.06)
     - 0.872, the same stretch
   * - Supply EM on the raw currents (``supply_em``, own check)
     - 0.889
     - 0.889
   * - Clock insertion delay, macros ahead (own check)
     - 2.328 ns, 0.471 ns
     - 2.328 ns, 0.472 ns
   * - Clock trunk nets at double width and spacing (own check)
     - 942 of 942
     - 942 of 942
   * - Utilization of the L core (own check)
     - 53.0%
     - 53.1%
   * - Scan chains (own check)
     - 1,412 to 1,413 and 76 flops
     - 1,412 to 1,430 and 76 flops
   * - Coverage, lines and branches
     - 99.3%, 99.1%
     - 99.3%, 99.1%
   * - Mutants caught, all and control
     - 90.0%, 95.0%
     - 90.0%, 95.0%
   * - DRC, LVS, antennas, router violations
     - clean, 0
     - clean, 0

Power rises by 0.12 mW, mostly in the 21 new flops, which sit on the free
clock. The worst supply EM stretch is release 1.1's, since the ECO keeps its
cells out of the rows beside the rail stretches that carried more than 0.8
of the limit in release 1.1 (the ECO's settings).

3. Picture, Views and Extra Rules
=================================

``runs/layout_eco_strobe_width.png`` shows the ECO's layout with its cells
marked. ``make eco-image`` in the release clone drew it again from run 023's
routed database, with all 144 added cells marked, and the drawing has the
same SHA-256 as the committed picture (9b2b54b5).

``make views`` and ``make eco-views`` in the release clone afterwards built
release 1.1's and release 1.2's hand-off views, 12 each, and read each back
(30 s each), and ``scripts/compare_abstracts.py`` found release 1.2's
abstract equal to release 1.1's in all 188 pins and the outline.

``make drc-extra DRC_CONFIG=ECO`` ran the kit's DRC deck with its extra
rules once on the release clone's ECO GDS (SHA-256 de52b003), alongside the
release run with four jobs. It passed (``drc``: 3 of 3 items passed, 3,421
s), with density not checked, as the command notes.

In the same clone afterwards, ``make own-checks-faults`` on the ECO's
database (with the patched sources) caught every planted bad input (0 of 9
missed), ``make eco-bench-fault`` ran the patched testbench on release 1.1's
RTL, where the bench check failed as it must (11 of 16 items passed; the
runs acquire, core_reset, apb_reset, mbist and registers failed), and ``make
eco-views-fault`` caught an abstract with ``frame_strobe[0]`` moved. Release
1.1 stays buildable from its own commit: ``make gds`` in a fresh clone of
d0377d8 gave the same synthesis netlist and routed DEF (cbf5728f and
85e3a1f5).

4. Record and Open Items
========================

The release bars cannot be run with ``--record``. The ECO configuration's
record in ``runs/signoff.csv`` was written by run 022 on the same routed
database (commit b1672fd). Release 1.1's configuration was run again with
``--record`` in the release clone afterwards (run 024, six jobs): SIGNOFF
PASS, 29 passed, and the figures that it wrote left ``runs/signoff.csv``
unchanged, since they equal run 017's.

The tool fault in ``signoff/pending`` was tried again on run 023's files:
``scripts/grid_currents.py`` on the sign-off run of release 1.1 finds every
Metal1 segment out of balance at a node where the solver ties a terminal
(58,367 on VDD and 56,754 on VSS, the same counts as run 017) and none at
any other node, so the current files still leave out the tie branches, and
the row stays.

5. Not Run or Weak
==================

- The 18 counter flops joined chain 4 and the three width flops chain 3, so
  the chains run from 1,412 to 1,430 flops. Scan patterns were not generated
  for release 1.1 or release 1.2.
- The unlock of a carrier during its stretch is arranged from the strobe's
  own sample, and the testbench cannot show that the unlock came before the
  stretch ended (the specification's verification section).
- 45 start nets were rerouted because their Metal1 or Metal2 crossed a new
  cell; two are clock leaves and two are the ``frame_strobe[1]`` and ``[3]``
  port nets.
- The keep-out beside the least-margin net is named in the ECO's settings,
  and not derived from a sign-off report.
- The testbench's limit of twelve runs put the strobe width's checks into
  existing runs.
- The hand-off views' constraints fix each port budget's reference register
  as the layout tool chose it at the slow corner, whereas the sign-off
  command chooses one at each corner. Read back at the fast corner, the
  views give hold +0.042 ns on ``tx_tdata[7]`` in release 1.2 and +0.070 ns
  in release 1.1, against +0.100 ns at sign-off. The path's arrival is
  1.077 ns in both; release 1.2's views name another reference register
  (``u_elastic_fifo_4.ram_a_din[15]``), whose clock arrives 43 ps after
  release 1.1's (``u_cic_decimator.g_comb[3].g_delay[1].word_i[15]``) at the
  fast corner. The views' scripts were not changed.
- The kit's stricter antenna deck, which the sign-off command does not run,
  was not run. Glitch power is not counted.
