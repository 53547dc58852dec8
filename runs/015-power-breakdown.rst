.. ---------------------------------------------------------------------------
.. 015-power-breakdown.rst
.. Power breakdown of run 014 at peak workload
.. ---------------------------------------------------------------------------

======================================
Run 015: Power Breakdown of Run 014
======================================

Run 015 is an analysis of release 1.0.1 and builds nothing. The block draws
53.92 mW at the slow corner under the testbench's sustained workload (run
014, commit 88d56ce), and the sign-off command reports it only in four
groups. ``scripts/power_breakdown.py`` splits that figure by unit and kind
from run 014's own sign-off outputs: the per-instance powers, the pin
activity of the workload, the routed netlist, and the Liberty files that the
power run read. It also compares the routed netlist with run 014's synthesis
netlist. ``flow/setup_paths.tcl`` ran in the layout tool on run 014's
database after global placement, before any repair. Both read run 014's
build folder and wrote elsewhere.

.. code-block:: text

   power_breakdown: 53.92 mW in 64,552 instances, written to breakdown_014.rst
   setup_paths: 1  -1.240  26  22  u_mbist_controller.expect_one$_DFF_PN0_/Q  u_fifo_ram_5.bist_mismatch$_SDFF_PP0_/D
   caught power-breakdown (leakage_w removed): power_breakdown: FAIL columns of .../power/instances.tsv are ['instance', 'cell', 'internal_w', 'switching_w', 'total_w'], ...

Every table below takes run 014's data, and run 015 computed it.

1. Power by Unit and Kind
=========================

Each instance's internal, switching and leakage power goes to one kind. The
clock network holds the tree buffers, the clock gates and the flops' clock
pins. The rest of a flop's power is counted as register power. Tree and
repair buffers go to the units that they drive. A buffer on a gated clock
goes to the gate's unit, and a buffer above several units is shared out by
the number of sinks below it. The table adds up to the sign-off total, and
the 2,689 clock cells that the script traces are exactly the sign-off
command's clock group (13.48 mW).

.. list-table:: Power by unit and kind (mW), run 014 data
   :header-rows: 1

   * - Unit
     - Clock network
     - Register
     - Combinational
     - Macros
     - Leakage
     - Total
   * - Resampler
     - 7.60
     - 3.96
     - 3.83
     - 0.00
     - 0.01
     - 15.40
   * - Correlator, with its buffers
     - 4.50
     - 3.48
     - 1.68
     - 1.47
     - 0.02
     - 11.15
   * - Decimator
     - 4.35
     - 3.61
     - 1.46
     - 0.00
     - 0.02
     - 9.45
   * - Frequency corrector
     - 2.25
     - 1.47
     - 2.01
     - 0.00
     - 0.01
     - 5.74
   * - FIFOs, with their macros
     - 2.95
     - 0.56
     - 0.25
     - 0.69
     - 0.01
     - 4.45
   * - Loop controller
     - 3.72
     - 0.10
     - 0.08
     - 0.00
     - 0.01
     - 3.91
   * - Transmit port
     - 1.11
     - 0.52
     - 0.70
     - 0.00
     - 0.00
     - 2.34
   * - Control, APB bridge and reset synchronizers
     - 0.70
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.71
   * - Receive port
     - 0.20
     - 0.17
     - 0.08
     - 0.00
     - 0.00
     - 0.45
   * - BIST
     - 0.28
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.28
   * - Top-level glue
     - 0.00
     - 0.00
     - 0.03
     - 0.00
     - 0.00
     - 0.03
   * - Total
     - 27.67
     - 13.87
     - 10.13
     - 2.15
     - 0.09
     - 53.92

The clock network takes 51% of the power, and the flops' clock pins alone
take 14.20 mW of it. Each flop's clock-pin share is derived from the Liberty
CLK internal power tables of ``sg13g2_sdfrbp_1`` and the pin's activity. No
regression is used. Every table group is weighted by the probability of its
``when`` condition at the pins' duties, as the power engine weights it. The
clock slew of the tables (0.54 ns) is fitted to the 1,107 flops whose clock
pin alone toggles. On those flops the model gives 0.994 of the sign-off
internal power at the median, and 0.987 to 1.027 from the 1st to the 99th
percentile. A flop that holds its value draws 4.6 uW at its clock pin, and
one whose data moves draws about 2.9 uW there.

