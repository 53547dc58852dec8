.. ---------------------------------------------------------------------------
.. 004-first-signoff.rst
.. First routed layout and its whole sign-off run
.. ---------------------------------------------------------------------------

===============================
Run 004: First Sign-off Run
===============================

The flow ran from the four-tap netlist to GDS at commit 5a9cb83, on the
outline frozen at 2,780 x 1,760 um, and the whole sign-off command ran on it
at commit 12e271f (``signoff run signoff/carrier_sync.toml --out
build/signoff/full -j 8``). The clock stage plans a root buffer at the clock
pin by the notch corner, one buffer for each leg and nine taps over the legs'
registers, two in the west leg and seven in the southern leg. The trees below
the 113 clock gates are built first, so that the taps' trees hang each gate
earlier by its own tree's delay. The early taps are then delayed on the trunk
to the latest tap's mean arrival, and the ten macros hang on the trunk root
through a feed buffer for each leg. The 648 clock nets above the leaf drivers
carry the double-width, double-spacing rule on Metal4 and Metal5. The whole
flow from the floorplan to GDS takes under three minutes on eight threads.

The layout figures of this run are given below.

.. list-table:: Layout of run 004
   :header-rows: 1

   * - Figure
     - Value
   * - Clock insertion at the slow corner (sign-off)
     - 1.80 to 2.20 ns at core_clk registers, mean 2.00 ns
   * - Macro clock lead (flow's extracted timing)
     - about 0.46 ns ahead of the register mean
   * - Global route
     - no overflow. 102 gcell edges exceed the adjusted capacity (0.65 on
       Metal2, 0.50 on Metal3, 0.15 above) by 114 tracks, all within the real
       capacity
   * - Router violations
     - 0 after 7 rounds, 91 before the notch pins moved (below)
   * - Antenna violations
     - 0 (12 diodes from the global-route repair)

The run printed SIGNOFF FAIL after 100 minutes, 25 checks passing (DRC alone
took 5,987 s). The checks that failed are the following, with the lines of
the report.

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail unread_input: 11 unread inputs not listed under [[allow]] what = "unread_input":
           apb_paddr[0], apb_paddr[1], apb_penable, apb_pwdata[24], apb_pwdata[25] and 6 more
   FAIL  electrical   25 of 28 items passed
           fail slew/func/slow_1p08V_125C: 6 pins over; worst
           u_corr_buffer_2.bist_mismatch$_SDFF_PP0_/RESET_B 2.786 ns (at most 2.507)
   FAIL  slack        57 of 60 items passed
           fail hold/func/fast_1p32V_m40C: -0.004901 ns (at least 0), scan_in[1] to
           u_loop_controller.g_bank[3].peak_freq_error_q[15]$_DFF_PN0_/SCD
   FAIL  clocks       21 of 24 items passed
           fail slew/func/typ_1p20V_25C: 188.69 ps (at most 150),
           u_control_regs.threshold[0]$_DFF_PN0_/CLK; 24 of 9951 pins over
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for carrier_sync: run once with --record, and commit it

DRC, LVS, routing, antenna, grid, IR, power and gate simulation passed. The
deck's own report still held 2,072 M2.b and 8 NW.b1 markers on the line
y = 963.9 um, where the buffer and FIFO macros stood back to back. The kit's
SRAM layout has Metal2 within 0.03 um of its top edge and n-well at that
edge, so the two rows left 0.06 um between their Metal2 shapes. Sign-off takes
the kit's macros as black boxes and did not count these markers.

Causes and fixes:

- Clock slew. Four clock gates in the register file drove their eight
  registers straight, since the tree builder leaves small gated nets alone,
  and the gate's output is weak. Every gate left without a tree now gets a
  buffer for each group of up to eight registers, and the tree aims at
  0.20 ns of slew at the slow corner.
- Signal slew. Setup repair after the tree placed a ``sg13g2_buf_1`` on a
  tie-high net of RESET_B pins that runs 1.4 mm, and no slew repair came
  after it. Slew and load are now repaired with 20% margin after every
  timing repair, since sign-off reads the wires 12% heavier.
- Hold. The flow repaired hold with 0.10 ns margin on estimated wires only,
  and the scan input's path came out 5 ps short on extracted wires with 12%
  less capacitance. Hold is now repaired once more on the extracted routes
  with 0.08 ns margin, followed by an incremental route.
- Macro abutment. The upper macro pair stands 2.4 um higher, which clears
  M2.b and the 1.8 um of p-well that NW.b1 asks between n-wells, so that the
  whole deck is clean there too.
- Unread inputs. The RTL reads neither the APB byte-address bits nor
  apb_penable nor the upper write-data bits. The configuration now lists
  them under [[allow]] with their reasons (commit 8f7038e).

Before the sign-off run, the router had left 91 shorts between the pins on
the notch edges and the notch, which it takes for an obstruction. Those pins
now keep 0.24 um off the notch edge, and the route closed clean.

The fixes were checked by partial sign-off runs (slack, electrical, clocks)
on the layouts of commit 86e7643, before the macro gap, and of commit
5859582, which also widens the margins. Between them, the layout of commit
04fbc48 missed setup by 0.007 ns on a correlator product path
(``u_pss_correlator.product_low[0][7]`` to ``g_result[0].error[31]``) that
the flow's own extraction had at +0.15 ns, since sign-off takes 12% more wire
capacitance at the slow corner. Setup is now repaired with 0.20 ns in hand
after the tree and 0.18 ns on the extracted routes. Figures are the worst of
the three modes, from the sign-off's own extraction.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run 004 (5a9cb83)
     - Partial (86e7643)
     - Partial (5859582)
   * - Setup slack, slow corner
     - +0.329 ns
     - +0.175 ns
     - +0.272 ns
   * - Hold slack, fast corner
     - -0.005 ns
     - +0.090 ns
     - +0.062 ns
   * - Clock-pin slew over 150 ps, typical corner
     - 24 pins
     - 0
     - 0
   * - Signal slew over the limit, slow corner
     - 6 pins
     - 0
     - 0
   * - core_clk insertion at the slow corner
     - 1.80 to 2.20 ns
     - not read
     - 1.82 to 2.14 ns
   * - Hold buffers from the flow
     - 199
     - 1,696
     - 2,391

The gap between the macro rows was checked by the kit's DRC deck (back-end
rules and the n-well table) on a clip of the GDS across the whole boundary,
which shows no marker away from the clip's own edges. A whole sign-off run
on the layout of commit 5859582 was started by ``make signoff`` after run 004
(output in build/signoff/full2), and the own checks follow it. The record
check needs a first run with ``--record``.
