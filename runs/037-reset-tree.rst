.. ---------------------------------------------------------------------------
.. 037-reset-tree.rst
.. Designed reset trees of release 1.5
.. ---------------------------------------------------------------------------

=============================
Run 037: Designed Reset Trees
=============================

Run 037 lays out the release 1.5 RTL, which holds UNLOCK_MISSES, with the
reset trees built by design (commits d30f100 to 369b8a7), from synthesis to
GDS at four threads (routed DEF 96c157b8). The sign-off command ran the
slack and electrical checks on it and on release 1.3's routed layout, and
the layout, equivalence and crossing checks on it alone.

1. Cause
========

In release 1.3 the test mode's reset bypass reached the reset pins through
42 buffers and the bypass multiplexer in series, 6.798 ns of the 7.2 ns
bound in shift (run 025's record counts 45 lines of that path, the port,
the multiplexer and the pin among them). The sign-off report of that
layout shows the path below (run 037's own run of the slack check, which
gave the +0.172 ns of run 032 again).

.. code-block:: text

   Startpoint: core_rst_n (input port)
   Endpoint: u_cic_decimator.comb_valid[4]$_DFF_PN0_
      1   13.4490    0.0596    0.1518    0.5290 ^ input38/X (sg13g2_buf_2)
      1    2.3527    0.0483    0.1680    1.6411 ^ _2832_/X (sg13g2_mux2_1)
      1    3.0080    0.0355    0.1042    1.7453 ^ tree_1_0_262/X (sg13g2_buf_1)
      2    5.7457    0.0508    0.1103    1.8556 ^ tree_1_0_358/X (sg13g2_buf_1)
      ...
      4   34.9354    0.1249    0.2441    6.7942 ^ tree_1_0_149/X (sg13g2_buf_2)
                                        6.7982   data arrival time
                                        0.1717   slack (MET)

The tree that the placement stage had built held 498 buffers in three
levels under the multiplexer, all sg13g2_buf_4 with at most eight loads.
The detailed placement and clock tree stages were replayed at four threads
on release 1.3's own databases, one command at a time, and made the same
cells under the same names, so each buffer and each link of the chain could
be dated to the command that made it. The buffers of the path are listed
below.

.. list-table:: Buffers of the longest reset path in release 1.3
   :header-rows: 1
   :widths: 12 22 30 36

   * - Buffers
     - Names
     - Made by
     - What it answered
   * - 1
     - ``input38``
     - Port buffer of the floorplan
     - A buffer at every port
   * - 2
     - ``rebuffer2646``, ``rebuffer7958``
     - Repair within timing-driven global placement
     - Repeaters on the 680 um wire from the port buffer to the
       synchronizer, before the tree was built
   * - 1
     - ``load_slew10828``
     - First electrical repair of detailed placement
     - Slew on the port net, since placement had drawn the port buffer
       240 um from its pin
   * - 4
     - ``max_cap11183`` to ``11187``
     - First electrical repair of detailed placement
     - Capacitance on the multiplexer's net
   * - 5
     - ``fanout11286`` to ``11600``
     - First electrical repair of detailed placement
     - Not the fanout limit, since no net of the tree had more than
       eight loads and their slews were near 0.12 ns; most likely the
       layout tool's own guard on nets ahead of reset pins
       (``tools/README.rst``)
   * - 1
     - ``rebuffer13407``
     - Setup repair of detailed placement, in func
     - None failing: the port's own path met by far, and that repair
       rebuffers paths that meet too
   * - 13
     - ``tree_1_*``
     - The placement stage's tree, resized and linked in series by the
       same setup repair
     - Recovery of the synchronized reset, a reset pin of the tree being
       its worst endpoint in its rebuffering pass
   * - 15
     - ``load_slew16938`` to ``16996``
     - Setup repair after the clock tree, in func, with 0.30 ns in hand
     - None failing: its worst endpoints were datapath flops, and it
       buffers and sizes every cell, on paths that meet too

The setup repair of detailed placement did the most. It rebuffers and
sizes every cell, on failing paths or not. It linked buffers of one level
behind each other, and when the stage ended 412 of the tree's 438
remaining buffers were sg13g2_buf_1. Every stage repairs in func alone, where the tree carries the
synchronized reset and recovery kept slack to spare, so no repair saw the
test mode's bypass path of shift, which ended 0.172 ns inside its bound.

2. Fix
======

``flow/fanout.tcl`` now builds each reset tree after global placement as
the specification's section 11.2 describes: the port buffer at the pin,
sized for its loads, and from the bypass multiplexer a tree of fanout 8
with a level for each factor of eight, branches of near-equal count cut at
the median of their spread, each buffer at its branch's centre and sized by
its estimated load. The trees' nets are routed at twice the spacing, and
the trees are dont_touch, so no later repair changes them.

Two other changes came with it. At four threads the clock tree stage had
placed two high-current flops of the frequency corrector over each other
and stopped on its placement check, because a cell found already on a stack
was not held as taken (fixed in ``flow/stacks.tcl``, commit d30f100). And
``make reset-report`` now gives the trees' depth and timing for each mode,
on the stage's extraction or on a sign-off run's parasitics.

3. Results
==========

The figures of the core reset before and after are given below. The
longest paths, recovery and removal come from ``make reset-report`` on each
layout with the parasitics of the sign-off command's own extraction of it
(``REPORT_SPEF_DIR``), whose shift figures equal the sign-off report's
within 3 ps. Shift setup comes from the sign-off command's slack check.

