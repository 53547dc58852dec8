.. ---------------------------------------------------------------------------
.. design_review.rst
.. Review findings against the plan and their cover
.. ---------------------------------------------------------------------------

======================
Design Review Findings
======================

1. Scope
========

The plan was reviewed before design work by reading and arithmetic, in three
classes of failure: ordinary operation, limits and mode changes, and budgets.
A second reading of the plan and the requirements added the cases S1 to S4.
The change of the power grid after run 008 was reviewed the same way, from the
requirements and the grid section of the specification alone, and added the
cases G1 to G7 (section 3).
Each finding has a failing case, a fix now in the specification, and the
testbench run or flow run that covers it. Testbench runs are named by their
``+test`` argument.

2. Findings
===========

The findings are listed below with their severity and cover.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 32 7 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - With ``tx_tready`` high, a round-robin read of six primed FIFOs runs at
       22.9 Msps each against 15.36 Msps written, and a FIFO at 64 empties in
       about 1,160 cycles.
     - High
     - Slot generator on core_clk (4,608 modulo 6,875 per cycle), fixed
       carrier order, empty slots for unprimed carriers, ``tx_tready`` only
       delays a slot.
     - ``workload`` (rate and fill), ``startup`` (carriers primed one at a
       time, no underflow)
   * - R2
     - Six decimations complete in cycles 0 to 5 and carrier 5 then sends 16
       samples. A single-entry queue loses a history sample, and a write
       behind a full queue can land on a row being swept.
     - High
     - Eight-entry queue in arrival order, back-to-back sweeps from the oldest
       row, overlapped writes that never touch the word read in the same cycle
       nor an unread word of the running sweep.
     - ``burst``, with RTL assertions on port A against port B and the
       QUEUE_OVERFLOW flag checked low
   * - R3
     - ``mbist_en`` rises in mid-traffic while FIFO macros are accessed, so a
       functional MEN is high next to the BIST_EN change. On exit the FIFO
       pointers no longer match the memories.
     - High
     - Entry drops the ports, forces functional MEN low and leaves an idle
       cycle on each side of the BIST_EN change. Exit mirrors it, then runs
       the memory clear and restarts the datapath.
     - ``mbist``, with the wrapper's assertion of the BIST_EN rule. Memory
       BIST on the final netlist runs in the gate-level simulation of sign-off
   * - R4
     - The core raises ack, the APB side's first synchronizer stage captures
       it, and a core reset clears the return register before the second
       stage. The access completes with PSLVERR low and PRDATA zero.
     - High
     - Payload registers outside their own domain's reset, no new request
       after an APB reset until the synchronized ack is low, no request taken
       after a core reset until the request was seen low, and PSLVERR for a
       request not yet taken.
     - ``core_reset``, ``apb_reset`` (each reset alone at every phase of a
       read and a write in mid-traffic, and an access in the first cycle
       after the reset)
   * - R5
     - Carrier 2 sends samples at t and t+1 and input t gives two outputs.
       The skid's y(k+1) lands after y(k+2) and past 18 cycles.
     - Medium
     - Both outputs of a wrap in one pass by a second Horner chain, skid with
       priority on its carrier's port, budget 16 cycles plus one for the skid.
     - ``datapath`` (sample order against the model with wraps inside
       same-carrier bursts), RTL assertion of the 16 and 17 cycle write
       latency
   * - R6
     - A design that drops ``rx_tready`` one cycle in ten still passes a
       67% load, and at four taps a separate write cycle overloads the sweep,
       which a 92.16 Msps run never shows.
     - Medium
     - The workload run adds at least 2,000 cycles at one sample per cycle and
       fails on any stall, overflow or underflow. FIGURE lines bound the power
       window.
     - ``workload``, figures bench_rx_msps, bench_tx_msps,
       bench_rx_stall_cycles
   * - R7
     - ``scan_out[7]`` is driven by an apb_clk flop but timed on core_clk with
       3.6 ns, which fails setup by about 2 ns or leaves an unconstrained
       endpoint.
     - Medium
     - ``scan_in[7]`` and ``scan_out[7]`` are constrained on apb_clk in every
       mode.
     - Sign-off timing and the early run in func, mbist and shift
   * - R8
     - The units summed to 32,100 cells without the second Horner chain, the
       hold cells at the SRAM inputs and the clock buffers.
     - Medium
     - Estimate about 36,000 at eight taps. TAPS_PER_CYCLE is set from the
       first synthesis, and the macro clock pins are clocked about 0.5 ns
       early.
     - First synthesis, cells by unit at both settings (runs record)
   * - R9
     - East-edge VDD and VSS feed points lie on one TopMetal1 column, so a
       strap of either net through it shorts the other.
     - Low
     - Separate columns: 10 and 40 um inside the east edge, 15 um either side
       of each north tap.
     - Sign-off grid and ir with the ten feed points, supply EM check near
       each tap
   * - S1
     - The correlator finds the PSS, which ends 1,166 decimated samples after
       a half-frame boundary. A strobe counted 4,800 samples from each peak is
       1.21 ms late, and a model written from the same text agrees with it.
     - High
     - STROBE_OFFSET register (default 3,633, the 3,634 samples from PSS end
       to the next boundary less the peak's delay after it). The strobe
       refers to the receive port.
     - ``acquire`` (strobe at decimated sample peak + STROBE_OFFSET)
   * - S2
     - With PSS in the stimulus the carriers lock early, and a power window in
       tracking lets a gated design stop two of three roots. EM and IR drop are
       then signed off below the peak current.
     - Medium
     - HOLD_ACQUIRE keeps every carrier in acquisition, the correlator
       computes all three roots in every sweep, and the workload run fails if
       a carrier leaves acquisition.
     - ``workload``
   * - S3
     - After an underflow a carrier that stays primed runs near empty and
       underflows again until the fill loop restores the level.
     - Medium
     - An underflow clears the carrier's primed state, and its slots stay
       empty until the fill reaches FILL_TARGET again.
     - ``underflow`` (input pause of about 6 us)
   * - S4
     - ``mbist_en`` held by case analysis in func and mbist is never timed at
       137.5 MHz, so its edge can reach the sequencer and the MEN forcing in
       different cycles.
     - Medium
     - ``mbist_en`` is asynchronous, passes through one ``sync_2ff``, and the
       whole entry and exit runs from the synchronized level. The SDC bounds
       it with a maximum delay.
     - ``mbist`` (asynchronous toggling), sign-off crossings and constrained

3. Power Grid Review
====================

The grid of the specification's power section was checked by recomputing its
current estimate, by a resistor mesh of one net at the region currents, and
against the technology LEF. The estimate's totals, the rails' share (46%),
the east region's densities, the north feeds' sideways current and the pad
clearance were found correct. The mesh put Metal5 over the upper buffer row
at 0.48 of the limit and the drop at 8.6 mV at 1.25 times the power, against
21.6 mV. The findings are listed below.

.. list-table:: Power grid findings
   :header-rows: 1
   :widths: 5 32 7 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - G1
     - Read in mA per um2 of cut area, as the LEF format defines it for a cut
       layer, the kit's values give 5.1 uA a Via1 cut and 86 uA a TopVia1 cut
       after derating, and the fed strap's TopVia1 array (2 x 1.5 mA over 9
       cuts) is then 1.6 times over.
     - High
     - None. The specification takes the kit's values per cut, as the plan
       does (0.14 mA a Via1 to Via4 cut, 0.49 mA a TopVia1 cut). A reading in
       mA per um2 would allow a Via1 cut less than a signal via carries. The
       reading stays a stated assumption of the EM figures.
     - ``supply_em_balanced`` reports every via class per cut (run 013)
   * - G2
     - The macro's ``VDD!`` covers only the lower 47 um of its Metal4 stripes
       and ``VDDARRAY!`` the rest, so few straps land on ``VDD!``.
     - Medium
     - Both pins join VDD by global connection, and every Metal5 strap over a
       macro has a Via4 array on each stripe it crosses.
     - Sign-off grid and lvs; Metal4 macro pins in ``supply_em_balanced``
       (run 013)
   * - G3
     - Three clock trunk buffers of 0.1 mA abutted in the middle of a 69.5 um
       rail piece push 0.15 mA each way, 0.97 of the Metal1 limit.
     - Medium
     - None in the plan. The rail bound carries every cell's current at its
       place, so a cluster of trunk buffers shows on its rail.
     - Metal1 rails in ``supply_em_balanced`` (run 013)
   * - G4
     - The chip's TopVia2 under a north tap carries 12.5 to 13.5 mA, which
       needs at least five cuts at 0.8 of the derated limit.
     - Low
     - The integration notes give each tap's current and the cuts it needs.
       The solved currents of run 009 put up to 16.1 mA on the taps at
       x = 0.5W, which need six cuts.
     - Integration notes, supply taps
   * - G5
     - The TopMetal1 straps cover 20 to 24% of a 200 um window, under the
       kit's minimum density of 25%.
     - Low
     - Left to the chip's TopMetal1 fill, which the integration notes ask
       for. The sign-off DRC does not check density (run 009), and the lowest
       window of the routed layout holds 19.4%.
     - Integration notes, supply taps
   * - G6
     - The band's straps block about 60 of 90 Metal5 tracks, not 53, and the
       rail via pads block the row-edge tracks where cells stand.
     - Low
     - Track counts corrected in the specification.
     - Routing of run 009 (no overflow, no marker)
   * - G7
     - At the generate rule's 0.48 um pitch a rail's via stack fits 17 cuts
       along an 8 um strap, not 19.
     - Low
     - None. The grid's via stacks are drawn at 0.41 um pitch, the cut
       spacing of 0.22 um, and hold 19 cuts.
     - Sign-off drc (run 009)

