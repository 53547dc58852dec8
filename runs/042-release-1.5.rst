.. ---------------------------------------------------------------------------
.. 042-release-1.5.rst
.. Release 1.5 laid out, signed off and released
.. ---------------------------------------------------------------------------

=====================================
Run 042: Release 1.5
=====================================

Release 1.5 takes UNLOCK_MISSES into the RTL, adds TX_SLOT_PERIOD and the
transmit stop at BIST entry, and builds the resets' buffer trees by design.
It is laid out again from that RTL on release 1.3's floorplan. This record
covers the runs that led to the release: the sign-off of the new layout
with release 1.4's testbench (run 039), the whole run with release 1.5's
testbench that renewed the record (run 041), the release run from a fresh
clone (run 042), and the testbench at 150 MHz with coverage and mutants
(run 043).

1. Runs
=======

The runs are listed below. Every layout was built at eight threads, and
every one of them gave the routed DEF 8915bf19.

.. list-table:: Runs of release 1.5
   :header-rows: 1
   :widths: 8 14 78

   * - Run
     - Commit
     - Command and outcome
   * - 039
     - 4661766
     - ``signoff run signoff/carrier_sync.toml`` on the new layout with
       release 1.4's testbench: every layout, timing and power check
       passed, goals 12 of 12 (power 37.151 mW); the bench's ``mbist`` and
       ``registers`` runs failed on the old BIST entry and the unmapped
       0x02C, as expected
   * - 041
     - 4bf402c
     - ``make signoff SIGNOFF_FLAGS=--record``: 28 checks passed, the record
       renewed, own checks 0 of 9 failed; goals 11 of 12, power 37.203 mW
       against 37.2 mW
   * - 042
     - fdc3537
     - ``make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=8`` in a
       fresh clone with an empty build folder and an empty home, 64
       minutes: the routed DEF 8915bf19 rebuilt exactly, 28 checks passed,
       record 21 of 21, goals 11 of 12 with the power goal open in
       ``signoff/pending``, so SIGNOFF FAIL with the release bars; own
       checks 0 of 9 failed
   * - 043
     - fdc3537
     - ``make bench-150 BENCH_CHECKS=bench,coverage,mutants`` and ``make
       bench-fault``: at 150 MHz bench 16 of 16 items, lines 99.3%,
       branches 99.1%, mutants 90.0% and 95.0% (the four survivors of
       137.5 MHz), 92.16 Msps received and sent with no stall, 23 minutes;
       on release 1.4's RTL the bench failed with 8 of 16 items at 137.5 MHz
       and 0 of 12 at 150 MHz, as it must

``.ci/run`` passed in a fresh clone of commit 9aa291e with an empty home
(5 passed, 0 failed, 21 minutes). ``make drc-extra`` passed drc 3 of 3 in 4,122 s on the GDS of the same
routed DEF in the main build, and ``make views`` passed its abstract and
port checks there: 188 pins, their order and the outline equal to release
1.2's, and 2,304 slack figures of 160 ports within 5 ps of run 039's
sign-off in 9 sessions of a mode at a corner.

2. Release 1.5 against Release 1.4
==================================

The figures below are run 042's, equal to run 041's, against release 1.4's
release run (run 035).