.. list-table:: Core reset, release 1.3 against run 037
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Run 037
   * - Buffers in series from ``core_rst_n`` to the farthest reset pin
     - 42, and the multiplexer
     - 5, and the multiplexer
   * - Levels of the tree below the multiplexer
     - 33 buffers deep, no levels left
     - 4
   * - Buffers from the port to the reset pins
     - 680
     - 513
   * - Longest path from ``core_rst_n``, shift, slow corner
     - 6.795 ns
     - 2.103 ns
   * - Longest path from ``core_rst_n``, func and mbist, slow corner
       (the synchronizer alone)
     - 1.476 ns
     - 0.273 ns
   * - Shift setup (sign-off)
     - +0.172 ns
     - +0.959 ns
   * - Recovery of the synchronized reset, func, slow and fast corners
     - +0.848 and +4.557 ns
     - +4.227 and +5.737 ns
   * - Removal of the synchronized reset, func, slow and fast corners
     - +1.037 and +0.393 ns
     - +1.302 and +0.531 ns
   * - Longest path from ``apb_rst_n``, shift, slow corner
     - 1.353 ns, 5 buffers in series
     - 0.956 ns, 3 buffers in series

At the fast corner the longest shift path is 1.039 ns. The flow's own
extraction gives 1.995 ns at the slow corner, and recovery +4.313 ns and
removal +0.519 ns in func. The report's lines for run 037 in shift are
these:

.. code-block:: text

   core_rst_n  3476 reset pins,  513 buffers, at most  5 in series
   core_rst_n   input            sg13g2_buf_4      1
   core_rst_n   reset_tree       sg13g2_buf_16     3
   core_rst_n   reset_tree       sg13g2_buf_4    491
   core_rst_n   reset_tree       sg13g2_buf_8     18
   shift slow core_rst_n to 3476 reset pins, longest  2.103 ns to u_elastic_fifo_3.read_pointer[2]$_DFF_PN0_/RESET_B
   shift slow core_rst_n recovery worst  +4.727 ns from core_rst_n to u_elastic_fifo_3.read_pointer[2]$_DFF_PN0_/RESET_B

The layout's goals are given below against release 1.3 and against the
unchanged flow at four threads on the same RTL. That build stopped at the
clock tree stage until the stack fix, and was not signed off.

.. list-table:: Layout goals
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Unchanged flow, four threads
     - Run 037
   * - Setup, func and mbist, slow corner (sign-off)
     - +0.267 ns
     - -
     - +0.330 ns
   * - Setup, func, slow corner (flow, at route)
     - +0.33 ns
     - +0.35 ns
     - +0.32 ns
   * - Hold, every mode, fast corner (sign-off)
     - +0.103 ns
     - -
     - +0.091 ns
   * - Hold, func, fast corner (flow, at route)
     - +0.10 ns
     - +0.10 ns
     - +0.10 ns
   * - Router DRC, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - Global routing over the adjusted capacity at its last pass, with
       free tracks on every edge
     - 355 tracks
     - 1,321 tracks
     - 686 tracks
   * - Clock insertion, slow corner (flow)
     - 2.54 ns
     - 2.78 ns
     - 2.71 ns
   * - High-current cells on no stack
     - 0
     - 0
     - 0
   * - Spare islands
     - 94
     - 98
     - 99
   * - Cells after routing without fill, and their area
     - 63,839, 1,152,333 um2
     - 64,068, 1,157,408 um2
     - 63,164, 1,153,710 um2

The nets of the trees carry 0.1% of their capacitance as coupling in the
sign-off extraction at the slow corner, against 17.8% in a first layout of
run 037 without the double spacing (setup +0.252 ns there). The routing
check notes that it holds the nets of a non-default rule to the LEF's
spacing, not to the rule's. The floorplan check, the CI checks of the
placed layout in every mode and the early sign-off run on it passed. The
sign-off checks of the routed layout ran as follows:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 341 s
   PASS  slack        60 of 60 items passed, 342 s
   figures: period_ns=7.2727 setup_slack_ns=0.33013 hold_slack_ns=0.091451
   PASS  structure    7 of 7 items passed, 34 s
   PASS  placement    3 of 3 items passed, 54 s
   PASS  equiv        6 of 6 items passed, 68 s
   PASS  crossings    8 of 8 items passed, 84 s
   PASS  antenna      1 of 1 items passed, 97 s
   PASS  routing      6 of 6 items passed, 534 s
   PASS  clocks       24 of 24 items passed, 826 s

4. Not Run and Open
===================

The whole sign-off command was not run. Its bench, coverage, mutants,
gatesim, rtl, power, ir, drc, lvs, goals and record checks did not run on
this layout, nor did the project's own supply EM and scan checks, so the
power, drop and supply EM of this layout are not known. The layout
was built at four threads, and release 1.3 at eight, so its placement and
its spare islands (99 against 94) differ from what a build at eight
threads gives. The layout tool still warns of reset nets that switching
neighbours could flip, and leaves them, since they are dont_touch; sign-off
has no check of such noise (``tools/README.rst``). The placement stage
still builds small trees on the tie cells that hold the reset pins of
flops without a reset (eight trees, 93 buffers, behind chains of inverters
that global placement strings from each tie cell), which serve no purpose. The
ECO repair stage clears dont_touch on every cell and net that it held, the
reset trees' included, when it ends.