4. Clock-Gating Change of Release 1.1
=====================================

The clock-gating change of release 1.1 puts 70 more clock gates in front of
registers that load under a condition or only behind a valid sample, which
gives 183 gates at synthesis against 113. About 3,100 register bits move onto
new gated branches, and ten one-bit ``read_pending`` registers are added in
the macro wrappers. The change was reviewed from the clock gating section of
the specification and the changed RTL, line by line, in ordinary operation, at
each reset alone in mid-traffic, at the memory clear, at BIST entry and exit,
with ``test_mode`` high, with ``scan_en`` in shift and capture, and against the
specification's budgets. A fault breaks a port, a cycle count or a budget in a
case that is shown. A risk may break a budget that no run has measured yet. A
remark changes no port.

No fault was found. For every gated group the held value was traced to each of
its readers, the skid, the FIFO write word, the macro read data and the
response payload included, and no reader takes it in a cycle where the
committed RTL would have loaded a new value. Every removed hold branch is
exactly the case that the new enable leaves out. Every enable of a register
that the datapath clear clears contains the clear, every asynchronous reset is
kept, and every new gate is a ``clock_gate`` whose test enable is ``scan_en``.
The enables of the resampler's wrap chain (+2.38 ns) and of the FIFO write
register (+1.74 ns) are deep but had ample slack at a global placement of the
change, with estimated wires and ideal clocks.

