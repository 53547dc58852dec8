.. ---------------------------------------------------------------------------
.. power_integrity.rst
.. Power, static drop and supply EM at peak workload
.. ---------------------------------------------------------------------------

=====================================
Carrier Synchronizer Power Integrity
=====================================

1. Power Grid
=============

``carrier_sync`` takes its supply from the chip grid at five taps per rail.
Each tap is a TopMetal1 feed point, three on the north edge and two on the
east edge of the southern leg, at the places given in the specification's
power section. Inside the block, TopMetal1 straps run north to south from the
feed points, Metal5 straps run east to west and also cross the macros' Metal4
supply pins, and Metal1 rails feed every cell row. The maps below mark the
feed points of their rails as white squares.

2. Workload and Conditions
==========================

Every figure in this section comes from one sign-off run on the routed
database and the project's own checks on it, at the slow corner (1.08 V,
125 C) in func mode. The activity is that of the testbench's sustained
workload run on the final netlist, with all six carriers at full rate and
every correlator in acquisition on all three roots. The power window starts
and ends at the run's ``power_from_ns`` and ``power_to_ns`` lines, which bound
its steady six-carrier phase. Glitch power is not counted, because the
activity comes from a simulation without cell delays.

.. include:: power_integrity_tables.rst
   :start-after: .. window start
   :end-before: .. window end

3. Power
========

The sign-off command computes the power of each instance from the workload's
activity and the extracted parasitics, and this power also drives the static
drop and the supply currents below.

.. include:: power_integrity_tables.rst
   :start-after: .. power start
   :end-before: .. power end

4. Static IR Drop
=================

The sign-off command solves each rail for static drop, with ideal supplies at
its five feed points and every instance drawing its workload power. The
specification's limit is 2% of the supply at 1.25 times workload power.
Static drop scales with current, so the limit at workload power is 1.6%. The
drop at 1.25 times is the project's own check, which scales the sign-off
figure of each rail.

.. include:: power_integrity_tables.rst
   :start-after: .. drop start
   :end-before: .. drop end

The maps show the drop at the supply terminal of every cell and macro, at
workload power. Each 10 um square takes the worst terminal in it. The colour
scale runs to 2% of the supply, with the 1.6% limit marked. Macros are
outlined, and light grey marks an area with no terminal.

.. figure:: images/power_drop_vdd.png
   :width: 100%

   Static drop of VDD at workload power

.. figure:: images/power_drop_vss.png
   :width: 100%

   Static drop of VSS at workload power

5. Supply Electromigration
==========================

The specification allows 35% of the technology LEF's DC current density on
every supply wire and via (70% of half the limit, for 15 years at 125 C). The
figures of record come from the sign-off run's own solution of the routed
database, as the own check ``supply_em_balanced`` reads it. The check divides
the current of a wire by its width across the current and the current of a
via by its number of cuts, against the shapes of the routed database.

The sign-off run writes the current of each resistor of its grid model, but
it leaves out the branches by which its solver ties each cell's and macro's
supply terminal into the grid. Its currents therefore break Kirchhoff's
current law at the nodes where terminals are tied in (every Metal1 node and
the nodes on the macros' Metal4 pins), and they balance at every other node.
The check uses each kind of current only where it holds:

* Metal2 to TopMetal1 and every via class are judged on the run's own
  currents. Each segment must balance at its nodes that carry no terminal,
  within 1 uA and 1% of its own current, or the check fails.
* A Metal1 rail is split into stretches between the via stacks that feed it.
  The current anywhere in a stretch is bounded by the current between its two
  outermost cells, from the difference of their terminal voltages in the run
  and the rail's resistance between the cells' nearer edges, plus each cell's
  current shared to the nearer end by its position. The two cells' terminal
  voltages are taken as the rail's own there. A stretch fed from one end
  only carries at most what its cells draw.
* A stretch without two cells far enough apart for that reading is bounded
  by the Via1 current of the weaker stack at its ends, or of its only stack,
  plus all that its cells draw. The rail meets the grid only through Via1,
  and no current is taken to pass along the rail beneath a stack, because
  the stack's cuts short it there. The check fails on a stretch with no
  stack at either end.
* The Metal1 pin metal of every cell is judged at the cell's own current,
  which its fingers share in proportion to their width.
* A macro's Metal4 supply pin takes current only through the Via4 arrays on
  it and from the macro, so its current is bounded by the via currents on
  one side of each gap plus all that the macro draws.

The check fails above 0.8 of the limit on any of them, the share to which
the grid is sized. The same check, run once more against limits scaled by
0.8 and without that bar, counts the segments, stretches, vias and pins that
come near the limit.

.. include:: power_integrity_tables.rst
   :start-after: .. em start
   :end-before: .. em end

On the sign-off outputs of release 1.0.1 (run 014), the terminal voltages
bound 10,499 of the 11,895 rail stretches and the cells' current 950 fed
from one end. The via stacks' currents bound the other 446. Each of them is
a dead end beyond the last stack of its rail with no cell on it, and the
run's current files hold no Metal1 segment on any of them. The table below
gives them by net.

.. list-table:: Rail stretches bounded by their via stacks' currents, run 014
   :header-rows: 1

   * - Net
     - Stretches
     - Total length
     - Longest
     - Worst ratio to the limit
   * - VDD
     - 220
     - 5,653.74 um
     - 42.16 um
     - 0.184, at (2773.84, 22.68)
   * - VSS
     - 226
     - 6,192.61 um
     - 57.58 um
     - 0.015, at (783.34, 820.26)

On the layout of run 017, the candidate of release 1.1, the terminal voltages
bound 10,499 stretches, the cells' current 933 fed from one end and the via
stacks' currents 463 (VDD 237 over 5,671.50 um, VSS 226 over 6,192.61 um,
the longest 57.58 um). The worst of these last is 0.134 of the limit. The
worst stretch of all, at 0.872, lies on VSS between 1,130.84 and 1,192.66 um
at y 480.06, where the south macro clock feed buffer draws 0.100 mA of the
0.127 mA that the stretch's cells draw.

