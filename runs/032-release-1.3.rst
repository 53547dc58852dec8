.. ---------------------------------------------------------------------------
.. 032-release-1.3.rst
.. Release run of carrier_sync 1.3
.. ---------------------------------------------------------------------------

=====================
Run 032: Release 1.3
=====================

Release 1.3 is commit b76d3c6. ``make signoff SIGNOFF_FLAGS=--release
THREADS=8 SIGNOFF_JOBS=8`` ran at that commit in a fresh clone with an empty
build folder and an empty home folder. It built the block from synthesis to
the merged GDS, ran the sign-off command with its release bars under
``signoff/carrier_sync.toml`` and the project's nine own checks. It took
30 minutes 7 seconds and exited 0. The same clone then built the hand-off
views, and ran the own checks' planted faults, the views' planted faults
and the floorplan check's planted faults.

The synthesis netlist and the routed DEF have the same SHA-256 as run 031's
(02a408e8 and b87ffa45), so every figure of the layout equals run 031's,
given in the record of runs 025 to 031, and the sign-off record written by
run 031 holds.

.. code-block:: text

   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS carrier_sync: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS supply_em_balanced: worst 0.492 of the limit on Metal4 macro pins (VDD 0.3442 mA/um ... u_corr_buffer_0.u_macro's pin ...)
   PASS scan_shift: 256 bits through each of 8 chains of 1415 1415 1415 1416 1415 1415 1415 76 flops, out after exactly each length
   own-checks: 0 of 9 failed

The clone stood outside the project's usual folder, where the lock check
finds no locked files to compare. ``signoff lock`` in the project's own
checkout gave LOCK PASS on the same commit, and run 031's lock check passed.

1. Views and Planted Faults
===========================

In the same clone, ``make views`` built the 24 hand-off views and read them
back, and ``make own-checks-faults``, ``make views-fault`` and ``make
check-floorplan-fault`` ran the planted faults.

.. code-block:: text

   PASS compare_abstracts: 188 pins, their order along 4 edges and the outline (1 shapes) equal, size 2780 BY 1760
   PASS compare_port_timing: in 9 sessions of a mode at a corner, the budgets of 181 ports as sign-off read them,
        and 2253 slack figures of 156 ports within 5 ps of sign-off's, worst +0.0 ps
   views: 24 views in build/flow/views
   MISSED scan_shift: exit 0 on the bad input
   own-checks-faults: 1 of 9 bad inputs missed
   MISSED compare_port_timing: exit 1 with the slow constraints at the fast corner: FAIL compare_port_timing:
        724 port budgets differ from sign-off's, and 0 of 251 slack figures are off by more than 5 ps or missing

Two planted faults did not follow the new layout. The scan enable fault tied
the scan enable of the netlist's first scan flop low, which is now
``spare_0_flop_0``, in no chain and tied low already, so the scan shift
check passed on it. The fault now skips the spare flops and is caught on
chain 7 (128 of 256 bits wrong). The port comparison failed on the slow
corner's constraints read at the fast corner, as it must, but its fault
also asked for slack figures more than 5 ps off. On this layout the slow
corner's reference registers give every port's fast slack within 5 ps,
while 724 budgets differ, so the fault now asks for differing budgets
alone. Both fixes are in commit 945c132. With them in the clone the scan
shift fault was caught, and ``make views-fault``, which had stopped at the
port fault, ran again and caught all seven of its faults (the port
comparison, a net removed from the fast parasitics, three abstract faults,
the trial top and the comparison with release 1.2's abstract). The other
eight own checks and the four floorplan faults (a macro turned R180, a
moved feed point, an island removed and a spare flop on core_clk) were
caught on the first run.

The floorplan check, run on the routed DEF for its spare islands, passed
them (94 complete islands, every logic cell within 188.7 um) and failed its
pin rule on ``scan_in[5]`` and ``tx_tready``, whose port buffers repair has
replaced by the time of routing. That rule holds the placed design, where
CI applies it, and the sign-off command's port checks passed.

2. Figures
==========

The targets of release 1.3 are given below against run 032.

.. list-table:: Targets of release 1.3
   :header-rows: 1

   * - Figure
     - Target
     - Run 032
   * - Power at workload, slow corner
     - 38.6 mW or less
     - 36.96 mW
   * - Cell area after routing, spares included
     - 1,170,000 um2 or less
     - 1,152,333 um2
   * - Setup, slow corner, func and mbist
     - +0.25 ns or more
     - +0.267 ns
   * - Hold, fast corner, every mode
     - +0.05 ns or more
     - +0.103 ns
   * - Supply EM of record (``supply_em_balanced``)
     - 0.80 or less
     - 0.492 (Metal4 macro pin); Metal1 rails 0.417
   * - Flops behind a clock gate
     - 95% or more
     - 9,415 of 9,906 on core_clk (95.04%)
   * - Scan chains
     - balanced
     - 1,415 to 1,416 and 76 flops
   * - Spare islands
     - 1 to 2% of the cell area, every logic cell within 200 um
     - 94 islands, 19,955 um2 (1.73%), farthest cell 189 um
   * - Outline, pins and pin order
     - release 1.2's
     - equal, abstract compared with release 1.2's

3. Not Run
==========

The kit's DRC deck with its extra rules was not run in the release run.
``make drc-extra`` ran it on the GDS of run 031 in the project's own build,
streamed from the same routed DEF, and it passed (drc 3 of 3, 3,396 s). The stricter antenna deck of the kit was not run, scan
patterns were not generated, and glitch power is not counted. The sign-off
command's rtl check rests 286 of its 33,141 compare points on 20,000 random
cycles rather than a proof, as its note says. ``make release-pins``, which
rebuilds release 1.2's abstract from its commit, was not run in this clone.