The committed and the changed RTL were simulated side by side in a two-state
simulation for 9 million core_clk cycles (six seeds). The stimulus held random
receive traffic with invalid tags, random ``tx_tready``, and random APB
accesses that switch the loops and set RATIO_INIT so that wraps and skips
occur. It asserted each reset alone at random phases, some shorter than a
clock cycle, entered and left BIST in mid-traffic, and toggled ``test_mode``
with ``scan_en`` low. Every output was compared at every clock edge, and none
differed. Four faults planted in the changed RTL (the skid write enable, the
read data enable, the ratio bank enable and the clear in the FIFO pointer
enable) were each shown within 300,000 cycles. On the changed RTL the
testbench passes all twelve runs, coverage reaches 99.3% of lines and 99.1%
of branches with no new line or branch uncovered, mutants are caught at 90%
(all) and 95% (control), the latency check passes at 16 and 17 cycles, the
reset check passes on the RTL, and the equivalence check proves the placed
netlist equal to the RTL. None of these is a recorded run. Gate-level
simulation, the scan shift check, the reset check on a netlist, timing after
the clock tree and the power run were not run.

The findings are listed below with their severity and cover. The fixes are
proposed and are not in the RTL.

.. list-table:: Clock-gating findings
   :header-rows: 1
   :widths: 5 32 7 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - C1
     - The enables of the four transmit queue gates (``rtl/tx_port.sv``,
       ``g_entry``, line 230) take ``pop`` and the push position, both
       computed from the port ``tx_tready`` with its 3.3 ns input delay. A
       gate's clock pin sits above the registers it clocks. In run 014 the
       gates arrived at 1.025 to 1.745 ns against a mean of 2.050 ns for the
       registers, a lead of 0.3 to 1.0 ns. The same port into queue entry 0
       had +0.908 ns at sign-off in run 014, the least slack of any input
       port after ``rx_tuser``. At a global placement of the change the gate
       enables had +1.64 ns and the entries' data pins +1.21 ns, so after the
       clock tree about +0.3 to +1.0 ns is expected, and less for a gate
       placed high in the tree. The saving is about 0.3 mW. The receive port
       was left on the free clock for this same reason.
     - Risk
     - Keep ``pop`` out of the enables. Entries 0 to 2 can be clocked by the
       reset, a push or a registered ``tx_tvalid``, with the hold branch
       kept in the body, or the queue can stay on the free clock.
     - Sign-off timing after the clock tree (gating checks at
       ``u_tx_port.g_entry[0]`` to ``[3]``, func and mbist, slow corner, and
       the clock check of port registers). Not covered in CI, whose timing
       ends at global placement with ideal clocks.
   * - C2
     - The ``!rst_n`` term in the same four enables puts the synchronized
       core reset and its buffer tree onto gating checks. At the global
       placement of the change these were the worst gating checks, -1.48 to
       -1.16 ns, through a tree not yet repaired. The gates of the register
       file carry the same term and closed at +2.26 ns in run 014 after
       repair.
     - Remark
     - None needed if repair closes it as it did for the register file.
     - Sign-off timing (gating checks from ``u_core_reset_sync``)
   * - C3
     - The read data register of each macro wrapper
       (``rtl/sram_2p_256x32.sv``, line 102) now loads only in the cycle
       after a port B read. This is exact only while the macro holds B_DOUT
       between reads. The kit's behavioural model holds it, and the
       equivalence check compares the macros at their pins, so no run can
       show a macro that does not. A mutant that holds ``read_pending`` high
       is never caught by the testbench and cannot be proved equivalent with
       the macros cut out, so it survives whenever it is drawn.
     - Remark
     - None in the RTL. The memories section should state the macro's hold
       of B_DOUT with its source, and a surviving mutant of this enable is
       answered by that reason.
     - Not covered, because every simulation uses the behavioural model
   * - C4
     - About 3,100 bits move onto new gated branches, each of which gets its
       own tree before the taps are balanced. The tightest hold paths of
       run 014 are of the kinds that the change multiplies: scan data between
       differently gated banks (+0.061 ns, fast corner) and the FIFO write
       register into A_DIN (+0.093 ns fast, +0.313 ns slow), whose data hold
       is 1.0 ns at the slow corner. That write register now moves onto a new
       gate. Insertion delay was 2.269 ns in run 014 against the
       specification's 3.0 ns.
     - Risk
     - None in the RTL. The clock tree and hold repair are rerun, and
       insertion delay, macro lead and hold are compared with run 014.
     - Sign-off timing (hold at the fast corner in func and shift), the
       insertion delay check, the scan shift check
   * - C5
     - The clock gating section of the specification opens with a rule that
       every register loading under a condition, and every pipeline register
       read under its valid, is gated. The receive port's sample registers,
       the valid and carrier pipelines, the skid and comb carrier tags and the
       transmit counters are not. Its row for the frequency word gives the
       write step without the condition that the frequency moves.
     - Remark
     - State that the listed groups are gated, name the receive port as left
       on the free clock because of its input timing, and give the frequency
       row as a write step of the carrier that moves the frequency.
     - None needed (document)

