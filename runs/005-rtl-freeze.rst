.. ---------------------------------------------------------------------------
.. 005-rtl-freeze.rst
.. RTL freeze and the fixed outline
.. ---------------------------------------------------------------------------

=====================
Run 005: RTL Freeze
=====================

The RTL is frozen at commit 8773b05. From there on an RTL change needs a
reason from a report, a review finding or a failing test, given in its commit
message and in a run record. The outline is fixed at 2,780 x 1,760 um with
the notch at x above 1,668 um and y above 968 um, and the specification's
floorplan and power sections give the margins and the ten feed points.

The last RTL changes before the freeze came from the testbench and the
specification:

- The BIST result pins follow the synchronized request, and the BIST register
  keeps the result (commit a746214, the mbist run).
- TAPS_PER_CYCLE is 4, the setting nearest the planned size (commit e560173,
  run 001).
- The loop controller's result spacing assertion is disabled in reset, since
  it fired from a random start (commit 8773b05). This changes no logic.

Coverage over all testbench runs, from the whole sign-off run of run 004
(commit 12e271f), is given below. The run's mutant draw is given with it.

.. list-table:: Coverage and mutants of run 004
   :header-rows: 1

   * - Figure
     - Measured
     - Bar
   * - Lines
     - 99.2%
     - 90%
   * - Branches
     - 98.7%
     - 90%
   * - Mutants caught, all modules
     - 86.7% (26 of 30)
     - 85%
   * - Mutants caught, control logic
     - 95.0% (19 of 20)
     - 70%

No coverage exclusion is used. The uncovered lines are the loop
controller's stale-position and held-acquisition branches, three BIST
controller branches (an abort in the settle cycle, a request in the exit's
last cycle and the default state) and the test-mode arm of the reset
synchronizer. The surviving mutants are lost resets that the memory clear
masks (``u_rx_port.tag_error``, ``u_loop_controller.g_bank[1].loop_mode_q``,
``u_control_regs.u_req_sync.stage2``), the core side's wait for a low request
after reset stuck at 1, which the memory clear also masks, and one bit of the
BIST controller's state code. CI holds coverage and mutants from this commit
on.
