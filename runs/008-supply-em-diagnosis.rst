.. ---------------------------------------------------------------------------
.. 008-supply-em-diagnosis.rst
.. Where the supply current of run 006 flows
.. ---------------------------------------------------------------------------

========================================
Run 008: Supply EM of Run 006, Diagnosed
========================================

The layout of run 006 was rebuilt from the committed scripts at 8a9e650 with
eight threads, and the sign-off command ran its power and drop checks on it
alone (``signoff run signoff/carrier_sync.toml --only power,ir``). The run gave
53.07 mW at the slow corner and a static drop of 0.704% on VDD and 0.720% on
VSS, and ``supply_em`` on its currents failed exactly as in run 006 (Metal1
1.42 times the derated limit at (2466.79, 570.78) on VSS, cells' Metal1 pin
metal 2.12 times). The survey below is ``scripts/grid_currents.py`` on that
run's ``ir/NET.current.csv``, ``ir/NET.voltage.csv`` and
``power/instances.tsv``.

1. Where the Current Comes From
===============================

The instance powers put the current of each rail in three regions, and the
feed boxes show where it enters. The east feeds supply 13.3 mA (VSS) against
10.7 mA drawn east of the notch corner, so that region is fed laterally from
the two east columns, as the plan read it.

.. list-table:: Current by region and feed, VSS
   :header-rows: 1

   * - Region or feed
     - Current
   * - Drawn in the west leg
     - 11.50 mA
   * - Drawn in the southern leg west of the notch corner
     - 26.98 mA
   * - Drawn in the southern leg east of the notch corner
     - 10.66 mA
   * - North feeds at x = 293, 849, 1,405 um
     - 12.17, 11.54, 11.94 mA
   * - East feeds at y = 242, 726 um
     - 6.39, 6.91 mA

Across vertical cuts of the southern leg the rails carry 45% of the lateral
current at x = 2,700 um (6.09 mA on Metal1 against 7.40 mA on Metal5) and
44% at x = 2,500 um, close to the 46% that the layers' conductance per unit
height gives. That part of the plan's reading holds. The Metal5 straps next
to the east feeds carry that current too: across x = 2,700 um they hold
7.40 mA, at most 0.412 mA in one 2 um strap (0.29 of the limit), all of it
for the cells east of the notch corner.

2. The Worst Rail Pieces
========================

The ten worst Metal1 rail pieces of VSS are listed below against the current
that the cells on the same rail draw within 35 um of them. Flow is read from
the voltages of the nearest cell pins on either side.

.. list-table:: Worst VSS rail pieces in the sign-off currents
   :header-rows: 1

   * - Piece (x, um)
     - y (um)
     - Current (mA)
     - Density (mA/um)
     - Flow
     - Cells within 35 um (mA)
   * - 2,466.53 to 2,467.04
     - 570.78
     - 0.2193
     - 0.498
     - East
     - 0.0046
   * - 2,477.98 to 2,479.86
     - 495.18
     - 0.1863
     - 0.423
     - East
     - 0.0006
   * - 2,520.02 to 2,520.28
     - 570.78
     - 0.1862
     - 0.423
     - East
     - 0.0005
   * - 2,557.94 to 2,558.20
     - 495.18
     - 0.1845
     - 0.419
     - East
     - 0.0003
   * - 2,575.79 to 2,578.45
     - 570.78
     - 0.1829
     - 0.416
     - East
     - 0.0003
   * - 2,503.24 to 2,503.49
     - 517.86
     - 0.1774
     - 0.403
     - East
     - 0.0003
   * - 2,482.58 to 2,482.84
     - 517.86
     - 0.1773
     - 0.403
     - East
     - 0.0045
   * - 2,490.74 to 2,490.99
     - 850.50
     - 0.1706
     - 0.388
     - East
     - 0.0174
   * - 2,487.86 to 2,488.11
     - 593.46
     - 0.1629
     - 0.370
     - East
     - 0.0002
   * - 2,431.42 to 2,432.53
     - 570.78
     - 0.1628
     - 0.370
     - East
     - 0.0045