Runs 016 to 018 answer the findings that sign-off timing covers. No setup
path of run 018, the gate enables of C1 and C2 among them, has less than
+0.316 ns at the slow corner. Hold at the fast corner was +0.024 ns in run
016, on a scan path between two gated branches of the decimator (C4), and
the cause was the flow's via resistance, which read that branch's clock
0.2 ns early. With the vias at the technology LEF's resistance, run 018
holds at +0.100 ns, its insertion delay is 2.328 ns, and the scan shift
check passes on every chain. The specification's clock gating section was
corrected as C5 asks, and states the reliance of C3.

5. Strobe Width Change of Release 1.2
=====================================

Release 1.2 holds each frame strobe high for STROBE_WIDTH + 1 cycles, with
the field in bits [18:16] of STROBE_OFFSET, and is built as an ECO on the
routed database of release 1.1. Its plan, the specification text and an RTL
sketch, was reviewed before the RTL by reading, by arithmetic against the
release 1.1 RTL and sign-off figures, and by a two-state simulation of the
sketch's strobe logic beside release 1.1's. The sketch gave exactly W high
cycles for W = 1 to 8, and at W = 1 it matched release 1.1 in every cycle of
200,000 random cycles with memory clears. In ordinary operation, at each reset
and mode change and against the budgets, the strobe logic held. The findings
are about the register place, the testbench, scan, the frozen checks and the
documents.

The findings are listed below with their severity and cover.

.. list-table:: Strobe width findings
   :header-rows: 1
   :widths: 5 32 7 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - W1
     - Bits [18:16] of STROBE_OFFSET were ignored on write in release 1.1.
       The registers run writes 32'hA5A5_B555 and expects 32'h1555, which
       now reads 32'h0005_1555 with the width at six cycles. A driver that
       writes the offset alone sets the width back to one cycle.
     - Medium
     - The field stays in STROBE_OFFSET. A word of its own would add a clock
       gate to the tree, change the address decode, the PSLVERR cone and the
       read multiplexer of bits [2:0], and take an offset that the release
       1.1 testbench holds as unmapped. The interface description states
       that both fields are written together, and a driver that never writes
       the field keeps release 1.1's one-cycle strobe.
     - ``registers`` (the expectation changed to the new value with all 32
       bits compared, every width read back, a write of the offset alone
       clears the width)
   * - W2
     - The release 1.1 strobe checker takes each high cycle as a strobe, so
       at W = 2 it reports a strobe that is not due.
     - Medium
     - The model predicts each stretch and the checker checks every cycle of
       it, in a patch of the testbench and model beside the RTL patch.
     - ``acquire`` (W of 1, 8, 2 and 7 on five to six carriers with traffic),
       ``core_reset`` (a write during a stretch, a core reset during one),
       ``mbist`` (BIST entry during one), ``apb_reset`` and ``registers``.
       Five of the twelve runs fail on the release 1.1 RTL.
   * - W3
     - The 21 new flops would stand outside the scan chains, and the scan
       shift check counts them.
     - Medium
     - The ECO makes them scan flops and stitches each into the nearest link
       of a chain on its clock.
     - The scan shift check on the ECO's database, and hold in shift at the
       fast corner
   * - W4
     - The frozen clock tree check counts 21 added sinks.
     - Low
     - ``except`` in the ECO's configuration names the new flops.
     - Sign-off check frozen, the insertion delay check on the ECO's
       database
   * - W5
     - The interface's port table, the specification's frame strobe section
       and the integration notes' timing relations still give a one-cycle
       strobe, and no rule covers a write in the cycle of the strobe's
       start.
     - Low
     - All three give the width, and the table of concurrent requests gives
       a write during a strobe or in its start cycle, an unlock during one,
       and a core reset, memory clear or BIST entry during one.
     - None needed (document)

Two points came from the testbench work. A stretch whose carrier unlocks can
only be arranged from the strobe's own sample, so the run cannot show that the
unlock came before the stretch ended. An assertion that every stretch not cut
by a reset or BIST entry lasts exactly its width stands in. At BIST entry the
strobe falls with the run enable, one cycle before ``rx_tready``, as in release
1.1. The testbench allows it to fall up to one cycle before ``rx_tready``.

