.. ---------------------------------------------------------------------------
.. 050-release-1.6.1.rst
.. Release 1.6.1, the layout that prices power
.. ---------------------------------------------------------------------------

==================================
Runs 050 to 052: Release 1.6.1
==================================

Release 1.6's layout met every target of the requirements but missed the
project's power goal, 37.509 mW at workload against 37.2 mW (run 047).
Release 1.6.1 lays the same RTL out again on the same floorplan, with
placement that prices power against area. This record covers the study of
that price (run 050), the whole sign-off that renewed the record of figures
(run 051) and the release run from a fresh clone (run 052).

1. Cause
========

The instance powers of run 047 put 5.52 mW in the clock buffers, 1.78 mW
of it in the leaf buffers that the tree builder put behind the clock gates. The gated trees of
the 191 gates held 2,198 buffers, 1,608 of them leaf buffers for 9,391
registers, where eight loads a leaf would need 1,225. The tree builder
clusters sinks by place, and global placement had spread some gates'
registers. The gate of the resampler's carrier 3, for example, drove 42
leaf buffers for its 113 registers, against 16 or 17 for each of the other
five carriers' gates of the same size.

The layout tool can price power against area in placement and repair
(``tools/hooks.tcl``, ``price_power``). From a price of 1 on, placement also
lines registers up along the clock gates that drive them. The price is
``power_price`` in ``flow/settings.tcl``, set once by the placement stage
and kept in the database for every later stage.

2. Study of the Price (Run 050)
===============================

Six layouts were built from release 1.6's floorplan at four threads, each
with one change to the placement or repair settings, and judged with
``signoff run --only power,slack,electrical``. Every one passed the
electrical and slack checks. The table below gives them beside release
1.6's layout.

.. list-table:: Layouts of the study
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Change
     - Power (mW)
     - Setup (ns)
     - Hold (ns)
     - Gated leaf buffers
     - Spare islands
   * - None (release 1.6, run 047)
     - 37.509
     - +0.325
     - +0.096
     - 1,608
     - 93
   * - Power price 1
     - 37.166
     - +0.336
     - +0.095
     - 1,523
     - 92
   * - Power price 1.5 (kept)
     - 37.049
     - +0.372
     - +0.101
     - 1,511
     - 97
   * - Power price 2, with the price of period raised from 1.2 to 4
     - 37.499
     - +0.415
     - +0.100
     - 1,554
     - 92
   * - Power price 1, and setup slack beyond the repair target given to
       area and power
     - 37.260
     - +0.226
     - +0.045
     - 1,561
     - 92
   * - Setup slack beyond the repair target given to area and power
     - 37.715
     - +0.237
     - +0.091
     - 1,548
     - 95
   * - Power price 1, and setup repair after placement and after the tree
       limited to a few cells at a time
     - 37.465
     - +0.153
     - +0.082
     - 1,538
     - 92

A price of 1.5 gave the least power and the most setup slack. Giving slack
beyond the target away cost setup and hold slack below their goals and did
not lower power, and the narrower setup repair left setup at +0.153 ns. The
price of 1.5 was kept (commit e68313a). Built at eight threads in the main
tree, it gave the same routed DEF as at four (8d3c070b).

The instance powers of that layout against release 1.6's are given below
by kind of cell.

.. list-table:: Power by kind of cell, run 047 against run 051 (mW)
   :header-rows: 1

   * - Kind
     - Run 047
     - Run 051
     - Change
   * - Clock buffers, trunk and pads
     - 5.519
     - 5.278
     - -0.241
   * - Setup repair buffers
     - 1.810
     - 1.655
     - -0.155
   * - Logic
     - 7.787
     - 7.726
     - -0.062
   * - Hold buffers
     - 0.197
     - 0.164
     - -0.034
   * - Clock gates
     - 0.457
     - 0.433
     - -0.024
   * - Registers
     - 19.192
     - 19.217
     - +0.025
   * - Electrical repair buffers
     - 0.386
     - 0.412
     - +0.026
   * - Macros
     - 2.161
     - 2.164
     - +0.003
   * - Total
     - 37.509
     - 37.049
     - -0.460

Global placement drew 3,038,609 um of estimated wire against 3,065,969 um
before, and the clock tree's insertion delay fell from 2.878 ns to
2.560 ns.

3. Sign-off (Runs 051 and 052)
==============================

The runs are listed below.

.. list-table:: Runs of release 1.6.1
   :header-rows: 1
   :widths: 8 14 78

   * - Run
     - Commit
     - Command and outcome
   * - 051
     - 779e731
     - ``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=8``,
       28 minutes: SIGNOFF PASS, 29 checks passed, goals 12 of 12, the
       record renewed; own checks 0 of 9 failed
   * - 052
     - 06bfd25
     - ``make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=8`` in a
       fresh clone with an empty build folder and an empty home, 33
       minutes: the routed DEF 8d3c070b rebuilt exactly, SIGNOFF PASS with
       the release bars, 29 checks passed, record 21 of 21, goals 12 of 12
       (lock N/A, since the clone has no locked copy beside it); own checks
       0 of 9 failed, with the lines of run 051

