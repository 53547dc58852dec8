.. ---------------------------------------------------------------------------
.. interface.rst
.. Ports, registers and access outcomes of carrier_sync
.. ---------------------------------------------------------------------------

==============================
Carrier Synchronizer Interface
==============================

1. Ports
========

The ports of ``carrier_sync`` are listed below by interface. All outputs are
driven from registers, and all inputs except the clocks, the resets and
``mbist_en`` are sampled on the rising edge of their clock.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 137.5 MHz, the local reference
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to core_clk
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``rx_tvalid``, ``rx_tready``
     - in, out
     - 1, 1
     - core_clk
     - Receive handshake
   * - ``rx_tdata``
     - in
     - 32
     - core_clk
     - I in [15:0], Q in [31:16]
   * - ``rx_tuser``
     - in
     - 3
     - core_clk
     - Carrier 0 to 5
   * - ``tx_tvalid``, ``tx_tready``
     - out, in
     - 1, 1
     - core_clk
     - Transmit handshake
   * - ``tx_tdata``
     - out
     - 32
     - core_clk
     - I in [15:0], Q in [31:16]
   * - ``tx_tuser``
     - out
     - 3
     - core_clk
     - Carrier 0 to 5
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - apb_clk
     - APB controls
   * - ``apb_paddr``
     - in
     - 12
     - apb_clk
     - Byte address, bits [1:0] ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32, 32
     - apb_clk
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1, 1
     - apb_clk
     - APB response
   * - ``frame_strobe``
     - out
     - 6
     - core_clk
     - High for STROBE_WIDTH + 1 cycles at each half-frame boundary of a
       locked carrier
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - (static)
     - Scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - core_clk, bit 7 apb_clk
     - Scan chains
   * - ``mbist_en``
     - in
     - 1
     - async
     - Memory BIST request, level
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1, 1
     - core_clk
     - Memory BIST result

2. Streams
==========

Both streams follow AXI4-Stream. A transfer happens in each cycle with TVALID
and TREADY high. ``rx_tready`` is high whenever the datapath runs and does not
depend on ``rx_tvalid``. ``tx_tvalid``, once high, stays high with stable
``tx_tdata`` and ``tx_tuser`` until the transfer, outside a core reset and
scan shift. BIST entry waits for that transfer (section 5). In scan shift the
stream carries no transfers and is ignored.

The transmit port sends each carrier at 15.36 Msps from the cycle in which it
is primed, in slots that serve carriers 0 to 5 in fixed order. The slot
accumulator starts at zero after a clear, adds 4,608 in every cycle, and makes
a slot in each cycle in which the sum reaches TX_SLOT_PERIOD (the sum then
loses TX_SLOT_PERIOD). The first slot serves carrier 0. TX_SLOT_PERIOD must
be the core clock in kHz divided by 20: 6,875 at 137.5 MHz, its reset value,
and 7,500 at 150 MHz. Any value of 4,608 or less makes a slot in every
cycle.

3. APB
======

The APB slave follows AMBA 3 APB with wait states. Every access to a register
passes to ``core_clk`` by a four-phase handshake and takes about five
``apb_clk`` cycles and four ``core_clk`` cycles. ``apb_pslverr`` is high on
the last cycle of an access in these cases:

- The address is not in the map below. A read returns zero, and a write has
  no effect.
- The core is in reset or in the memory clear when the access starts, or it
  enters one of them before it takes the request. The core takes a request
  only in a cycle in which it is out of both, so such an access has no
  effect.
- The core takes the request and then enters reset before the acknowledge
  reaches the APB side. The reset undoes the access, except a write of
  TX_SLOT_PERIOD, which stands.

A request that the core takes in its last cycle before a memory clear (a
BIST exit) completes normally, and its write stands.

Writes to read-only registers are ignored without an error. Reserved bits
read as zero.

4. Registers
============