2. Clock Network
================

The clock network is listed below by part, without leakage.

.. list-table:: Clock network by part (mW), run 014 data
   :header-rows: 1

   * - Part
     - Cells or pins
     - Power
   * - Flop clock pins
     - 9,951
     - 14.20
   * - Trees below the taps
     - 727
     - 8.43
   * - Trees below the clock gates
     - 1,774
     - 3.90
   * - Trunk and taps
     - 12
     - 0.37
   * - Macro clock feed
     - 12
     - 0.28
   * - Clock gates
     - 113
     - 0.28
   * - Balance delays on the trunk
     - 38
     - 0.13
   * - apb_clk tree
     - 13
     - 0.08
   * - Total
     -
     - 27.67

The tree builder chose ``sg13g2_buf_16`` for 1,634 of the 2,501 buffers
below the taps and gates, and each drives about five loads. Their internal
power alone is 4.03 mW (2.45 mW below the gates and 1.58 mW below the
taps). By the Liberty tables a ``sg13g2_buf_4`` takes a quarter of that
energy per transition at such loads, and its input presents 3.5 fF instead
of 15.9 fF to the buffer above.

3. Cells Added after Synthesis
==============================

The cells added after synthesis are classified by instance name, with the
clock tree taken from the traced clock network. Cells present in run 014's
synthesis netlist are not counted, whatever their cell became.

.. list-table:: Cells added after synthesis, run 014 data
   :header-rows: 1

   * - Kind
     - Cells
     - Power (mW)
     - Largest shares by unit (mW)
   * - Clock tree
     - 2,576
     - 13.21
     - Resampler 2.90, correlator 2.81
   * - Setup repair, rebuffer
     - 7,140
     - 2.08
     - Resampler 0.85, transmit port 0.32
   * - Setup repair, remap
     - 2,258
     - 0.49
     - Resampler 0.23, decimator 0.18
   * - Slew, load and fanout repair
     - 1,331
     - 0.30
     - Resampler 0.11, frequency corrector 0.08
   * - Hold repair
     - 1,812
     - 0.13
     - FIFOs 0.03, decimator 0.03
   * - Port buffers
     - 155
     - 0.10
     - Transmit port 0.06, receive port 0.04
   * - Tie cells
     - 1,960
     - 0.00
     -
   * - Reset and scan enable trees
     - 1,052
     - 0.00
     -
   * - Antenna diodes
     - 29
     - 0.00
     -
   * - Scan input buffers
     - 8
     - 0.00
     -
   * - Fill
     - 143,175
     - 0.00
     -

No setup repair cell is named ``split``. The one such name belongs to a
clock buffer on a gated clock net of the control registers, and it is
counted in the clock tree. Repair removed 4,665 synthesized cells.

4. Clock Gating
===============

Of the 9,875 flops on core_clk, 6,287 (63.7%) sit behind one of the 113
clock gates, but they draw only 2.60 mW at their clock pins. The 3,588
ungated flops draw 11.47 mW. The resampler, the frequency corrector, the
FIFOs and both ports have no clock gate at all. The gates of note are listed
below, each enable rate being GCLK toggles over CLK toggles.

.. list-table:: Clock gates of note, run 014 data
   :header-rows: 1

   * - Gates
     - Count
     - Bits behind each
     - Enable rate
     - Clock power below (mW)
   * - ``u_loop_controller.g_bank_clock[*].u_frequency_gate``
     - 6
     - 24
     - 1.000
     - 1.42
   * - ``u_loop_controller.g_bank_clock[*].u_ratio_gate``
     - 6
     - 16
     - 1.000
     - 1.18
   * - ``u_cic_decimator.g_integrator[*].u_gate``
     - 6
     - 260
     - 0.112
     - 1.53
   * - ``u_pss_correlator.u_tree_gate``, ``u_accumulator_gate``, ``u_align_gate``
     - 3
     - 71 to 89
     - 0.671
     - 1.23
   * - ``u_pss_correlator.u_product_gate``, ``u_operand_gate``
     - 2
     - 34 to 50
     - 0.586
     - 0.48
   * - ``u_cic_decimator.g_comb[*].g_delay[*].u_gate``
     - 24
     - 64
     - 0.007
     - 0.14

