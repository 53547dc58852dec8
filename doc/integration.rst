.. ---------------------------------------------------------------------------
.. integration.rst
.. Notes for placing carrier_sync in the chip
.. ---------------------------------------------------------------------------

=================================
Carrier Synchronizer Integration
=================================

1. Block
========

``carrier_sync`` is hardened flat as one level in IHP SG13G2 and delivered as a
placed and routed block on an L-shaped outline. The control-processor
subsystem occupies the notch at the northeast corner, which the block leaves
free of cells, signal routing and supply straps. The block routes its signals
on Metal1 to Metal5 and its grid on Metal1, Metal5 and TopMetal1. TopMetal2
belongs to the chip.

2. Outline and Pins
===================

The outline is given as W x H with the notch at x above 0.6W and y above
0.55H. The frozen figures, the core margins and the feed points are in the
specification's floorplan and power sections. Pins are placed on the edges
listed below.

.. list-table:: Pin edges
   :header-rows: 1

   * - Interface
     - Edge
     - Neighbour
   * - Receive stream
     - West
     - Receive channelizer
   * - Transmit stream, test and status
     - South, test pins east of the transmit pins
     - Transmit path, test controller
   * - APB
     - East-facing notch edge
     - Control processor
   * - Frame strobes
     - North-facing notch edge
     - TDD switch controller
   * - Clocks and resets
     - East-facing notch edge, at the inner corner
     - Clock and reset controller

3. Supply
=========

Each rail is fed at five taps of the chip grid, given as TopMetal1 feed
points: three on the north edge and two on the east edge of the southern leg.
The chip grid must reach every feed point on TopMetal2 with enough via area
for the block's peak current. The block's IR-drop share is the specification's
1.6% at workload power, so the chip grid's own drop adds to it.

4. Clocks and Resets
====================

``core_clk`` (137.5 MHz) and ``apb_clk`` (50 MHz) are asynchronous. Port
delays count from the mean clock arrival at the block's registers, so the
chip's clock tree balances to that arrival, not to the clock pin. Both resets
are active low and may be asserted at any time. Each is released inside the
block through its own synchronizer, and ``test_mode`` takes both around their
synchronizers for scan.

``mbist_en`` is asynchronous and may change at any time. The block ignores the
other test inputs in functional operation, and ``scan_en`` and ``test_mode``
must be held low then.

5. Timing Relations
===================

A frame strobe marks a half-frame boundary of the received signal. It rises a
fixed number of cycles, at most 24, after the receive port accepts the last
input sample of the boundary's decimated sample, so it lies within one
decimated sample (1.04 us) of the boundary as seen at the receive port. The
transmitted signal lags the received one by the FIFO fill, nominally 64
samples (4.17 us), plus at most 17 cycles of datapath, and the TDD switch
controller must add that lag where it switches the transmit path.

The transmit port sends each carrier at exactly 15.36 Msps of ``core_clk``
once the carrier is primed. A downstream block that holds ``tx_tready`` low
delays slots but must return it within 15 slots, or the later slots are lost.

6. Test
=======

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 are
clocked by ``core_clk`` and chain 7 by ``apb_clk``. Shift runs at 25 MHz with
``scan_en`` and ``test_mode`` high. Memory BIST runs at speed on ``core_clk``
with ``mbist_en`` high, and ``mbist_done`` and ``mbist_fail`` report the result
while the request stays high. The result of each macro stays readable in the
BIST register until the next BIST or core reset.

7. Hand-off Views
=================

``make views`` writes the hand-off views of the routed block into the
``views/`` folder of the build (``build/flow/views/`` by default). It reads the
routed database and its GDS as they stand and rebuilds no stage, so a layout
change reaches the views only through ``make route`` and ``make gds``. The
logs, the read-back summaries and the trial top stay in ``views/work/``. The
views are listed below.

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - File
     - Content
   * - Layout
     - ``carrier_sync.gds``
     - The routed layout streamed with the kit's standard-cell and SRAM
       layouts, top cell ``carrier_sync``
   * - Abstract
     - ``carrier_sync.lef``
     - Macro ``carrier_sync`` of class BLOCK with every port, the L-shaped
       outline and the obstructions (section 7.1)
   * - Netlist
     - ``carrier_sync.v``
     - The final netlist of the routed database, fill cells included, without
       supply connections
   * - Constraints
     - ``carrier_sync_func.sdc``, ``carrier_sync_mbist.sdc``,
       ``carrier_sync_shift.sdc``
     - Each mode as the timer holds it on the routed clock tree (section 7.2)
   * - Parasitics
     - ``carrier_sync_slow.spef``, ``carrier_sync_typ.spef``,
       ``carrier_sync_fast.spef``
     - The routed wires extracted with the kit's rules, one file a corner
   * - Timing models
     - ``carrier_sync_slow.lib``, ``carrier_sync_typ.lib``,
       ``carrier_sync_fast.lib``
     - Cell ``carrier_sync`` in library ``carrier_sync_<corner>``, func mode