The register map is given below. Offsets are byte addresses. Per-carrier
registers of carrier c lie at 0x100 + 0x20 c.

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4353_0100
     - Block identifier
   * - 0x004
     - CONTROL
     - RW
     - 0x0000_0037
     - [0] FREQ_LOOP_EN, [1] FILL_LOOP_EN, [2] TIMING_LOOP_EN,
       [3] HOLD_ACQUIRE, [6:4] UNLOCK_MISSES, consecutive missed windows
       at which a tracking carrier unlocks, minus one (release 1.4)
   * - 0x008
     - THRESHOLD
     - RW
     - 64
     - [7:0] detection threshold in 1/256 of the normalized correlation
   * - 0x00C
     - HALF_FRAME
     - RW
     - 4800
     - [12:0] half-frame length in decimated samples, 128 to 8191
   * - 0x010
     - STROBE_OFFSET
     - RW
     - 3633
     - [12:0] decimated samples from PSS peak to half-frame boundary,
       [18:16] STROBE_WIDTH, frame strobe width in core_clk cycles minus
       one (release 1.2)
   * - 0x014
     - DECIM_SHIFT
     - RW
     - 20
     - [4:0] decimator requantization shift, 16 to 24
   * - 0x018
     - FILL_TARGET
     - RW
     - 64
     - [7:0] FIFO fill at which a carrier is primed, and fill loop target
   * - 0x01C
     - LOOP_GAIN
     - RW
     - 0x0000_0204
     - [3:0] FREQ_STEP_SHIFT, [11:8] FILL_GAIN_SHIFT
   * - 0x020
     - STATUS
     - RO
     -
     - [1] BIST_ACTIVE, [13:8] LOCKED per carrier, [21:16] PRIMED per carrier
   * - 0x024
     - EVENTS
     - W1C
     - 0
     - [0] QUEUE_OVERFLOW, [1] TAG_ERROR, [13:8] FIFO_OVERFLOW per carrier,
       [21:16] FIFO_UNDERFLOW per carrier
   * - 0x028
     - BIST
     - RO
     - 0
     - [0] DONE, [1] FAIL, [25:16] MACRO_FAIL (bits 16 to 19 for
       u_corr_buffer_0 to _3, bits 20 to 25 for u_fifo_ram_0 to _5)
   * - 0x02C
     - TX_SLOT_PERIOD
     - RW
     - 6875
     - [12:0] transmit slot period in core_clk cycles per 4,608 slots, the
       core clock in kHz divided by 20 (release 1.5). Reset only when both
       domains are in reset together
   * - 0x100 + 0x20c
     - FREQ_INIT
     - RW
     - 0
     - [23:0] frequency word, signed
   * - 0x104 + 0x20c
     - RATIO_INIT
     - RW
     - 0
     - [15:0] ratio offset d, signed, -256 to 256
   * - 0x108 + 0x20c
     - FREQ
     - RO
     - 0
     - [23:0] frequency word in use
   * - 0x10C + 0x20c
     - RATIO
     - RO
     - 0
     - [15:0] ratio offset in use
   * - 0x110 + 0x20c
     - STATE
     - RO
     - 0
     - [0] LOCKED, [1] PRIMED, [5:4] ROOT, [24:16] FIFO_FILL
   * - 0x114 + 0x20c
     - TIMING
     - RO
     - 0
     - [12:0] PEAK_POSITION, [29:16] TIMING_ERROR (signed)
   * - 0x118 + 0x20c
     - METRIC
     - RO
     - 0
     - [29:0] PEAK_METRIC of the last lock or found peak
   * - 0x11C + 0x20c
     - FREQ_ERROR
     - RO
     - 0
     - [31:0] PEAK_FREQ_ERROR, signed: the error sum S of the last found
       peak in units of 2^8 of the correlator's frequency error (bits [31:21]
       equal bit 20), or zero after a lock (the specification, section 3.5.3)

STROBE_WIDTH shares the register and its write with STROBE_OFFSET, so every
write of the offset also writes the width, and software writes both fields
together. A driver that never writes the field leaves the width at one cycle,
as in release 1.1, whose STROBE_OFFSET reads zero in bits [18:16].

UNLOCK_MISSES takes 0 to 7 for 1 to 8 misses and resets to 3, the four
misses of release 1.3 and earlier, whose CONTROL reads zero in bits [6:4] and
ignores writes to them. Every write of CONTROL also writes the field, so
software sets bits [6:4] in each write of the loop enables and HOLD_ACQUIRE.
A write with zero there, as a driver for release 1.3 may make, sets an
unlock at the first miss. Only a driver that never writes CONTROL keeps four
misses without setting them.

FREQ_INIT is the frequency word while FREQ_LOOP_EN is clear, and the starting
word after a clear. RATIO_INIT is the ratio offset while FILL_LOOP_EN is clear,
and the base of the fill loop while it is set. A W1C bit is cleared by writing
1 to it. Registers and the sticky flags are reset by the core reset only,
except TX_SLOT_PERIOD. That register keeps its value through a reset of
either domain alone and returns to 6875 only when the core reset and the APB
reset overlap, with ``core_clk`` running, so that a part clocked at 150 MHz
keeps its slot rate through a core reset. A driver written for release 1.4,
which never writes it, keeps release 1.4's slot rate at 137.5 MHz.

5. Concurrent Requests
======================

Where two requests can meet on one register or resource, the outcome is as
follows.

