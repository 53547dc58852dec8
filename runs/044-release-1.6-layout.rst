.. ---------------------------------------------------------------------------
.. 044-release-1.6-layout.rst
.. Layout of the release 1.6 mends
.. ---------------------------------------------------------------------------

====================================
Runs 044 to 046: Release 1.6 Layout
====================================

Release 1.6 mends five faults of release 1.5 in the RTL (the frequency
loop's timing bias, slots lost in a short stall, STROBE_OFFSET's reset
value, the wrapper's BIST_EN check at a core reset and a register access in
the first cycle of a memory clear) and is laid out again from synthesis on
the same floorplan. This record covers the first layout of the mended RTL
(run 044), its first whole sign-off (run 045) and the layout studies that
followed it (run 046). Every layout was built at eight threads, or at four
where stated, and the flow gives the same routed DEF at both counts (release
1.5's 8915bf19 was rebuilt at both on this machine).

1. Spare Islands Beyond Reach (Run 044)
=======================================

The placement stage of the mended RTL (commit 4857775) stopped in the spare
islands' script:

.. code-block:: text

   spares: logic bin 191,104 is 240 um from the nearest site
   spares: 97 islands, 89 of them for the reach, farthest logic cell rebuffer8164 255.7 um from an island
   Error: place.tcl, 54 spares: a logic cell lies beyond the reach

Global placement had left six buffers in the notch, on two-pin nets from
the loop controller's captured error near the inner corner to its new
banks in the southern leg. The notch has no rows, and detailed placement
takes such a cell to the nearest row, but the script binned it where it
lay. A placement blockage over the notch did not keep global placement out
of it. The script now counts a cell in the notch at the nearest row edge
(commit 830aa70), and the reach was met with 93 islands, farthest cell
187.8 um.

2. First Sign-off (Run 045)
===========================

The whole sign-off of that layout, with the testbench before its merge,
failed in these checks:

.. code-block:: text

   FAIL  electrical   22 of 28 items passed
     fail capacitance/func/slow_1p08V_125C: 5 pins over; worst rebuffer5418/X 368.3 fF (at most 300),
          u_control_regs.resp_rdata[1]$_SDFF_PP0_/Q 328.5 fF (at most 300)
   FAIL  goals        9 of 12 items passed
     fail setup_slack_func_slow_1p08V_125C_ns: 0.074701 (at least 0.25)
     fail power_mw: 37.404 (at most 37.2)

The bench and the gate-level runs failed only on three register checks
that still expected the old STROBE_OFFSET, which the testbench's merge
mends. The worst setup path ran from the correlator's result carrier
through the root choice and the new 32-bit rounding adder into the loop
controller's captured error, with two nets of 374 fF and 222 fF on the way.
The captured error now keeps units of 2^7 and is rounded after the capture,
where the sum of three results is formed (commit f4f6bb4). The route stage
saw the capacitance misses on its own extraction and repaired nothing; it
now runs the electrical repair on the extracted wires before setup and hold
(commit 0e0c5c3). Its own checks all passed: supply EM 0.742 raw and 0.468
balanced, drop 0.537% at 1.25 times power, insertion 2.907 ns, chains of
1,410 to 1,411 and 76 flops.

3. Layout Studies (Run 046)
===========================

The studies below ran the sign-off command's power check, or its slack and
electrical checks, on layouts that differ from run 045's as stated. Power
rose by 0.20 mW over release 1.5's layout on a netlist that differs only in
the loop controller (37.404 against 37.203 mW, both on this machine). The
instance powers put the rise in the resampler's flops (+0.27 mW, of which
+0.18 mW switching on their outputs), the setup repair buffers (+0.28 mW)
and the clock buffers, and global placement's wire estimate rose from
3.093 to 3.213 m, with the resampler's centre moved from x = 1,236 um to
2,128 um.

.. list-table:: Layout studies
   :header-rows: 1
   :widths: 34 22 44

   * - Change against the run before
     - Power (mW)
     - Outcome
   * - Placement density 0.70 in place of 0.60
     - 37.411
     - Wire estimate 3.016 m, power unchanged; not kept
   * - The resampler held to the southern leg's middle (x 500 to 1,600 um)
     - -
     - Congestion at placement 4.08 times the target at the top 1%, wire
       4.24 m; stopped at placement, not kept
   * - Commits f4f6bb4 and 0e0c5c3
     - 37.585
     - Resampler back at x = 1,230 um, wire 3.066 m; setup +0.254 ns,
       electrical clean; the western southern tap's registers came out at
       a mean of 2.831 ns against 2.011 to 2.286 ns for the others, every
       tap was padded to it and the latest register reached 2.934 ns at
       the tree stage
   * - Taps of about 150 sinks, three in the southern leg (commit 02bfa14)
     - 37.436
     - Latest register 2.770 ns at the tree stage; setup +0.217 ns, since
       the BIST compare register of ``u_fifo_ram_3``, a free sink of its
       tap, came 0.43 ns before the registers' mean and kept almost none
       of the macro lead; kept
   * - Macro lead set against the registers that read the macros
     - -
     - Their mean lay within 0.02 ns of all registers' mean, so nothing
       moved; not kept
   * - Macro lead 0.6 ns in place of 0.5 (commit 9e124bd)
     - 37.509
     - Setup +0.325 ns, hold +0.096 ns; kept

The power goal of 37.2 mW stays missed. It was set from release 1.4's
layout, and each layout of these netlists has read 37.15 to 37.59 mW.
