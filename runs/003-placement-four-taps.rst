.. ---------------------------------------------------------------------------
.. 003-placement-four-taps.rst
.. Placed timing at four taps
.. ---------------------------------------------------------------------------

==================================
Run 003: Placement at Four Taps
==================================

The flow ran from synthesis through detailed placement at commit e560173
(``make all``), with scan flops swapped in and eight chains stitched by
location, on an outline of 2,780 x 1,760 um with the notch blocked. The
floorplan check reports 52.7% utilization of the L-shaped core
(3,970,134 um2). Clocks are still ideal.

.. list-table:: Placed timing by mode
   :header-rows: 1

   * - Mode
     - WNS (ns)
     - TNS (ns)
   * - func
     - +0.099
     - 0
   * - mbist
     - +0.099
     - 0
   * - shift
     - +0.572
     - 0

The 5% bar of the first pass (WNS no worse than -0.36 ns) holds with margin.
The closest endpoints are recovery checks from the synchronized core reset to
correlator control registers, and the APB request payload into the core's read
data register, which is bounded by the 7.2 ns maximum delay. Run 002, the same
flow at eight taps, gave +0.093 ns. The macro read data into the BIST compare
was the worst path there.

Nothing here is routed. Wire load comes from placement estimates, and the
macro clock pins are not yet clocked early.