On the layout of release 1.3 (run 031) every cell that draws more than
0.037 mA stands centred on a via stack of one of its rails (specification,
section 10.6). The worst rail stretch is then 0.417 of the limit, on VDD
between 1,100.84 and 1,162.66 um at y 483.84, where the south macro clock
feed buffer's current enters the stack under it, and the worst of all wires
and vias is 0.492, on a macro's Metal4 supply pin. On that run
``scripts/grid_currents.py`` again finds the currents out of balance only at
tied nodes (VDD 59,157 Metal1, 1,308 Via1, 571 Metal4 and 6 Via4 segments,
VSS 58,227 Metal1, 1,245 Via1 and 226 Metal4).

The balance of the run's currents was surveyed with
``scripts/grid_currents.py`` on the layout of release 1.0 (run 013). On VSS,
67,096 of the 386,076 Metal1 segments and 275 of the 18,715 Metal4 segments
are out of balance at a node with a tied terminal, and none of any layer or
via class at another node. The rail currents cannot be read from the
terminal voltages over short spans either, because the same tie branches
shape the voltage profile along a rail. Over spans of at least 2, 5 and
10 um the currents so read reach 4.0, 1.9 and 1.3 times the limit, while the
through current of a whole stretch between via stacks, as the check takes
it, reaches 0.44 of the limit at most.

The table below compares the worst ratio of each layer and via class with
two other readings of the same layout and power. The raw per-segment
currents of the sign-off run fail on Metal1, on pieces whose currents do not
balance. The layout tool's own solution, at the run's instance powers and
the specification's feed points, balances everywhere and is kept as a
cross-check.

.. include:: power_integrity_tables.rst
   :start-after: .. em_compare start
   :end-before: .. em_compare end

The layout tool's solution drops 0.78% and 0.79% on VDD and VSS, against the
sign-off run's 0.59% and 0.60%. The same solve script run in the sign-off
command's solver on the same DEF and LEFs gives the sign-off figures exactly,
so the difference lies in the solvers' grid models, not in their inputs. Both
solvers were run with one group of layers at a time at almost no resistance
(run 013). With Metal1 at 0.0001 ohm per square they agree within 0.01% of
the supply, while with every via class, or Metal5 and TopMetal1, at almost no
resistance they still differ by 0.20% to 0.23% and by 0.03% to 0.07%. The
difference therefore lies in the Metal1 model. The layout tool takes each
rail between two via stacks as one resistor, while the sign-off solver splits
it at every cell terminal and adds the cells' own pin metal, whose bar lies
on the rail, as a parallel path. At half the Metal1 resistance the layout
tool still drops 0.71%, more than the sign-off solver at the full value, so
the parallel pin metal does not account for the whole gap, and the rest was
not traced.

The maps give the Metal1 rail bounds and the Metal5 strap densities of the
sign-off solution as a ratio to the derated limit, over both rails. Each
10 um square takes the worst rail stretch or segment that crosses it, red
marks a ratio over the limit, and light grey an area without such wires. The
cells' own pins are left out of the Metal1 map and stand in the table only.

.. figure:: images/power_em_metal1.png
   :width: 100%

   Metal1 rail current bound against the derated limit

.. figure:: images/power_em_metal5.png
   :width: 100%

   Metal5 strap current density against the derated limit, sign-off currents

6. Regeneration
===============

The tables of this section are in ``power_integrity_tables.rst``, and the four
maps in ``images/``. Both are generated by ``scripts/power_results.py`` and
are committed with it. They are written again from a sign-off run by

.. code-block:: text

   make power-results SIGNOFF_OUT=build/signoff/full RUN="run NNN" COMMIT=HASH

where RUN and COMMIT name the run in every table and map. The target runs the
own checks supply_em, supply_em_balanced, supply_em_solved and ir_drop_125
where their outputs are missing, older than the run or without a finding,
and supply_em_balanced once more at 0.8 of the limits. The generator then
checks that all of these belong to the same run. Each supply EM report must
count the segments of its current files, and the layout tool's solve must
hold the run's own instance powers and supply terminals. It fails without
writing anything when an input is missing or a line cannot be read. The
current and voltage files stay as build outputs in the sign-off run's
``ir/`` folder and in the ``supply_em_solved/solve/ir/`` folder of the own
checks, and are not committed.