Run 022 answers the findings that sign-off and the own checks cover. The
patched testbench passes all twelve runs on the patched RTL, on the ECO's
synthesis netlist and on its final netlist. ``make eco-bench-fault`` runs it
on the release 1.1 RTL through the same bench check, where five of its runs
fail (acquire, core_reset, apb_reset, mbist and registers). The 21 new flops are scan flops in chains 3 and 4, and the
scan shift check passes through every chain. The frozen check passes with
the new flops and two new leaf buffers as its only clock tree changes, and
insertion delay stays at 2.328 ns.

6. Release 1.3 Layout Changes
=============================

Release 1.3 takes the strobe width into the RTL, gates the 18 stretch count
flops, adds islands of spare cells for metal-only changes, and places the
high-current cells on the rails' via stacks. The specification's text of
these three parts and the code that builds them were reviewed before the
final layout by reading, by arithmetic against the derated limits and the
Liberty, by a two-state simulation of the gated count logic beside release
1.2's over 200,000 random cycles (clears, starts while counting, width
writes mid-stretch and reset pulses), in which ``frame_strobe`` matched in
every cycle, and by the timer on a routed layout with islands. The gate's
enable has +1.89 ns of setup and +0.795 ns of hold. With ``scan_en`` high
an idle count steps and raises a strobe, which no functional mode shows,
since scan shift replaces the flops' data.

The findings are listed below with their severity and cover.

.. list-table:: Release 1.3 findings
   :header-rows: 1
   :widths: 5 32 7 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - Every spare flop's CLK is tied low, so the timer lists 96 unclocked
       register pins. If the sign-off command's constraint check counted
       them, no release with islands could pass.
     - High
     - None needed. The sign-off command accepts the tied clock pins, and
       the flow's own constraint check leaves out only the CLK pins of
       flops named as spares, whose ties the floorplan check holds.
     - Sign-off check constrained, 26 of 26 on runs 030 and 031 with 96
       and 94 islands
   * - S2
     - The islands' supply EM keep-out reads a list made from the layout
       without islands or stacks, so the rule is never tested against
       release 1.3's own rails.
     - Medium
     - The list is made again from the sign-off run of record, and the
       floorplan check reads it.
     - ``make em-hot-stretches`` on run 031, and the floorplan check on its
       routed layout
   * - S3
     - Stack placement does not add the currents of the cells that it has
       already moved, so two moved cells in adjacent rows at one stack
       column could load the rail that they share (0.101 and 0.069 mA give
       0.95 of the limit).
     - Low
     - None in the flow. No such pair stands in the layout, and the supply
       EM check of record fails above 0.8, so a pair would stop the release.
     - ``supply_em_balanced`` at its bar of 0.8 on each sign-off run
   * - S4
     - The threshold was written as (0.123 - 0.05)/2 = 0.037 mA, where 0.0365
       was rounded up, and two such cells over 0.05 mA give 0.805.
     - Low
     - The threshold is derived from the measured background of 0.047 mA,
       which two cells of 0.037 mA keep at 0.786.
     - None needed (document)
   * - S5
     - 9,409 of 9,906 flops on ``core_clk`` (94.98%) sat behind a clock gate,
       under the 95% aimed at.
     - Low
     - The six frame strobe flops go behind a gate enabled by a start, a
       running stretch or a strobe still high, which gives 9,415 (95.04%).
     - ``acquire``, ``core_reset`` and ``mbist`` runs; the power breakdown
       of run 031
   * - S6
     - The text freed a tied input by cutting the tie net's branch, but the
       router chains a row's inputs through Metal1 to Metal3, so a cut opens
       every pin beyond it.
     - Low
     - A pin is freed by removing the via onto it or by routing the tie net
       again without it.
     - LVS of the next change
   * - S7
     - The text claimed that low inputs leak least, which is false for
       sg13g2_buf_2.
     - Low
     - The text gives the measured leakage, about 7 nW an island.
     - None needed (document)
   * - S8
     - The clock gating text kept every counter on the free clock while its
       table gated the stretch counts.
     - Low
     - The text names the exception.
     - None needed (document)

7. Release 1.4 Metal-Only Change
================================

Release 1.4 adds UNLOCK_MISSES in CONTROL[6:4] as a change in metal alone
on the routed layout of release 1.3. The tracking text of the specification,
the register map and outcomes of the interface, the RTL patch, the patch
module with its taps and its synthesis onto the spare kinds, the mapping
onto islands 1, 82, 87, 89, 91 and 92, the routing scripts and the timing
judged before the route were reviewed at commit 0407f91, against the routed
ECO layout of that mapping. The patch module and its synthesized netlist
were simulated in two states beside a reference of the field for 200,000
cycles with random writes, reads, counts and 216 core resets, and matched
it in every cycle. In the routed ECO netlist the cones of the read data
bits 6:4 and of the decision registers were evaluated against release 1.3's
netlist over 60,000 and 200,000 random register states, and the new flops'
clock, reset, scan enable and chain nets were traced to their roots.

