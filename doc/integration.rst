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

Release 1.3 (commit b76d3c6) is the routed layout of run 031 (commit
a1d3321), the whole sign-off run of the release candidate, which the release
run (run 032) rebuilt exactly from a fresh clone and signed off with the
release bars. It is a new layout from RTL, not an ECO. The strobe width of release 1.2 (section 5.4) is now part of the RTL,
and the 18 stretch count flops and the six frame strobe flops sit behind
clock gates like the registers around them, so the block has 190 gates. The
trees behind the clock gates are built of sg13g2_buf_2 and sg13g2_buf_4, the
buffers of the reset and scan enable trees stand at their loads' centres, and
every high-current cell stands on a via stack of one of its rails (the
specification's section 10.6). The block also carries 94 islands of spare
cells for later changes in metal alone (section 6.3). Placement, clock tree,
routing and scan chains are therefore new. The outline, pins, pin order,
feed points and grid are those of release 1.2, and the abstract equals
release 1.2's in its pins, pin order and outline (section 7.3).

Release 1.4 changes release 1.3 in metal alone (section 8). The figures of
sections 2 to 7 are release 1.3's, and section 8 gives what release 1.4
changes.

Release 1.3 draws 36.96 mW at workload against 38.33 mW in release 1.2
(commit c58a545, run 023), which was an ECO on the routed database of
release 1.1 (commit d0377d8, run 018). At the slow corner its setup slack is
+0.267 ns in func and mbist and +0.172 ns in shift, and its hold slack at the
fast corner is +0.103 ns. Release 1.2 gave +0.316 ns and +0.100 ns.

The sign-off command gave SIGNOFF PASS on run 031, with 29 checks passed and
five not applicable, and every one of the project's nine own checks passed.
The supply EM check on the sign-off command's raw currents passed, at 0.813
of the limit at worst on the cells' Metal1 pin metal. The command's current
files still leave out the branches that tie the cells' and macros' terminals
into the grid, so those currents do not balance at these nodes (59,157 VDD and
58,227 VSS Metal1 segments in run 031, all at tied nodes). That tool fault
stays open, and the check of record stays the stand-in
``supply_em_balanced``, which judges the command's own solution where it
holds (Carrier Synchronizer Power Integrity, section 5). It passed at 0.492 of
the limit at worst, on a Metal4 supply pin of a correlation-buffer macro, and
at 0.417 on the Metal1 rails, against 0.872 on a Metal1 rail of VSS in
releases 1.1 and 1.2. Every other figure below comes from run 031 or from its
routed DEF, final netlist and parasitics unless another run is named. Timing
figures are taken with extracted parasitics and 5% OCV at the slow corner
(1.08 V, 125 C) and the fast corner (1.32 V, -40 C).

2. Outline and Keep-outs
========================

The outline is the L given below, in um from the lower left corner of its
bounding box.

.. list-table:: Outline
   :header-rows: 1

   * - Quantity
     - Value
   * - Bounding box
     - 2,780 x 1,760 um
   * - Outline, counterclockwise
     - (0, 0), (2,780, 0), (2,780, 968), (1,668, 968), (1,668, 1,760),
       (0, 1,760)
   * - Notch
     - x from 1,668 to 2,780 um, y from 968 to 1,760 um (1,112 x 792 um)
   * - Area of the L
     - 4,012,096 um2
   * - Core margins
     - 4.80 um in x, 3.78 um in y
   * - Macros inside
     - Ten RM_IHPSG13_2P_256x32_c2_bm_bist, each 702.83 x 136.97 um

The layers are shared between the block and the chip as follows.

.. list-table:: Keep-outs
   :header-rows: 1

   * - Region and layers
     - Block
     - Chip
   * - Notch, every layer
     - Nothing
     - Free for the control-processor subsystem
   * - L, Metal1 to Metal5
     - Signals and grid
     - Keep out. Each signal pin is reached from its edge (section 3)
   * - L, TopMetal1
     - Grid straps
     - Keep out, except at the supply pins on the feed columns (section 4)
   * - L, TopVia2 and TopMetal2
     - Nothing
     - Chip grid, and the TopVia2 arrays on the feed points

Inside the L no cell stands within 10 um of a macro, and the gaps between
macros are held to 25% placement density. Neither rule reaches the chip.

3. Pins
=======

Every signal pin is a rectangle of 0.20 x 0.72 um, with its long side across
the edge. It lies on Metal3 on the west and east-facing edges and on Metal2 on
the south and north-facing edges. Pins on the outer edges touch the edge. Pins
on the notch edges stand 0.24 um inside it, because the router takes the
notch for an obstruction. The table below gives the pin centres along each
edge as the routed DEF of run 031 has them, which are those of release 1.0.1.
Ports follow one another in the order listed, and bit 0 of each bus lies at
the lower coordinate.

.. list-table:: Signal pins, run 031
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Centres (um)
     - Pitch (um)
   * - ``rx_tvalid``, ``rx_tready``, ``rx_tuser[2:0]``
     - West, x = 0
     - Metal3
     - y = 397.44 to 416.64
     - 4.80
   * - ``rx_tdata[31:0]``
     - West, x = 0
     - Metal3
     - y = 421.44 to 570.24
     - 4.80
   * - ``tx_tvalid``, ``tx_tready``, ``tx_tuser[2:0]``
     - South, y = 0
     - Metal2
     - x = 2,293.44 to 2,326.08
     - 8.16
   * - ``tx_tdata[31:0]``
     - South, y = 0
     - Metal2
     - x = 2,334.24 to 2,588.16
     - 8.16 or 8.64
   * - ``scan_en``, ``test_mode``, ``mbist_en``, ``mbist_done``,
       ``mbist_fail``
     - South, y = 0
     - Metal2
     - x = 2,596.32 to 2,628.96
     - 8.16
   * - ``scan_in[7:0]``
     - South, y = 0
     - Metal2
     - x = 2,637.12 to 2,694.72
     - 8.16 or 8.64
   * - ``scan_out[7:0]``
     - South, y = 0
     - Metal2
     - x = 2,702.88 to 2,760.00
     - 8.16 or 8.64
   * - ``core_clk``, ``core_rst_n``, ``apb_clk``, ``apb_rst_n``
     - Notch, east-facing, x = 1,668
     - Metal3
     - y = 987.84 to 1,016.64
     - 9.60
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pready``,
       ``apb_pslverr``
     - Notch, east-facing, x = 1,668
     - Metal3
     - y = 1,120.80 to 1,144.80
     - 5.76 or 6.24
   * - ``apb_paddr[11:0]``
     - Notch, east-facing, x = 1,668
     - Metal3
     - y = 1,150.56 to 1,216.32
     - 5.76 or 6.24
   * - ``apb_pwdata[31:0]``
     - Notch, east-facing, x = 1,668
     - Metal3
     - y = 1,222.08 to 1,406.40
     - 5.76 or 6.24
   * - ``apb_prdata[31:0]``
     - Notch, east-facing, x = 1,668
     - Metal3
     - y = 1,412.64 to 1,596.96
     - 5.76 or 6.24
   * - ``frame_strobe[5:0]``
     - Notch, north-facing, y = 968
     - Metal2
     - x = 2,313.12 to 2,361.12
     - 9.60

The receive pins face the receive channelizer, the transmit and test pins the
transmit path and the test controller, the APB, clock and reset pins the
control processor, and the frame strobes the TDD switch controller. The supply
pins are TopMetal1 straps and are listed in section 7.1.

4. Supply and Power
===================

4.1 Power at Workload
---------------------

The power below is that of the testbench's sustained workload run on the final
netlist, with all six carriers at full rate and every correlator in
acquisition on all three roots. Run 031 took it at the slow corner in func
mode over the steady window from 12,471.5 to 162,456.5 ns (20,623 cycles of
``core_clk``). Glitch power is not counted, because the activity comes from a
simulation without cell delays. The first three rows divide the total by kind
and the next four by class.

.. list-table:: Power at the workload, run 031
   :header-rows: 1

   * - Group
     - Power (mW)
     - Share
   * - Internal
     - 25.47
     - 68.9%
   * - Switching
     - 11.41
     - 30.9%
   * - Leakage
     - 0.07
     - 0.2%
   * - Clock network
     - 6.29
     - 17.0%
   * - Sequential cells
     - 19.20
     - 51.9%
   * - Combinational cells
     - 9.30
     - 25.2%
   * - Macros
     - 2.17
     - 5.9%
   * - Total
     - 36.96
     - 100%

Each rail carries 34.22 mA at this power, against 35.38 mA in release 1.1
(38.21 mW). Most of the saving lies in the clock network, 6.29 mW against
7.31 mW in release 1.1, because the trees behind the clock gates are now
built of smaller buffers.

4.2 Supply Taps
---------------

Each rail is fed at five taps of the chip grid, given as TopMetal1 feed
points, three on the north edge and two on the east edge of the southern leg.
The chip grid must reach all ten feed points from TopMetal2, through a TopVia2
array on the block's TopMetal1 supply pin at each point (section 7.1). Sign-off
of drop and supply EM takes the supply at these points alone.

The table below gives the current of each feed point at workload power in
run 031 from two sources. The first is the sign-off command's own currents,
as the TopMetal1 current out of a 4 um box around the point that
``scripts/grid_currents.py`` prints. These currents balance on TopMetal1 (run
031), and taken on TopMetal1 alone the feed points together give 33.95 mA of
VDD and 34.12 mA of VSS. The second is the layout tool's own solution of the
same grid at the instance powers of run 031, which the power integrity
results set beside the sign-off solution as a cross-check. It is taken as
the current out of the same box on every layer, because part of a north VDD
feed's current leaves its box on Metal5. These sums were made in a separate
session over that solution's current files, and the feed points together
give exactly the 34.22 mA that the instances draw on each rail.

The derated EM limit of TopVia2 is 35% of the technology LEF's DC value, 3.5
mA a cut, read per cut as the specification reads the block's via layers. The
last column gives the least number of TopVia2 cuts that keeps the chip's array
at 0.8 of that limit (2.8 mA a cut) for the larger of the two currents.

.. list-table:: Feed currents at workload power, run 031
   :header-rows: 1

   * - Tap
     - Net
     - Feed point (x, y, um)
     - Sign-off (mA)
     - Solved (mA)
     - TopVia2 cuts
   * - North, x = 0.1W
     - VDD
     - (263, 1,750)
     - 9.98
     - 8.09
     - 4
   * - North, x = 0.1W
     - VSS
     - (293, 1,750)
     - 9.63
     - 8.45
     - 4
   * - North, x = 0.3W
     - VDD
     - (819, 1,750)
     - 8.85
     - 9.61
     - 4
   * - North, x = 0.3W
     - VSS
     - (849, 1,750)
     - 8.75
     - 9.67
     - 4
   * - North, x = 0.5W
     - VDD
     - (1,375, 1,750)
     - 8.99
     - 10.96
     - 4
   * - North, x = 0.5W
     - VSS
     - (1,405, 1,750)
     - 8.98
     - 10.43
     - 4
   * - East, y = 0.1375H
     - VDD
     - (2,770, 242)
     - 3.15
     - 2.80
     - 2
   * - East, y = 0.1375H
     - VSS
     - (2,740, 242)
     - 3.38
     - 2.86
     - 2
   * - East, y = 0.4125H
     - VDD
     - (2,770, 726)
     - 2.98
     - 2.77
     - 2
   * - East, y = 0.4125H
     - VSS
     - (2,740, 726)
     - 3.38
     - 2.81
     - 2

The north taps carry 8.1 to 11.0 mA and the east taps 2.8 to 3.4 mA, so
every north tap needs at least four cuts on each net and every east tap two.
The largest current, 10.96 mA in the solved grid at the VDD point at
x = 0.5W, puts 2.74 mA on each of four cuts (0.78 of the limit). Release 1.1
needed five cuts at that point (11.24 mA), so an array sized for releases 1.1
and 1.2 also serves release 1.3. TopMetal2 and the chip grid's own drop up
to the feed points are outside these figures.

The static drop at workload power was 0.429% on VDD and 0.435% on VSS in run
031, and 0.536% and 0.543% at 1.25 times that power, against the
specification's 1.6% and 2%. The drop is solved with ideal supplies at the
feed points, so the chip grid's own drop up to them adds to it.

4.3 TopMetal1 Density
---------------------

The block's TopMetal1 straps are 8 um wide, one pair of VDD and VSS every
69.5 um, as in every release. In the routed DEF of run 017 (release 1.1) they
cover 22.9% of the L, and 19 to 24% of every 200 um window inside it. Release
1.3 keeps that grid, and run 031 did not measure density. The kit asks for at
least 25% TopMetal1 density (rule TM1.c), so the chip's TopMetal1 fill, run on
the merged layout, must also cover the block's area. The block carries no
TopMetal1 fill.

5. Clocks, Resets and Port Timing
=================================

``core_clk`` (137.5 MHz) and ``apb_clk`` (50 MHz) are asynchronous, and both
run at 25 MHz in scan shift. Port delays count from the mean clock arrival at
the block's registers, so the chip's clock tree balances to that arrival, not
to the clock pin.

5.1 Clock Arrival
-----------------

The arrival at a clock pin is taken midway between its early and late arrival
with OCV, as sign-off takes it for the port budgets. The figures are the same
to the picosecond in func, mbist and shift, since case analysis does not touch
the clock paths, so one row serves all three modes.

.. list-table:: Clock arrival in func, mbist and shift, run 031
   :header-rows: 1

   * - Clock
     - Corner
     - Register clock pins
     - Mean (ns)
     - Minimum (ns)
     - Maximum (ns)
   * - ``core_clk``
     - Slow
     - 9,906
     - 2.224
     - 2.067
     - 2.419
   * - ``core_clk``
     - Fast
     - 9,906
     - 0.948
     - 0.887
     - 1.008
   * - ``apb_clk``
     - Slow
     - 76
     - 0.546
     - 0.543
     - 0.548
   * - ``apb_clk``
     - Fast
     - 76
     - 0.232
     - 0.229
     - 0.233

The figures are those of the sign-off timer's clock sinks in run 031, for
every mode and corner. At the typical corner the means are 1.412 ns for
``core_clk`` and 0.345 ns for ``apb_clk``. The 94 spare flops (section 6.3)
have their clock pins tied low and are not counted.

Sign-off does not count the macro clock pins (``A_CLK``, ``B_CLK``,
``A_BIST_CLK`` and ``B_BIST_CLK`` of the ten macros) among the sinks, and
their midway arrivals were not measured on run 031. The project's insertion
delay check, which reads late arrivals alone at the slow corner in func mode,
gives them 1.757 to 1.842 ns, 0.532 ns ahead of the registers' mean late
arrival (0.471 ns in release 1.1). The latest arrival at any register or
macro clock pin, which the specification holds to 3.0 ns, is 2.540 ns in the
same check. The registers that face the ports (218 on ``core_clk``, 71 on
``apb_clk``) lie within 0.157 ns and 0.003 ns of their clock's mean at the
slow corner.

The arrivals have moved since release 1.1 (run 017), whose clock tree
release 1.2 kept. Its means were 2.044 ns for ``core_clk`` and 0.682 ns for
``apb_clk`` at the slow corner, and 0.896 ns and 0.286 ns at the fast corner,
with a latest arrival of 2.328 ns. The chip's clock tree must be balanced
again to the figures above.

5.2 Port Budgets
----------------

The budgets below are the specification's and hold in func and mbist. Each
port is driven by sg13g2_buf_4 and loaded with 15 fF, and every minimum delay
is zero. The clock gates lie inside the block, so they change no budget,
exception or pin.

.. list-table:: Port budgets in func and mbist
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - Receive
     - ``rx_*``
     - ``core_clk``
     - 2.9
     - 2.9
   * - Transmit
     - ``tx_*``
     - ``core_clk``
     - 3.3
     - 3.3
   * - APB
     - ``apb_p*``
     - ``apb_clk``
     - 10.0
     - 10.0
   * - Frame strobes
     - ``frame_strobe[5:0]``
     - ``core_clk``
     - (none)
     - 3.6
   * - Test and status
     - ``scan_en``, ``test_mode``, ``scan_in[6:0]``, ``scan_out[6:0]``,
       ``mbist_done``, ``mbist_fail``
     - ``core_clk``
     - 3.6
     - 3.6
   * - Last scan chain
     - ``scan_in[7]``, ``scan_out[7]``
     - ``apb_clk``
     - 3.6
     - 3.6

In shift every port has 10 ns each way against the 40 ns clocks. Paths
between the two clocks, and from ``core_rst_n``, ``apb_rst_n`` and
``mbist_en``, are bounded at 7.2 ns and carry no hold check. In run 031 every
mode met setup and hold at every corner. At the slow corner the least setup
slack is 0.267 ns in func and mbist, and 0.172 ns in shift on the recovery
path from ``core_rst_n`` through the test mode's reset bypass under the
7.2 ns bound, where register paths have 1.020 ns. The least hold slack is
0.103 ns, at the fast corner in every mode.

5.3 Resets
----------

``core_rst_n`` and ``apb_rst_n`` are active low and may be asserted at any
time. Each is asserted asynchronously and released inside the block through a
two-stage ``reset_sync`` in its own domain, and ``test_mode`` takes both
around their synchronizers for scan. The table below gives what each reset
does alone.

.. list-table:: Each reset alone
   :header-rows: 1

   * - Reset
     - Effect
     - Ports meanwhile
   * - ``core_rst_n``
     - Clears the datapath, the loop controller, the FIFOs and the core
       registers, configuration, sticky flags and BIST results included,
       but keeps TX_SLOT_PERIOD (release 1.5). After release the memory clear writes zero to every word of the ten
       macros (256 writes, all macros in parallel), and the datapath then
       starts with the reset configuration.
     - ``rx_tready``, ``tx_tvalid`` and the frame strobes stay low until the
       memory clear ends. An APB access to any register completes at once
       with PSLVERR and no effect.
   * - ``apb_rst_n``
     - Returns the APB bridge to idle and abandons an access in progress.
       The core keeps its configuration and its traffic, and the bridge
       issues no request until the synchronized acknowledge is low.
     - Streams and frame strobes run on. The first access after release is
       served normally.

An APB access whose acknowledge has reached the APB side before a core reset
completes normally. Any other access in flight when the core enters reset
completes with PSLVERR, and a write that the core performed is undone by the
reset itself, but for a write of TX_SLOT_PERIOD, which software reads back
after such an error and writes again if it does not hold the intended value.

TX_SLOT_PERIOD (offset 0x02C, release 1.5) returns to 6875 only when the two
resets overlap, with ``core_clk`` running for two edges after the overlap.
The chip's reset controller therefore asserts both resets together at
power-on. Where it cannot, software writes TX_SLOT_PERIOD at every start
before traffic, since the register holds no defined value until such an
overlap. A part clocked at 150 MHz is written 7500, once after each overlap
of both resets. A reset of one domain alone keeps the value.

5.4 Timing Relations
--------------------

A frame strobe marks a half-frame boundary of the received signal. It rises
14 cycles after the receive port accepts the last input sample of the
boundary's decimated sample, so it lies within one
decimated sample (1.04 us) of the boundary as seen at the receive port. The
transmitted signal lags the received one by the FIFO fill, nominally 64
samples (4.17 us), plus at most 17 cycles of datapath, and the TDD switch
controller must add that lag where it switches the transmit path.

From release 1.2 a strobe stays high for STROBE_WIDTH + 1 cycles of
``core_clk`` (7.27 ns to 58.2 ns), set in bits [18:16] of STROBE_OFFSET and
one cycle at reset. The boundary is the strobe's rising edge, which is where
it was in release 1.1. In release 1.3 the width is part of the RTL, and the
six strobe registers sit behind one clock gate, which passes the clock while a
strobe starts, stretches or is high. The gate sets only when the registers
load, not the path to the pins. Each strobe still comes from one register
through an AND with the datapath's run enable, as run 031's final netlist
shows, so it has no glitch.
A receiver that takes the
strobes through a two-stage synchronizer on a clock of period T needs a width
above T plus its flip-flops' setup and hold window: two cycles (14.5 ns) serve
a 100 MHz clock and three cycles (21.8 ns) a 50 MHz clock. The width field
shares its register with the offset, so software writes both together.

The transmit port sends each carrier at exactly 15.36 Msps of ``core_clk``
once the carrier is primed, with TX_SLOT_PERIOD at the core clock in kHz
divided by 20 (6875 at 137.5 MHz, the reset value, and 7500 at 150 MHz). A downstream block that holds ``tx_tready`` low
delays slots but must return it within 15 slots, and then keep it high for
about three cycles for each slot of the stall, while the owed slots are
served, before it stalls again. A later slot is lost: the carrier order goes
on, and the FIFOs keep one word more for each lost slot.

6. Test
=======

``mbist_en`` is asynchronous and may change at any time. The block ignores the
other test inputs in functional operation, and ``scan_en`` and ``test_mode``
must be held low then.

6.1 Scan Chains
---------------

Every functional register is a scan flop, and the flops form eight chains from
``scan_in[i]`` to ``scan_out[i]``. Shift runs at 25 MHz on both clock ports
with ``scan_en`` and ``test_mode`` high. ``core_rst_n`` and ``apb_rst_n``
must be held high while shifting, because ``test_mode`` takes them straight to
the flops. The chains of the final netlist of run 031 are listed below, as
traced from each ``scan_in`` to its ``scan_out`` through the flops' SCD and Q
pins. No chain inverts its data, and every chain ends on a flop with an
asynchronous reset, so every ``scan_out`` is known from reset in functional
operation.

.. list-table:: Scan chains, run 031
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Last flop
   * - 0
     - ``core_clk``
     - 1,415
     - ``u_control_regs.g_carrier_config[3].ratio_init_value[0]$_DFF_PN0_``
   * - 1
     - ``core_clk``
     - 1,415
     - ``u_farrow_resampler.valid[1]$_DFF_PN0_``
   * - 2
     - ``core_clk``
     - 1,415
     - ``u_loop_controller.g_bank[4].peak_freq_error_q[14]$_DFF_PN0_``
   * - 3
     - ``core_clk``
     - 1,416
     - ``u_farrow_resampler.g_carrier[2].history_i_word[5]$_DFF_PN0_``
   * - 4
     - ``core_clk``
     - 1,415
     - ``u_cic_decimator.comb_carrier[1]$_DFFE_PN0P_``
   * - 5
     - ``core_clk``
     - 1,415
     - ``u_cic_decimator.comb_carrier[4]$_DFFE_PN0P_``
   * - 6
     - ``core_clk``
     - 1,415
     - ``u_pss_correlator.block_offset[1]$_DFFE_PN0P_``
   * - 7
     - ``apb_clk``
     - 76
     - ``u_apb_bridge.prdata[22]$_DFFE_PN0P_``

The 9,982 flops all lie on a chain, and the 94 spare flops (section 6.3) on
none. A load of the longest chain takes 1,416 shift cycles, 56.6 us at
25 MHz. The chains differ from those of release 1.2 (1,412 to 1,430 flops on
``core_clk``) in length, order and last flops, so the chip's scan patterns
must be generated again from the netlist of release 1.3. The project's scan
shift check on run 031 passed 256 bits through each chain of the final
netlist, out after exactly its length. The reset check on the same run found
no control output unknown after reset, ``scan_out`` included.

6.2 Memory BIST
---------------

Memory BIST runs March C- at speed on ``core_clk`` on all ten macros in
parallel. The chip's test controller runs it as follows:

1. Hold ``scan_en`` and ``test_mode`` low, take the core out of reset and run
   ``core_clk`` at 137.5 MHz, or at 150 MHz for that grade.
2. Hold ``tx_tready`` high, or let the word on the transmit port be taken.
   Raise ``mbist_en``. After its two-stage synchronizer the transmit port
   stops: it keeps a presented word until ``tx_tready`` takes it and drops
   the words behind it. In the next cycle the block drops ``rx_tready``,
   ``tx_tvalid`` and the frame strobes, discards the samples in flight and
   enters BIST. With ``tx_tready`` held low the entry waits, and
   ``mbist_done`` comes one cycle later for each cycle of the wait. A wait
   of about 1,900 cycles or more sets the FIFO overflow flags, which
   software clears after BIST.
3. Wait while the march runs. It makes ten operations on each of the 256
   words, one a cycle, which takes 2,560 cycles (18.6 us).
4. When ``mbist_done`` rises, read ``mbist_fail``. Both hold while
   ``mbist_en`` stays high. The BIST register (offset 0x028) gives the result
   of each macro over APB.
5. Lower ``mbist_en``. The block leaves BIST, runs the memory clear and
   restarts the datapath as after a core reset, keeping its configuration,
   sticky flags and BIST results.

A fall of ``mbist_en`` before the march ends stops it with DONE low. In run
031 the testbench's BIST run passed on the final netlist in gate-level
simulation, and the mbist mode met setup and hold with the same slack as
func.

6.3 Spare Cells
---------------

The block carries 94 islands of spare cells, so that a later change of the
block can be made in metal alone (the specification's section 9.1). Each
island holds 17 cells, listed below, 1,598 cells and 19,955 um2 in all (1.73%
of the cell area). Every logic cell of run 031 lies within 189 um of an
island.

.. list-table:: Cells of one island
   :header-rows: 1

   * - Cell
     - Count
   * - sg13g2_sdfrbp_1
     - 1
   * - sg13g2_a22oi_1, sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_inv_1
     - 2 each
   * - sg13g2_mux2_1, sg13g2_buf_2, sg13g2_xor2_1, sg13g2_o21ai_1,
       sg13g2_a21oi_1
     - 1 each
   * - sg13g2_tielo
     - 3

The spare cells are in the final netlist as instances named
``spare_<island>_<kind>_<index>``. Every input is tied low through a tie cell
of its island, on nets named ``spare_<island>_low_<row>``, and every output is
left open. The spare flop is held in reset with its clock tied low, so it is
on no clock tree and in no scan chain, and pattern generation sees it as a
non-scan flop whose output drives nothing. The layout holds every spare cell
fixed and dont_touch. The chip's tools must keep them as they are, since a
later change in metal alone relies on them. No dead-logic sweep, tie merge,
resizing or scan insertion at chip level may remove, change or stitch a
``spare_*`` instance or its tie nets, which a dont_touch on ``spare_*``
ensures.

7. Hand-off Views
=================

``make views`` writes the hand-off views of the routed block into the
``views/`` folder of the build (``build/flow/views/`` by default). It reads the
routed database and its GDS as they stand and rebuilds no stage, so a layout
change reaches the views only through ``make route`` and ``make gds``. Its
read-back compares every port with a sign-off run of the same routed DEF
(``build/signoff/full`` unless ``VIEWS_SIGNOFF`` names another), so the views
follow ``make signoff``. The logs, the read-back summaries and the trial top
stay in ``views/work/``. The views are listed below. The abstract is
compared with release 1.2's pins, pin order and outline through
``tests/cases/abstract_release_1.2.lef`` (section 7.3).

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
     - ``carrier_sync_<mode>_<corner>.sdc``, nine files
     - Each of the modes func, mbist and shift at each of the corners slow,
       typ and fast, as sign-off times it there (section 7.2)
   * - Parasitics
     - ``carrier_sync_slow.spef``, ``carrier_sync_typ.spef``,
       ``carrier_sync_fast.spef``
     - The routed wires extracted with the kit's rules, with each corner's
       wire capacitance
   * - Timing models
     - ``carrier_sync_<mode>_<corner>.lib``, nine files
     - Cell ``carrier_sync`` in library ``carrier_sync_<mode>_<corner>``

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

The timing views come in sets of one mode at one corner. The chip times the
block in a mode at a corner with that corner's cell and SRAM libraries and
the files of the table below, where ``<mode>`` is func, mbist or shift.

.. list-table:: Timing views by corner
   :header-rows: 1

   * - Corner
     - Libraries of the kit
     - Parasitics
     - Constraints
     - Timing model
   * - Slow, 1.08 V, 125 C
     - ``sg13g2_stdcell_slow_1p08V_125C``,
       ``RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C``
     - ``carrier_sync_slow.spef``
     - ``carrier_sync_<mode>_slow.sdc``
     - ``carrier_sync_<mode>_slow.lib``
   * - Typical, 1.20 V, 25 C
     - ``sg13g2_stdcell_typ_1p20V_25C``,
       ``RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C``
     - ``carrier_sync_typ.spef``
     - ``carrier_sync_<mode>_typ.sdc``
     - ``carrier_sync_<mode>_typ.lib``
   * - Fast, 1.32 V, -40 C
     - ``sg13g2_stdcell_fast_1p32V_m40C``,
       ``RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C``
     - ``carrier_sync_fast.spef``
     - ``carrier_sync_<mode>_fast.sdc``
     - ``carrier_sync_<mode>_fast.lib``

A constraints file must be read only at its own corner. Each port budget
counts from the mean clock arrival at the block's registers, which moves
with the corner (section 5.1), and the file gives it as a plain delay
against the register clock pin whose arrival lies nearest that mean at its
corner (``-reference_pin``). That is the pin that sign-off chooses in its
session of the same mode and corner, so the files source nothing and need no
helper. Read at another corner, a file puts its pin's offset from that
corner's mean into every budget. Release 1.2's views had one file a mode,
written at the slow corner, and gave port hold +0.042 ns on ``tx_tdata[7]``
at the fast corner, where sign-off gave that port +0.127 ns (run 023).
The files also hold the block's own driving cell and load on every port and
the 5% OCV derates, which the chip's constraints replace with its own.

The extraction takes the kit's rules, which hold one process model. The
typical file carries the wires as extracted, and the slow and fast files
carry the same values with the capacitance unit set to 1.12 and 0.88 pF, the
maximum and minimum RC at which sign-off reads those corners. A reader that
ignores the unit's factor times the slow and fast corners on nominal wires.
Parasitics, constraints and models are written in OpenROAD, each file in a
session with only its corner's libraries loaded.

Each timing model is written from the netlist view with its mode's
constraints at its corner, without the driving cells, since a timing model
counts the clock port's driver into every arc. Its arcs count from the
block's clock pins with the clock tree inside, which the model gives as
clock tree paths, so the chip times it with a propagated clock. With an
ideal clock the timer takes the block's insertion delay off every arc. A
model has one table for each arc, which serves setup and hold alike,
whereas sign-off times each path with early and late derates and removes
the pessimism of the shared clock path. Port slack read through a model
therefore differs from sign-off's, and the read-back compares it with
nothing. The chip signs off port timing with the netlist, the parasitics
and the constraints of the same mode and corner, and takes the models for
planning.

The views leave the following out:

- The timing models hold no exception with ``-to`` or ``-through``. The
  7.2 ns bounds between the two clocks are missing, so a path that crosses
  clocks at a port reads tighter there than in the block's own sign-off.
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

The abstract must also equal release 1.2's in every pin's direction, use,
layer and shapes, the order of the signal pins along each edge, the macro's
size and class, and the outline (``scripts/compare_abstracts.py``). Release
1.2's abstract is kept as ``tests/cases/abstract_release_1.2.lef``, which
``scripts/reduce_abstract.py`` made from the abstract of ``make eco-views``
at commit c58a545 by leaving out the antenna values and every obstruction
but the outline. ``make release-pins`` builds that abstract again in a
worktree of c58a545 and requires the reduced file to equal the committed
one.

Each view is then read back in a session of its own. The abstract is read
with the technology LEF and the nine timing models, whose cell must have the
abstract's signal pins. The netlist is linked in OpenROAD for each mode at
each corner with that corner's libraries, parasitics and constraints, and
every driven net must carry parasitics. The worst path to each endpoint that
starts or ends at a port is then set against the sign-off run's list of
the same mode and corner (``scripts/compare_port_timing.py``). Every port's
input and output delays, clock, reference pin and driving cell must be those
that sign-off read, and each port's least setup and hold slack over those
paths must lie within 5 ps of sign-off's. The run must be of the same routed
DEF. The table of every figure, the largest difference first, is
``views/work/ports.tsv``. Last, a trial top places the abstract 100 um
inside a rectangular die, routes every signal pin to a port of its own and
joins a TopMetal2 grid to the supply pins. It fails on a routing violation,
an unrouted port or a grid via off the supply pins.

The views of release 1.3 were built from the routed DEF of run 031 and read
back against its sign-off. The results are given below.

.. list-table:: Checks of the views, run 031
   :header-rows: 1

   * - Check
     - Result
   * - Abstract against release 1.2's
     - 188 pins, their order along the four edges and the outline equal
   * - Timing models against the abstract
     - Nine models, 186 signal pins each, as in the abstract
   * - Netlist read-back, nine sessions
     - 213,120 instances, no driven net without parasitics, no
       unconstrained endpoint
   * - Port slack against sign-off
     - 2,253 figures of 156 ports, every one equal to sign-off's within
       0.1 ps (hold of ``tx_tdata[7]`` +0.254 ns at the fast corner)
   * - Trial top
     - 186 of 186 ports routed, no routing violation, 50 VDD and 53 VSS
       vias on the supply pins and none off them

``make views-fault`` shows these checks failing. It plants a signal pin moved
10 um along its edge, an obstruction in the notch and an abstract whose
Metal3 pins lie under a whole obstruction. The abstract check must fail on
each, the trial top must fail to route to the last, and the comparison with
release 1.2 must fail on the moved pin. The port comparison must fail on the
func mode at the fast corner read back with the slow corner's constraints,
as release 1.2's views were read, and the netlist's read-back on fast
parasitics that lack one driven net.

8. Release 1.4
==============

Release 1.4 adds UNLOCK_MISSES to CONTROL (section 8.2). It is made in metal
alone on the routed layout of release 1.3 (the specification's section
13.4). No cell is added, removed, moved or resized, tie and fill cells
included, and the change is carried by spare cells of the islands of
section 6.3, joined by new wiring. The outline, pins, pin order, feed
points, grid and clock trunks are those of release 1.3, so integration takes
new metal and new views, nothing else. The ECO's sign-off holds them, every
cell and its place, and the clock tree but for its three new sinks, to the
routed DEF of release 1.3 (runs 031 and 032).

Release 1.4 is commit 3f0af25. Its release run (run 035) rebuilt the
layouts of run 034 exactly, so the figures of run 034 below hold for it.
The table below gives release 1.4 beside release 1.3.

.. list-table:: Release 1.4 against release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 031)
     - Release 1.4 (run 034)
   * - Power at workload, slow corner
     - 36.96 mW
     - 36.96 mW
   * - Setup slack, func and mbist, slow corner
     - +0.267 ns
     - +0.267 ns
   * - Setup slack, shift, slow corner
     - +0.172 ns
     - +0.172 ns
   * - Hold slack, fast corner
     - +0.103 ns
     - +0.103 ns
   * - Spare cells used
     - none
     - 18, in seven islands
   * - Nets routed again
     - (new layout)
     - 69

8.1 Masks
---------

Every cell and fill cell stands as in release 1.3, so the masks of the
devices and contacts do not change. The ECO's sign-off holds Metal4, Via4,
Metal5, TopVia1 and TopMetal1 to release 1.3's routed DEF, and its
``[frozen]`` result lists each of them with no change. The layers that
changed are those on which the routed DEF of release 1.4 differs from
release 1.3's, as ``make eco-views ECO=unlock_misses`` compares them
(``scripts/def_layer_changes.py``). They are given below. Metal1 and Via3
did not change.

.. list-table:: Masks changed in release 1.4, run 034
   :header-rows: 1

   * - Layer
     - Segments or cuts removed
     - Added
     - Nets
   * - Via1
     - 93
     - 110
     - 60
   * - Metal2
     - 197
     - 423
     - 69
   * - Via2
     - 130
     - 347
     - 69
   * - Metal3
     - 114
     - 343
     - 69

8.2 UNLOCK_MISSES
-----------------

CONTROL (offset 0x004) gains UNLOCK_MISSES in bits 6:4. It holds the number
of consecutive missed windows at which a tracking carrier unlocks, minus one
(0 to 7 for 1 to 8 misses). The field resets to 3, so CONTROL resets to
0x0000_0037, and a carrier unlocks at four misses as in release 1.3 while
software leaves CONTROL unwritten. The core reset returns the field to 3,
and the memory clear, BIST and an APB reset keep it. A carrier unlocks when
its miss count, after rising at a window's close, is the field plus one or
more, so a value written at or below the count of a carrier in a fade
unlocks it at its next miss (the specification's section 3.5.2, Carrier
Synchronizer Interface, sections 4 and 5).

Every write of CONTROL also writes bits 6:4. A driver for release 1.3 that
writes zero there with the loop enables and HOLD_ACQUIRE therefore sets an
unlock at the first miss, and it must write 3 there to keep four misses.

8.3 Scan Chains
---------------

The three flops of the field are spare flops (sg13g2_sdfrbp_1), now clocked
from a leaf of the CONTROL register's gated clock and reset from the core
reset tree. Bits 4 and 5 are stored inverted, because the spare flop resets
to 0 and their reset value is 1. Each flop joined a ``core_clk`` chain in
one link, between two flops that follow each other in release 1.3. It takes
SCD from the Q of the flop before and drives the SCD of the flop after, so
every chain keeps its first and last flops. The table below gives the links
in their order from ``scan_in``, as traced in the final netlist of run 034.
The position counts the flops from ``scan_in``, the new flop included.

.. list-table:: New flops in the scan chains, run 034
   :header-rows: 1
   :widths: 8 10 32 18 32

   * - Chain
     - Position
     - Flop before
     - New flop
     - Flop after
   * - 1
     - 38
     - ``u_control_regs.g_carrier_config[4].ratio_init_value[5]$_DFF_PN0_``
     - ``spare_89_flop_0``, bit 5 inverted
     - ``u_control_regs.g_carrier_config[5].ratio_init_value[5]$_DFF_PN0_``
   * - 2
     - 95
     - ``u_loop_controller.fill_sample[0]$_DFFE_PN0P_``
     - ``spare_1_flop_0``, bit 6
     - ``u_control_regs.fill_loop_en$_DFF_PN1_``
   * - 2
     - 1,082
     - ``u_loop_controller.g_bank[4].peak_freq_error_q[21]$_DFF_PN0_``
     - ``spare_92_flop_0``, bit 4 inverted
     - ``u_loop_controller.g_bank[4].peak_freq_error_q[19]$_DFF_PN0_``

The chains then hold the flops below. The long chains stay within two flops
of each other, and a load of the longest takes 1,417 shift cycles, 56.7 us
at 25 MHz. The other 91 spare flops stay in no chain.

.. list-table:: Chain lengths
   :header-rows: 1

   * - Chain
     - Clock
     - Release 1.3 (run 031)
     - Release 1.4 (run 034)
   * - 0
     - ``core_clk``
     - 1,415
     - 1,415
   * - 1
     - ``core_clk``
     - 1,415
     - 1,416
   * - 2
     - ``core_clk``
     - 1,415
     - 1,417
   * - 3
     - ``core_clk``
     - 1,416
     - 1,416
   * - 4 to 6
     - ``core_clk``
     - 1,415 each
     - 1,415 each
   * - 7
     - ``apb_clk``
     - 76
     - 76

8.4 Spare Cells Used
--------------------

The change takes the 18 spare cells below, in seven islands, as the stages
mapped them in run 034. The spares left in each island are the island's cells of section 6.3
(the specification's section 9.1) less those used there. The used spares
keep their ``spare_*`` names, so the dont_touch of section 6.3 keeps them as
well. Every input of a spare left unused stays tied, which LVS of the ECO's
GDS in its sign-off checks.

.. list-table:: Spare cells used, run 034
   :header-rows: 1

   * - Instance
     - Kind
     - Island
   * - ``spare_1_a21oi_0``
     - sg13g2_a21oi_1
     - 1
   * - ``spare_1_flop_0``
     - sg13g2_sdfrbp_1
     - 1
   * - ``spare_1_inv_0``
     - sg13g2_inv_1
     - 1
   * - ``spare_82_a21oi_0``
     - sg13g2_a21oi_1
     - 82
   * - ``spare_82_inv_0``
     - sg13g2_inv_1
     - 82
   * - ``spare_86_a22oi_0``
     - sg13g2_a22oi_1
     - 86
   * - ``spare_86_nor2_0``
     - sg13g2_nor2_1
     - 86
   * - ``spare_86_o21ai_0``
     - sg13g2_o21ai_1
     - 86
   * - ``spare_87_inv_1``
     - sg13g2_inv_1
     - 87
   * - ``spare_87_mux2_0``
     - sg13g2_mux2_1
     - 87
   * - ``spare_87_nand2_0``
     - sg13g2_nand2_1
     - 87
   * - ``spare_87_nand2_1``
     - sg13g2_nand2_1
     - 87
   * - ``spare_87_o21ai_0``
     - sg13g2_o21ai_1
     - 87
   * - ``spare_88_nor2_1``
     - sg13g2_nor2_1
     - 88
   * - ``spare_89_flop_0``
     - sg13g2_sdfrbp_1
     - 89
   * - ``spare_92_a21oi_0``
     - sg13g2_a21oi_1
     - 92
   * - ``spare_92_flop_0``
     - sg13g2_sdfrbp_1
     - 92
   * - ``spare_92_inv_1``
     - sg13g2_inv_1
     - 92

The table below gives, for each island used, the spares taken and those
left. The other 87 islands keep all 14 of their logic cells.

.. list-table:: Spare cells used and left in the islands used, run 034
   :header-rows: 1
   :widths: 10 40 50

   * - Island
     - Used
     - Left (sg13g2_ cells)
   * - 1
     - sdfrbp_1, inv_1, a21oi_1
     - a22oi_1 x2, nand2_1 x2, nor2_1 x2, inv_1, mux2_1, buf_2, xor2_1, o21ai_1
   * - 82
     - inv_1, a21oi_1
     - sdfrbp_1, a22oi_1 x2, nand2_1 x2, nor2_1 x2, inv_1, mux2_1, buf_2, xor2_1, o21ai_1
   * - 86
     - a22oi_1, nor2_1, o21ai_1
     - sdfrbp_1, a22oi_1, nand2_1 x2, nor2_1, inv_1 x2, mux2_1, buf_2, xor2_1, a21oi_1
   * - 87
     - nand2_1 x2, inv_1, mux2_1, o21ai_1
     - sdfrbp_1, a22oi_1 x2, nor2_1 x2, inv_1, buf_2, xor2_1, a21oi_1
   * - 88
     - nor2_1
     - sdfrbp_1, a22oi_1 x2, nand2_1 x2, nor2_1, inv_1 x2, mux2_1, buf_2, xor2_1, o21ai_1, a21oi_1
   * - 89
     - sdfrbp_1
     - a22oi_1 x2, nand2_1 x2, nor2_1 x2, inv_1 x2, mux2_1, buf_2, xor2_1, o21ai_1, a21oi_1
   * - 92
     - sdfrbp_1, inv_1, a21oi_1
     - a22oi_1 x2, nand2_1 x2, nor2_1 x2, inv_1, mux2_1, buf_2, xor2_1, o21ai_1

The route set aside ``spare_1_inv_1`` and ``spare_88_flop_0``, on whose pins
the router found no access point under the wiring held around them (run
034). They stay tied and unused, and are counted as left above, but a later
change can take them only with that wiring routed again.

8.5 What the Chip Runs Again
----------------------------

The chip must run its DRC and LVS again with the block's new GDS, since
its metal changed. On the block's GDS alone, the sign-off command's DRC and
LVS passed (run 035), the kit's extra DRC rules passed, and the stricter
antenna deck of the sign-off command's closing notes found no gate over its
limit (run 036). Its scan patterns must be generated again from the final
netlist of release 1.4, with the three new flops in chains 1 and 2 (section
8.3). Its timing must be run again with the new views, which
``make eco-views ECO=unlock_misses`` builds from the ECO's routed database
as section 7 describes. These are the netlist, the SPEF of each corner, and an
SDC and a timing model for each mode and corner, each port read back within
5 ps of the ECO's sign-off (run 034). The three flops are new sinks of the
clock tree, so the clock arrivals of section 5.1 must be taken again from
that sign-off. The abstract equals release 1.3's in pins, pin order and
outline (run 034), so the chip's floorplan and its routing to the block stay
as they are. Drivers must set UNLOCK_MISSES in every CONTROL write (section
8.2).

9. Release 1.5
==============

Release 1.5 is laid out again from its RTL on release 1.3's floorplan, grid,
macro and pin placement, with 95 spare islands by release 1.3's rules (the
reach needs one more island on this placement than on release 1.3's). Every
cell may have moved, so the chip takes all of the block's masks and views
again. The abstract equals release 1.2's in its 188 pins, their order along
each edge and the outline, so the chip's floorplan and its routing to the
block stay as they are. The table below gives release 1.5 beside release
1.4.

.. list-table:: Release 1.5 against release 1.4
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 035)
     - Release 1.5 (run 042)
   * - Power at workload, slow corner
     - 36.96 mW
     - 37.203 mW, over the goal of 37.2 mW
   * - Setup slack, func and mbist, slow corner
     - +0.267 ns
     - +0.270 ns
   * - Setup slack, shift, slow corner
     - +0.172 ns
     - +0.924 ns
   * - Hold slack, fast corner
     - +0.103 ns
     - +0.096 ns
   * - Longest path from ``core_rst_n`` to a reset pin, shift, slow corner
     - 6.795 ns
     - 1.883 ns
   * - Clock insertion delay, slow corner
     - 2.540 ns
     - 2.572 ns
   * - Scan chains
     - 1,415 to 1,417 and 76 flops
     - 1,417 to 1,418 and 76 flops

9.1 Registers and Ports
-----------------------

TX_SLOT_PERIOD (offset 0x02C) holds the transmit slot period, the core clock
in kHz divided by 20. Its reset value, 6875, serves 137.5 MHz, so a driver of
release 1.4 runs unchanged at that clock. At 150 MHz software writes 7500
after every overlap of both resets (section 5.3). CONTROL resets to
0x0000_0037 and holds UNLOCK_MISSES in bits 6:4, now in the RTL. The
transmit port keeps a presented word until it is taken, also at BIST entry,
which waits for it (section 6.2). The ports, their directions and their
budgets are those of release 1.4.

9.2 What the Chip Runs Again
----------------------------

The chip must run its DRC, LVS and timing again with the new GDS, netlist
and views, and generate its scan patterns again from the new final netlist.
On the block's GDS alone the sign-off command's DRC and LVS passed and the
kit's extra DRC rules passed (run 042). ``make views`` builds the views of
section 7 from the routed database, and each port read back within 5 ps of
the sign-off run in 9 sessions of a mode at a corner (2,304 slack figures
of 160 ports). The clock arrivals of section 5.1 are taken again from the
new sign-off. The resets now reach their flops through designed trees, so
recovery in func keeps +4.42 ns and removal +0.59 ns at the fast corner.

10. Release 1.6
===============

Release 1.6 mends five faults of release 1.5 in the RTL and is laid out
again on the same floorplan, grid, macro and pin placement. Every cell may
have moved, so the chip takes all of the block's masks and views again. The
table below gives release 1.6 beside release 1.5.

.. list-table:: Release 1.6 against release 1.5
   :header-rows: 1

   * - Figure
     - Release 1.5 (run 042)
     - Release 1.6 (run 047)
   * - Power at workload, slow corner
     - 37.203 mW
     - 37.509 mW, over the goal of 37.2 mW
   * - Setup slack, func and mbist, slow corner
     - +0.270 ns
     - +0.325 ns
   * - Setup slack, shift, slow corner
     - +0.924 ns
     - +0.977 ns
   * - Hold slack, fast corner
     - +0.096 ns
     - +0.096 ns
   * - Clock insertion delay, slow corner
     - 2.572 ns, macros 0.474 ns ahead
     - 2.878 ns, macros 0.647 ns ahead
   * - Scan chains
     - 1,417 to 1,418 and 76 flops
     - 1,410 to 1,411 and 76 flops

10.1 Registers and Ports
------------------------

The ports, their directions and budgets and the register map are those of
release 1.5. Software sees these changes:

- STROBE_OFFSET resets to 3633, one more than before, so that the strobe of
  an LTE TDD carrier lies within one decimated sample of the half-frame
  boundary at every timing of the PSS against the decimation grid. A driver
  that writes its own offset derives it as the specification's section 3.5.4
  does.
- FREQ_ERROR shows the error sum of the last found peak, the errors of the
  results before, at and after it in units of 2^8 of the correlator's error,
  and reads zero after a lock. A lock and a peak on a window's last result
  no longer step the frequency word. A carrier without a frequency offset
  settles within 322 Hz without noise, a frequency word of 352, at any
  timing of its PSS (specification, section 3.5.5), where release 1.5
  pulled it up to about 1.5 kHz away. No bound is given with noise.
- A downstream block may hold ``tx_tready`` low for 15 slots and lose none
  (section 5.4).
- An APB access that reaches the core in the first cycle of a memory clear
  is refused with PSLVERR and has no effect, and one taken in the cycle
  before completes normally, whatever the order in which the two clock
  domains see it.

10.2 What the Chip Runs Again
-----------------------------

The chip must run its DRC, LVS and timing again with the new GDS, netlist
and views, and generate its scan patterns again from the new final netlist.
On the block's GDS alone the sign-off command's DRC and LVS passed, and the
kit's extra DRC rules passed on the same GDS (run 047 and its record).
``make views`` builds the views of section 7 from the routed database, whose
abstract equals release 1.2's in its 188 pins, their order and the outline,
and each port read back within 5 ps of the sign-off run in 9 sessions of a
mode at a corner (2,322 slack figures of 163 ports). The clock arrivals of section 5.1 are taken again from the new
sign-off, since the macro lead is now 0.6 ns.

11. Release 1.6.1
=================

Release 1.6.1 is release 1.6's RTL laid out again, with placement that
prices power against area, so that registers gather by the clock gates
that drive them. The floorplan, grid, macros, pins and clock trunk plan
are those of release 1.6. Every cell may have moved, so the chip takes all
of the block's masks and views again. The table below gives release 1.6.1
beside release 1.6.

.. list-table:: Release 1.6.1 against release 1.6
   :header-rows: 1

   * - Figure
     - Release 1.6 (run 047)
     - Release 1.6.1 (run 051)
   * - Power at workload, slow corner
     - 37.509 mW, over the goal of 37.2 mW
     - 37.049 mW
   * - Setup slack, func and mbist, slow corner
     - +0.325 ns
     - +0.372 ns
   * - Setup slack, shift, slow corner
     - +0.977 ns
     - +0.922 ns
   * - Hold slack, fast corner
     - +0.096 ns
     - +0.101 ns
   * - Clock insertion delay, slow corner
     - 2.878 ns, macros 0.647 ns ahead
     - 2.560 ns, macros 0.648 ns ahead
   * - Scan chains
     - 1,410 to 1,411 and 76 flops
     - 1,410 to 1,411 and 76 flops
   * - Spare islands
     - 93
     - 97

11.1 Registers and Ports
------------------------

The ports, their directions and budgets, the register map and the
behaviour are those of release 1.6. Software sees no change.

11.2 What the Chip Runs Again
-----------------------------

The chip must run its DRC, LVS and timing again with the new GDS, netlist
and views, and generate its scan patterns again from the new final netlist.
On the block's GDS alone the sign-off command's DRC and LVS passed, and
the kit's extra DRC rules passed on the same GDS (run 051 and its record).
``make views`` builds the views of section 7 from the routed database, whose
abstract equals release 1.2's in its 188 pins, their order and the outline,
and each port read back within 5 ps of the sign-off run in 9 sessions of a
mode at a corner (2,313 slack figures of 163 ports). The clock arrivals of
section 5.1 are taken again from the new sign-off, since the tree is
0.32 ns shorter.