The pieces are 0.25 to 2.7 um long and carry 10 to 1,000 times the current
of their own cells, but their neighbours do not. On the worst rail the file
reads as follows, and no cell pin in the voltage file and no via lies on these
nodes.

.. code-block:: text

   Metal1,2466.0350,570.7800,Metal1,2466.2750,570.7800,4.288e-05
   Metal1,2466.2750,570.7800,Metal1,2466.5350,570.7800,2.193e-04
   Metal1,2466.5350,570.7800,Metal1,2467.0400,570.7800,2.193e-04
   Metal1,2467.0400,570.7800,Metal1,2467.3000,570.7800,1.722e-05
   Metal1,2467.3000,570.7800,Metal1,2468.0550,570.7800,2.193e-04
   Metal1,2468.0550,570.7800,Metal1,2468.2900,570.7800,3.102e-07

At the node (2468.055, 570.78) 0.219 mA meets 0.3 uA, so the currents do not
balance. The survey finds 25,698 Metal1 nodes of VSS (23,701 of VDD) whose
largest piece exceeds the other pieces and the cells there by more than
10 uA. The pieces that fail ``supply_em`` on Metal1 and on the cells' pin
metal are such pieces, so the 1.42 and 2.12 figures are not currents of the
grid, and the plan's reading does not explain them.

The layout tool solved the same layout at the run's instance powers and
feed points (``make grid-study``). Its currents balance to within the cells'
currents that it lumps onto rail nodes (no Metal1 node is out by more than
0.05 mA), and ``supply_em`` on them reads as follows.

.. list-table:: Supply EM of the run 006 layout, solved currents
   :header-rows: 1

   * - Layer or via
     - Worst (of the derated limit)
     - Place (um)
   * - Metal5
     - 0.943
     - VSS at (1,401.70, 1,725.57), beside the north feed
   * - TopVia1
     - 0.641
     - VSS at (1,405.00, 1,725.57)
   * - Metal1
     - 0.453
     - VSS at (1,370.45, 1,606.50), below the upper buffer row
   * - TopMetal1
     - 0.350
     - VDD at the feed (1,375.00, 1,745.24)
   * - Cells' own Metal1 pin metal
     - 0.098
     - A clock buffer at (403.44, 1,287.09)

The sign-off currents agree on Metal5 (0.986 at (287.46, 1,725.21), beside
another north feed). The real limit of the first grid is therefore Metal5
over the upper buffer row, where each north feed's current spreads sideways
on Metal5 alone, and the east of the southern leg has room (rails 0.35).

3. Grid Candidates
==================

Each candidate was built to detailed placement and solved at the run 008
powers (40.3 mW on the placed netlist, which has no clock tree yet). The
figures scale by 1.32 to the routed design.

.. list-table:: Candidates in the placed grid study
   :header-rows: 1

   * - Grid over the upper buffer row
     - Metal5
     - TopVia1
     - Metal1
     - Result
   * - First grid, 2.0 um straps every 37.8 um
     - 0.719
     - 0.488
     - 0.347
     - Run 006
   * - One 2.0 um strap a net half a pitch away
     - -
     - -
     - -
     - Straps over rails blocked their via stacks (PDN-0179)
   * - One 2.0 um strap a net two rows up
     - 0.613
     - 0.448
     - 0.242
     - Not enough next to the feed
   * - As above, every strap 2.8 um
     - 0.553
     - 0.279
     - 0.210
     - Widens Metal5 where the estimate needs none
   * - Two 2.8 um straps a net, every strap 2.8 um
     - 0.409
     - 0.210
     - 0.203
     - As above
   * - Two 2.8 um straps a net, others 2.0 um
     - 0.469
     - 0.282
     - 0.223
     - 85 Metal5 spacing markers: 0.18 um to the rail via pads
   * - Three 2.4 um straps a net, others 2.0 um
     - 0.479
     - 0.268
     - 0.218
     - Routed clean, taken (run 009)

The last grid scales to about 0.63 of the limit on Metal5 at the routed
power. Run 009 measures it on the routed layout.

4. Not Run
==========

The survey and the solved currents cover the static grid at the slow corner
in func mode only. The sign-off currents' imbalance was not traced inside the
sign-off command, which the project does not audit.
