.. ---------------------------------------------------------------------------
.. 017-release-1.1-candidate.rst
.. Sign-off of the release 1.1 candidate
.. ---------------------------------------------------------------------------

==============================================
Run 017: Sign-off of the Release 1.1 Candidate
==============================================

Run 017 is ``make signoff SIGNOFF_FLAGS=--record`` at commit 6b8c5e5 on a
layout built from the synthesis netlist of run 016. The only change to the
layout's inputs is the via resistance of the flow (20 ohm a cut, as the
technology LEF and sign-off take it). It gave SIGNOFF PASS with every goal
of release 1.1 met, renewed ``runs/signoff.csv``, and every own check
passed.

.. code-block:: text

   PASS  slack        60 of 60 items passed, 1314 s
   PASS  power        4 of 4 items passed, 1149 s
   PASS  mutants      2 of 2 items passed, 1894 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS carrier_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS supply_em: worst 0.889 of the limit on Metal1 cell pins (VSS 0.3111 mA/um in 0.255 um at (1637.44, 986.64))
   PASS supply_em_balanced: worst 0.872 of the limit on Metal1 rails (VSS 0.3053 mA/um in 0.440 um, 0.0145 mA through and 0.1272 mA drawn between 1130.84 and 1192.66, at (1130.84, 480.06))
   PASS insertion_delay: core_clk max 2.328 min 1.651 ns, macros 0.471 ns ahead of the registers
   own-checks: 0 of 9 failed

1. Flow Against Sign-off
========================

With the vias at the LEF's resistance, the flow's last timing agreed with
sign-off. The table below compares them.

.. list-table:: Flow's last timing against sign-off, runs 016 and 017
   :header-rows: 1

   * - Figure
     - Run 016, flow
     - Run 016, sign-off
     - Run 017, flow
     - Run 017, sign-off
   * - Setup, slow corner, func
     - +0.37 ns
     - +0.300 ns
     - +0.31 ns
     - +0.316 ns
   * - Hold, fast corner
     - +0.11 ns
     - +0.024 ns
     - +0.10 ns
     - +0.100 ns

The hold repair at the flow's margin of 0.06 ns now holds at sign-off, and
the flow added 1,017 more hold buffers than in run 016 (2,246 in all) for
the gated branches whose vias it had read ten times too light.

2. Supply EM
============

``supply_em_balanced`` reads 0.872 of the limit, against 0.725 in release
1.0.1 and 0.615 in run 016, although the power fell. Its worst stretch, a
VSS rail of 61.8 um at y 480.06, holds the south macro clock feed buffer
``clock_macro_feed_south`` (0.100 mA) and its other cells (0.027 mA). The
buffer drives the trunk net to the south leg's macro clock buffers at double
width and spacing. Its current did not change with the power work, and in
release 1.0.1 it sat on a stretch with fewer neighbours. The figure is
within the limit and above the 0.8 to which the grid is sized.

A layout with one feed buffer for each three macros of a leg, which halves
the current of each, was built from the same netlist and not signed off.
Its macro clocks came later against their aim after routing, and the BIST
compare path of ``u_fifo_ram_0`` lost 0.20 ns of setup in the flow's
timing (+0.18 ns), under the goal of +0.25 ns. That layout was left.

3. Goals of Release 1.1
=======================

The goals that the configuration sets are given below with run 017's
figures.

.. list-table:: Goals of release 1.1, run 017
   :header-rows: 1

   * - Goal
     - Bound
     - Run 017
   * - Workload power, slow corner
     - 48.5 mW or less
     - 38.21 mW
   * - Cell area after routing
     - 1,240,683 um2 or less
     - 1,142,065 um2
   * - Setup, slow corner, func and mbist
     - +0.25 ns or more
     - +0.316 ns
   * - Hold, fast corner, every mode
     - +0.05 ns or more
     - +0.100 ns