The read path, the compare (all 128 pairs of count and field), the inverted
storage of bits 0 and 1 and the resets held. Each new flop takes CLK from
the only leaf net of the CONTROL gate, which then has 7 sinks, RESET_B from
three nets of the core reset tree (8 sinks at most) and SCE from two nets
of the ``scan_en`` tree in true polarity. Chains 1 and 2 take the flops, so
the chains hold 1,415 to 1,417 flops. The stages judged setup at +0.987 ns
or more (slow corner) and hold at +0.153 ns or more (fast corner, every
mode) through every changed net. A frozen
check on the ECO's layout found no change on Metal4 and above and 67 nets
rerouted. None of these is a recorded run. LVS and DRC of the ECO's GDS,
sign-off timing and its comparison with the judged figures, and the
patched testbench were not run.

The findings are listed below with their severity and cover.

.. list-table:: Release 1.4 findings
   :header-rows: 1
   :widths: 5 32 7 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - M1
     - With UNLOCK_MISSES at 7, a tracking carrier misses its eighth window
       and the routed netlist loads ``count_next`` with 8 and the mode
       ACQUIRE_IDLE, where the patched RTL loads 0. A write that lowers the
       field while a count stands at 7 does the same. The replaced compare
       of three (``u_loop_controller._04039_``) reaches only
       ``count_next[0]`` to ``[2]`` and ``mode_next[1]``, because bit 3 of
       the increment was zero wherever it held. No port shows the count,
       since a search start loads 8, but the equivalence of the routed
       netlist with the patched RTL fails on ``count_next[3]``.
     - High
     - Bit 3 of the next count is taken through a spare multiplexer whose
       other input stays on the island's tie, selected by the unlock
       itself: the AND of the decision term ``_04048_`` and the start's
       unlock term ``_04094_``, which now carries the new compare. A clear
       by ``_04094_`` alone, tried first, is right in every reachable state
       but differs from the RTL for a tracking carrier that holds a count
       of 8 or more between closes, and the equivalence check rejected it.
       The review's alternative, bit 3 of the increment
       (``u_loop_controller._04069_``) cleared through an inverter and an
       a21oi, was not taken, because the multiplexer puts one gate on a
       path with 0.87 ns of start slack.
     - The equivalence check of the ECO's sign-off (run 034: 6 of 6 items,
       every register) and the equivalence of the routed netlist with the
       patched RTL in ``make signoff-eco ECO=unlock_misses``. No testbench
       run can show it, because only the decision reads the count.
   * - M2
     - The ``[frozen]`` exception ``spare_*_sdfrbp_*`` names no instance,
       since the flops used are ``spare_1_flop_0``, ``spare_89_flop_0`` and
       ``spare_92_flop_0``. A frozen check of the ECO's configuration fails
       clock_tree on those three new sinks of
       ``clkbuf_0_u_control_regs__0021_``, and fails again because the
       exception matches no change.
     - Medium
     - The exception names the spare flops (``spare_*_flop_*``).
     - The frozen check of the ECO's configuration (``signoff run`` with
       ``--only frozen``) and of ``make signoff-eco ECO=unlock_misses``
   * - M3
     - The chain trace of the scan shift check stops on the routed ECO
       netlist with "spare flop spare_89_flop_0 in chain 1", because it
       fails on any instance named ``spare_N_`` in a chain and a metal-only
       change keeps the spare names. No metal-only change with a register
       can pass it. With that rule lifted for the three flops, the trace
       finds chains of 1,415, 1,416, 1,417, 1,416, 1,415, 1,415, 1,415 and
       76 flops without inversion, and the shift simulation passes 256 bits
       through each of them.
     - Medium
     - The trace takes a spare flop whose CLK comes from a clock net as a
       register, which must lie on a chain, and keeps the rule only for a
       spare flop whose CLK is still on its island's tie (specification,
       section 9.1).
     - The scan shift check of ``make signoff-eco ECO=unlock_misses``, and
       its planted fault in ``make own-checks-faults``

The fix of M1 added a multiplexer and a NAND to the patch, and the route
then set aside two spares on whose pins the router found no access
(``spare_88_flop_0`` and ``spare_1_inv_1``). The mapping of run 034 that
followed takes 18 spares in islands 1, 82, 86, 87, 88, 89 and 92 (the
integration notes, section 8.4), not the six islands reviewed: island 91
is no longer used, and islands 86 and 88 are. The three flops are those
reviewed, and the multiplexer of bit 3 is ``spare_87_mux2_0``. That mapping
was not reviewed again. It is covered
by the equivalence of the routed netlist with the patched RTL, by the
ECO's sign-off and by the scan shift check (run 034). The stages judged
setup at +0.271 ns or more on it, on ``eco_unlock_misses_count_high``
through the multiplexer, against the review's +0.987 ns, and hold at
+0.144 ns or more.

8. Release 1.5 Speed-Grade Changes
==================================

