.. ---------------------------------------------------------------------------
.. 036-release-1.4-checks.rst
.. Checks on release 1.4 after its release run
.. ---------------------------------------------------------------------------

=============================================
Run 036: Checks on Release 1.4 After Release
=============================================

Run 036 ran the checks on release 1.4 that its release run (run 035) left
unfinished or had not run. It changed no layout, no RTL, no testbench and
no sign-off configuration. The extra DRC rules and the stricter antenna
deck ran on the change's GDS in run 035's own clone of the release commit
3f0af25, whose routed DEF of the change is d2996008, as in runs 034 and 035.
The mutants of the new lines ran at commit 34e71e1 in the project's own
build, whose patched copies are those of the release commit.

1. Extra DRC Rules on the Change
================================

``make drc-extra DRC_CONFIG=ECO ECO=unlock_misses THREADS=8
SIGNOFF_JOBS=4`` in run 035's clone found the change's layout up to date,
so that it streamed no new GDS, and ran the sign-off command's drc check
with the kit's extra rules on the change's GDS.

.. code-block:: text

   signoff 1.6d: carrier_sync_unlock_misses (block, ihp-sg13g2)
   PASS  drc          3 of 3 items passed, 5628 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL carrier_sync_unlock_misses (not signed off): 1 passed; not run: lock, design, ...

The extra rules passed on the change's GDS in 1 hour 34 minutes (5,628 s of
the drc check). The SIGNOFF PARTIAL line is the command's verdict on a run
limited to one check; the change's sign-off is run 035's. As in every
sign-off run, the macros are read as black boxes and density is not
checked. At four jobs the command splits the extra rules into six parts that run
side by side. Run 035's record gives an earlier start at two jobs, in which
the extra rules ran as one part on one core for more than three hours
beside other runs and were stopped unfinished.

2. Stricter Antenna Deck on the Change
======================================

The sign-off command's closing notes give a stricter copy of the kit's
antenna deck, which counts no driver that only a higher metal joins. It was
written by the notes' ``sed`` line from the kit's ``antenna.drc`` into the
build folder and run outside make with ``klayout -b -r`` on the change's GDS
(``build/eco/carrier_sync.gds`` of run 035's clone), with ``topcell``
carrier_sync. It took 28 minutes 36 seconds and wrote a report of 31
categories with no item, so no gate of the change's layout breaks the
stricter antenna rule. The project has no make target for this deck, and
it was not run on a planted bad input, so it is a probe, not a check of
the project.

3. Mutants of the New Lines
===========================

``make eco-mutants ECO=unlock_misses SIGNOFF_JOBS=8`` ran the patched
testbench through the bench check of ``signoff/carrier_sync_unlock_misses.toml``
on the unmutated copies and then on each of the fourteen mutants of
``eco/unlock_misses.mutants``, in 34 minutes.

.. code-block:: text

   baseline (patched RTL): pass: PASS  bench        16 of 16 items passed, 126 s
   caught    compare_equal          the carrier unlocks only when the count equals the setting: 1 runs failed: run/test=acquire (5 errors)
   caught    compare_greater        the carrier unlocks one miss late: 4 runs failed: run/test=acquire (11 errors), run/test=core_reset (1 errors), run/t
   caught    compare_early          the carrier unlocks one miss early: 4 runs failed: run/test=acquire (15 errors), run/test=core_reset (1 errors), run/
   caught    loop_bit0_stuck_1      bit 0 of the setting as the loop reads it stuck at 1: 1 runs failed: run/test=acquire (1 errors)
   caught    loop_bit1_stuck_0      bit 1 of the setting as the loop reads it stuck at 0: 2 runs failed: run/test=acquire (20 errors), run/test=core_rese
   caught    loop_bit2_stuck_0      bit 2 of the setting as the loop reads it stuck at 0: 2 runs failed: run/test=acquire (26 errors), run/test=apb_reset
   caught    reset_value_2          the field resets to 2 (three misses): 3 runs failed: run/test=core_reset (2 errors), run/test=registers (1 errors), r
   caught    reset_value_7          the field resets to 7 (eight misses): 3 runs failed: run/test=core_reset (2 errors), run/test=registers (1 errors), r
   caught    reset_value_missing    the core reset leaves the field as it was: 3 runs failed: run/test=core_reset (2 errors), run/test=registers (1 error
   caught    write_bit0_stuck_1     a write stores bit 0 of the field as 1: 3 runs failed: run/test=acquire (1 errors), run/test=apb_reset (14 errors), r
   caught    write_bit2_stuck_0     a write stores bit 2 of the field as 0: 3 runs failed: run/test=acquire (26 errors), run/test=apb_reset (8 errors), r
   caught    write_bits_shifted     a write takes the field from bits 7:5: 4 runs failed: run/test=acquire (32 errors), run/test=apb_reset (7 errors), ru
   caught    read_bit0_stuck_0      CONTROL reads bit 4 as 0: 5 runs failed: run/test=core_reset (1 errors), run/test=apb_reset (1 errors), run/test=mbis
   caught    read_bit2_stuck_1      CONTROL reads bit 6 as 1: 5 runs failed: run/test=core_reset (1 errors), run/test=apb_reset (14 errors), run/test=mbi
   PASS eco_mutants: 14 of 14 mutants of unlock_misses.mutants caught by the testbench

``make eco-mutants-fault ECO=unlock_misses``, run just before it with the
same script and Makefile, gave the check a mutant
that adds a space to the first mutant's text, which changes no logic, and a
mutant whose text the RTL lacks. The check failed on both, as it must:

.. code-block:: text

   caught eco_mutants (no_change): ALIVE     planted                planted fault: PASS  bench        16 of 16 items passed, 96 s
   caught eco_mutants (absent): FAIL eco_mutants: mutant planted: its old text occurs 0 times in rtl/loop_controller.sv, not once

Two mutants are caught by one run alone, ``acquire``: the comparison of
equality (5 errors) and bit 0 of the loop's setting held at 1 (1 error).
They are listed in the specification's section 12.2.

4. Supply EM Tool Fault, Tried Again
====================================

``python3 scripts/grid_currents.py`` on the current files of run 035's
sign-off of the change found them out of balance at the tied nodes alone,
as on run 034: VDD 59,158 Metal1, 1,308 Via1, 571 Metal4 and 6 Via4
segments, VSS 58,229 Metal1, 1,245 Via1 and 226 Metal4 segments, and none at
an untied node. The ``supply_em`` row stays in ``signoff/pending``, and
``supply_em_balanced`` (0.492 of the limit in run 035) stays the supply EM
of record.

5. Not Run
==========

``.ci/run`` passed at commit 34e71e1 in a fresh clone with an empty home
folder (5 passed, 0 failed, 14 minutes). The sign-off configurations were
not run again, since nothing that they
read changed. Scan patterns were not generated, and glitch power is not
counted.
