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

7. Views
========

``make views`` writes the hand-off views of the routed block into
``build/flow/views/``: the GDS, the LEF abstract, the netlist, the func-mode
SDC, and a Liberty timing view and a SPEF for each of the slow, typical and
fast corners. Each timing view is written in a session of its own from an SDC
without driving cells. The LEF's SIZE is the bounding box, because LEF has no
L-shaped outline, and its obstructions over the notch cover only the layers
that the abstract writer chooses. The block has no shape in the notch, and the
chip's own floorplan must keep the notch for the processor. The timing views
leave out the 7.2 ns bounds between the two clocks, so a path that crosses
clocks at a port reads tighter there than in the block's own sign-off.