Release 1.5 prepares the 150 MHz grade. TX_SLOT_PERIOD's specification text
(sections 3.8.1 and 6.4, and the interface's register map and outcomes),
the transmit stop at BIST entry (sections 3.8.2 and 5.2), the testbench's
pacing, the reset tree plan (section 11.2) and the conclusion of the 150 MHz
reading that no cycle must be added were reviewed together, apart from their
writing, at commit cebcb20 with the testbench and the reset trees as they
stood in their working trees. The review worked the cases
through in directed simulations of the RTL at 6.6666 ns, in a reading of
the 150 MHz grade on that commit and in a routed layout with the reset
trees. None of these is a recorded run.

The table below names the cases that the grade asks to be covered, with the
test or run that covers each. Testbench runs are named by their ``+test``
argument, and every run passes at both clocks (``make bench-150`` at
150 MHz).

.. list-table:: Speed-grade cases
   :header-rows: 1
   :widths: 30 40 30

   * - Case
     - Outcome
     - Cover
   * - The slot period after a core reset alone
     - A core reset alone keeps TX_SLOT_PERIOD, so a part at 150 MHz keeps
       92.16 M slots/s, where 6,875 would send 9.1% too many slots and
       underflow every carrier about 46 us after priming
     - ``core_reset`` at 150 MHz: a core reset alone in mid-traffic, with
       the slot rate and the transmitted words checked after it.
       ``apb_reset`` for the APB reset alone, ``reset_traffic`` for both
       together
   * - Every bench run at the faster clock before the bench is locked
     - All twelve runs pass at 137.5 MHz and 150 MHz, with coverage and
       mutants at their bars at both
     - ``make bench-150``, and the record of the 150 MHz bench with
       coverage and mutants in ``runs/``
   * - Pacing from an exact frequency
     - The bench takes the clock in kHz (+core_khz), places every edge from
       its count and computes every rate from cycle counts, so 0.6144 slots
       a cycle read 92.16 M slots/s exactly, where 6.6667 ns would give
       92.1595
     - Every run; the review recomputed the windows (13,824 slots in
       three periods of 7,500 cycles)
   * - Cycles added under a locked bench
     - None. The 150 MHz reading finds no class that only an added cycle
       can fix, and the receive-to-FIFO path keeps 17 of its 18 cycles
     - Runs 038 and 040
   * - Transmit valid withdrawn at BIST entry
     - Entry waits until the presented word is taken, and the words behind
       it and the owed slots are dropped. ``tx_tvalid`` never falls without
       a transfer outside a core reset and scan shift
     - The assertion on the transmit port in every run, and ``mbist`` with
       ``tx_tready`` held low and a word presented, with ``mbist_en``
       falling in the wait, and with no word presented

The review's findings are listed below with their severity, fix and cover.

.. list-table:: Release 1.5 findings
   :header-rows: 1
   :widths: 5 32 7 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - At 150 MHz with TX_SLOT_PERIOD written 7,500, an APB reset of 45 ns
       is released and a core reset starts 2 ns later, so the two never
       overlap. The register read 6,875 after it, and the reverse order did
       the same, because each reset's synchronizer stays asserted for two
       edges after its port rises and the two outputs were ANDed. Slots then
       run 9.1% fast and every carrier underflows
     - High
     - The two ports are combined by an OR gate ahead of a ``reset_sync`` of
       their own, so only a real overlap at the ports reloads the register
       (section 6.4). The specification names the few tens of picoseconds at
       the gate in which a near meeting may still do so
     - ``reset_traffic`` at both clocks: an APB reset and a core reset 2 ns
       apart, in either order, keep 7,500. The bench failed there on the
       RTL that ANDed the two synchronizers
   * - R2
     - A tester that follows the integration notes' BIST procedure with
       ``tx_tready`` held low waits for ``mbist_done`` in vain, and the notes
       said nothing of TX_SLOT_PERIOD or of 150 MHz
     - Medium
     - Integration notes 5.3, 5.4 and 6.2: ``tx_tready`` high or the word
       taken before ``mbist_en`` rises, one cycle later per cycle of wait,
       and TX_SLOT_PERIOD written 7,500 after each overlap of both resets
     - None needed (document)
   * - R3
     - An APB reset of 45 ns and a core reset 100 ns later at power-on leave
       TX_SLOT_PERIOD unknown (13'bx in four-state simulation 3,400 cycles
       later), since the register has no reset of its own
     - Medium
     - The specification (section 6.4) and the integration notes (section
       5.3) ask for both resets to overlap at power-on, or for software to
       write the register at every start
     - None (document). The four-state reset check overlaps both resets
   * - R4
     - A word presented with ``tx_tready`` held low for 4,000 cycles at
       150 MHz leaves EVENTS at 0x0000_3F00 after the BIST exit, since the
       FIFOs fill while the port waits
     - Low
     - Section 3.8.2 and the interface's outcomes give the wait after which
       FIFO_OVERFLOW sets, and software clears EVENTS after BIST
     - None (document)
   * - R5
     - Run 038 read release 1.4's RTL. On release 1.5's RTL the BIST
       compare, the rotator's stage 4 and a new path from ``tx_tready``
       through the stop into ``func_enable`` stand nearer the margin
     - Medium
     - The reading was repeated on release 1.5's RTL with the reset trees
       (run 040), which gives each class its fix
     - Run 040
   * - R6
     - Run 037 and the reset tree text were made on release 1.4's RTL, in
       which one ``reset_sync`` served each port
     - Low
     - The release's layout builds the trees on release 1.5's RTL, and its
       record gives the trees' figures there
     - The release run of release 1.5 (``make reset-report``)
   * - R7
     - With a word presented and ``tx_tready`` low, scan shift loads
       ``queue_valid[0]`` from its chain, so ``tx_tvalid`` changes without a
       transfer outside a core reset
     - Low
     - The rule is stated for scan_en low, and the downstream ignores the
       stream in scan shift (section 3.8, interface section 2)
     - None (document)
   * - R8
     - A core reset inside the clock gate's window at the edge of a
       TX_SLOT_PERIOD write can give a runt pulse on the register's gated
       clock, so its flops, which have no reset, may keep a mix of the old
       and new values while the master sees PSLVERR
     - Low
     - Section 6.3 asks software to read the register back after PSLVERR on
       it and to write it again unless it holds the intended value
     - None. No RTL simulation can show it (analysis)

The review also worked through these cases, which held: every value of P
from 0 to 8,191, the burst after a lowered P and a raise from 4,608 or less;
a write in mid-traffic with no slot lost, doubled or given to another
carrier; the rate arithmetic at both clocks; the register through each reset
alone, through an overlap, in test mode and through scan, BIST and the
memory clear; the transmit stop against its text, with a 4,000-cycle wait, a
request falling in the wait, a core reset and an APB access during it, and
``mbist_done`` at 2,570 edges plus the wait; the bench's pacing and rate
windows; and the reset trees of run 037 (4 levels, 2.10 ns in shift, no
repair buffer on the tree nets). Hold at the fast corner, sign-off checks
and the bench's own runs were not part of the review.

9. Release 1.6 Mends
====================

Release 1.6 mends five faults of release 1.5: the frequency loop's bias by
the PSS's sub-sample timing (sections 3.5.3 and 3.5.5), slots lost in a
``tx_tready`` stall shorter than 15 slots (section 3.8), STROBE_OFFSET's
reset value (section 3.5.4), the SRAM wrapper's BIST_EN check at a core
reset (section 5) and a register access taken in the first cycle of the
memory clear after BIST (section 6.3). A review apart from the writing of the
mends read the requirements, the plan and the changed specification at
commit 4857775, worked the cases through by hand, with the frequency
residual model of the specification and with short simulations of the
transmit port alone. None of these is a recorded run.

The review's findings are listed below with their severity, fix and cover.

.. list-table:: Findings on the release 1.6 mends
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F1
     - A request taken in the last cycle before a memory clear raises the
       acknowledge one ``core_clk`` edge before the bridge's ready signal
       fell. Under the 7.2 ns crossing bound the two arrive as little as
       73 ps apart less the clock skew, so the fall can reach the bridge
       first and the access ends with PSLVERR although the write stands
     - Medium
     - The ready signal falls two edges after the core stops being ready,
       so the acknowledge leads by at least 7.3 ns (6.7 ns at 150 MHz).
       Its rise is unchanged (section 6.3)
     - ``mbist``: the access in the cycle before the exit's memory clear
       completes normally and stands. The order of the two crossings is
       shown by analysis, since no zero-delay simulation can show it
   * - F2
     - A second stall that starts before the owed slots of a first one
       are served loses slots, and at slot periods of 5,759 or less a
       stall of 15 slots loses one, since the queue is then full with a
       slot owed
     - Medium
     - Section 3.8 states the condition (no slot owed at the start, a
       period of 5,760 or more) and the drain rate, and the integration
       notes give the downstream its recovery time
     - ``datapath``: stalls of 1 to 15 slots from a state with no slot
       owed at four periods (document for the rest)
   * - F3
     - A lost slot moves neither the owed count nor the carrier order, so
       no carrier's fill stays one higher, as the text said
     - Low
     - Section 3.8 and the integration notes say that the order goes on
       and the FIFOs together keep one word more
     - None (document)
   * - F4
     - At grid phase 5 the later of the two results around the peak leads
       without noise, so the strobe error there is +10, not -6
     - Low
     - The table gives +10, and the text says that noise or an offset can
       move it to -6
     - ``acquire``: the strobe within one decimated sample at every phase
   * - F5
     - With TIMING_LOOP_EN clear and a THRESHOLD of 20 or less, a PSS that
       drifts early leaves the window's best at rel = 0 one result after
       the peak, and S then changes sign up to about 410 Hz away, beyond
       the stated 282 Hz
     - Low
     - Section 3.5.5 states that the figures hold where the best is the
       correlation peak, as at the reset THRESHOLD
     - None (document)
   * - F6
     - FREQ_STEP_SHIFT has no stated range. At 13 a step lowers the
       correlation below the detection level, and at 15 the split-half
       error wraps. This was so in earlier releases
     - Low
     - None in this release, which changes no register. Listed as open in
       the specification's open points
     - None

The review also worked through these cases, which held: the residual
table recomputed exactly; one sign change of S over +-9 kHz at every phase
of every root; the other choice of peak at grid phase 5, within 282 Hz; a
peak replaced at the next result or later, and peaks at rel = 0, 15 and 16;
carriers interleaved, an unlock and a relock, and HOLD_ACQUIRE while
tracking; the widths of u and S; the strobe offset's arithmetic, where
3,633 gives the smallest worst error; the owed count at its limit and a
BIST stop with slots owed; the wrapper check outside reset and after it;
and the rise of the ready signal against the first access after the clear.