.. list-table:: Release 1.5 against release 1.4
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 035)
     - Release 1.5 (run 042)
   * - Setup, func and mbist, slow corner
     - +0.267 ns
     - +0.270 ns (goal +0.25)
   * - Setup, shift, slow corner
     - +0.172 ns
     - +0.924 ns
   * - Hold, fast corner, every mode
     - +0.103 ns
     - +0.096 ns (goal +0.05)
   * - Power at workload
     - 36.96 mW
     - 37.203 mW (goal 37.2, missed)
   * - Cell area, spare cells included
     - 1,152,333 um2
     - 1,155,689 um2 (goal 1,170,000)
   * - Cells, fill and macros aside
     - 63,839
     - 63,595
   * - Supply EM of record (``supply_em_balanced``)
     - 0.492, Metal1 rails 0.417
     - 0.492, Metal1 rails 0.462
   * - Supply EM on the raw currents (``supply_em``)
     - 0.813
     - 0.813
   * - IR drop at workload, at 1.25 times
     - 0.435%, 0.543%
     - 0.443%, 0.553%
   * - Clock insertion, slow corner
     - 2.540 ns
     - 2.572 ns
   * - Trunk nets at double width and spacing
     - 910 of 910
     - 929 of 929
   * - Scan chains
     - 1,415 to 1,417 and 76
     - 1,417 to 1,418 and 76
   * - Gated flops on core_clk
     - 95.04%
     - 95.03% (9,431 of 9,924)
   * - Spare islands
     - 94 (release 1.3's layout)
     - 95, 20,167 um2, farthest cell 187 um
   * - Coverage, lines and branches
     - 99.3%, 99.1%
     - 99.3%, 99.1%
   * - Mutants, all and control
     - 90.0%, 95.0%
     - 90.0%, 95.0%

The spare islands follow release 1.3's rules. The reach needs 87 islands
on this placement, against 86 on release 1.3's, and the eight islands of
the control unit come on top, so the layout has 95.

3. Reset Tree
=============

The reset trees of section 11.2 of the specification replace the buffers
that repair had strung on the core reset. The figures below come from
``make reset-report`` on the routed database with run 039's parasitics,
against release 1.3's layout (run 037's reading of it).

.. list-table:: Reset tree before and after
   :header-rows: 1

   * - Figure
     - Release 1.3 and 1.4
     - Release 1.5
   * - Buffers from ``core_rst_n`` to the farthest reset pin
     - 42 and the bypass multiplexer
     - 5 and the bypass multiplexer (4 tree levels)
   * - Buffers on the core reset
     - 680
     - 513
   * - Longest path from ``core_rst_n``, shift, slow and fast
     - 6.795 ns, -
     - 1.883 ns, 0.893 ns
   * - Recovery of the synchronized core reset, func, slow and fast
     - +0.848 ns, +4.557 ns
     - +4.419 ns, +5.835 ns
   * - Removal of the synchronized core reset, func, slow and fast
     - +1.037 ns, +0.393 ns
     - +1.401 ns, +0.594 ns

4. Power
========

Power at workload reads 37.203 mW against release 1.4's goal of 37.2 mW.
On the same layout release 1.4's testbench gave 37.151 mW (run 039), so the
workload of release 1.5's testbench adds 0.05 mW, in the frequency corrector
and the resampler. Against release 1.3's layout (run 035) the new layout
adds 0.19 mW, 0.13 mW in the clock network and 0.16 mW in combinational
cells, with 0.09 mW less in registers (``make power-breakdown``).

Two changes of the tree stage were tried on copies of the build before the
release, each judged by ``signoff run --only power,slack,electrical``.
Power recovery after the setup repair changed no cell. A hold margin of
0.08 ns in place of 0.10 ns at the tree stage took 223 hold buffers out
(2,200 against 2,423 over both stages), but the layout then read 37.214 mW
with setup at +0.255 ns and hold at +0.082 ns, so neither was kept. The miss
stands in ``signoff/pending`` with its figure and cause.

5. Failed or Not Checked
========================

- ``make own-checks-faults`` on run 041's layout missed the planted fault
  of the clock trunk check, which took its rule off the first net with a
  non-default rule. On this layout that is a reset tree net, so no trunk
  net changed. Commit 7e74b37, after the release, takes the trunk rule
  itself, and the check then failed on it. The other eight bad inputs were
  caught.
- Power at workload misses its goal by 0.003 mW (section 4).
- The lock check was not applicable in the fresh clone, which has no
  locked copy beside it. ``signoff lock`` in the main tree gave LOCK PASS.
- The supply EM tool row was tried again on run 041's currents with
  ``scripts/grid_currents.py``. The currents are out of balance at tied
  nodes alone: VDD 58,902 Metal1, 1,303 Via1, 560 Metal4 and 2 Via4
  segments, VSS 59,001 Metal1, 1,283 Via1 and 212 Metal4 segments, none at
  an untied node. The row stays open, and ``supply_em_balanced`` (0.492)
  stays the supply EM of record.
- The metal-only ECO stages were not run on this layout, since no change
  in metal alone exists for it, so their planted faults were not run on it
  either. Their start check now takes release 1.5's DEF by default.
- Scan patterns were not generated, and glitch power is not counted.
- The stricter antenna deck of the sign-off command's closing notes was not
  run on this GDS.
