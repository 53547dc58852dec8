.. ---------------------------------------------------------------------------
.. 014-release-1.0.1.rst
.. Release run of carrier_sync 1.0.1
.. ---------------------------------------------------------------------------

======================
Run 014: Release 1.0.1
======================

Release 1.0.1 is commit 88d56ce. ``make signoff SIGNOFF_FLAGS=--release``
ran at that commit in a fresh clone with an empty build folder: synthesis,
every layout stage to the merged GDS, the whole sign-off command with its
release bars, and the project's own checks on the same routed database. It
took 44 minutes 59 seconds. The routed DEF has the same SHA-256 (0598ae0a)
as release 1.0's (run 012), so the layout did not change. The release adds
the supply EM of record on the sign-off command's own solution (run 013) and
two testbench changes that catch two more mutants.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 578 s
   PASS  coverage     3 of 3 items passed, 680 s
   PASS  gatesim      24 of 24 items passed, 1424 s
   PASS  mutants      2 of 2 items passed, 1683 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS carrier_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL supply_em: over 35% of the LEF limit on Metal1 1.26x (VSS 0.4411 mA/um in 0.440 um at (2504.98, 480.06), 16 over); Metal1 cell pins 1.82x (VSS 0.6376 mA/um in 0.255 um at (2248.97, 639.07), 57 over)
   PASS supply_em_balanced: worst 0.725 of the limit on Metal1 rails (VSS 0.2537 mA/um in 0.440 um, 0.0154 mA through and 0.1023 mA drawn between 1130.84 and 1192.66, at (1130.84, 487.62))
   own-checks: 1 of 9 failed

The release bars pass with nothing open in the sign-off command. The own
check ``supply_em`` fails as in run 012, on the sign-off currents at nodes
where the current files leave out the terminals' tie branches, and stands in
``signoff/pending`` as a tool fault with ``supply_em_balanced`` in its place.
The other eight own checks pass, among them memory BIST in the gate-level
runs and the scan shift through all eight chains. ``make own-checks-faults``
in the same clone afterwards caught every planted bad input (0 of 9 missed),
``supply_em_balanced`` both of its own.

1. Against Release 1.0
======================

Every layout, timing, power and drop figure of run 014 equals run 012's.
Only the testbench figures moved, and the supply EM of record now comes from
the new check.

.. list-table:: Run 012 against run 014
   :header-rows: 1

   * - Figure
     - Run 012 (717ab70)
     - Run 014 (88d56ce)
   * - Setup, slow corner, func and mbist
     - +0.265 ns
     - +0.265 ns
   * - Hold, fast corner
     - +0.061 ns
     - +0.061 ns
   * - Power at workload
     - 53.92 mW
     - 53.92 mW
   * - Static drop at workload power, worst rail
     - 0.602%
     - 0.602%
   * - Supply EM of record
     - 0.634 (``supply_em_solved``, Metal5)
     - 0.725 (``supply_em_balanced``, Metal1 rail)
   * - Supply EM, raw sign-off currents
     - 1.26 Metal1, 1.82 cell pins
     - 1.26 Metal1, 1.82 cell pins
   * - Coverage, lines and branches
     - 99.2%, 98.7%
     - 99.3%, 99.1%
   * - Mutants caught, all and control
     - 26 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Bench runs
     - 11
     - 12
   * - Cells
     - 64,542
     - 64,542

2. Mutants
==========

Run 012 left five survivors. The new ``reset_traffic`` run resets each
domain alone in mid-traffic, with a sample of a bad tag and a register access
in flight, accesses the port and every register in the first cycle after each
reset and clear, and checks every control output in every cycle of each
reset and clear, in func mode and with ``test_mode`` high. The BIST run now
checks the edge at which ``mbist_done`` rises, which the specification gives.

.. list-table:: Survivors of run 012
   :header-rows: 1
   :widths: 30 20 50

   * - Mutant
     - Run 014
     - Reason
   * - 13, ``u_rx_port.tag_error`` never reset
     - caught, ``reset_traffic``
     - A reset pulse of 2 ns with ``test_mode`` high leaves the flag of a
       sample accepted just before it; EVENTS reads 00000002 after the clear.
       In func mode the reset synchronizer holds the reset over an edge at
       which the flop loads 0.
   * - 26, BIST drain cut from three cycles to one
     - caught, ``mbist``
     - ``mbist_done`` rises at the 2,568th edge instead of the 2,570th.
   * - 23, ``u_loop_controller.g_bank[1].loop_mode_q`` never reset
     - survives
     - The memory clear loads the idle mode at the first edge after the
       reset, while strobes and register reads are held off.
   * - 27, ``u_control_regs.req_seen_low`` stuck at 1
     - survives
     - The core takes no request for 256 cycles after a core reset, and the
       bridge abandons any request in flight with PSLVERR first.
   * - 104, ``u_control_regs.u_req_sync.stage2`` never reset
     - survives
     - As for 27, since ``core_ready`` stays low through the memory clear.

The three survivors change no output in any cycle of any of the twelve runs.
That was seen by comparing every output of the mutated and the unmutated
design cycle by cycle, with a copy of the bench that was not committed, and
the committed ``reset_traffic`` run reads every output and status register
through and after each clear with all three mutants passing. They stand in
the specification's verification section with their reason. The bench runs
took 8.4 s together in the sign-off command, against the 40 s it allows.

3. Weaknesses
=============

The bench never checks ``scan_out``. Its reset task does not wait for the
end of the memory clear to reach the APB side, so a write straight after it
can meet PSLVERR; the existing runs pass only because of the clock phase at
start-up, and ``reset_traffic`` waits for the clear. Mutants 27 and 104 show
that the core side's wait for a low request after a reset is redundant at
the specified clocks. It would matter only if ``apb_clk`` stopped during a
core reset and its memory clear. A BIST request that falls during the exit
or its memory clear has no specified outcome, and that branch of the BIST
controller stays uncovered.
