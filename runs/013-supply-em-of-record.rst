.. ---------------------------------------------------------------------------
.. 013-supply-em-of-record.rst
.. Supply EM judged on the sign-off solution
.. ---------------------------------------------------------------------------

=============================================
Run 013: Supply EM on the Sign-off Solution
=============================================

Run 013 took the sign-off outputs of run 012 (release 1.0, commit 717ab70,
routed DEF 0598ae0a) and asked where the sign-off command's own supply
solution can be used for EM. Until then ``supply_em_solved`` stood in for
``supply_em`` on every layer, with the layout tool's own solution, although
the sign-off currents fail only on Metal1. Nothing in the layout changed. The
commands were ``scripts/grid_currents.py`` on the run's folder, ``make
supply_em supply_em_balanced supply_em_balanced-fault`` with ``SIGNOFF_OUT``
set to it, and ten grid solves, ``make grid-study`` with ``STUDY_OHMS`` and,
for the sign-off command's solver, ``LAYOUT=openroad``.

1. Where the Sign-off Currents Balance
======================================

The current file gives each resistor's current unsigned, so a node balances
when no segment there carries more than all the others together. The survey
tests every segment at both of its nodes, within 1 uA and 1% of its own
current, and counts nodes where the solver ties in a terminal (every Metal1
node, and the Metal4 nodes on a macro's pins) apart from the rest.

.. code-block:: text

   ==== VSS: 618542 segments, 207727 cell pins, 49.92 mA drawn
     balance by class, segments out of balance by more than 1 uA and 1% of their own current:
       class                   segments  at untied nodes  at tied nodes   largest excess, mA, where
       Metal1                    386076                0          67096   0.1935 at (2504.20, 480.06)
       via Metal1-Metal2          49240                0           1666   0.0137 at (2306.84, 873.18)
       Metal2                     16731                0              0   0.0000 at (2374.31, 487.62)
       Metal4                     18715                0            275   1.4744 at (287.19, 1685.43)
       via Metal4-Metal5          26311                0              0   0.0002 at (2061.61, 893.25)
       Metal5                     25371                0              0   0.0001 at (232.24, 1733.13)
       via Metal5-TopMetal1       27611                0              0   0.0001 at (848.16, 1736.49)
       TopMetal1                   7140                0              0   0.0052 at (849.00, 1732.71)

Every segment out of balance has a tied terminal at that node, on both rails,
and no segment of any layer or via class is out of balance elsewhere. The
current file therefore leaves out the branches that tie the cells' and
macros' terminals into the grid. On the worst rail the pieces from 2,504.20 to
2,505.50 um at y 480.06 carry 0.194 mA, the piece west of them 0.6 uA and the
piece east 1.3 uA, with no other segment at their nodes. A macro's Metal4 pin
at x 287.19 carries 2.15 mA between nodes whose other segments carry 0.68 mA
together, where the macro draws 0.37 mA. The run's log counts 618,988 VSS
resistors and the file lists 618,542, while on VDD both give 631,329, so the
tie branches are not among the resistors counted either.

The voltage file does not give the rail currents over short spans. A
terminal's voltage is that of its own tie node, so the 6 uV between the
filler terminals at 2,504.16 and 2,505.36 um does not measure the piece
between them. The voltages carry the same local structure as the currents.
The piece from 2,523.16 to 2,524.50 um on that rail carries 0.121 mA, and the
terminals fall from 3.616 mV west of its east end to 3.566 mV east of it, the
50 uV that its 0.41 ohm gives. Read
from the voltage difference of two terminals and the rail's resistance
between them, over spans that cross no via stack, the VSS rail currents
reach the figures below, although the file's 1 uV step is 1% of the limit at 2 um.

.. code-block:: text

     Metal1 rail currents from terminal voltages alone, worst over spans of at least:
          2 um:  4.03 of the limit, from 2544.48 to 2546.51 at y 616.14
          5 um:  1.84 of the limit, from 2459.04 to 2464.08 at y 502.74
         10 um:  1.21 of the limit, from 2265.55 to 2275.92 at y 570.78
         20 um:  0.66 of the limit, from 2265.55 to 2286.24 at y 570.78

2. The Check of Record
======================

``supply_em_balanced`` keeps each reading where it holds. It judges the
sign-off currents of Metal2 to TopMetal1 and of every via class, testing
each segment for balance at its untied nodes, and fails on any that is out
of balance. A Metal1 rail is taken as a line between the via stacks that
feed it. Between its two outermost cells its current is the voltage
difference of their terminals over the rail's resistance between their
nearer edges, plus each cell's current shared by position, which bounds the
current at both ends. Over whole stretches of about 62 um the file's voltage
step and the local structure above are small: the through current reaches
0.44 of the limit at most (VSS, 2,590 to 2,652 um at y 593.46), and the
stretch with the 0.194 mA pieces carries 0.014 of the limit. The cells' pin
metal is judged at each cell's own current, and a macro's pin at the via
currents on one side of each gap plus all that the macro draws.

.. code-block:: text

   Metal1 cell pins     worst  0.092 of its limit, VDD 0.0321 mA/um in 3.120 um of clock_macro_feed_south's pin at (1134.00, 485.73), 0 of 415434 over
   Metal1 rails         worst  0.725 of its limit, VSS 0.2537 mA/um in 0.440 um, 0.0154 mA through and 0.1023 mA drawn between 1130.84 and 1192.66, at (1130.84, 487.62), 0 of 11449 over
   Metal4 macro pins    worst  0.641 of its limit, VDD 0.4484 mA/um in 4.420 um of u_corr_buffer_0.u_macro's pin, 1.6410 mA through its 9 vias and 0.3410 mA drawn, at (260.67, 1716.12), 0 of 1120 over
   Metal5               worst  0.509 of its limit, VDD 0.3560 mA/um in 2.400 um at (825.47, 1748.04), 0 of 50884 over
   PASS supply_em_balanced: worst 0.725 of the limit on Metal1 rails (VSS 0.2537 mA/um in 0.440 um, 0.0154 mA through and 0.1023 mA drawn between 1130.84 and 1192.66, at (1130.84, 487.62))

The worst rail stretch is fed at its west end beside ``clock_macro_feed_south``,
a 16x buffer of 0.10 mA, which draws almost all of its current from the
nearer stack. The layout tool's solution puts its worst Metal1 figure at the
same place (0.430 at (1129.36, 487.62)). The check fails on its planted inputs.

.. code-block:: text

   caught supply_em_balanced: FAIL supply_em_balanced: over 35% of the LEF limit on Metal1 rails 2.17x (...); Metal4 macro pins 1.92x (...); Metal5 1.53x (...); TopVia1 1.32x (...)
   caught supply_em_balanced: FAIL supply_em_balanced: currents out of balance, so not judged, on VSS Metal5 1

The first input is the run's solution with every current, drop and instance
power three times as large, and the second adds 1 mA to one Metal5 segment.

.. list-table:: Worst ratio to the derated limit by reading, run 012's layout and power
   :header-rows: 1

   * - Layer or via
     - Raw sign-off currents
     - Check of record
     - Layout tool's solution
   * - Metal1 rails
     - **1.26**
     - 0.725
     - 0.430
   * - Metal1 cell pins
     - **1.82**
     - 0.092
     - 0.092
   * - Metal4 macro pins
     - 0.695
     - 0.641
     - 0.222
   * - Metal5
     - 0.509
     - 0.509
     - 0.634
   * - TopMetal1
     - 0.330
     - 0.330
     - 0.365
   * - TopVia1
     - 0.441
     - 0.441
     - 0.359

3. The Two Solvers
==================

The layout tool's solution of the same layout, powers and feed points drops
0.78% and 0.79% on VDD and VSS, against the sign-off run's 0.59% and 0.60%.
The grid study's script, run in the sign-off command's solver on the same DEF
and LEFs, gives the sign-off figures exactly. With the cells' Liberty also
loaded, that solver gave 2.16% in an earlier try, so the script no longer
reads Liberty, which leaves the layout tool's figures as they were. Each
solver was then run with one group of layers at almost no resistance.

.. list-table:: Worst static drop, VDD and VSS, in % of 1.08 V
   :header-rows: 1

   * - Resistances
     - Sign-off solver
     - Layout tool
   * - As in the technology LEF
     - 0.59, 0.60
     - 0.78, 0.79
   * - Every via class at 0.001 ohm a cut
     - 0.48, 0.51
     - 0.71, 0.71
   * - Metal1 at 0.0001 ohm per square
     - 0.22, 0.23
     - 0.23, 0.24
   * - Metal5 and TopMetal1 at 0.0001 ohm per square
     - 0.06, 0.07
     - 0.09, 0.14
   * - Metal1 at half, 0.0675 ohm per square
     - 0.54, 0.55
     - 0.71, 0.71

The gap closes only when Metal1 has no resistance, so it lies in the two
Metal1 models. The layout tool takes a rail between two via stacks as one
resistor (21,958 Metal1 segments on VSS), while the sign-off solver splits it
at every cell terminal (386,076) and adds the cells' own pin metal, whose bar
lies on the rail, as a parallel path. At half the Metal1 resistance the
layout tool still drops 0.71%, above the sign-off solver's 0.59% at the full
value, so the parallel pin metal does not account for the whole gap. The
rest was not traced, and the solvers' own source was not read.

4. What Was Not Checked
=======================

The rail bound takes the terminal voltages of a stretch's outermost cells as
the rail's own there. It holds the through current to the solver's
voltages and adds every cell's share, but the tie branches that shape those
voltages were not modelled. The macros' pins are bounded from the Via4
currents, which balance at their Metal5 nodes only.