.. list-table:: Outcomes
   :header-rows: 1

   * - Case
     - Outcome
   * - APB access during a core reset or memory clear
     - Completes at once with PSLVERR and no effect
   * - APB access that reaches the core in the first cycle of a memory
       clear, or later in it
     - Not taken. The access completes with PSLVERR and has no effect.
       One that reaches the core in the cycle before completes normally
       and its write stands
   * - Core reset after the acknowledge reached the APB side
     - The access completes normally with its data
   * - Core reset before the acknowledge reached the APB side
     - The access completes with PSLVERR. The reset undoes any write but
       one of TX_SLOT_PERIOD
   * - APB reset during an access
     - The access is abandoned. The core finishes the handshake, and a write
       that it had taken stays done
   * - First access after either reset ends
     - Served normally, once the core is out of its memory clear
   * - Write to a configuration register while traffic runs
     - Takes effect from the next core cycle. FREQ_INIT and RATIO_INIT apply to
       the carrier's next sample while their loop is off
   * - Read of a status register while it updates
     - Returns the value of one core cycle, all bits together
   * - W1C write in the cycle of a new event on the same bit
     - The event wins and the bit stays set
   * - Write of STROBE_WIDTH during a frame strobe, or in the cycle in
       which the strobe's sample is delivered
     - The strobe keeps the width that stood when its sample was delivered.
       The new width applies from the next strobe
   * - Carrier unlocks during its frame strobe
     - The strobe runs to its end. Later boundaries give no strobe
   * - Core reset, memory clear or BIST entry during a frame strobe
     - The strobe falls at once and does not resume. A core reset returns
       STROBE_WIDTH to one cycle, and the memory clear and BIST keep it
   * - Write of UNLOCK_MISSES during a fade, while a tracking carrier's
       miss count is above zero
     - The next close compares the count then reached with the new value.
       A value at or below the carrier's miss count unlocks it at its next
       miss, and a higher value lets the count go on. A peak found at the
       next close keeps the lock and clears the count
   * - Write of UNLOCK_MISSES in the cycle in which a window's close is
       decided
     - The close takes the value that stood before the write. The new value
       applies from the next close
   * - Core reset, memory clear or BIST entry during a fade
     - The carrier returns to acquisition with its miss count cleared. A core
       reset returns UNLOCK_MISSES to 3, and the memory clear and BIST keep it
   * - APB reset during a fade
     - The carrier keeps its lock and miss count, and UNLOCK_MISSES keeps its
       value
   * - Several carriers' decimated samples in one cycle
     - Cannot happen, because the decimator emits at most one a cycle. Samples
       that complete in consecutive cycles queue in arrival order
   * - FIFO write and read in one cycle
     - Both happen. The fill level is unchanged
   * - Write to a full FIFO
     - Dropped, FIFO_OVERFLOW set
   * - Slot of a primed carrier with an empty FIFO
     - Empty slot, FIFO_UNDERFLOW set, carrier no longer primed
   * - BIST entry with traffic running
     - The transmit port stops first. It makes no new slot, drops its owed
       slots, the words of reads in flight and those queued behind the
       presented one,
       and keeps the presented word until it is taken. In the next cycle the
       other ports drop, the samples in flight are discarded, and traffic
       restarts after the exit's memory clear with loops and FIFOs cleared
   * - BIST entry with a word presented and ``tx_tready`` low
     - The word stays presented with its data and carrier until
       ``tx_tready`` takes it, and the entry, ``mbist_done`` included, is
       delayed by one cycle for each cycle of the wait. Receive, datapath and
       frame strobes run on meanwhile. A fall of ``mbist_en`` during the wait
       does not cancel the entry
   * - Write of TX_SLOT_PERIOD while primed carriers transmit
     - Takes effect from the next core cycle. The accumulator keeps its sum,
       and no slot is lost, made twice or given to another carrier. Where the
       sum stands at or above a lowered value, a slot comes in every cycle
       until it is below. Each primed FIFO is read at the new rate from then
       on, which the fill loop absorbs within about 0.4%. A larger change
       ends in underflows or overflows
   * - Core reset alone with TX_SLOT_PERIOD written
     - The register keeps its value, and traffic restarts after the memory
       clear at the slot rate that it sets
   * - APB reset alone with TX_SLOT_PERIOD written
     - The register keeps its value, and traffic runs on
   * - Core reset and APB reset together
     - TX_SLOT_PERIOD returns to 6875, however short the overlap, while
       ``core_clk`` runs
   * - Core reset and APB reset one after the other, without overlap
     - TX_SLOT_PERIOD keeps its value, however close they come, but for a
       window of a few tens of picoseconds at the OR gate that combines the
       ports
   * - BIST entry with ``tx_tready`` held low for long
     - The FIFOs are not read during the wait, so every primed carrier's
       FIFO_OVERFLOW sets once its FIFO fills, about 1,900 cycles at 150 MHz
       from a fill of 64
   * - Core reset after the core performed a TX_SLOT_PERIOD write, before
       the acknowledge reached the APB side
     - The access completes with PSLVERR, and the written value stands,
       since the core reset keeps the register
   * - ``mbist_en`` falling before BIST ends
     - The march stops, the exit sequence runs, and DONE stays low. The fall
       is judged after the two-stage synchronizer, so a fall within two cycles
       of the last operation can leave DONE set with no pulse on
       ``mbist_done``