The frequency and ratio gates of the loop controller stay open on every
cycle of the power window. Their GATE input is high throughout, while the
words behind them hold zero and never toggle. The decimator's integrator
gates open on their carrier's samples (0.67 / 6), as intended. The other
gates open at the rates of their data.

5. Registers Loaded without Use
===============================

Among the ungated core_clk flops, 1,298 have outputs that toggle on fewer
than 2% of cycles. The idle clock below is their clock-pin power plus their
share of the tree above them, times the share of cycles on which they load
no new value. Their outputs' toggles bound those loads from below, so the
figure is an upper bound on what a gate could save.

.. list-table:: Ungated flops that rarely change, largest registers, run 014 data
   :header-rows: 1

   * - Register
     - Bits
     - Q toggles per cycle
     - Idle clock (mW)
   * - ``u_cic_decimator.comb_i``, ``comb_q``
     - 320
     - 0.0156
     - 1.91
   * - ``u_tx_port.queue_data``, ``queue_carrier``
     - 105
     - 0
     - 0.64
   * - ``u_freq_corrector.phase``
     - 92
     - 0.0018
     - 0.48
   * - ``u_farrow_resampler.phase``
     - 75
     - 0.0026
     - 0.44
   * - ``u_farrow_resampler.g_rail[*]`` ``w1_1``, ``g1_2``, ``w2_1``
     - 116
     - 0.0003
     - 0.59
   * - ``u_loop_controller.candidate_freq_error``, ``candidate_metric``
     - 62
     - 0.0065 to 0.0086
     - 0.38
   * - ``u_control_regs.resp_rdata``, ``events``
     - 46
     - 0
     - 0.31
   * - ``u_pss_correlator.write_pointer``
     - 36
     - 0.0011
     - 0.23
   * - All 1,298 flops
     -
     -
     - 7.56

The stream carries a valid sample on 67% of cycles. The 994 ungated
pipeline flops without a load enable in the stream units are loaded on
every cycle. These are the resampler's ``g_rail`` stages (490 flops), the
frequency corrector's ``i_1`` to ``out_q`` (279) and the FIFO read data
(212). Their clock pins and the tree above them take 1.64 mW on invalid
cycles. Whatever their data toggles on those cycles comes on top, which the
averaged activity cannot separate.

6. Setup Paths at Placement
===========================

At global placement (func, slow corner, placement parasitics) 803 endpoints
failed, and the ten worst are listed below. The cells are those between
the launching and the capturing register, buffers and inverters included.

.. list-table:: Ten worst setup paths at placement, run 014 data
   :header-rows: 1

   * - Slack (ns)
     - Cells
     - Buffers
     - Start
     - End
   * - -1.240
     - 26
     - 22
     - ``u_mbist_controller.expect_one``
     - ``u_fifo_ram_5.bist_mismatch``
   * - -1.081
     - 26
     - 22
     - ``u_mbist_controller.expect_one``
     - ``u_corr_buffer_1.bist_mismatch``
   * - -1.058
     - 26
     - 20
     - ``u_mbist_controller.expect_one``
     - ``u_fifo_ram_4.bist_mismatch``
   * - -0.943 to -0.902
     - 31 to 32
     - 13
     - ``u_control_regs.decim_shift[0]``
     - ``u_cic_decimator.dec_q[0]`` to ``[6]`` (six paths)
   * - -0.907
     - 6
     - 2
     - ``u_corr_buffer_2.u_macro/A_DOUT[31]``
     - ``u_corr_buffer_2.bist_mismatch``

