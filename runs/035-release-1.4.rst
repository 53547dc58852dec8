.. ---------------------------------------------------------------------------
.. 035-release-1.4.rst
.. Release run of carrier_sync 1.4
.. ---------------------------------------------------------------------------

=====================
Run 035: Release 1.4
=====================

Release 1.4 is commit 3f0af25. ``make signoff ECO=unlock_misses
SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=8`` ran at that commit in a
fresh clone with an empty build folder and an empty home folder. It built
release 1.3's layout from synthesis to the merged GDS, ran the sign-off
command with its release bars on ``signoff/carrier_sync.toml`` and the nine
own checks, checked that the routed DEF was release 1.3's, built the change
in metal alone, and ran the sign-off command with its release bars on
``signoff/carrier_sync_unlock_misses.toml``, the nine own checks on the
change's database, the equivalence of its routed netlist with the patched
RTL and the comparison of the stages' timing with its sign-off. It took
1 hour 50 minutes (6,590 s) and exited 0.

The synthesis netlist and routed DEF of release 1.3 have the SHA-256 of
runs 031, 032 and 034 (02a408e8 and b87ffa45), and the change's routed DEF
that of run 034 (d2996008). The route set aside ``spare_88_flop_0`` and
then ``spare_1_inv_1``, as in run 034, and routed the change at its third
route.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS carrier_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own-checks: 0 of 9 failed
   eco: start is release 1.3's routed DEF (b87ffa45)
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       13 of 13 items passed, 594 s
   PASS  goals        18 of 18 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS carrier_sync_unlock_misses: 31 passed; not applicable: rebuilt, levels, faults
   PASS supply_em_balanced: worst 0.492 of the limit on Metal4 macro pins (VDD 0.3442 mA/um ... u_corr_buffer_0.u_macro's pin ...)
   PASS scan_shift: 256 bits through each of 8 chains of 1415 1416 1417 1416 1415 1415 1415 76 flops, out after exactly each length
   own-checks: 0 of 9 failed
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0 ...
   largest difference 1 ps over 5 reports; limit 50 ps

The record check of each configuration compared the run's figures with
those of ``runs/signoff.csv``, written by runs 031 and 034, and passed.

1. Release 1.4 against Release 1.3
==================================

The change moved no figure of the release at the precision of the table
below, which sets run 035 beside run 032.

.. list-table:: Release 1.4 against release 1.3
   :header-rows: 1

   * - Figure
     - Goal
     - Run 032
     - Run 035
   * - Spares used
     - islands' kinds alone
     - -
     - 18 in islands 1, 82, 86, 87, 88, 89 and 92: 3 sdfrbp_1, 4 inv_1,
       3 a21oi_1, 2 nor2_1, 2 o21ai_1, 2 nand2_1, 1 a22oi_1, 1 mux2_1
   * - Cells added, removed, resized, moved
     - 0
     - -
     - 0, 0, 0, 0
   * - Nets routed again
     - 150 or less
     - -
     - 69
   * - Layers changed
     - Metal1 to Metal3, Via1 to Via3
     - -
     - Metal2, Metal3, Via1, Via2; Metal4 and above unchanged
   * - Setup, func and mbist, slow corner
     - +0.25 ns or more
     - +0.267 ns
     - +0.267 ns
   * - Setup, shift, slow corner
     - met
     - +0.172 ns
     - +0.172 ns
   * - Hold, fast corner, every mode
     - +0.05 ns or more
     - +0.103 ns
     - +0.103 ns
   * - Power at workload, slow corner
     - 37.2 mW or less
     - 36.96 mW
     - 36.96 mW
   * - Cell area
     - 1,152,333 um2
     - 1,152,333 um2
     - 1,152,333 um2
   * - Supply EM of record (``supply_em_balanced``)
     - 0.80 or less
     - 0.492, Metal1 rails 0.417
     - 0.492, Metal1 rails 0.417
   * - Static drop, workload and 1.25 times (VSS)
     - 1.6% and 2%
     - 0.435%, 0.543%
     - 0.435%, 0.543%
   * - Scan chains
     - long chains within two flops
     - 1,415 to 1,416 and 76
     - 1,415 to 1,417 and 76, the three new flops in chains 1 and 2

The stages' timing of the routed change is set beside sign-off's for every
changed net and case in ``runs/035-eco-timing-compare.txt``, which the
comparison wrote. The largest difference is 1 ps, against a limit of 50 ps, and the least
setup and hold slacks through a changed net are +0.288 ns and +0.143 ns on
both.

.. image:: layout_eco_unlock_misses.png
   :alt: Release 1.4 on release 1.3's layout, the spares used in red, the
         other spares in green and the changed nets in orange

2. Views, Extra Rules and Planted Faults
========================================

``make eco-views ECO=unlock_misses`` built the change's 24 hand-off views
from run 034's database in the project's own build, whose routed DEF equals
run 035's, and compared its abstract with release 1.3's.

.. code-block:: text

   PASS check_abstract: 188 ports as in the layout (186 signal pins within their layout shapes), SIZE 2780 x 1760 um ...
   PASS compare_port_timing: in 9 sessions of a mode at a corner, the budgets of 181 ports as sign-off read them,
        and 2259 slack figures of 156 ports within 5 ps of sign-off's, worst +0.0 ps
   views: 24 views in build/eco/views
   PASS compare_abstracts: 188 pins, their order along 4 edges and the outline (1 shapes) equal, size 2780 BY 1760

``make drc-extra DRC_CONFIG=ECO ECO=unlock_misses`` was started once in the
project's own build on the change's GDS, streamed from the same routed DEF,
at two jobs. The kit's deck without its extra rules had passed in both
sign-off runs. The extra rules ran on one core for more than three hours
alongside the other runs and had not finished when this record was
written, so their verdict on the change was not known then. Release 1.3's
GDS passed them in 3,396 s (run 032's record). Run 036 ran them again in
this run's clone at four jobs, and they passed on the change's GDS (drc 3 of
3, 5,628 s).

In the same build, ``make eco-metal-faults`` caught all six of its planted
faults, ``make eco-views-fault`` the moved pin, ``make eco-bench-fault``
the patched testbench on release 1.3's RTL (10 of 16 bench items passed),
and ``make own-checks-faults`` on the change's database all nine of its
bad inputs. ``make ci`` passed at the release commit in a clean clone
(5 passed, 0 failed, 18 minutes).

3. Not Run
==========

The stricter antenna deck of the kit was not run on the change in this
run (run 036 ran it later and found no item), scan patterns were not
generated, and glitch power is not counted. The sign-off
command's rtl check rests 286 of the change's 33,150 compare points on
20,000 random cycles rather than a proof, as its note says, and the
project's equivalence check proves the change's routed netlist in full.
The points that the patched testbench leaves open are listed in the
specification's section 12.2. The layouts of release 1.3 (commit b76d3c6, ``make gds``)
and release 1.2 (commit c58a545, ``make eco ECO=strobe_width``) were
rebuilt from their commits in fresh clones and have the routed DEFs of
their release runs (b87ffa45; 85e3a1f5 for release 1.1 and 024a7bc9 for the
change), but their sign-off was not run again. The supply EM tool fault
stays open in ``signoff/pending``: the command's current files of run 034 still break
Kirchhoff's current law at the tied nodes alone.