7.1 Abstract
------------

The SIZE is the bounding box, 2,780 x 1,760 um. The L itself is given as an
obstruction polygon on the technology LEF's OVERLAP layer, which is how LEF
describes a rectilinear block, so a placer that reads it can put the
processor into the notch. The polygon is the die area of the layout.

Metal1 to Metal5 are obstructed over the L and nowhere in the notch. Each
signal pin is cut out of the obstruction on its layer, grown by the layer's
spacing and opened to the edge that it faces. The notch edges lie inside the
bounding box, and under a whole obstruction the router reaches none of the
pins on them. Every signal pin has the shape, layer and place that it has in
the layout.

TopMetal1 carries the block's own grid, so it is obstructed over the L except
at the supply pins, each cut out with the layer's spacing (1.64 um). The
supply pins are the whole TopMetal1 straps that hold a feed point, as the
layout has them, four a net. This keeps each pin equal to the layout's shape
and lets a TopMetal2 strap of any width land on it at the feed point. The
other straps stay under the obstruction, so the chip grid can join the block
only on the columns of the feed points. The sign-off of drop and supply EM
takes the supply at the five points of each rail alone, so a chip grid that
also joins those straps elsewhere feeds them in parallel to the points. The
supply pins are listed below.

.. list-table:: Supply pins on TopMetal1
   :header-rows: 1

   * - Net
     - Strap (x, um)
     - Feed points (x, y, um)
   * - VDD
     - 259 to 267, 815 to 823, 1,371 to 1,379
     - (263, 1,750), (819, 1,750), (1,375, 1,750)
   * - VDD
     - 2,766 to 2,774
     - (2,770, 242), (2,770, 726)
   * - VSS
     - 289 to 297, 845 to 853, 1,401 to 1,409
     - (293, 1,750), (849, 1,750), (1,405, 1,750)
   * - VSS
     - 2,736 to 2,744
     - (2,740, 242), (2,740, 726)

TopMetal2 and TopVia2 carry no obstruction and no pin. The signal pins carry
the antenna areas that the abstract writer gives them. Cut layers are not
obstructed, since the metal above and below each is.

7.2 Timing Views
----------------

Each mode's constraints are read on the routed database with the slow
parasitics and written out by the timer. The port budgets then stand as
plain delays against a named register clock pin (``-reference_pin``), so the
files source nothing and need no helper. They hold the block's own driving
cell and load on every port.

The parasitics and the timing model of each corner are written in a session
of their own, with only that corner's cell and SRAM libraries loaded. The
models come from the func constraints without the driving cells, since a
timing model counts the clock port's driver into every arc. The kit's
extraction rules hold one process model, so the three SPEF files carry the
same parasitics up to the last digits of a few values. They are the flow's
own extraction, whereas sign-off reads the slow and fast corners with 12% more
and less wire capacitance.

The views leave the following out:

- The timing models hold no exception with ``-to`` or ``-through``. The
  7.2 ns bounds between the two clocks are missing, so a path that crosses
  clocks at a port reads tighter there than in the block's own sign-off.
- The mbist and shift modes have no timing model. The chip times them with
  the netlist, the parasitics and the mode's constraints.
- The netlist has no supply connections. The abstract and the layout carry
  them.

7.3 Checks of the Views
-----------------------

``make views`` fails unless every view is non-empty, the abstract agrees with
the layout and every view reads back. The abstract check
(``scripts/check_abstract.py``) holds the abstract to the routed DEF, the
layout view and the specification's feed points. It requires the same ports
with the same directions, every pin shape inside the layout's pin shape on
the same layer, SIZE and the OVERLAP outline equal to the die area, Metal1 to
Metal5 obstructed over the L but for the pin openings, each of which reaches
an edge, no obstruction in the notch, nothing on TopMetal2, and a supply pin
on TopMetal1 at each of the ten feed points with TopMetal1 blocked elsewhere.
It also requires the layout view's top cell to be the abstract's macro, with
the cell and SRAM layouts merged and no shape in the notch.

The layout tool then reads each view back in a session of its own. The
abstract is read with the technology LEF and the three timing models, whose
cell must have the abstract's signal pins. The netlist is linked for each
corner with that corner's libraries and parasitics, every driven net must
carry parasitics, and each mode's constraints are read and timed. Last, a
trial top places the abstract 100 um inside a rectangular die, routes every
signal pin to a port of its own and joins a TopMetal2 grid to the supply
pins. It fails on a routing violation, an unrouted port or a grid via off
the supply pins.

``make views-fault`` shows these checks failing. It plants a signal pin moved
10 um along its edge, an obstruction in the notch and an abstract whose
Metal3 pins lie under a whole obstruction. The abstract check must fail on
each, and the trial top must fail to route to the last.