The failing endpoints by unit show where the repair goes: the loop
controller (444 endpoints, -51.8 ns total), the transmit port (146, -73.7
ns), the frequency corrector (99, -15.8 ns), the correlator (62, -22.8 ns)
and the decimator (23, -14.0 ns). The setup repair cells of each stage's
netlist are counted below by the unit whose pins they drive.

.. list-table:: Setup repair cells (rebuffer and remap) by stage, run 014 data
   :header-rows: 1

   * - Unit
     - Placement
     - Detailed placement
     - Clock tree
     - Routed
   * - Decimator
     - 1,346 / 0
     - 1,606 / 64
     - 1,772 / 488
     - 1,772 / 488
   * - Resampler
     - 1,403 / 0
     - 1,571 / 128
     - 1,688 / 884
     - 1,688 / 884
   * - Correlator and buffers
     - 779 / 0
     - 829 / 111
     - 864 / 213
     - 864 / 213
   * - Loop controller
     - 403 / 0
     - 513 / 34
     - 674 / 308
     - 674 / 308
   * - Frequency corrector
     - 419 / 0
     - 445 / 57
     - 502 / 189
     - 502 / 189
   * - Other units and top level
     - 2,107 / 0
     - 1,585 / 106
     - 1,640 / 176
     - 1,640 / 176
   * - Total
     - 6,457 / 0
     - 6,549 / 500
     - 7,140 / 2,258
     - 7,140 / 2,258

Most rebuffer cells (6,457 of 7,140) already stand in the netlist after
global placement, from its timing-driven repair. The remapped cells come
after the tree, with the 0.30 ns setup margin.

7. Findings
===========

Each saving below is an estimate from run 014's data. It is an upper bound
where the text says so, and none of them was built or signed off.

.. list-table:: Power that can be saved, run 014 data
   :header-rows: 1

   * - Item
     - Power (mW)
     - Fix
   * - ``sg13g2_buf_16`` at about five loads in the trees below the taps and gates
     - about 3.0
     - Leaf and gated trees from ``sg13g2_buf_4`` and ``sg13g2_buf_8`` only
   * - Loop controller frequency and ratio gates open on every cycle
     - up to 2.6
     - Find why the enable stays high; the words load only at a loop step
   * - Decimator ``comb_i`` and ``comb_q``, loaded once in 64 cycles, ungated
     - up to 1.9
     - Gate them with the decimated-sample strobe, like the comb delays
   * - Stream pipeline registers loaded on invalid cycles
     - 1.6 and more
     - Gate the resampler rails, the rotator pipeline and the FIFO read data with the valid bit of their stage
   * - Resampler and frequency corrector phase words
     - up to 0.9
     - Gate each carrier's word with its carrier's valid sample
   * - Transmit port queue data and carrier tags
     - up to 0.6
     - Gate with the queue write
   * - Resampler rail coefficients ``w1_1``, ``g1_2``, ``w2_1``
     - up to 0.6
     - Gate with the mu update
   * - Loop controller candidate registers
     - up to 0.4
     - Gate with the peak search step
   * - Control read data and event registers
     - up to 0.3
     - Gate with the APB request and the event strobes
   * - Setup repair on the BIST compare and the ``decim_shift`` paths
     - part of 2.08
     - A register on ``expect_one`` and on the shift select, so that global placement repairs less

The resampler is the largest unit at 15.40 mW and has no clock gate. Its
ungated flops and the buffer trees above them are where the clock power
goes. The loop controller draws 3.72 mW of clock power for 0.10 mW of
register activity. Most of that comes from its two always-open gates.

8. Not Run
==========

The savings were not built in this run. Runs 016 and 017 build and sign off
the fixes that were taken. Glitch power is left out, because the activity
comes from a simulation without cell delays, as the sign-off power check
notes. The clock-pin share rests on one fitted clock slew, and each flop's
share is within about 3% of what its own slew would give. The
before-and-after table of the script was exercised against a second sign-off
folder and is meant for release 1.1. Why the loop controller's frequency and
ratio enables stay high was not traced through the netlist. ``make
power-breakdown-fault`` removed the ``leakage_w`` column from a copy of run
014's instance table, and the script stopped with exit 1 and named the
columns.