The own checks of run 051 printed these lines.

.. code-block:: text

   PASS supply_em: worst 0.762 of the limit on Metal1 cell pins (VSS 0.2666 mA/um in 0.250 um at (2263.53, 358.89))
   PASS supply_em_balanced: worst 0.498 of the limit on Metal4 macro pins (VDD 0.3486 mA/um in 4.420 um of u_corr_buffer_0.u_macro's pin)
   PASS ir_drop_125: at 1.25 times workload power, VDD 0.521%; VSS 0.541% (limit 2%)
   PASS clock_trunk: 1036 trunk nets of core_clk and apb_clk (0 also feed sinks), rule clock_trunk
   PASS insertion_delay: core_clk max 2.560 min 1.747 ns, macros 0.648 ns ahead of the registers; apb_clk max 0.646 min 0.625 ns (limit 3.0 ns, slow corner, func mode)
   PASS utilization_l: 2780 x 1760 um, L core 3970134 um2, utilization 53.3%
   PASS scan_shift: 256 bits through each of 8 chains of 1410 1411 1410 1411 1410 1411 1410 76 flops
   PASS reset_x: no control output unknown after reset
   PASS latency: runs workload datapath pass with the write_latency assertion compiled in (first outputs 16, second 17 cycles)

The table below sets the figures of run 051 beside those of release 1.6's
run 047.

.. list-table:: Release 1.6.1 against release 1.6
   :header-rows: 1

   * - Figure
     - Run 047
     - Run 051
   * - Power at workload
     - 37.509 mW
     - 37.049 mW
   * - Setup, func and mbist
     - +0.325 ns
     - +0.372 ns
   * - Setup, shift
     - +0.977 ns
     - +0.922 ns
   * - Hold, fast corner
     - +0.096 ns
     - +0.101 ns
   * - Insertion delay, slow corner
     - 2.878 ns, macros 0.647 ns ahead
     - 2.560 ns, macros 0.648 ns ahead
   * - Longest path from core_rst_n to a reset pin, shift
     - 2.143 ns
     - 1.994 ns
   * - Static IR drop at workload power
     - 0.438% (VSS)
     - 0.433% (VSS)
   * - ``supply_em_balanced``
     - 0.501, Metal1 rails 0.411
     - 0.498, Metal1 rails 0.371
   * - Cell area
     - 1,158,941 um2
     - 1,153,218 um2
   * - Cells
     - 63,884
     - 63,773
   * - Routed wire
     - 3.954 m
     - 3.942 m
   * - Spare islands
     - 93, 19,742 um2
     - 97, 20,592 um2

The reset path comes from ``make reset-report`` on the routed layout.

4. Open and Unchecked
=====================

The release run printed these verdict lines.

.. code-block:: text

   PASS  power        4 of 4 items passed, 1107 s
   PASS  slack        60 of 60 items passed, 592 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS carrier_sync: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   own-checks: 0 of 9 failed

4. After the Release Run
========================

Each of the following ran on the routed DEF 8d3c070b in the main build.
``make own-checks-faults`` on run 051's outputs caught all nine planted
faults (633 s). ``make drc-extra`` passed drc 3 of 3 in 2,496 s (the kit's
deck with its extra rules). ``make views`` built the 24 hand-off views in
33 minutes: the abstract equals release 1.2's in its 188 pins, their order
and the outline, and 2,313 slack figures of 163 ports read back within 5 ps
of sign-off's in 9 sessions of a mode at a corner. ``make reset-report``
gave the longest path from ``core_rst_n`` to a reset pin in shift as
1.994 ns at the slow corner, through at most five buffers. ``.ci/run``
passed in a fresh clone of commit 06bfd25 with an empty home (5 passed,
0 failed, 708 s).

The stricter copy of the kit's antenna deck that the sign-off command's
closing notes give, which also counts a gate whose driver only a higher
metal joins, ran on the same GDS in KLayout in 934 s and reported no item
in any of its rules. It is a probe, not a project check, and it was not run
on a GDS with a planted antenna fault.

5. Open and Unchecked
=====================

The supply EM tool fault was tried again on run 051's currents with
``scripts/grid_currents.py``: VDD has 58,800 Metal1, 1,151 Via1, 563 Metal4
and 6 Via4 segments out of balance and VSS 58,319, 1,172 and 226 Metal4,
all at tied nodes and none at an untied node, as before, so the row stays
in ``signoff/pending``. The power goal is met by 0.151 mW (0.4%) on an
activity from a run without cell delays, so glitch power is not counted.
The metal-only ECO stages start by default from this layout, but their
planted faults need a change in metal alone on it and were not run. Not
run on this release: scan patterns, glitch power, coverage and mutants at
eight taps, and a layout or sign-off at 150 MHz. The testbench at 150 MHz
and at eight taps and on release 1.5's RTL was not run again, since the
RTL is release 1.6's (run 049).
