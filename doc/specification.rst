.. ---------------------------------------------------------------------------
.. specification.rst
.. Carrier synchronizer specification
.. ---------------------------------------------------------------------------

=======================================
Carrier Synchronizer ``carrier_sync``
=======================================

1. Design
=========

``carrier_sync`` is the donor carrier synchronizer and retiming engine of a
six-carrier LTE tunnel repeater. For each received carrier it removes the
frequency offset, finds the primary synchronization signal (PSS), signals the
half-frame boundaries to the TDD switch controller, and retimes the samples
onto the local reference through an elastic FIFO. The block is built in IHP
SG13G2 for 137.5 MHz at the slow corner (1.08 V, 125 C), with about 33,000
standard cells and ten two-port 256x32 SRAM macros, and it is hardened flat as
one level. Full scan, clock gating and memory BIST are built in.

The receive stream carries one 16+16-bit I/Q sample per transfer with the
carrier number (0 to 5) in TUSER. Six carriers at 15.36 Msps need 92.16 Msps,
which is 67.0% of the 137.5 MHz clock. Every unit in the full-rate path accepts
one sample in every cycle, and the receive port is never stalled by the
datapath.

The data flow is shown below. The transmit path is the receive port, the
frequency correction, the resampler and the FIFO. The decimator, correlator and
loop controller form the synchronization branch, which steers the frequency
correction and the resampler.

.. code-block:: text

   rx --> rx_port --> freq_corrector --+--> farrow_resampler --> elastic_fifo x6 --> tx_port --> tx
                          ^            |          ^                    |
                          |            +--> cic_decimator --> pss_correlator
                          |                                        |
                          +------------ loop_controller <----------+--- fill levels
                                              |
                                              +--> frame_strobe[5:0]

2. Number Formats
=================

The formats below hold at every unit boundary. All arithmetic is two's
complement. Rounding is to nearest with ties toward plus infinity
(add half an LSB, then shift right arithmetically), and saturation clamps to
the range of the result.

.. list-table:: Sample formats
   :header-rows: 1

   * - Signal
     - Format
   * - Receive and transmit ``tdata``
     - I in bits [15:0], Q in bits [31:16], signed 16 bits each
   * - Corrected full-rate samples
     - signed 16 + 16 bits
   * - Decimated samples
     - signed 8 + 8 bits
   * - Correlation buffer half-word
     - I in bits [7:0], Q in bits [15:8]
   * - FIFO word
     - I in bits [15:0], Q in bits [31:16]
   * - NCO frequency word
     - signed 24 bits, 1/2^24 of a cycle per sample (0.9155 Hz at 15.36 Msps)
   * - Resampler ratio offset d
     - signed 16 bits, units of 2^-16, limited to -256 to +256

3. Units
========

3.1 Receive Port (``rx_port``)
------------------------------

The receive port is an AXI4-Stream slave with an input register.
``rx_tready`` is driven from a register and is high only while the datapath
runs (out of reset, memory clear done, not in BIST). A transfer is accepted in
each cycle with ``rx_tvalid`` and ``rx_tready`` high. A sample whose tag is 6
or 7 is accepted and dropped, and it sets the sticky flag TAG_ERROR. Accepted
samples leave the port one cycle later.

3.2 Frequency Correction (``freq_corrector``)
---------------------------------------------

Each carrier c has a 24-bit phase accumulator ``phase[c]`` and takes the
frequency word ``freq[c]`` from the loop controller. For each sample of
carrier c the rotator uses the current phase, and the accumulator then
advances, modulo 2^24:

.. code-block:: text

   theta        = phase[c]
   phase[c]     = phase[c] + freq[c]

The phase index is p = theta[23:14] (10 bits). The sine of index p comes from
a 256-entry quarter-wave table Q[k] = round(32767 sin(2 pi (k + 0.5) / 1024)),
k = 0 to 255, as follows (quadrant p[9:8], k = p[7:0]):

.. list-table:: Quarter-wave folding
   :header-rows: 1

   * - p[9:8]
     - sin(p)
   * - 0
     - Q[k]
   * - 1
     - Q[255 - k]
   * - 2
     - -Q[k]
   * - 3
     - -Q[255 - k]

The cosine is the sine of index (p + 256) mod 1024. The rotation multiplies
the sample by e^(-j theta), so a positive frequency word removes a positive
frequency offset:

.. code-block:: text

   out_i = sat16( round( (I * cos + Q * sin) / 2^15 ) )
   out_q = sat16( round( (Q * cos - I * sin) / 2^15 ) )

The products are exact (33-bit sums) before rounding. Phase select and table
lookup take three cycles and the complex multiply with rounding three more, so
the unit has a fixed latency of six cycles. The phase update is a one-cycle
recurrence held in registers indexed by the carrier tag, because samples of
one carrier can arrive in consecutive cycles. A carrier's frequency word is
taken from the loop controller in the cycle in which its phase advances, one
cycle after the receive port accepts the sample.

3.3 Decimator (``cic_decimator``)
---------------------------------

An order-4 CIC filter decimates each carrier by 16 (differential delay 1). The
integrators are pipelined, so each stage adds the previous value of the stage
before it. All integrator and comb arithmetic is modulo 2^32. For each
corrected sample x of carrier c (sign-extended to 32 bits), on each rail:

.. code-block:: text

   I1' = I1 + x          I2' = I2 + I1
   I3' = I3 + I2         I4' = I4 + I3          (old values on the right)
   count[c] = count[c] + 1 (mod 16)

When the count wraps from 15 to 0, v = I4' (the new value) enters the comb
section of carrier c:

.. code-block:: text

   c1 = v  - D1   D1 = v
   c2 = c1 - D2   D2 = c1
   c3 = c2 - D3   D3 = c2
   c4 = c3 - D4   D4 = c3

The output is requantized to 8 bits, with ``s`` the DECIM_SHIFT setting
(16 to 24, default 20) and c4 read as a signed 32-bit value:

.. code-block:: text

   y = clamp( floor( (c4 + 2^(s-1)) / 2^s ), -128, 127 )

The sum c4 + 2^(s-1) is exact (33 bits) and does not wrap.

The transfer function is z^-3 (1 - z^-16)^4 / (1 - z^-1)^4 with a DC gain of
2^16. The first decimated sample of a carrier after a clear is its 16th input
sample. The comb runs at most once per 16 input cycles for each carrier and is
pipelined over several cycles, since one carrier's comb events never overlap.
Decimated samples leave in the order in which their last input samples
arrived.

3.4 Correlator (``pss_correlator``)
-----------------------------------

3.4.1 Matched filters
~~~~~~~~~~~~~~~~~~~~~

Each carrier keeps a history h[0..63] of its last 64 decimated samples, h[63]
the newest. For the three PSS roots r = 0, 1, 2 (N_ID_2 = 0, 1, 2, root
indices 25, 29, 34), the 64-point time-domain PSS s_r[m] at 0.96 Msps is the
inverse DFT of the 62 PSS symbols on subcarriers -31 to -1 and 1 to 31 (3GPP
TS 36.211, Physical channels and modulation, section 6.11.1):

.. code-block:: text

   d_u(n) = exp(-j pi u n (n+1) / 63)         n = 0 .. 30
   d_u(n) = exp(-j pi u (n+1) (n+2) / 63)     n = 31 .. 61
   s_r[m] = sum over n of d_u(n) exp(j 2 pi k(n) m / 64),  k(n) = n - 31 (n <= 30), n - 30 (n >= 31)

The coefficients are the signs a_r[m] = sgn(Re s_r[m]) and b_r[m] =
sgn(Im s_r[m]), with sgn of zero taken as +1. They are 384 bits of constants
in ``sync_tables_pkg``, written by ``model/gen_tables.py``. Each sweep of
carrier c computes, for each root, the split-half sums of the sample times the
conjugate coefficient:

.. code-block:: text

   term_r[m] = (hI[m] a + hQ[m] b) + j (hQ[m] a - hI[m] b)     a = a_r[m], b = b_r[m]
   H1_r = sum of term_r[m], m = 0 .. 31
   H2_r = sum of term_r[m], m = 32 .. 63
   C_r  = H1_r + H2_r
   metric_r     = Re(C_r)^2 + Im(C_r)^2                      (unsigned, 30 bits)
   freq_error_r = Im( conj(H1_r) H2_r )
                = Re(H1_r) Im(H2_r) - Im(H1_r) Re(H2_r)      (signed, 32 bits)
   energy       = sum of hI[m]^2 + hQ[m]^2, m = 0 .. 63       (unsigned, 22 bits)
   detect_r     = 2 metric_r > THRESHOLD * energy

THRESHOLD is an 8-bit setting (default 64). By the Cauchy-Schwarz inequality
2 metric_r never exceeds 256 energy, so THRESHOLD / 256 is the detection level
of the normalized correlation. All three roots are computed in every sweep.

A positive freq_error_r means a positive residual frequency when the PSS lies
on the decimation grid. A PSS that falls between two decimated samples biases
the error of its peak result by about 200 Hz for each input sample of timing,
up to about 1.6 kHz either way, because a timing offset of a Zadoff-Chu
sequence reads as a frequency offset. The results just before and just after
the peak are biased the other way, so the frequency loop steps by the sum of
the three (section 3.5.3).

3.4.2 Correlation buffers
~~~~~~~~~~~~~~~~~~~~~~~~~

The history sits in the four macros ``u_corr_buffer_0`` to ``_3``. Each 32-bit
word holds two samples. Carrier c owns rows 8c to 8c+7 of every macro, so 48
of the 256 rows are used. History position q (0 to 63) lies in macro
(q mod 8) / 2, row 8c + q / 8, half q mod 2 (half 0 in bits [15:0]). Each
carrier has a write pointer w, the position of its newest sample, which is 63
after a clear. A new sample goes to position (w + 1) mod 64 on port A with the
byte mask of its half, and w then takes that value. The sample at position q
is h[(q - w - 1) mod 64] of the sweep, so the coefficient index of a lane is
m = (q - w - 1) mod 64, and m < 32 selects the first-half sums.

After a clear the history of every carrier holds zeros (the memory clear).

3.4.3 Queue and sweep
~~~~~~~~~~~~~~~~~~~~~

Decimated samples wait in one queue of eight entries, served in arrival order.
A carrier may hold several entries. Each entry is written to its buffer word,
and its sweep then reads the carrier's eight rows on port B of all four macros,
eight samples a row. A sweep takes exactly 64 / TAPS_PER_CYCLE cycles (8 at
eight taps, 16 at four) and sweeps run back to back. The buffer write of the
next entry overlaps the running sweep, under two rules:

- A write never goes to the word that port B reads in the same cycle.
- A write never goes to a word of the running sweep before that word has been
  read.

Each sweep starts at the row of the carrier's oldest sample, (w + 1) / 8, and
wraps round, so the only word that a write of the same carrier can touch is
read in the first cycle of the sweep. Read data is registered beside the macros
before any logic. At most six decimations complete together and one more per
16 input cycles, so the queue never holds more than seven entries, even at
four taps and one sample per cycle. A decimated sample that finds the queue
full is dropped and sets the sticky flag QUEUE_OVERFLOW. Results leave in
sweep order, one ``result_valid`` pulse per sweep.

The parameter TAPS_PER_CYCLE takes 4 or 8 and does not change any result.

3.5 Loop Controller (``loop_controller``)
-----------------------------------------

The loop controller is shared over the carriers and keeps each carrier's state
in registers. It acts on each correlator result and on each decimator output.
HF is the HALF_FRAME setting in decimated samples (default 4,800; legal 128 to
8,191). Each carrier has two counters modulo HF, both zero after a clear: n
counts its correlator results and m counts its decimator outputs. Both count
the same decimated samples, so result n belongs to decimated sample n.
HALF_FRAME is written before traffic starts. After a write during traffic,
the frame counters, windows and strobes are undefined until the next core
reset or BIST.

3.5.1 Acquisition
~~~~~~~~~~~~~~~~~

A carrier starts in acquisition. While HOLD_ACQUIRE is set it stays there and
its search does not start. A running search pauses while the bit is set,
keeping its best and its count, and goes on when it clears. Otherwise, on
each result of the carrier:

- With no search running, a result in which any root detects starts a search:
  best metric, best root and best position take the largest detecting metric
  (the lowest root on a tie), its root and n, and the search count is set
  to 8.
- With a search running, a detecting root whose metric exceeds the best metric
  replaces the best (metric, root and position n). Of the detecting roots,
  the one with the largest metric (the lowest root on a tie) is compared with
  the best. The search count then falls by one. When it reaches zero the
  carrier locks: it enters tracking with ROOT = best root and PEAK_POSITION
  p = best position, and the peak update of 3.5.3 is applied with a timing
  error of 0.

3.5.2 Tracking
~~~~~~~~~~~~~~

In tracking only the locked root is used. A window of 17 results, from
p - 8 to p + 8 (modulo HF), is searched for the largest detecting metric. With
rel = (n - p + 8) mod HF, the window opens at rel = 0 (best metric cleared to
zero) and closes at rel = 16. A window counts only if it opened at rel = 0.
After a lock, or a peak update that moves p forward, the results up to the next
rel = 0 belong to no window, and their close at rel = 16 is neither a peak nor
a miss. A result with rel up to 16 whose root detects and
whose metric exceeds the window's best metric replaces it (metric and
position). When the window closes:

- If a peak was found, the timing error is e = best position - p, read in the
  range -8 to +8, and the peak update of 3.5.3 is applied. The miss count is
  cleared.
- Otherwise the miss count rises by one. If the count so reached is
  UNLOCK_MISSES + 1 or more, the carrier unlocks and returns to acquisition
  with no search running. After an unlock, ROOT, TIMING, METRIC and
  FREQ_ERROR keep their values until the next lock.

The miss count is zero at a lock, so a carrier unlocks at UNLOCK_MISSES + 1
consecutive misses (1 to 8, four at reset). Four misses last about 20 ms at
the default half-frame, and a fade in a tunnel can last longer, after which
the carrier must acquire again from the start. Release 1.3 and earlier
unlock at four misses, fixed in the RTL. Release 1.4 adds UNLOCK_MISSES
(CONTROL[6:4]) as a change in metal alone on the layout of release 1.3
(section 13).

The comparison is one of at least, not of equality. A write that sets
UNLOCK_MISSES to a carrier's miss count or below therefore unlocks the carrier
at its next miss, and a write that raises the field lets the count go on. The
write alone unlocks no carrier, and a peak found at the next close clears the
count as before. The close of a window is decided in the second cycle after
the correlator's ``result_valid`` pulse for the result with rel = 16, and
UNLOCK_MISSES is read as it stands in that cycle. A write takes effect from
the next core cycle, as for every configuration register, so a write that the
core side performs in the cycle of the decision applies from the next close.

3.5.3 Peak update
~~~~~~~~~~~~~~~~~

Every result n of a tracking carrier gives an error u(n), the freq_error of
its locked root rounded to units of 2^8 as in section 2, whether the root
detects or not:

.. code-block:: text

   u(n) = floor( (freq_error_ROOT + 2^7) / 2^8 )              (signed, 20 bits)

The error sum of a window's peak at result k is S = u(k-1) + u(k) + u(k+1)
(signed, 21 bits), the errors of the carrier's results just before, at and
just after the peak. A peak at rel = 16 closes its own window, so its sum
holds u(k-1) + u(k) alone.

On a lock or a found peak:

- TIMING_ERROR = e. If TIMING_LOOP_EN is set, p takes the peak's position, so
  p follows the drift of the received timing. Otherwise p is kept.
- PEAK_METRIC takes the peak's metric.
- PEAK_FREQ_ERROR takes S on a found peak and zero on a lock.
- If FREQ_LOOP_EN is set and the peak was found at rel = 0 to 15, the
  frequency word moves one step of 2^FREQ_STEP_SHIFT toward S: up for a
  positive S, down for a negative one, unchanged for zero. A lock and a peak
  at rel = 16 leave the word, because their sums lack a result.
- The strobe boundary becomes b = (p + STROBE_OFFSET) mod HF, with the p
  just written.

The step is made at the close of the window, in the same cycle as the other
fields of the peak update.

With no other result queued ahead of it, a result's frequency word, ratio
offset and status take effect 61 cycles after the receive port accepts the
last input sample of its decimated sample at four taps, and 45 cycles at
eight. An entry queued behind others comes later by the time that its sweep
waits for theirs. The fill for the fill loop is sampled 7 cycles before the
result takes effect.

3.5.4 Frame strobes
~~~~~~~~~~~~~~~~~~~

A locked carrier's frame strobe rises in the cycle after the decimator
delivers the carrier's decimated sample with m = b, and stays high for exactly
STROBE_WIDTH + 1 consecutive cycles (1 to 8, one cycle at reset, as in release
1.1). The comparison uses b as it stands in that cycle, so a new b written in
the same cycle applies from the next decimated sample. The width is taken in
the same cycle as b, so a write of STROBE_WIDTH applies from the next strobe
and never changes a stretch that has started. One carrier's decimated samples
lie at least 16 cycles apart, so a carrier's next strobe never starts inside
its own stretch. The six carriers' stretches are independent and may overlap.
A stretch runs to its end when its carrier unlocks during it, because the
boundary that it marks was reached while the carrier was locked. A core
reset, the memory clear and BIST entry end a stretch at once, and no stretch
resumes after them.

The PSS ends 1.2146 ms after a half-frame boundary (third symbol of subframes
1 and 6, normal cyclic prefix), so the next boundary lies 58,145 input
samples, 3,634.06 decimated samples, after the PSS's last input sample.
Sample 63 of the 64-point PSS stands for the first of its 16 input samples,
15 before the PSS's last one, and the decimator delays the signal by 33 input
samples. The correlation peak therefore follows the PSS's last input sample
by (33 - 15) / 16 = 1.125 decimated samples, and STROBE_OFFSET defaults to
3,633. The strobe refers to the receive port. It rises 14 cycles after the
receive port accepts the last input sample of decimated sample b. The input
sample that follows decimated sample b lies between 6 samples before and 10
samples after the first sample of the new half-frame, by the phase of the
PSS against the decimation grid, so the
strobe marks the boundary of the received signal to within one decimated
sample (1.04 us). The table below gives that error, the index of the
following input sample less that of the boundary, for an LTE TDD PSS at the
reset value. Phase k puts the PSS's last input sample at input sample
16 j + k of the carrier, counted from its first sample after a clear. At
phase 5 the two results around the peak differ by about 1% in metric. The
later one leads without noise, and noise or a frequency offset can move the
peak to the earlier one and the error to -6.

.. list-table:: Strobe error against the half-frame boundary, in input samples
   :header-rows: 1

   * - Phase k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - Error
     - -1
     - -2
     - -3
     - -4
     - -5
     - +10
     - +9
     - +8
     - +7
     - +6
     - +5
     - +4
     - +3
     - +2
     - +1
     - 0

The transmitted signal lags the received one by the FIFO fill, nominally 64
samples (4.17 us), plus the datapath latency, and the switch controller
allows for that. Strobes stay low while the datapath is not running.

3.5.5 Frequency and fill loops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While FREQ_LOOP_EN is clear, a carrier's frequency word equals its FREQ_INIT
register. While it is set the word holds and changes only by the steps of
3.5.3. After a clear the word equals FREQ_INIT.

The frequency loop settles where the error sum S changes sign, and the word
then moves to and fro between the words on either side of that point. S
changes sign at a small residual frequency of its own, which depends on the
root, on the timing of the PSS against the 16-sample decimation grid and on
the phase of the residual rotation where the PSS arrives, which the history
of the word sets, because the sign coefficients and the decimator's response
leave some bias. The 8-bit samples also leave a ripple on S, so that S can
change sign more than once near its zero. The table below gives, for a PSS
with a peak of 1,500 LSB on either rail at DECIM_SHIFT 20 and without
noise, the lowest and the highest of these points over the 16 grid phases
for each root at one phase of the rotation, and the farthest word from zero
that a carrier with no frequency offset and FREQ_INIT 0 reaches over the 16
grid phases and 4,096 phases of the rotation (``model/freq_residual.py``,
run 053, computes them from the chain of sections 3.3 and 3.4, without the
frequency corrector's own rounding).

.. list-table:: Residual frequency at which S changes sign, and farthest word
   :header-rows: 1

   * - Root (N_ID_2)
     - Lowest
     - Highest
     - Farthest word, FREQ_STEP_SHIFT 4
     - Farthest word, FREQ_STEP_SHIFT 5
   * - 25 (0)
     - +20 Hz
     - +215 Hz
     - -272 (17 steps, 249 Hz)
     - -288 (9 steps, 264 Hz)
   * - 29 (1)
     - +103 Hz
     - +282 Hz
     - -352 (22 steps, 322 Hz)
     - -352 (11 steps, 322 Hz)
   * - 34 (2)
     - -282 Hz
     - -103 Hz
     - +352 (22 steps, 322 Hz)
     - +352 (11 steps, 322 Hz)

Over the phases of the rotation, S of roots 29 and 34 at grid phases 4 and
5 still points away from zero at a few phases with a word of 336 (308 Hz),
and at none with 352. The residual frequency of a tracking carrier without
noise therefore stays within 322 Hz, a word of 352: 22 steps at
FREQ_STEP_SHIFT 4, the reset value, where a step is 14.6 Hz, and 11 steps at
FREQ_STEP_SHIFT 5, where it is 29.3 Hz. The word of a carrier
with no frequency offset lies below zero for roots 25 and 29, above zero for
root 34, and for root 25 up to one step above zero. At half that amplitude
the word stays within 384 (352 Hz; 24 and 12 steps). No bound is given for
a signal with noise. With uniform noise of +-20 LSB on each rail of every
input sample, a found peak of root 29 or 34 at grid phase 4 or 5 steps the
word from 352 further out in 2 to 4 of 100,000 draws of noise and rotation
phase (the same model), so the word can pass 11 steps at FREQ_STEP_SHIFT 5,
if rarely. In the simulations of section 12.4 (run 053), 80 with that noise
and 80 without at FREQ_STEP_SHIFT 5, no word passed 11 steps (322 Hz).
These figures hold where the window's best result is the correlation peak,
as at the reset THRESHOLD. At a THRESHOLD of 20 or less with TIMING_LOOP_EN
clear, a PSS that drifts early can leave its peak just before the window,
so that the best is the next result at rel = 0, and S then changes sign up
to about 410 Hz away.

While FILL_LOOP_EN is clear, a carrier's ratio offset d equals its RATIO_INIT
register. While it is set, d is recomputed on each correlator result of the
carrier from the FIFO fill level f at that cycle:

.. code-block:: text

   d = clamp( RATIO_INIT + (FILL_TARGET - f) * 2^FILL_GAIN_SHIFT, -256, 256 )

A fill below the target raises d, so the resampler writes more outputs. After
a clear d equals RATIO_INIT.

3.6 Resampler (``farrow_resampler``)
------------------------------------

The resampler is a piecewise-parabolic Farrow interpolator (alpha = 0.5). Each
carrier keeps its last three corrected inputs and a 17-bit interpolation phase
M (1 integer bit, 16 fraction bits), zero after a clear. With the current
input x0 and the earlier ones x1, x2, x3, on each rail:

.. code-block:: text

   v2 = x0 - x1 - x2 + x3
   v1 = 3 x1 - x0 - x2 - x3
   h1 = v1 + floor( v2 * M / 2^16 )
   h2 = floor( h1 * M / 2^16 )
   y  = sat16( x2 + floor( (h2 + 1) / 2 ) )

y interpolates between x2 (M = 0) and x1 (M = 2^16). The histories of a new
carrier start at zero. The phase recurrence for each input of carrier c, with
d the carrier's ratio offset, gives zero, one or two outputs:

.. list-table:: Phase recurrence
   :header-rows: 1

   * - Condition
     - Outputs
     - Next M
   * - M >= 2^16
     - none
     - M - 2^16
   * - d > 0 and M < d
     - y(M), then y(M + 2^16 - d)
     - M + 2^16 - 2d
   * - otherwise
     - y(M)
     - M - d

A carrier's ratio offset is read in the cycle in which its phase advances,
seven cycles after the receive port accepts the input sample.
Both outputs of a wrap are computed in the same pass by a second Horner chain.
The second goes into a one-entry skid register of its carrier. The skid has
priority on its carrier's FIFO port, and a new output that finds the skid full
takes its place, so the order is kept and no write is more than one cycle late.
Two wraps of one carrier are at least 255 inputs apart. A skid stays full only
while its carrier sends in consecutive cycles, so a carrier must never send 256
samples in consecutive cycles. At 15.36 Msps a carrier averages one sample in
nine cycles, and the resampler asserts the rule in simulation. The filter with its two
multiplies and rounding takes six cycles and a repeater register on the FIFO
write bus one more.

3.7 Elastic FIFO (``elastic_fifo``)
-----------------------------------

Each carrier has an elastic FIFO of 256 samples in its own macro
``u_fifo_ram_<c>``, written on port A and read on port B. A write is registered
beside the macro and written one cycle later. The fill level counts the words
written into the macro and not yet read (0 to 256). A write that finds the FIFO
full is dropped and sets the carrier's sticky FIFO_OVERFLOW flag. A read in the
same cycle frees a word for the write, so only a write that finds the FIFO
full with no read is dropped. Read data is
registered beside the macro and comes two cycles after the read request. The
fill loop keeps the level near FILL_TARGET (default 64).

3.8 Transmit Port (``tx_port``)
-------------------------------

The transmit port takes its timing from ``core_clk``, which carries the local
reference. A slot accumulator adds 4,608 in every cycle and makes one slot in
each cycle in which the sum reaches the slot period P, held in TX_SLOT_PERIOD
(the sum then loses P). The slot rate is therefore f x 4,608 / P for a core
clock f, and 92.16 M slots/s when P is f in kHz divided by 20: 6,875 at
137.5 MHz, the reset value, and 7,500 at 150 MHz. Slots serve carriers 0 to 5
in fixed order. A slot owes one transfer to its carrier, and slots are never
given to another carrier.

A carrier is primed in any cycle in which its fill is FILL_TARGET or more. A slot of a
primed carrier reads one word from its FIFO and sends it with ``tx_tuser`` set
to the carrier. A slot of an unprimed carrier stays empty. A slot of a primed
carrier whose FIFO is empty is an underflow: it stays empty, sets the sticky
FIFO_UNDERFLOW flag of the carrier, and clears the carrier's primed state, so
its slots stay empty until the fill reaches FILL_TARGET again.

``tx_tready`` low only delays the current slot. Slots that come meanwhile are
counted (up to 15 are owed) and served in order once ``tx_tready`` returns, at
most one transfer a cycle. A slot is owed until its FIFO read is requested, so
the words of earlier slots, queued or in flight, leave the 15 places free,
and a stall of 15 slots or fewer that starts with no slot owed loses none at
any slot period of 5,760 or more, the periods of both grades included. Once
``tx_tready`` returns, the owed slots fall by 1 - 4,608 / P a cycle, so
15 owed slots take about 45 cycles to serve at 6,875 and 39 at 7,500, and a
stall that starts before they are served can lose slots. A slot that comes
while 15 are owed and none is served is lost. It is not counted, the carrier
order goes on without a gap, and the FIFOs together keep one word more for
each lost slot. Owed slots are served in order, one a cycle. Priming and an
empty FIFO are judged when a slot is served, so an owed slot of an unprimed
carrier stays empty and takes its cycle. A slot served in
cycle v reads its FIFO in cycle v + 1, and the fill level is lower from cycle
v + 2. A slot is served in the cycle after it comes when the output queue of
four words (reads in flight included) has room and no earlier slot is still
owed, so its read then lowers the fill three cycles after the slot. Every
primed FIFO is therefore read at exactly f x 768 / P samples/s over time, 15.36 Msps at the period that matches the
clock. Outside a core reset and scan shift, a word that ``tx_tvalid``
presents stays presented, with ``tx_tdata`` and ``tx_tuser`` unchanged, until
it is taken. In scan shift (``scan_en`` high) the port's flops lie on the
chains and the stream carries no transfers, so the downstream ignores it.
``tx_tvalid`` is low while the datapath is not running.

3.8.1 Slot Period
~~~~~~~~~~~~~~~~~

TX_SLOT_PERIOD is a 13-bit field, so P takes 0 to 8,191. The values act as
given below.

.. list-table:: Slot period values
   :header-rows: 1
   :widths: 25 75

   * - P
     - Slots
   * - 4,609 to 8,191
     - 4,608 slots in every P cycles, evenly spread, and never two in one
       cycle
   * - 0 to 4,608
     - One slot in every cycle. A value below 4,608 would ask for more than
       one slot a cycle, and the port makes one. The sum still adds 4,608
       less P in every cycle, modulo 8,192, and a later write of a larger P
       starts from the sum so reached

A write takes effect from the cycle after the core side performs it, as for
every configuration register. The accumulator keeps its sum and the port
keeps its owed slots and its place in the carrier order, so at the change no
slot is lost, made twice or given to another carrier, and the slots after it
come at the new rate. Where the kept sum is at or above a lowered P, a slot
comes in every cycle until the sum is below P. For any new P of 6,875 or more
that is the first cycle after the write alone.

The fill loop then sees every primed FIFO read at the new rate f x 768 / P.
A change within the loop's range of about 0.4% is absorbed by the resampler
ratio. A larger one moves each fill level steadily, so a higher rate ends in
an underflow of every primed carrier and a lower one in FIFO overflows, each
with its sticky flag. Software therefore writes TX_SLOT_PERIOD once, for the
clock that the part runs at, before traffic starts.

TX_SLOT_PERIOD is kept through a core reset alone, an APB reset alone, the
memory clear and BIST, so that a part running at 150 MHz does not return to
the slot rate of 137.5 MHz. A core reset alone that brought back 6,875 would
send 9.1% too many slots, which the fill loop cannot absorb. The register
returns to 6,875 only when both domains are in reset together (section 6.4).
In BIST the port is stopped and the register keeps its value. In scan its
flops lie on the chains like any other, so after scan the part is reset in
both domains together, or TX_SLOT_PERIOD is written, before traffic starts.

3.8.2 Transmit Stop
~~~~~~~~~~~~~~~~~~~

BIST entry is the only stop of the transmit port besides a reset. It starts
in the cycle in which the synchronized BIST request is first seen high while
the datapath runs. From that cycle the port makes no new slot, forgets its
owed slots and discards every word queued behind the presented one. A FIFO
read requested before that cycle still takes its word from the FIFO, and the
word is discarded on arrival. A presented word stays on the port until
``tx_tready`` takes it. The stop ends in the cycle in which no word is
presented, or in which the presented word is taken, and the rest of BIST
entry (section 5.2) follows it. A stop that ends in its first cycle leaves
every step of the entry, the fall of the ports included, at the cycle of
earlier releases, and each further cycle of the stop delays every step by
one cycle. With ``tx_tready`` high, or with
no word presented, the stop ends in its first cycle and the entry takes as
long as it did without it. With ``tx_tready`` held low the entry waits for as
long as it is low. The stop is not yet part of BIST: BIST_ACTIVE rises, and
the previous BIST results clear, in the cycle after it ends.

The receive port, the datapath and the frame strobes run on during the stop.
Their samples, the words discarded by the stop and the FIFOs' contents are
lost with the memory clear of the exit, as in every BIST. Because the FIFOs
are no longer read, a stop longer than (256 - fill) / 15.36 Msps, about
1,900 cycles at 150 MHz from a fill of 64, sets FIFO_OVERFLOW of every
primed carrier. The flags are sticky and survive BIST, so software clears
EVENTS after it. A request that falls
during the stop does not end it: BIST is entered and, the request being low,
left at once (section 5.2).

4. Latency
==========

The receive-to-FIFO latency, from the cycle in which the receive port accepts a
sample to the cycle in which the resulting word is written into its macro,
must not exceed 18 cycles. The budget is below.

.. list-table:: Receive-to-FIFO latency
   :header-rows: 1

   * - Stage
     - Cycles
   * - Receive port register
     - 1
   * - Phase select, sine and cosine lookup
     - 3
   * - Complex multiply and rounding
     - 3
   * - Farrow filter, two mu multiplies, rounding
     - 6
   * - Repeater register on the FIFO write bus
     - 1
   * - FIFO write register beside the macro, macro write
     - 2
   * - Second output of a wrap, through the skid register
     - 1
   * - Total, worst case
     - 17

A first output is written 16 cycles after its sample is accepted and a second
output, or one delayed by the skid, 17 cycles after. The top level asserts
this in simulation.

5. Memories
===========

All ten macros are RM_IHPSG13_2P_256x32_c2_bm_bist (702.83 x 136.97 um, every
signal pin on the bottom edge) behind the wrapper ``sram_2p_256x32``, which
ties A_DLY and B_DLY to 1, registers port B read data beside the macro, gates
the functional MEN pins with the datapath enable, and compares BIST read data.

.. list-table:: Macros
   :header-rows: 1

   * - Instance
     - Use
     - Port A
     - Port B
   * - ``u_corr_buffer_0`` to ``_3``
     - Correlation history
     - Decimated sample write
     - Sweep read
   * - ``u_fifo_ram_0`` to ``_5``
     - Elastic FIFO of carrier 0 to 5
     - Resampler write
     - Transmit read

The read access is about 5.3 ns at the slow corner (5.6 ns with 5% OCV), so
read data is registered at the macro before any logic.

The macros allow no read or write in the cycle before or after BIST_EN
changes. The wrapper asserts this in simulation. A core reset is the
exception: it clears BIST_EN at once and can cut a write of the memory clear
or an operation of the march together with it. The memory clear that follows
every core reset rewrites every word of the ten macros, and the reset clears
the BIST results, so nothing that the rule protects is used after the reset,
and the wrapper does not check a change of BIST_EN that a core reset makes.

5.1 Memory Clear
----------------

After each core reset, and after each BIST exit, the memory clear writes zero
to every word of all ten macros through their BIST port A, 256 cycles with all
macros in parallel. The sequence is: one idle cycle, BIST_EN high with
BIST_MEN low, one idle cycle, 256 writes, one idle cycle, BIST_EN low, one idle
cycle. The datapath is held clear meanwhile, and the receive port stays not
ready until the clear is done.

5.2 Memory BIST
---------------

A rising ``mbist_en`` (after its synchronizer) starts BIST. The transmit port
stops first (section 3.8.2). Once the stop ends, the controller drops
``rx_tready``, ``tx_tvalid`` and the frame strobes, forces
every functional MEN low, waits one idle cycle, raises BIST_EN with BIST_MEN
low, and waits one more idle cycle. It then runs March C- on all ten macros in
parallel through port A, one operation per cycle, with word backgrounds of all
zeros and all ones:

.. code-block:: text

   up(w0)  up(r0,w1)  up(r1,w0)  down(r0,w1)  down(r1,w0)  up(r0)

Each read is compared in the wrapper, and a mismatch sets the macro's bit in
MACRO_FAIL. The last read is compared over the three cycles that follow it,
and the march is complete with them. When the march is complete, DONE and
FAIL of the BIST register are set. The pins ``mbist_done`` and ``mbist_fail`` show them only while the
synchronized request is high, so both rise one cycle after the march ends and
fall when ``mbist_en`` falls. The request is judged after its synchronizer,
two cycles late: a fall that reaches the controller after the last operation
leaves a complete march (DONE set) whose pins never rise, and an earlier fall
stops the march with DONE low. With ``mbist_en`` held high, ``mbist_done``
therefore rises at the 2,570th rising edge of ``core_clk``, counting the first
edge at which ``mbist_en`` is high as the first, when the transmit stop ends
in its first cycle. Each further cycle of the stop delays it by one edge. Exit mirrors the entry,
then runs the memory clear and restarts the datapath as after a core reset.
Configuration registers, sticky flags and BIST results are kept. BIST results
stay readable over APB until the next BIST or core reset. A request that is
high when a memory clear ends enters BIST as the clear ends, without running
the datapath.

6. Clocks, Resets and Modes
===========================

The clocks below are the SDC names in every mode.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Port
     - Functional period
     - Shift period
     - Setup uncertainty
   * - ``core_clk``
     - ``core_clk``
     - 7.2727 ns
     - 40 ns
     - 0.22 ns
   * - ``apb_clk``
     - ``apb_clk``
     - 20 ns
     - 40 ns
     - 0.6 ns

Hold uncertainty is 50 ps on both. The two clocks are asynchronous. The SDC
modes are given below.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Case analysis
     - Purpose
   * - ``func``
     - scan_en 0, test_mode 0, mbist_en 0
     - Normal operation
   * - ``mbist``
     - scan_en 0, test_mode 0, mbist_en 1
     - Memory BIST at speed on core_clk
   * - ``shift``
     - scan_en 1, test_mode 1
     - Scan shift at 25 MHz on both clock ports

``core_rst_n`` and ``apb_rst_n`` are active low, asserted asynchronously and
released through ``reset_sync`` in their own domain. ``test_mode`` bypasses
both synchronizers. With ``test_mode`` high and ``scan_en`` low the block works
as in func mode, and each reset acts directly from its port, so a pulse that
ends before the next clock edge clears the same state as a longer one. ``mbist_en`` is asynchronous and passes through a
``sync_2ff``, and the whole BIST entry and exit is driven from the
synchronized signal.

6.1 Core Reset Alone
--------------------

A core reset clears the datapath, the loop controller, the FIFOs and the core
registers to their reset values, except TX_SLOT_PERIOD, which it keeps, and
then runs the memory clear. An event of
a sample accepted before the reset, such as a tag error in the cycle before
it, does not set its sticky flag after the reset. While the
reset and the memory clear last, ``rx_tready``, ``tx_tvalid`` and the frame
strobes are low, and an APB access to any register completes at once with
PSLVERR and no effect. No port accepts a transfer while the logic behind it is
in reset or in the memory clear.

6.2 APB Reset Alone
-------------------

An APB reset returns the bridge to idle. The core keeps its configuration and
its traffic. An APB access in progress is abandoned, since the APB master is
reset together with the bridge.

6.3 Register Handshake
----------------------

The bridge passes each access to the core registers by a four-phase
handshake. The request payload (address, write data, direction) is held in
``apb_clk`` registers and the response payload (read data, error) in
``core_clk`` registers, and neither payload is cleared by its own domain's
reset.

- After an APB reset, the bridge issues no request until the synchronized
  acknowledge is low.
- After a core reset, the core side takes no request until it has seen the
  request low.
- The core side takes a request only in a cycle in which it is out of reset
  and out of the memory clear. The ready signal that the bridge reads rises
  one ``core_clk`` edge after the core side is ready and falls two edges after
  it stops being ready. A request taken in the last cycle before a memory
  clear raises the acknowledge at the edge at which the clear begins, two
  ``core_clk`` edges before that ready signal falls. Both cross to
  ``apb_clk`` on paths bounded below one ``core_clk`` period, so the
  acknowledge reaches the bridge's synchronizer at least two periods less
  that bound (about 7.3 ns at 137.5 MHz and 6.7 ns at 150 MHz) ahead of the
  fall. The bridge sees the acknowledge no later than the fall, and in that
  case the response has priority, so the access completes normally.
  A request that the core side has not taken when the clear begins is never
  taken, and the bridge abandons it with PSLVERR once it sees the ready
  signal low.
- A request whose acknowledge has reached the APB side (through its
  synchronizer) completes normally with its data, even if a core reset
  follows.
- Any other request in flight when the core enters reset completes with
  PSLVERR. A write that the core performed before the reset is then undone by
  the reset itself, and a read returns no data, so the master sees an error
  and never wrong data. A write of TX_SLOT_PERIOD is the exception, since
  the core reset keeps that register: the write stands although the master
  sees PSLVERR. A reset that meets the write's own clock edge can even leave
  some bits old and some new, so after PSLVERR on this register software
  reads it back and writes it again unless it holds the intended value.

6.4 Both Resets
---------------

TX_SLOT_PERIOD has no asynchronous reset. The two reset ports are combined
by an OR gate, whose output is low only while both resets are asserted, and
that overlap passes a ``reset_sync`` of its own on ``core_clk``. The register
is loaded with 6,875 at each rising edge of ``core_clk`` at which that
synchronizer's output is asserted. It asserts as soon as the overlap begins
and releases two edges after it ends, so any overlap of the two resets,
however short, returns the register to 6,875, provided ``core_clk`` runs for
two edges after it. Resets of the two domains that do not overlap never do,
however close they come, except where one port rises within the OR gate's
delay of the other falling, a window of a few tens of picoseconds in which
the gate can pass a pulse that may or may not reload the register.

With ``test_mode`` high the synchronizer is bypassed, and the overlap must
then include a rising edge of ``core_clk``. Its flops are still cleared by
the overlap, so a fall of ``test_mode`` within two edges after it returns the
register to 6,875 as well. A reset of one domain alone, while the other
runs, never changes the register.

At power-on the register holds no defined value until both resets have
overlapped with ``core_clk`` running. A part whose resets do not overlap at
power-on must have TX_SLOT_PERIOD written before traffic starts, and
software that writes it at every start does not depend on the overlap.

7. Registers
============

The register map and the port timing are specified in the interface
description. Configuration registers take effect from the cycle after the core
side performs the write.

8. Timing Budgets
=================

Port delays count from the mean clock arrival at the registers. Every port is
driven by sg13g2_buf_4 and loaded with 15 fF.

.. list-table:: Port budgets in func and mbist
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay
     - Output delay
   * - Receive
     - core_clk
     - 2.9 ns
     - 2.9 ns
   * - Transmit
     - core_clk
     - 3.3 ns
     - 3.3 ns
   * - APB
     - apb_clk
     - 10 ns
     - 10 ns
   * - Frame strobes
     - core_clk
     - (none)
     - 3.6 ns
   * - Test and status (scan_in[7] and scan_out[7] on apb_clk)
     - core_clk
     - 3.6 ns
     - 3.6 ns

In shift every port has 10 ns each way against the 40 ns clocks. Crossings
between the two clocks and the asynchronous inputs (resets, ``mbist_en``) are
bounded by a maximum delay of 7.2 ns with the hold check removed. The
uncertainties are those of the clock table, and OCV is 5% early and late on
cells and nets.

9. Floorplan
============

The outline is L-shaped. Its bounding box is W x H, and the processor notch
takes x above 0.6W and y above 0.55H. The outline was sized from the first
synthesis to 52% utilization of the L-shaped core (cells and macros over the L
area), and it is fixed from RTL freeze on. The notch is blocked for cells and
routing. The sizes below are derived from the synthesis at four taps, with
every flop counted as a scan flop.

.. list-table:: Outline derivation
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard-cell area, scan flops included
     - 1,072,673 um2
   * - Macro area, ten macros of 702.83 x 136.97 um
     - 962,666 um2
   * - Area needed at 52%
     - 3,914,000 um2
   * - Bounding box W x H
     - 2,780 x 1,760 um (the plan's aspect ratio, on 10 um steps)
   * - Notch
     - x above 1,668 um, y above 968 um
   * - Core margins
     - 4.80 um in x, 3.78 um in y (one site and one row)
   * - L-shaped core area
     - 3,974,256 um2
   * - Utilization at the floorplan
     - 51.2%

Placement, scan and repair add cells, and the floorplan check reads the
utilization of the L core after each layout stage. Macros are placed in R0 or MX only, so that
their Metal2 pins keep vertical access.

.. list-table:: Regions
   :header-rows: 1

   * - Region
     - Contents
   * - West leg, north core edge
     - ``u_corr_buffer_0``, ``_1`` in R0, pins facing south
   * - West leg, lower edge
     - ``u_corr_buffer_2``, ``_3`` in MX, pins facing north
   * - West leg channel
     - Correlator lanes, adder trees, metric, loop controller, register file
       at the notch end
   * - Southern leg, south core edge
     - ``u_fifo_ram_0`` to ``_2`` in MX, pins facing north
   * - Southern leg, below the leg boundary
     - ``u_fifo_ram_3`` to ``_5`` in R0, back to back with the lower buffer
       pair
   * - Southern channel
     - Receive port and frequency correction at the west end, decimator,
       resampler, FIFO control, transmit port at the east end

The two macros of each row stand at least 70 um apart, and the gaps line up
across the leg boundary, so that vertical routing passes between the
correlator and the southern channel. Signals may also cross the macros on
Metal5. The receive pins are on the west edge, the transmit and test pins on
the south edge, the APB pins on the east-facing notch edge, the frame strobes
on the north-facing notch edge, and the clock and reset pins near the notch's
inner corner.

9.1 Spare Cells
---------------

Islands of spare cells let a later functional change be made in metal
alone, on the routed database of a release. Each island holds the cells
below, fixed in three rows of 20.2 x 11.3 um. The kinds follow the block's
own cell use and the changes that its control logic is likely to need. In
the synthesis of the release 1.3 RTL at four taps (commit 9538c1f), the loop
controller, control registers, APB bridge, BIST controller and transmit port
hold 6,894 gates beside 2,271 flops. Of the gates, 27% are AND-OR-invert
cells (sg13g2_a22oi_1, the block's multiplexer), 15% inverters, 9% two-input
NAND, 8% OR-AND-invert, 6% two-input NOR, 5% buffers, 4% AND-OR-invert of
three inputs and 4% XOR or XNOR. A small change adds a condition, a
multiplexer in front of a register, a counter or compare bit, or a register.

.. list-table:: Cells of one island
   :header-rows: 1
   :widths: 22 10 14 54

   * - Cell
     - Count
     - Area (um2)
     - Takes
   * - sg13g2_sdfrbp_1
     - 1
     - 68.95
     - A new register, with or without reset, in or out of a scan chain
   * - sg13g2_a22oi_1
     - 2
     - 21.70
     - AND-OR, or a 2:1 multiplexer with its output inverted
   * - sg13g2_mux2_1
     - 1
     - 18.14
     - 2:1 multiplexer, such as a load enable in front of a register
   * - sg13g2_nand2_1
     - 2
     - 14.52
     - NAND, or AND with an inverter
   * - sg13g2_nor2_1
     - 2
     - 14.52
     - NOR, or OR with an inverter
   * - sg13g2_inv_1
     - 2
     - 10.89
     - Inversion, or a constant 1 from its tied input
   * - sg13g2_buf_2
     - 1
     - 9.07
     - A split load or a long wire
   * - sg13g2_xor2_1
     - 1
     - 14.52
     - Compare, parity or a counter bit, XNOR with an inverter
   * - sg13g2_o21ai_1
     - 1
     - 9.07
     - OR-AND-invert
   * - sg13g2_a21oi_1
     - 1
     - 9.07
     - AND-OR-invert of three inputs
   * - sg13g2_tielo
     - 3
     - 21.77
     - The tie of each row's inputs
   * - Island
     - 17
     - 212.25
     -

Every input is tied low through the tie cell of its row, and every output
is left open. One tie cell a row keeps the island's wiring short, and the
leakage of the tied states (about 7 nW an island at the slow corner) is
negligible against the power goal. The spare flop is the
block's own scan flop, so that no master has to change. Its CLK, D, SCD, SCE
and RESET_B are tied low, so it is held in reset with Q low. It is a sink of
no clock tree and stands in no scan chain. Every spare cell is fixed and
dont_touch, and so is each tie net, so that no repair, resizing or
dead-logic sweep removes or changes them. Instances are named
``spare_<island>_<kind>_<index>`` and tie nets ``spare_<island>_low_<row>``.

The count follows from the reach. Every placed logic cell must lie within
200 um (Manhattan) of the centre of a complete island. The points within a
reach R of a centre form a diamond of 2R\ :sup:`2`, and such diamonds tile
the plane on a square lattice turned by 45 degrees, with islands 2R apart
in a row and rows R apart. The islands are placed from 10 um bins, and
cells may move a few um in later stages, so R is 200 - 10 - 5 = 185 um and
a diamond covers 68,450 um2. The L-shaped core of 3,974,256 um2 then needs
at least 59 islands. Repair, the clock tree and the reset and scan enable
trees add cells where placement left none, so every bin whose centre lies
on a row must be in reach, not only the bins that hold logic at placement.
With 20 um bins and only the logic's bins covered, three repair buffers
near the east edge of the southern leg ended up to 282 um from an island.
In the first placement of the release 1.3 RTL with islands (``make place``
at four taps, before a numbered run) 70 diamonds of the best of 16 lattice
offsets hold rows, and moving their islands off the macros and keep-outs
took 18 more, 88 for the reach. Eight further islands go where the control
logic is densest, so the block has about 96 islands, spaced about 370 um
along a lattice row and 185 um between rows. The settings allow 100 at
most. At 212.25 um2 an island, 96 islands take 20,379 um2, which is 1.8% of
release 1.2's routed cell area (1,144,616 um2), within the 1 to 2% aimed
at. In that layout the farthest logic cell lay 187 um from an island after
placement and after routing.

Islands are placed by ``flow/spares.tcl`` after global placement, scan
stitching and the reset and scan enable trees, and before detailed
placement, which moves the logic off the fixed islands. The script finds the
logic by query on the placed instances. No island stands over a macro or
within 4 um of one, in a placement blockage (the channels between the
macros of a row carry one), or in the notch, which has no rows. No island
stands in the row above or below a supply wire stretch that carried more
than 0.8 of the supply EM limit in the sign-off run of record, within 10 um
of the stretch's ends. Those stretches are listed in the generated file
``flow/em_hot_stretches.txt``, one a line as net, layer, x0, y0, x1, y1 (um)
and ratio. The islands for the reach are chosen first, then the eight extra
ones one at a time where the weighted logic area per island is highest, at
least 90 um from any other island. Logic of the loop controller, control
registers, APB bridge and BIST controller counts four times its area, and
the strobe logic (instances whose names hold ``strobe``) eight times.

A change maps onto the spares of the islands within reach of the logic
that it touches. The router joins a row's tied inputs in a chain of
Metal1, Metal2 and Metal3 from the tie cell, so an input is freed by
removing the via onto its own pin, or by routing the tie net again without
that pin, never by cutting the chain, which would leave every pin beyond
the cut open. The pin is then wired to its new net, and LVS of the change
must show every other spare input still tied. Inputs that the change leaves unused stay tied. An
output is joined by routing from its pin to the new loads. A spare flop
used as a register gets its CLK from the nearest clock leaf net of its
domain that has room under the fanout limit of 8, its RESET_B from the
nearest net of the reset tree (or a tie high, where the register has no
reset), and its D from the new logic. To join a scan chain, SCE is moved to
the nearest net of the ``scan_en`` tree, and the flop is inserted into one
link of a chain on its own clock, taking SCD from the Q of the flop before
it and driving the SCD of the one after. A flop that stays out of the chains
keeps SCD and SCE tied and is listed as not scanned.

10. Power
=========

Signals use Metal1 to Metal5. The grid uses Metal1 rails, Metal5 horizontal
straps (which also cross the macros' Metal4 supply pins) and TopMetal1
vertical straps. TopMetal2 belongs to the chip.

10.1 Feed Points
----------------

Each rail has five taps from the chip grid, given as TopMetal1 feed points.
Three lie on the north edge at x = 0.1W, 0.3W and 0.5W, and two on the east
edge of the southern leg at y = 0.1375H and 0.4125H. On the north edge the
VDD point is 15 um west and the VSS point 15 um east of the tap, 10 um inside
the edge. On the east edge the VDD point is 10 um and the VSS point 40 um
inside the edge, at the tap's y. VDD and VSS of one tap therefore lie on
separate TopMetal1 columns. The feed points of the fixed outline are given
below in um.

.. list-table:: Feed points
   :header-rows: 1

   * - Tap
     - VDD (x, y)
     - VSS (x, y)
   * - North, x = 0.1W
     - (263, 1750)
     - (293, 1750)
   * - North, x = 0.3W
     - (819, 1750)
     - (849, 1750)
   * - North, x = 0.5W
     - (1375, 1750)
     - (1405, 1750)
   * - East, y = 0.1375H
     - (2770, 242)
     - (2740, 242)
   * - East, y = 0.4125H
     - (2770, 726)
     - (2740, 726)

10.2 Limits
-----------

The IR-drop limit is 2% at 1.25 times peak-workload power. Static drop is
linear in current, so the limit at workload power is 1.6%. Supply EM allows
35% of the technology LEF's DC current density on every supply wire and via
(70% of half the limit, for 15 years at 125 C). Both are taken at the slow
corner in func mode from the testbench's sustained workload run. The grid is
sized for 0.8 of the EM limit or less on every layer and via class.

.. list-table:: Derated EM limits
   :header-rows: 1

   * - Layer or cut
     - Sheet or cut resistance
     - Limit
   * - Metal1
     - 0.135 ohm/sq
     - 0.35 mA/um
   * - Metal2 to Metal5
     - 0.103 ohm/sq
     - 0.70 mA/um
   * - TopMetal1
     - 0.021 ohm/sq
     - 5.25 mA/um
   * - Via1 to Via4
     - 20 ohm a cut
     - 0.14 mA a cut
   * - TopVia1
     - 4 ohm a cut
     - 0.49 mA a cut

10.3 Current Estimate
---------------------

At workload power (53.1 mW at the slow corner in run 008) each rail carries
49.1 mA. The grid was sized for that current. Release 1.1 draws 38.2 mW
(run 017), 28% less, so every current below is that much lower in it. The table below gives the current drawn in each region, from the
instance powers of that run, and the feeds that serve it.

.. list-table:: Current by region
   :header-rows: 1

   * - Region
     - Drawn
     - Fed from
   * - West leg (y above 968 um)
     - 11.5 mA
     - The three north feeds
   * - Southern leg west of the notch corner
     - 27.0 mA
     - The north feeds, down the TopMetal1 straps
   * - Southern leg east of the notch corner
     - 10.7 mA
     - The two east feeds

East of the notch corner the TopMetal1 straps end at the leg boundary, so
that region is fed laterally from the two east feed columns, about 5.5 mA
each. Between TopMetal1 straps the rails and the Metal5 straps are parallel
paths. Per um of height a net has 0.44/7.56 um of rail at 0.135 ohm/sq
(0.43 S) and 2.0/37.8 um of Metal5 at 0.103 ohm/sq (0.51 S), so the rails
take 46% of the lateral current. Spread over the 968 um of the leg, 11 mA
gives 40 uA in a rail (0.09 mA/um, 0.26 of the limit) and 0.23 mA in a
Metal5 strap (0.12 mA/um, 0.17). The east needs no more metal.

Each north feed serves one TopMetal1 strap out of eight of its net in a
0.2W section, so seven eighths of its 12.7 mA leave that strap sideways, about
5.5 mA to each side. The feeds lie over the upper buffer row, which has no
rails, so Metal5 alone carries that current across the 137 um of the macro
row. With 2.0 um straps every 37.8 um that is 3.6 straps of a net, 1.5 mA
each (0.76 mA/um, 1.09 of the limit). Metal5 over that row must carry the
current at 0.5 of the limit or less, allowing 1.5 times the mean on the strap
nearest the feed, so it needs 6.5 um of each net in every 37.8 um there.

The vias follow from the strap currents. A TopVia1 array of 9 cuts under a
strap of 1.5 mA carries 0.17 mA a cut (0.34 of its limit). A rail's via stack
at a TopMetal1 crossing carries the current of about 70 um of its row, a few
uA, against 19 cuts of each of Via1 to Via4. The fed TopMetal1 strap carries
12.7 mA in 8 um (1.6 mA/um, 0.30). A cell's own pin metal carries only that
cell's current, at most 0.1 mA in a clock trunk buffer.

10.4 Grid by Region
-------------------

The grid below follows from the estimate. The rails are 0.44 um on every
row. Every crossing of a Metal5 and a TopMetal1 strap of one net has a
TopVia1 array, and every crossing of a rail and a TopMetal1 strap of its net
has a via stack of 19 cuts a level.

.. list-table:: Grid by region
   :header-rows: 1

   * - Region
     - Metal5 of each net
     - TopMetal1
   * - Upper buffer row and the row below it (y above 1,615 um)
     - 2.0 um every 37.8 um and 2.4 um in each of the next three rows
       (9.2 um in every 37.8 um)
     - 8 um straps every 69.5 um a net, VDD and VSS 30 um apart, three of
       them on the north feed points
   * - Rest of the west leg, southern leg west of the notch corner
     - 2.0 um every 37.8 um, in the middle of a row
     - As above, running down to the south core edge
   * - Southern leg east of the notch corner
     - 2.0 um every 37.8 um
     - As above, ending at the leg boundary, and one 8 um strap a net on
       the east feed columns (x = 2,770 um for VDD, 2,740 um for VSS)

Metal5 straps lie in the middle of a row, so that the via stacks from the
rails to TopMetal1 pass between them. A 2.4 um strap leaves 0.38 um to the
pads of those stacks, and a 2.8 um one left 0.18 um, under the spacing rule.

10.5 Metal5 Tracks
------------------

Metal5 has 90 tracks in 37.8 um. A 2.0 um strap blocks 6 or 7 of them and a
2.4 um strap 7 or 8, so the straps of both nets take 13 in most of the core.
Over the upper buffer row and the row below it they take about 60, and where
cells stand beside and east of that macro row the pads of the rails' via
stacks at each TopMetal1 column block the tracks at the row edges too, which
leaves about 12 tracks in 37.8 um there. Over the upper buffer macros
themselves the routed layout of run 006 had 573 um of signal wire on Metal5,
on three nets, and the clock trunk does not cross that row. The other macro
rows, the gaps between them and the southern leg keep the 13 tracks of the
first grid.

10.6 High-Current Cells
-----------------------

A rail carries the current of the cells along it to the via stacks where it
crosses the TopMetal1 straps of its net, 69.5 um apart, which leaves
stretches of 61.8 um between stacks 7.7 um wide. A cell that draws a current
I at a distance d from the nearer stack of a stretch of length L sends
I(L - d)/L along the rail to that stack. A cell beside a stack, or on a
stretch fed from one end only, therefore puts nearly all of its current on a
few um of rail. A 0.44 um rail carries 0.154 mA at the limit and 0.123 mA at
the 0.8 to which the grid is sized.

Each stretch also carries the grid's lateral current and the shares of its
other cells. On the layouts of run 017 and of the release 1.3 baseline
(synthesis of 9538c1f, without spare cells), this background reaches
0.047 mA on the worst stretch, taken as the stretch's bound in the check of
record less its largest cell, and most of it is lateral current in the east
of the southern leg. Two cells beside one stack on that stretch keep the
rail within 0.8 up to (0.123 - 0.047)/2 = 0.038 mA each. A cell is
high-current when it draws more than 0.037 mA (40 uW), so that two such
cells give 0.121 mA, 0.786 of the limit.

A high-current cell stands with its centre on a via stack of one of its
rails, where its current on that rail enters the stack's Via1 cuts directly.
The check of record then takes none of it along the rail. With the centres
of cell and stack within half a site, the pin metal beyond the stack's
7.7 um carries at most a fifth of it to either side in an sg13g2_buf_16
(12 um wide), which is 0.020 mA for the largest cell. The VDD
and VSS straps stand 30 um apart, so the stacks of the other rail lie 26.2 and
35.7 um from the cell's centre, and 35.7/61.8 = 0.58 of its current runs
along that rail. The site is taken where that rail has a stack on both sides
and carries 0.65 of the current or less, which leaves room for the uneven
pitch beside the east feed columns, and elsewhere only where no such site
lies within reach.
A cell would need 0.126 mA to take that rail past 0.8 with the background
above. None comes near it, and a larger one would need its driver split.

The table below gives the largest cells of the release 1.3 baseline at
sign-off and the share of the limit that each puts on a rail beside a stack
and at a stack. Beside its stack the south macro clock feed buffer held the
worst stretch at 0.689 of the limit in that layout, and at 0.872 in run 017,
where more clock cells stood beside it.

.. list-table:: Largest cells of the release 1.3 baseline
   :header-rows: 1

   * - Cell
     - Kind
     - Current
     - Beside a stack
     - At a stack, other rail
   * - ``clock_macro_feed_south``
     - Macro clock feed, sg13g2_buf_16
     - 0.101 mA
     - 0.66
     - 0.38
   * - ``clock_trunk_root``
     - Trunk root, sg13g2_buf_16
     - 0.069 mA
     - 0.45
     - 0.26
   * - ``clock_macro_feed_west``
     - Macro clock feed, sg13g2_buf_16
     - 0.054 mA
     - 0.35
     - 0.20
   * - ``clock_trunk_south``
     - Trunk leg buffer, sg13g2_buf_16
     - 0.053 mA
     - 0.34
     - 0.20
   * - ``clkbuf_leaf_3_clock_tap_south_1_out``
     - Tree buffer below a tap, sg13g2_buf_16
     - 0.047 mA
     - 0.31
     - 0.18
   * - ``clkbuf_0_clock_tap_south_1_out``
     - Tree buffer below a tap, sg13g2_buf_16
     - 0.039 mA
     - 0.26
     - 0.15

The clock tree stage finds these cells by query once the trees are built.
The layout tool's power analysis at the slow corner, with the SDC's clock
rates and its default activity elsewhere, gives the current of every cell.
On the stage's estimated wires it reads the trunk's cells as low as 0.79 of
sign-off's figure (``clock_trunk_south``, 0.042 against 0.053 mA), and the
buffers behind clock gates higher than sign-off, whose workload stops them.
The stage therefore takes every cell above 0.79 x 0.037 = 0.029 mA, moves it
to the nearest such site within two rows, with the centres of cell and stack
within half a site, and holds it there while its neighbours are legalised,
before the taps are balanced and the macro lead is set. Cells that the
balance and the repairs take over the threshold are placed the same way at
the end of the stage. The route stage reports every cell above 0.037 mA on
the extracted wires with the stack under it. A cell of 0.1 mA at a stack
adds 0.005 mA a cut to the stack's 19 Via1 cuts, 0.04 of their limit.

The check of record, ``supply_em_balanced``, fails above 0.8 of the limit
on any wire, via, rail stretch or pin. The rail stretches above 0.8 in a
sign-off run are listed in ``flow/em_hot_stretches.txt``, which ``make
em-hot-stretches`` writes from that check on the run, and the spare cells
keep out of the rows beside them. The release 1.3 baseline has none.

11. Clock Tree and Test
=======================

The core_clk tree starts at the notch corner and is built as a balanced trunk
over both legs. Every net from a clock port down to the level above the leaf
drivers is routed at double width and double spacing on Metal4 and Metal5.
Insertion delay to every register and macro clock pin must not exceed 3.0 ns at
the slow corner. The macro clock pins are clocked about 0.6 ns ahead of the
registers' mean, which gives the 5.3 ns read access more room and covers most
of the macros' input hold (0.85 ns on address, 1.0 ns on data at the slow
corner). The registers that read a macro hang on their tap's tree beside the
clock gates, so they can come up to 0.4 ns before that mean, and the lead is
set so that they keep at least about 0.2 ns of it.

Every register is a scan flop, sg13g2_sdfrbpq_1 where its Q_N is unused and
sg13g2_sdfrbp_1 otherwise. There are eight chains, seven on core_clk
(``scan_in[6:0]`` to ``scan_out[6:0]``) and one on apb_clk (``scan_in[7]`` to
``scan_out[7]``), stitched by location after the first global placement. No
chain ends on a synchronizer's first stage. Clock gates take ``scan_en`` on
their test enable. The spare flops of section 9.1 are in no chain and on no
clock tree until a change uses them.

11.1 Clock Gating
-----------------

The register groups listed below load only under a condition, or are read only
while their stage's valid bit is set. Each is clocked through a ``clock_gate``
(sg13g2_slgcp_1) enabled by that condition, and needs no hold multiplexer.
Small control registers (valid and carrier pipelines, carrier tags, counters
other than the strobe stretch counts) stay on the free clock, and so do the receive port's sample registers, whose
enable would start at ``rx_tvalid`` late in the cycle. The gate latches its
enable while the clock is low, so a gated register loads at exactly the edges
that end a cycle in which its condition holds, and no latency changes. Where a
register is cleared by the datapath clear, the clear is part of the enable.
That clear is high from a core reset through the memory clear and in BIST, so
every such register is cleared as before. With ``scan_en`` high every gate
passes the clock, so scan shift reaches every register.

.. list-table:: Gated register groups
   :header-rows: 1
   :widths: 22 40 38

   * - Unit
     - Registers
     - Enable
   * - ``freq_corrector``
     - Phase accumulator of each carrier
     - Clear, or a sample of the carrier
   * - ``freq_corrector``
     - Each of the six pipeline stages
     - Valid into the stage
   * - ``cic_decimator``
     - Integrator bank of each carrier
     - Clear, or a sample of the carrier
   * - ``cic_decimator``
     - Comb delay word of each stage and carrier
     - Clear, or a comb event of the carrier at the stage
   * - ``cic_decimator``
     - Comb words of each stage and the 8-bit output
     - Valid into the stage
   * - ``pss_correlator``
     - Queue entries, buffer write, row alignment, adder tree, accumulators,
       metric and error pipeline
     - Push into the entry, queue pop, arriving read data, or valid into the
       stage
   * - ``loop_controller``
     - Track, peak and decimator banks of each carrier
     - Clear, or a write step or decimated sample of the carrier
   * - ``loop_controller``
     - Strobe stretch count of each carrier
     - Clear, a strobe start of the carrier, or a count above zero
   * - ``loop_controller``
     - The six frame strobe outputs
     - A strobe start, a stretch running, or a strobe high
   * - ``loop_controller``
     - Frequency word and ratio offset of each carrier
     - Clear, a write step of the carrier that moves the word, or the loop
       off and the word different from its INIT register
   * - ``farrow_resampler``
     - Phase and input history of each carrier
     - Clear, or a sample of the carrier
   * - ``farrow_resampler``
     - Each stage of the two Horner chains
     - Valid into the stage of that chain
   * - ``farrow_resampler``
     - Skid word, and FIFO write word of each carrier
     - First output, or a write to that carrier
   * - ``elastic_fifo``
     - Write register beside the macro
     - A write accepted
   * - ``elastic_fifo``
     - Write and read pointers, fill level
     - Clear, a write into the macro, or a read
   * - ``sram_2p_256x32``
     - Port B read data
     - A port B read in the cycle before
   * - ``tx_port``
     - Each output queue entry
     - Reset, a push into the entry, or a shift
   * - ``control_regs``
     - Each configuration register but TX_SLOT_PERIOD
     - Reset, or a write to it
   * - ``control_regs``
     - TX_SLOT_PERIOD
     - Both resets together (section 6.4), or a write to it
   * - ``control_regs``
     - Response payload
     - A request taken

A pipeline register loaded only behind a valid sample keeps its last value
between samples, so the multipliers of the rotator and of the Farrow chains
do not switch on idle cycles. The read data register of a macro wrapper
relies on the macro holding B_DOUT between reads.

11.2 Reset Trees
----------------

Each reset port ends on a port buffer at its pin, which drives both stages
of its ``reset_sync`` and the bypass input of the synchronizer's
multiplexer. Both port buffers also drive the OR gate ahead of the third
``reset_sync``, that of the two resets' overlap (section 6.4), whose few
loads take its multiplexer's output without a tree. The multiplexer output feeds a buffer tree over the domain's
reset pins and the few gates that take the synchronized reset into clock
gate enables. In func and mbist the tree carries the synchronized reset,
and with ``test_mode`` high it carries the port itself. The tree is built
after global placement from the placed loads. At each level the loads are
cut at the median of their wider spread into branches of near-equal count,
and each buffer is placed at the centre of its branch, so every reset pin
lies behind the same number of buffers. The first buffer stands beside the
multiplexer. Were the centre of the loads more than 600 um away, the first
buffer would stand at that centre behind a sg13g2_buf_16 beside the
multiplexer, one more level for every branch.

Every buffer drives at most eight loads, the kit's fanout limit, so a tree
over N loads has the fewest levels L for which 8\ :sup:`L` is at least N.
The cell of each buffer is the smallest of sg13g2_buf_4, sg13g2_buf_8 and
sg13g2_buf_16 that takes its estimated load within 25 fF for each unit of
drive (100, 200 and 400 fF). The estimate counts 0.173 fF/um over the
half-perimeter of the buffer and its loads and 5 fF for each load pin. The
port buffers are sized by the same rule. The nets of both trees, the port
nets included, are routed at twice the layers' spacing on Metal1 to Metal5,
so that little of their capacitance couples to switching neighbours. The
trees are dont_touch, so no repair resizes their buffers or adds buffers to
them.

The two trees of run 037's layout, on release 1.4's RTL at four threads,
are given below. Release 1.5's layout builds the same trees on its own RTL,
and its figures stand in its release record.

.. list-table:: Reset trees
   :header-rows: 1

   * - Quantity
     - ``core_rst_n``
     - ``apb_rst_n``
   * - Reset pins, the synchronizer's included
     - 3,476
     - 41
   * - Loads of the tree
     - 3,486 (3,474 reset pins, 12 gates)
     - 39 reset pins
   * - Levels
     - 4, since 8\ :sup:`3` < 3,486 <= 8\ :sup:`4`
     - 2
   * - Buffers by level, from the top
     - 1, 7, 56, 448
     - 1, 5
   * - Cells
     - 3 buf_16, 18 buf_8, 491 buf_4
     - 6 buf_4
   * - Buffers from the port to a reset pin
     - 5
     - 3
   * - Centre of the loads from the multiplexer
     - 202 um
     - 115 um

The spread of the flops sets the wire of each level, and with it the cell.
The top level spans both legs of the L, and the leaves span 72 um on
average, a few of them up to 767 um where their flops lie apart. The levels
of the core reset's tree are given below.

.. list-table:: Levels of the core reset tree
   :header-rows: 1

   * - Level
     - Buffers
     - Loads each
     - Half-perimeter, mean and largest
     - Cells
   * - 3 (top)
     - 1
     - 7
     - 1,968 um
     - 1 buf_16
   * - 2
     - 7
     - 8
     - 713 and 1,497 um
     - 6 buf_8, 1 buf_16
   * - 1
     - 56
     - 8
     - 236 and 1,088 um
     - 50 buf_4, 5 buf_8, 1 buf_16
   * - 0
     - 448
     - 7 or 8
     - 72 and 767 um
     - 441 buf_4, 7 buf_8

The longest path from ``core_rst_n`` to a reset pin must stay within 5.6 ns
at the slow corner with OCV, in every mode. This leaves 1.0 ns under the
6.6 ns bound on asynchronous inputs at 150 MHz. The path runs in shift
through the port buffer, the multiplexer and the four levels. The port
buffer and the multiplexer take about 0.6 ns. Within 25 fF for each unit of
drive a level takes 0.2 to 0.7 ns with its wire, the most where a leaf
group stretches over 700 um, so the four levels take at most 2.8 ns and the
path at most about 3.4 ns. A fanout of 4 would need six levels, at most
4.8 ns and still within the budget, and a fanout of 3 eight levels, 6.2 ns
and beyond it. The kit's limit of 8 gives the fewest levels and buffers.
The longest path of the layout is given below, timed with the sign-off
extraction.

.. list-table:: Longest path from core_rst_n, shift, slow corner
   :header-rows: 1

   * - Stage
     - Cell
     - Load
     - Delay
   * - Port and port buffer
     - sg13g2_buf_4
     - 98 fF
     - 0.236 ns
   * - Bypass multiplexer
     - sg13g2_mux2_1
     - 18 fF
     - 0.327 ns
   * - Level 3
     - sg13g2_buf_16
     - 427 fF
     - 0.216 ns
   * - Level 2
     - sg13g2_buf_8
     - 186 fF
     - 0.398 ns
   * - Level 1
     - sg13g2_buf_16
     - 293 fF
     - 0.248 ns
   * - Level 0 and its wire to the reset pin
     - sg13g2_buf_8
     - 250 fF
     - 0.678 ns
   * - Total, to ``u_elastic_fifo_3.read_pointer[2]``
     -
     -
     - 2.103 ns

In func and mbist only the synchronizer's two stages see ``core_rst_n``
directly (0.27 ns). The synchronized reset then meets recovery with 4.23 ns
at the slow corner and removal with 0.53 ns at the fast corner.
``make reset-report`` gives these figures for each mode and corner.

12. Verification
================

A reference model, written from this specification, predicts bit-exactly the
frequency correction, the decimator, the correlator's sums and metric, the
loop controller's state, the resampler outputs and the transmit order. The
self-checking top-level testbench compares the design against it, follows
the transmit slots with an accumulator of its own (section 3.8), and checks
every frame strobe, every transmitted word whose carrier the model predicts
and every register read against the model.

The testbench takes the core clock as an exact frequency in kHz
(``+core_khz``). Each clock edge is placed from its own count, so the mean
period is exact and no edge is more than 1 ps off its place. The receive
stream is paced at 4,608 samples in every TX_SLOT_PERIOD cycles, and every
rate is computed from counts of cycles and that frequency, never from a
period. Without ``+core_khz`` the bench takes the period that the sign-off
command passes, to the nearest 100 kHz.

Every run passes at 137.5 MHz, as ``signoff/carrier_sync.toml`` runs it, and
at 150 MHz. ``make bench-150`` runs the sign-off command's bench check at
150 MHz on a configuration and design description that it writes under
``build/bench_150`` from the committed ones, with the 150 MHz limits,
``core_clk`` at 6.6666 ns and ``+core_khz=150000`` on every run.
``make bench-150 BENCH_CHECKS=bench,coverage,mutants`` adds coverage and
mutants. ``make bench-8`` runs the same check at both clocks with
TAPS_PER_CYCLE at 8, on a copy of ``rtl/`` under ``build/bench_8`` whose
default is changed, since the bench may not override a parameter, and
``BENCH_CHECKS`` adds coverage and mutants there as well. ``make
bench-fault`` runs the bench on the RTL of release 1.5 (commit fdc3537's
``rtl/``) at both clocks and both tap settings. It passes only when the
bench fails in all four and each check of section 12.2 catches the fault
in each of them, and it names the runs in which each check failed.

After both resets the bench writes TX_SLOT_PERIOD where the clock needs
another value than 6,875, and then pulses the core reset alone, which keeps
the register and starts the accumulator again from zero, so that no slot
before the write is in doubt. It writes the register again only after both
resets together, never after a reset of one domain alone.

The receive-to-FIFO delay (16 cycles, 17 for a second or skid output) and its
bound of 18 cycles stand once, in the model package. The checker takes a
word written up to the bound as in time, and learns the read latency and
the priming delay from the transfers, so that a setting of the design that
adds a pipeline cycle within the bound needs no change of the bench. No such
setting exists yet, so this has not been run.

The transmit checker finds the slot phase after each clear among the
accounts of the accumulator that fit the transfers, and a write of
TX_SLOT_PERIOD in mid-traffic among the cycles in which it can take effect,
from the start of the access to 40 cycles after its end. Each account keeps
its own sum, period and next carrier, so writes in quick succession and
periods of 4,608 or less, whose sum runs modulo 8,192, are followed to the
slot. Accounts whose slots agree over a whole period cannot be told apart at
the port and are taken as one. Once one account remains, the logged cycles
are checked again: every slot in its cycle, the carriers in fixed order,
owed slots served in order, and the priming and underflow timing. The rule
that a word presented on the transmit port stays until it is taken is
asserted at every rising edge of every run outside a core reset.

The sign-off command takes twelve runs at most and the bench has twelve, so
the checks added since release 1.3 are phases of existing runs. The runs and
the phases added since release 1.4 are listed below. A thirteenth run,
``residual_noise``, is a study that the sign-off runs leave out (section
12.4).

.. list-table:: Runs of the testbench
   :header-rows: 1
   :widths: 14 40 46

   * - Run
     - Checks
     - Phases added since release 1.4
   * - ``workload``
     - Six carriers at 92.16 Msps with bursts, every correlator in
       acquisition, then one sample a cycle for 2,200 cycles, with no stall
     - Rates over three whole slot periods from cycle counts, 92.16 Msps or
       more at both clocks
   * - ``datapath``
     - Every word against the model in open loop, transmit backpressure,
       samples of bad tags
     - ``tx_tready`` low for exactly 1 to 15 slots at four slot periods
       (section 12.2.2)
   * - ``acquire``
     - Acquisition, tracking, strobe widths, frequency loop, unlock counts
     - Fades at each carrier's own rate with every word checked, a PSS at
       every grid phase of every root with the frequency word above and
       below a zero offset, and the strobe at STROBE_OFFSET's reset value
       against the boundary (sections 12.2.1 and 12.2.3)
   * - ``burst``
     - The review's correlator queue burst
     - A CONTROL write and a STATE read swept in single cycles against the
       decision of a window's close (section 12.1.4)
   * - ``startup``
     - Carriers primed one at a time, slots over whole periods
     - TX_SLOT_PERIOD of 6,875 and 7,500 written in mid-traffic, two whole
       periods at each
   * - ``underflow``
     - FIFO underflow and overflow, their flags and priming
     - Slot rates at 8,191, 0xA5A5_3AF0 (6,896), 4,609, 4,608, 4,607 and 0,
       each written in mid-traffic, and the clock's value after each of the
       last three
   * - ``core_reset``
     - A core reset at every phase of an access, STROBE_WIDTH writes
     - TX_SLOT_PERIOD at 7,500 through a core reset alone in mid-traffic,
       a write of it in the memory clear refused, writes met by a core
       reset at three points, fades at two counts, a fade at CONTROL's reset
       value, a second core reset at 18 points of the memory clear (section
       12.2.4)
   * - ``apb_reset``
     - An APB reset at every phase of an access
     - TX_SLOT_PERIOD through an APB reset, written as the first access
       after one, fades at two counts, an APB reset in a CONTROL write in a
       fade
   * - ``mbist``
     - BIST in mid-traffic, planted faults, requests falling at the end of
       the march
     - BIST entry with a word presented and ``tx_tready`` held low, with and
       without ``mbist_en`` falling in the wait, and with ``tx_tready`` low
       and no word, fades at two counts, a THRESHOLD write at the start of
       the exit's memory clear (section 12.2.5), core resets in a march and
       in the exit (section 12.2.4)
   * - ``registers``
     - Reset values, fields, read-only and unmapped addresses, sticky flags
     - TX_SLOT_PERIOD after both resets, each bit alone, the edge values
   * - ``fill_loop``
     - The fill loop closed, its ratio against the fill
     - TX_SLOT_PERIOD 0.3% above the clock's value, and the other grade's
       value
   * - ``reset_traffic``
     - Each reset alone in mid-traffic, accesses in the first cycle after
       each, in func mode and with ``test_mode`` high
     - Resets of the two domains 2 ns apart in either order, both resets
       with an APB reset of under two cycles inside a core reset, both in
       test mode, both across one edge in test mode with ``test_mode``
       falling in the next cycle, a fade with ``test_mode`` high

The figures below come from run 047 at 137.5 MHz (the whole sign-off run at
commit 9e124bd) and run 049 at 150 MHz (``make bench-150
BENCH_CHECKS=bench,coverage,mutants`` at the same commit). ``make bench-8``
passed every run at both clocks at eight taps in run 049, where coverage
and mutants were not run, and ``make bench-fault`` failed the bench on release 1.5's RTL at both clocks and both
tap settings, each of the checks of section 12.2 among the failures.

.. list-table:: Testbench, coverage and mutants of release 1.6
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 137.5 MHz
     - 150 MHz
     - Bar
   * - Bench items passing
     - 16 of 16 (12 runs)
     - 16 of 16 (12 runs)
     - every item
   * - Receive and transmit rate
     - 92.1600 Msps
     - 92.1600 Msps
     - 92.16 Msps
   * - Stall cycles
     - 0
     - 0
     - 0
   * - Line coverage
     - 99.6% (1,224 of 1,229)
     - 99.6% (1,224 of 1,229)
     - 90%
   * - Branch coverage
     - 99.3% (457 of 460)
     - 99.3% (457 of 460)
     - 90%
   * - Mutants caught, all modules
     - 90.0% (27 of 30, 3 proved equivalent)
     - 90.0% (27 of 30, 3 proved equivalent)
     - 85%
   * - Mutants caught, control logic
     - 95.0% (19 of 20, 1 set aside)
     - 95.0% (19 of 20, 1 set aside)
     - 70%
   * - Bench on the RTL of release 1.5
     - fails, 9 of 16 items passing
     - fails, 9 of 16 items passing
     - must fail

Four mutants of the draw survive at both clocks, the same four as in the
runs of release 1.4, and none of them changes an output in any cycle of any
run. The memory clear that follows every core reset hides three, and the run
enable's mask on the strobe outputs hides the fourth. They are listed below
with the reason. A mutant of the end of the transmit stop (``queue_valid[0]``
held at 1 in ``u_tx_port.stop_done``) survived the first runs of release 1.5.
The ``mbist`` run now enters BIST with ``tx_tready`` low and no word
presented, where that mutant keeps the stop from ending, and catches it.

.. list-table:: Mutants that no port shows
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Reason
   * - ``u_loop_controller.g_bank[1].loop_mode_q`` never reset
     - The memory clear enables the bank's clock from the reset on and loads
       the idle mode at the first edge, while the strobes are held low and
       register reads are refused.
   * - ``u_control_regs.req_seen_low`` stuck at 1
     - The core side takes no request for at least 256 cycles after a core
       reset, and the bridge abandons any request in flight with PSLVERR
       within three ``apb_clk`` cycles, so the request is always low again
       before the core can take one.
   * - ``u_control_regs.u_req_sync.stage2`` never reset
     - As above, since ``core_ready`` stays low through the memory clear.
   * - ``func_enable`` stuck at 1 in the stretch term of
       ``u_loop_controller.stretching``
     - The clear is exactly the run enable inverted, and the strobe outputs
       are the loop controller's strobes masked by the run enable. The
       mutant keeps the internal strobe high for one cycle after the run
       enable falls, while the mask holds the output low, and the clear
       empties the count at that edge. The sign-off command proved it
       equivalent in run 030, before the frame strobe flops were gated.

The strobe width of release 1.2 is checked by phases of five runs.
``acquire`` sets widths of 1, 8, 2 and 7 cycles with traffic on five or six
carriers, ``core_reset`` writes the width during a stretch and resets the
core during one, ``mbist`` enters BIST during one, and ``apb_reset`` and
``registers`` read and write the field after each reset and in every value.
The strobe checker takes each stretch from the model and checks every cycle
of it, and an assertion holds every stretch that no reset or BIST entry cuts
to its width.

The ``mbist`` run also plants a stuck read bit in one macro at a time, since
the memories of every other run are free of faults. The testbench's model of
the macro (``tb/sram_macro_model.sv``) puts a stuck-bit mask behind port A
read data of the kit's behavioural core, and the bench sets the mask through
the package ``sram_fault_pkg``. With no fault planted the model reads as the
kit's. The sign-off configuration names this model for the macro, so the
same model serves the RTL runs, the coverage and mutant runs, and the
gate-level runs on the synthesized and final netlists. Each model finds its
own macro from its instance path, which holds the wrapper's instance name in
the RTL and in the flat netlists alike, so the bench names no path inside
the design. The ``mbist`` run with both faults passed on release 1.2's final
netlist, built as the sign-off command's gate-level runs build it.

Bit 8 of ``u_fifo_ram_5`` is stuck at 1, so every r0 of the march reads it
wrong, and then bit 18 of ``u_corr_buffer_2`` is stuck at 0, so every r1
does. The first march starts in mid-traffic, and the checks below apply to
both.

.. list-table:: Checks of a planted fault
   :header-rows: 1
   :widths: 35 65

   * - Step
     - Check
   * - March with the fault
     - ``mbist_done`` rises at the 2,570th edge with ``mbist_fail`` high, and
       ``mbist_fail`` is never high before it.
   * - BIST register after the march
     - Exactly DONE, FAIL and the faulty macro's MACRO_FAIL bit, every other
       macro's bit clear (0x0200_0003 for ``u_fifo_ram_5``, 0x0004_0003 for
       ``u_corr_buffer_2``). The second march shows that its entry cleared
       the first one's bit.
   * - Fault removed, ``mbist_en`` low
     - Both pins low within 40 cycles, the datapath running again after the
       memory clear, and the register unchanged.
   * - Full march with no fault
     - Passes with ``mbist_fail`` low and the register at 0x0000_0001.

12.1 Checks of Release 1.5
--------------------------

The phases of release 1.5 check TX_SLOT_PERIOD, the transmit stop and the
open points of release 1.4's unlock count, as given below.

12.1.1 Slot Period
~~~~~~~~~~~~~~~~~~

TX_SLOT_PERIOD reads 6,875 after both resets, takes every bit of [12:0]
alone, reads zero above bit 12, and reads back 0, 4,607, 4,608, 4,609, 8,191
and 0xA5A5_3AF0 as written. At each value the checker follows the slots from
the write on, and each carrier sends exactly 768 words in every whole period
above 4,608, or one word in every six cycles at 4,608 or less. The slot
rates below come from those counts at 150 MHz, and at 137.5 MHz they scale
with the clock.

.. list-table:: Slot rates at 150 MHz (``underflow`` and ``startup``)
   :header-rows: 1
   :widths: 30 30 40

   * - TX_SLOT_PERIOD
     - Slots and cycles
     - M slots/s
   * - 7,500
     - 4,608 in 7,500
     - 92.1600
   * - 6,875
     - 9,216 in 13,750
     - 100.5382
   * - 8,191
     - 4,608 in 8,191
     - 84.3853
   * - 0xA5A5_3AF0 (6,896)
     - 4,608 in 6,896
     - 100.2320
   * - 4,609
     - 4,608 in 4,609
     - 149.9675
   * - 4,608, 4,607 and 0
     - 2,400 in 2,400
     - 150.0000

A core reset alone in mid-traffic keeps 7,500, a write of the register in its
memory clear gets PSLVERR and has no effect, and traffic restarts at 4,608
slots in 7,500 cycles with every word checked. A write of the register that
a core reset meets reads back as written after a normal completion, and as
either value after PSLVERR. An APB reset alone keeps the register, and the
slots run on. An APB reset and a core reset 2 ns apart, in either order, do
not overlap and keep it too. Both resets together return it to 6,875, with
the APB reset under two cycles long inside the core reset, held through a
change of ``test_mode``, or overlapping across one edge in test mode with
``test_mode`` falling in the next cycle. With the fill loop closed, a value
0.3% above the clock's is absorbed with no flag. The other grade's value
drives every carrier to a FIFO overflow at 137.5 MHz (within 22,000 cycles
of the write) and to an underflow at 150 MHz (within 9,000 cycles).

12.1.2 Transmit Stop
~~~~~~~~~~~~~~~~~~~~

At a BIST entry, a word is presented with ``tx_tready`` held low from
before ``mbist_en`` rises until 37 cycles after. The word stays with its data
and carrier, the receive stream and the strobes run on, and the word sent is
the model's. No other word is sent, and the ports drop as many cycles after
the word is taken as they drop after a stop of one cycle. The stop begins
when the request leaves its two-stage synchronizer, and ``mbist_done`` rises
one edge later than the 2,570th for each further cycle of the stop (at the
2,606th edge after a stop of 37 cycles). With ``mbist_en`` falling ten cycles
into the wait, BIST is entered and left at once, ``mbist_done`` never rises
and the BIST register reads zero. With ``tx_tready`` held low and no word
presented, the stop ends in its first cycle, and the ports drop and
``mbist_done`` rises at the 2,570th edge as without a stop.

12.1.3 Unlock Count
~~~~~~~~~~~~~~~~~~~

The model takes UNLOCK_MISSES (section 3.5.2) from every CONTROL write, 3 at
reset, and unlocks a tracking carrier when its miss count reaches the field
plus one or more. It also counts each carrier's misses and found peaks and
keeps the count at each unlock, so that every unlock is checked against a
fixed number as well as against the model. A fade is a gap of chosen
half-frames without a PSS in a carrier's signal, after a lock and a found
peak. Every carrier is fed at its own rate of 15.36 Msps, so a half-frame of
128 results takes 2,048 samples of each, the FIFOs stay near their target
and every transmitted word of the fading carriers is checked. Each phase
starts from both resets and reads LOCKED after every miss, once the model has
been still for 300 cycles. The phases are given below.

.. list-table:: Unlock count phases
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Phase
   * - ``acquire``
     - With UNLOCK_MISSES at 7, one carrier is locked after 7 misses and
       unlocks after exactly 8. Another finds a peak after 7 misses, keeps
       its lock and starts its count again. The field lowered from 7 to 2 at
       a count of 5 leaves the carrier locked until its next miss, which
       unlocks it. The field raised from 2 to 5 at a count of 2 unlocks the
       carrier at 6 misses, not at 3. At 0 a carrier is locked before its
       first miss and unlocks after exactly one.
   * - ``core_reset``
     - A core reset at counts of 3 and 1 with the field at 7. A CONTROL read
       in the first cycle after the reset gets PSLVERR, and CONTROL then
       reads 0x0000_0037. Fades with CONTROL never written unlock after
       exactly 4 misses, judged by LOCKED, the frame strobes and every
       status register of the carrier.
   * - ``apb_reset``
     - An APB reset at counts of 3 and 1 with the field at 5. The first
       access after it reads 0x0000_0050, and the first carrier unlocks at
       6 misses with no restart. A second APB reset lands in a CONTROL write
       at a count of 4, the first access after it writes the field as 4,
       and the carrier unlocks at exactly 5 misses.
   * - ``mbist``
     - BIST entry at counts of 1 and 0 with the field at 1. CONTROL reads
       0x0000_0010 in BIST, a read during the memory clear of the exit gets
       PSLVERR, and CONTROL reads 0x0000_0010 after it. Both carriers' next
       fades unlock after exactly 2 misses.
   * - ``reset_traffic``
     - With ``test_mode`` high and the field at 7, the field lowered to 1 at
       a count of 3 unlocks the carrier at its next miss. A core reset
       shorter than a cycle meets another carrier at a count of 1, the first
       access after it is a CONTROL write, which gets PSLVERR, and CONTROL
       then reads 0x0000_0037.
   * - ``registers``
     - CONTROL resets to 0x0000_0037. Each of its 32 bits is written alone
       set and alone clear, every value of the field is written against the
       other bits, and bits 31:7 read zero.

At CONTROL's reset value every loop is on, and each peak found before a
window's last result steps the frequency word in the cycle of the close's
decision, some cycles after the
sample that decides it. The bench holds each carrier's next sample back for
240 cycles after a sample whose result steps the word, so that the model
applies the step to that next sample and still predicts the strobes and the
status registers. The fill loop is on as well, so the ratio follows the
fill, and the words of that fade are not checked.

Each of the two mutants of the unlock lines that ``acquire`` alone caught in
release 1.4 is caught by a second run: the comparison of equality by
``reset_traffic``, where the field falls below the count, and bit 0 of the
loop's setting held at 1 by ``apb_reset``, where the field of 4 unlocks at
exactly 5 misses.

12.1.4 Close Decision
~~~~~~~~~~~~~~~~~~~~~

A CONTROL write is swept against the decision of a window's close in the
``burst`` run. Carrier 0 alone takes one sample a cycle, so a half-frame
passes in 2,048 cycles, and its PSS is left out of the half-frame of each
trial, whose close is then a miss. The sample that decides that close is
held and accepted a chosen number of cycles after an access starts. Every
access starts at a falling edge of ``apb_clk`` with the same place against
``core_clk``, so the core performs it in the same cycle after its start each
time. A write of the field from 7 to 0 that the close takes unlocks the
carrier at that miss. A STATE read, with the field at 0, shows whether the
unlock had been written when the read was performed. The outcomes found at
both clocks are below, as the delay from the start of the access to the
deciding sample's accept.

.. list-table:: A CONTROL write against a close's decision
   :header-rows: 1
   :widths: 30 70

   * - Delay
     - Outcome
   * - -52 cycles or less
     - The write lands in the cycle of the decision or later, and the close
       keeps the field that stood before it
   * - -51 cycles or more
     - The write lands before that cycle, and the close takes the new field
   * - -58 cycles or less
     - A STATE read sees the carrier unlocked
   * - -57 cycles or more
     - A STATE read sees the carrier locked

Each outcome turns between two adjacent delays, and one more trial on
each side of the write's turn agrees with it. The STATE read at the delay
of a write that the close keeps out (-52) still sees the carrier locked, as
it must, since the unlock is written after the decision. In this design it
is written five cycles after it.

12.2 Checks of the Defects of Release 1.5
-----------------------------------------

Five defects of release 1.5 each have a check, as a phase of an existing
run, that fails on release 1.5's RTL and passes on the mended RTL at both
tap settings and both clocks. Each check prints every error that it finds,
however many other checks failed before it. The phases lengthen four runs
as given below, at 137.5 MHz and four taps, in cycles simulated and in the
simulator's processor time on one thread (sign-off bench check, commit
edf4e66 against the mended RTL).

.. list-table:: Length of the runs that take the checks
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Run
     - Cycles before
     - Cycles after
     - Seconds before
     - Seconds after
   * - ``acquire``
     - 417,646
     - 685,672
     - 6.0
     - 9.7
   * - ``datapath``
     - 15,024
     - 45,164
     - 0.3
     - 1.2
   * - ``core_reset``
     - 311,815
     - 321,924
     - 4.6
     - 4.8
   * - ``mbist``
     - 184,930
     - 209,372
     - 2.5
     - 2.9
   * - All twelve runs
     - 1,663,693
     - 1,996,410
     - 24.5
     - 29.8

With these phases the bench passes on the mended RTL at both clocks and
both tap settings, with the coverage and mutants of the table of section 12.

On release 1.5's RTL, ``make bench-fault`` finds each check failing at both
clocks and both tap settings. The runs that follow the reference model
fail there as well (``acquire``, ``burst`` and ``reset_traffic`` on the
frequency loop's error sum, ``registers`` on STROBE_OFFSET's reset value),
since the model follows the mended specification.

12.2.1 Frequency Loop
~~~~~~~~~~~~~~~~~~~~~

The ``acquire`` run ends with eight groups of six carriers. Each carrier
carries the LTE PSS of root c mod 3 in every half-frame of 128 decimated
samples, a useful part of 1,024 samples behind a cyclic prefix of 72, with
a peak of 1,500 LSB on either rail and uniform noise of +-20 LSB on each
rail. Its useful part starts at grid phase (p0 + 5c) mod 16, and p0 takes
the even values 0 to 14, which gives each pair of root and phase exactly
once. The true offset is zero. CONTROL is 0x35, FREQ_STEP_SHIFT 5, and the
receive port takes one sample a cycle, so the FIFOs overflow and the
words are not checked there.

The frequency word starts at 340 (311 Hz: 282 Hz, the highest point of
section 3.5.5 at which S changes sign at one phase of the residual
rotation, and one step) and, after the first found peak, at -340. The word
read after the first and after the second found peak must have moved
toward zero. Without noise, S points toward zero at 340 for every root and
grid phase but roots 29 and 34 at grid phase 4, where it points away at 4
of 4,096 phases of the rotation (``model/freq_residual.py --word 340``, run
053), so the check holds for the phases and noise of the run's fixed draws
(section 12.3). The 96 checks
take two found peaks of each carrier in each group. On release 1.5's RTL,
which also steps at the lock, 41 or 42 of the 96 move the word away from
zero, by the clock and the tap setting.

12.2.2 Transmit Stall
~~~~~~~~~~~~~~~~~~~~~

The ``datapath`` run ends with a stall sweep at TX_SLOT_PERIOD 6,875,
7,500, 8,191 and 6,000, each after a core reset alone, with the receive
stream paced to the period and every carrier primed. ``tx_tready`` falls
in the cycle after a slot of the checker's account (section 12, in the
cycles of the transfers) and stays low while exactly k slots come, k = 1
to 15, and then stays high for 400 cycles. The slots of that span must
equal its transfers. Release 1.5 loses a slot at k = 14 at the first
three periods and at k = 13 at 6,000. These counts are in the cycles of the
transfers, which follow the slot accumulator by the read latency, so a
stall of k slots here can hold one slot more or fewer of the accumulator
itself.

12.2.3 Strobe Position
~~~~~~~~~~~~~~~~~~~~~~

In three of the groups of section 12.2.1 (p0 = 0, 2 and 14, which together
put a carrier on every grid phase) the frame is an LTE TDD frame shortened
to a half-frame of 2,048 input samples. The PSS's last input sample lies
801 samples (58,145 mod 2,048) before the next boundary, and STROBE_OFFSET
keeps its reset value, which gives the offset of section 3.5.4 modulo 128.
The check finds the input sample that the strobe's rise follows by the
fixed delay, and the next sample must lie within one decimated sample (16
input samples) of the nearest boundary. The mended RTL gave -6 to +9 in
these runs, within the range of section 3.5.4, and release 1.5 gives -22
to -6, 7 of the 18 beyond the bound.

12.2.4 Core Reset in the Memory Clear and BIST
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``core_reset`` run releases a core reset of three cycles and asserts a
second one between clock edges 3 to 10, 64, 128, 200 and 252 to 258 cycles
later, which covers the start, the writes and the end of the memory clear.
The ``mbist`` run asserts a core reset 200 and 2,000 cycles into a march
with ``mbist_en`` held high, and 1, 3, 4, 5, 6 and 9 cycles after
``mbist_en`` falls from a short march. Traffic after each series is checked
word by word. The wrapper's assertion of section 5 is the check. It stops
both runs at their first such reset on release 1.5's RTL.

12.2.5 Access at the Start of the Memory Clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cycle in which the core side takes a request has no mark at the ports,
so the ``mbist`` run first finds it. TX_SLOT_PERIOD is the only register
that a core reset keeps, so a write of it stands exactly when the reset
comes after the cycle in which the core takes it. Writes that start at the
same place against ``core_clk`` are met by a core reset one cycle later
each time, and the first that stands gives the take delay (4 cycles).

A full march then gives the delay from the fall of ``mbist_en`` to that of
``mbist_done``, and three more follow. ``mbist_done`` is low from the first cycle of the
exit, an idle cycle. BIST_EN falls in the next, and the memory clear
starts with the idle cycle after that (sections 5.1 and 5.2), so its first
cycle is the third after the first in which ``mbist_done`` is low. The fall
of ``mbist_en`` is placed so that a THRESHOLD write reaches the core side
in the cycle before the clear, in its first cycle and in its second. The
first must complete normally and stand, and the others must get PSLVERR
and leave THRESHOLD unchanged, which is read back after the clear. Release
1.5 takes the write in the first cycle of the clear and completes it
normally.

12.3 Open Points
----------------

The points below stay open.

- The cycle in which a close is decided has no mark at the ports. The sweep
  of section 12.1.4 shows the two outcomes of a CONTROL write at adjacent
  cycles, and that a read in the later of them still sees the carrier
  locked. That the turn lies exactly at the decision rests on the
  definition of section 3.5.2.
- The carrier of that sweep takes one sample a cycle, so its FIFO overflows
  and its words are not checked there.
- The unlock of a carrier during its own frame strobe is arranged from the
  strobe's sample, and no run can show that the unlock came before the
  stretch ended.
- The planted faults of the ``mbist`` run have not been run by the sign-off
  command's gate-level runs.
- UNLOCK_MISSES holds the misses minus one and resets to 3, so a driver for
  release 1.3 that writes CONTROL with zero in bits 6:4 unlocks its
  carriers after one miss. The bench checks that outcome at a field of 0,
  and such a driver must now write 3 there.
- After a period of 4,608 or less, the sum that a larger period starts from
  is checked only as far as the slots show it. At 150 MHz, where 4,608 and
  7,500 share a factor of 12, sums that give the same slots for ever are
  taken as one.
- FREQ_STEP_SHIFT has no stated range. At 13 a step of 7.5 kHz lowers the
  correlation below the detection level, and at 15 the split-half error
  wraps, so values above about 10 are of no use.
- The stall check of section 12.2.2 counts slots in the cycles of the
  transfers, so its stall of 15 slots can hold 14 or 16 slots of the
  accumulator. It places no stall of exactly 15 accumulator slots on
  purpose.
- The frequency check of section 12.2.1 starts the word 29 Hz beyond the
  highest sign change of S at one phase of the residual rotation, which
  section 3.5.5 gives without noise. At a few other phases of the rotation,
  and with noise, S can point away from zero at that word, so a mended RTL
  could fail the check on other draws, although no step did at either
  clock or tap setting. The words of that phase are not checked, since the
  FIFOs overflow.
- The strobe check of section 12.2.3 holds the error to one decimated
  sample, not to the figure of each phase in section 3.5.4, which holds for
  a PSS without noise.
- The access check of section 12.2.5 places the first cycle of the clear
  from the exit's sequence in sections 5.1 and 5.2 and from the measured
  take delay. The race of the two synchronizers that the mend removes does
  not show in a simulation without delays, which shows only whether the
  request is taken.
- On release 1.5's RTL the wrapper's assertion stops ``core_reset`` and
  ``mbist`` at their first core reset in a clear or a march, so the later
  resets of those series run on the mended RTL alone.

12.4 Residual Frequency with Noise
----------------------------------

The bench's ``residual_noise`` run is a study and not one of the sign-off
runs. ``make residual-noise`` gives it 40 draws at four and at eight taps,
with uniform noise of +-20 LSB on each rail of every input sample and
without noise, four draws to a run, through the sign-off command's bench
check at 137.5 MHz, and ``scripts/residual_report.py`` tabulates the words.
Each draw starts from a reset of both domains with six carriers, each with
the LTE PSS of root c mod 3 once per half-frame of 128 decimated samples,
a peak of 1,500 LSB on either rail and no frequency offset, its useful part
at grid phase (p0 + 5c) mod 16. CONTROL is 0x35, FREQ_STEP_SHIFT 5,
FREQ_INIT 0 and DECIM_SHIFT 20. The receive port is offered 0.8 samples a
cycle in bursts of 1 to 24, over the carriers in random order, so the FIFOs
overflow and the words are not checked. Each draw takes its own p0, noise
and traffic, and the same draw number gives the same p0 and traffic with
and without noise. FREQ of every carrier is read every 50,000 cycles for
400,000 cycles, about 25 found peaks of each carrier. A run fails where a
carrier finds fewer than 22 peaks or a read differs from the reference
model's word both before and after it, and the script fails on a draw that is missing, a run that
did not pass or a line that it cannot read.

.. list-table:: Farthest word read, FREQ_STEP_SHIFT 5 (run 053)
   :header-rows: 1

   * - Taps
     - Noise
     - Draws by farthest word, in steps
     - Farthest
   * - 4
     - +-20 LSB
     - 8: 8, 9: 4, 10: 23, 11: 5
     - 352 (322 Hz)
   * - 4
     - none
     - 8: 8, 9: 2, 10: 26, 11: 4
     - 352 (322 Hz)
   * - 8
     - +-20 LSB
     - 8: 8, 9: 3, 10: 22, 11: 7
     - 352 (322 Hz)
   * - 8
     - none
     - 8: 8, 9: 2, 10: 30
     - 320 (293 Hz)

Every word of 352 was read on a carrier of root 29 or 34 at grid phase 4 or
5. Without noise the input samples of a draw do not depend on the traffic,
but the cycle in which each step applies does, and with it the phase of the
residual rotation at the next PSS, so the same pair of root and grid phase
reaches 352 in some draws and not in others. Words of root 25 lay between
-256 and 0, of root 29 between -352 and -64, and of root 34 between 64 and
352. No word passed 11 steps, as section 3.5.5 gives without noise; with
noise the model there gives a small chance at each found peak at 352.

13. Functional ECO
==================

A functional change after release is made as an ECO on the released routed
database, so that the outline, pins, feed points, grid, clock tree and every
start cell stay where they are. The release's RTL, testbench, model and
scripts stay as they are, and ``make`` still rebuilds the released database
from them. A change named NAME is made of the files below.

.. list-table:: Files of an ECO
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``eco/NAME_rtl.patch``
     - The RTL change, a patch that make applies to a copy
   * - ``eco/NAME_bench.patch``
     - The testbench and model change, which adds checks and removes none
   * - ``eco/NAME.cones``
     - The start registers and outputs whose next state the change alters
   * - ``eco/NAME.mutants``
     - Mutants of the change's new RTL lines, each a text of one patched
       file replaced by another, that the patched testbench must catch
   * - ``signoff/carrier_sync_NAME.toml``
     - The ECO's sign-off (section 13.3)

13.1 Change and Start
---------------------

The change and the layout that it starts from are given to make by the
variables below. The start's variables default to the release that the same
build folder holds, so ``make eco ECO=NAME`` after ``make signoff`` builds
the change on that release. They can also name another build of the
release's commit.

.. list-table:: ECO variables
   :header-rows: 1
   :widths: 25 35 40

   * - Variable
     - Default
     - Meaning
   * - ``ECO``
     - none
     - Name of the change, in its file names and its new cells' names
   * - ``ECO_PATCHES``
     - ``eco/NAME_*.patch``
     - Patches applied to copies of ``rtl/``, ``tb/`` and ``model/``
   * - ``ECO_CONES``
     - ``eco/NAME.cones``
     - Changed start registers and outputs
   * - ``ECO_CONFIG``
     - ``signoff/carrier_sync_NAME.toml``
     - The ECO's sign-off configuration
   * - ``ECO_START_DB``
     - ``build/flow/route.odb``
     - The start's routed database
   * - ``ECO_START_DEF``
     - ``ECO_START_DB`` as ``.def``
     - Its DEF, which the start's sign-off judged
   * - ``ECO_START_NETLIST``
     - ``build/flow/synth/carrier_sync.v``
     - The synthesis that the start was built from
   * - ``ECO_START_SIGNOFF``
     - ``build/signoff/full``
     - The start's sign-off run
   * - ``ECO_START_CHECKS``
     - ``build/checks``
     - The project's own checks on that run
   * - ``ECO_START_ABSTRACT``
     - ``build/flow/views/carrier_sync.lef``
     - The start's abstract, which the ECO's must equal in pins and outline

13.2 Patch and Stages
---------------------

The patched RTL is synthesized by the release's synthesis script. The patch
generator compares the fan-in cone of each listed register and output, and
of every new register, with the start's synthesis. Each net of such a cone
that the start's netlist already builds, found by structure or by a proof of
equal function, is taken from the layout. It must then also be proved equal
in the start layout's own connectivity, read from its DEF, because the
layout's repairs put inverters in front of some named gates and so change
what their nets carry. Only the rest is added, and the new cells are named
after the change. A complement that the start left open on a flop comes from
a new inverter on Q, since the layout makes such a flop a scan flop without
Q_N. Registers pair by name, and synthesis must keep a net that the change
reads as a named net (``keep``), where the change only adds to it. The
stages below then run on the start database, each saving a database.

.. list-table:: ECO stages
   :header-rows: 1
   :widths: 20 80

   * - Stage
     - Work
   * - Insert
     - The keep-outs are read from the start. The new cells are created and
       joined, dead logic is swept, and the nets that lose a pin to the sweep
       are routed again with the patch. New flops become scan flops. Each
       cell starts beside the start registers that it feeds, a flop behind a
       clock gate among that gate's flops. Each new flop takes the nearest
       clock leaf with room under the fanout limit of 8 whose buffer lies
       within 80 um, and stands beside that buffer, or else a new leaf buffer
       like its neighbours', fed from the same net as theirs. Each cell then
       goes into the nearest run of fill outside the keep-outs, with every
       start cell locked. Reset, scan enable and data pins join the nearest
       net of their buffer tree, a start net that takes three or more new
       data pins feeds them through a buffer beside its start driver, and
       each new flop is stitched into the nearest chain link on its clock.
   * - Repair
     - Slew, load, setup and hold repair on the patch's nets alone, with
       every start cell and every other net held.
   * - Route
     - Every other routed net is held as special wiring of its own shapes,
       the patch's nets lose their old wires and are routed by the
       incremental global and detailed router, with up to three rounds of
       antenna repair, and the held nets' wiring is then spliced back exactly
       as it was. Only start nets whose Metal1 or Metal2 cross a new cell are
       routed again with the patch, since they can shut in its pins.

No new cell goes into the rows beside a Metal1 rail stretch above 0.8 of the
supply EM limit in the start's ``supply_em_balanced`` check, to which the
grid is sized. Nor does one go within 3 um of the wiring of a net whose load
or slew margin in the start's sign-off report lies under a tenth of its
limit. The report's electrical check names the pin with the least
capacitance margin and the pin with the least slew margin in each mode and
corner, and the keep-out follows the nets of those pins. A new cell under
such a net's wiring pushes it aside and adds wire load. The stages stop when
the report judged another DEF than the start's, or when the report or the
check's rail table is missing. The equivalence check proves the routed ECO
netlist equal to the patched RTL.

The stages time the patch on the nominal extraction, while sign-off reads
12% more capacitance at the slow corner, and start drivers keep their size.
A start net that takes new loads can therefore lose more slack at sign-off
than the route stage reports, most on paths with slow edges. Only the ECO's
own sign-off run judges its timing.

13.3 Sign-off of a Change
-------------------------

Each change has a sign-off configuration of its own, with the locked limits
and the same modes. It is the release's configuration with the entries
below changed or added, while the crossings, allowances, decks, macro and
power entries stay as they are.

.. list-table:: ECO configuration
   :header-rows: 1
   :widths: 25 75

   * - Entry
     - Value
   * - ``name``
     - ``carrier_sync_NAME``
   * - ``design``
     - ``build/eco/src/design.json``, which names the patched copies
   * - ``[files]``
     - ``synth`` ``build/eco/synth/carrier_sync.v``, ``def``
       ``build/eco/eco_route.def`` and ``gds`` ``build/eco/carrier_sync.gds``
   * - ``[frozen]``
     - ``start`` ``build/eco/start.def``, which make links to the start's
       DEF. ``keep`` lists ports, pins, pin_order, outline, placement and
       clock_tree, ``layers`` TopMetal1, and ``except`` the change's new
       registers and leaf buffers (``eco_NAME_clock_*``) and the start cells
       that the sweep removed (``eco: removed`` in the insert stage's log),
       with the reason
   * - ``[[goal]]``
     - ``cells_added``, ``cells_moved`` at 0 and ``nets_rerouted``, beside
       the release's goals of power, cell area, setup and hold

``make eco ECO=NAME`` builds the change and its GDS, and ``make signoff-eco
ECO=NAME`` runs its sign-off, the project's own checks on its database and
the equivalence check. ``make eco-bench-fault ECO=NAME`` shows the patched
testbench failing on the release's RTL, ``make eco-mutants ECO=NAME`` runs
the patched testbench on each mutant of ``eco/NAME.mutants`` after the
unmutated copies and fails unless it catches every one (``make
eco-mutants-fault`` shows that check failing on a mutant that changes no
logic and on one whose text the RTL lacks), ``make eco-views ECO=NAME`` builds
its hand-off views and compares the abstract, and ``make drc-extra
DRC_CONFIG=ECO ECO=NAME`` runs the extra DRC rules on its GDS. ``make
signoff ECO=NAME`` signs off the release and then the change.

Release 1.2 was built so, as the strobe width of section 3.5.4 on the routed
database of release 1.1. It added 144 cells to 61,065, moved none and
rerouted 265 nets (run 022). Its patches, cones and configuration stand in
its commit c58a545, from which it still builds, and the change has since
joined the RTL.

Release 1.4 is the change UNLOCK_MISSES of section 3.5.2, built in metal
alone by the stages of section 13.4 on the routed database of release 1.3
(commit b76d3c6). It took 18 spares in seven islands, added, removed, moved
and resized no cell, and routed 69 nets again on Metal2, Metal3, Via1 and
Via2 (run 034). Its patches, cones, patch module, taps, mutants and
configuration stand in its commit 3f0af25, from which it still builds, and
the change has since joined the RTL, testbench and model of release 1.5.

13.4 Metal-Only Change
----------------------

A change can also be made in metal alone on a release whose layout carries
the spare islands of section 9.1. No cell is then added, removed, moved or
resized, tie and fill cells included. The change is carried by spare cells,
joined by new wiring on Metal1 to Metal3. The stages of section 13.2 stay
for a change that needs new cells, such as one made for a respin.
``ECO_KIND`` chooses between the two ways. It is ``metal`` by default where
``eco/NAME_patch.sv`` exists, and ``cells`` elsewhere. A metal-only change
keeps the files of section 13 and adds the two below.

.. list-table:: Files of a metal-only change
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``eco/NAME_patch.sv``
     - The change written as one module on the start's nets. Its inputs
       read start nets, and its outputs drive start pins or nets of their
       own.
   * - ``eco/NAME.taps``
     - Each port of the module, one a line, with the kind of join and the
       start net or pin that it joins

The module is the change of ``eco/NAME_rtl.patch`` written a second time,
against the routed netlist of the start. Its start nets are found by their
function under random patterns. Only the equivalence check of the routed
netlist with the patched RTL proves that they carry what the module takes
them to carry. The kinds of join are listed below.

.. list-table:: Kinds of tap
   :header-rows: 1
   :widths: 12 20 68

   * - Kind
     - Object
     - Join
   * - ``net``
     - Start net
     - The port is that net, which the module reads.
   * - ``sink``
     - Start pin
     - The module drives the pin, which leaves its start net.
   * - ``sinks``
     - Start net
     - The module drives every load of the net, and the start driver keeps
       the net without them.
   * - ``clock``
     - Start pin
     - Each register takes a leaf net of the clock that reaches the pin,
       below the same clock gate or on the free clock as the pin is.
   * - ``reset``
     - Start pin
     - Each register takes a net of the reset tree that reaches the pin.
   * - ``scan``
     - Start pin
     - The registers join the scan chains on the pin's clock and take their
       scan enable from the tree that reaches the pin's SCE.

The variables below join those of section 13.1.

.. list-table:: Variables of a metal-only change
   :header-rows: 1
   :widths: 25 35 40

   * - Variable
     - Default
     - Meaning
   * - ``ECO_KIND``
     - ``metal`` where ``eco/NAME_patch.sv`` exists, else ``cells``
     - The way of the change
   * - ``ECO_PATCH_RTL``
     - ``eco/NAME_patch.sv``
     - The patch module
   * - ``ECO_TAPS``
     - ``eco/NAME.taps``
     - Its taps
   * - ``ECO_START_SHA256``
     - That of release 1.6.1's routed DEF, which begins ``8d3c070b``
     - The SHA-256 that the start's DEF must have
   * - ``ECO_SETUP_BAR``
     - 0.25 ns
     - Least setup slack through a changed net
   * - ``ECO_HOLD_BAR``
     - 0.05 ns
     - Least hold slack through a changed net
   * - ``ECO_TIMING_LIMIT``
     - 0.05 ns
     - Largest difference between the stages' timing of the routed change
       and sign-off's

``make eco ECO=NAME`` runs the stages below in order, through the GDS.

.. list-table:: Metal-only stages
   :header-rows: 1
   :widths: 20 65 15

   * - Stage
     - Work
     - Section
   * - Start
     - The start's DEF is checked to be the release's.
     - 13.4.1
   * - Synthesis
     - The patch module onto the islands' kinds alone
     - 13.4.1
   * - Start slack
     - Setup slack through each tapped start net, at the slow corner in
       func on the start's sign-off parasitics
     - 13.4.2
   * - Mapping
     - Each patch cell onto a free spare, and each register onto a clock
       leaf, reset and scan enable net and a chain link
     - 13.4.2
   * - Join
     - The spares' pins onto their nets. The cell count must not change,
       and every changed net must have exactly one driver.
     - 13.4.2
   * - Trim
     - Each pin that left its start net freed from that net's wiring
     - 13.4.3
   * - Judge
     - Setup and hold through every changed net before the route
     - 13.4.4
   * - Route
     - Changed nets on Metal1 to Metal3 with every other net held, then
       the held nets spliced back and the layout checked
     - 13.4.5
   * - Routed timing
     - Setup and hold again on the routed wire of the changed nets
     - 13.4.6

13.4.1 Start and Synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~

By default the start is release 1.6.1's routed database, which make rebuilds
from the release's committed flow (section 13.1). Before the first stage, the
SHA-256 of the start's DEF must equal ``ECO_START_SHA256``, that of the
routed DEF of run 051. The stages stop on any other start, because
the taps, the start's sign-off parasitics and the fitted wire table of
section 13.4.4 hold for that layout alone.

The patch module is synthesized with every cell of the library barred except
the kinds of an island (section 9.1), the tie cell aside. Its flop is
sg13g2_dfrbp_1, the same flop without scan, which is mapped onto the island's
sg13g2_sdfrbp_1. The spare flop resets to 0, so a field bit whose reset value
is 1 is stored inverted and loaded from the inverted write data.

13.4.2 Mapping onto Spares
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each cell of the synthesized patch is mapped onto a free spare of its kind,
so that the weighted wire length of the nets that it joins is least. A net's
length is the half perimeter of its mapped cells and its start pins, and a
start net that the module reads counts only its pin nearest the net's mapped
cells. A net weighs 1, plus 10 for each ns by which the start's setup slack
lies under 2.5 ns. That slack is the least over the tapped nets that the net
reaches through the patch's gates, forward and back, at the slow corner in
func on the start's sign-off parasitics. A spare under Metal1, Metal2 or Via1
of a net with wiring on Metal4 and above costs 100 um for each such net,
since that wiring stays in place and can shut in the spare's pins. A register
also costs three times its distance to the nearest leaf driver of its clock.

The mapping starts each cell on the free spare nearest the centre of its
start pins, and then moves and swaps cells among the 40 nearest spares of
their kind while the cost falls, for 50 rounds at most. Each spare takes one
cell, so each island's flop is taken at most once. A spare that an earlier
route found shut in is not used (section 13.4.5).

The registers are then joined one at a time as given below. A net has room
while it drives fewer than 8 loads, the fanout limit, and distance is taken
to the net's driver.

.. list-table:: Nets of a new register
   :header-rows: 1
   :widths: 15 85

   * - Pin
     - Net
   * - CLK
     - The nearest leaf with room of the clock that reaches the clock tap's
       pin, below the same clock gate as that pin or on the free clock
   * - RESET_B
     - The nearest net with room of the buffer tree that reaches the reset
       tap's pin, among the nets that drive a RESET_B. Nets without wiring
       on Metal4 and above are preferred.
   * - SCE
     - The nearest net with room of the tree that reaches the scan tap's
       SCE, with the same preference
   * - SCD, Q
     - The nearest link of a chain on the scan tap's clock, between two
       flops whose Q and SCD share a net with no buffer between them. The
       new flop's SCD joins the Q net of the flop before, and its Q drives
       the SCD of the flop after.

A chain takes a new flop only while it stays within two flops of the
shortest chain on that clock, so the long chains stay within two flops of
each other. Each link is used once. A link whose Q net has wiring on Metal4
and above is taken only where no other link is left. The join lifts each
spare's and tie net's dont_touch for its own edit and sets it again.

13.4.3 Freed Pins
~~~~~~~~~~~~~~~~~

A pin that leaves its start net is freed from that net's wiring after the
join. Such a pin is a spare input taken off its tie net, a load moved onto
the patch, or the SCD of a flop after a new chain link. The trim removes the
net's Via1 onto the pin and any Metal1 piece inside the pin. It then removes
the Metal2 and Metal3 pieces and the Via2 that led only to the pin, until
none is left dangling. Every shape on Metal4 and above, and every Via3,
stays as it was.

A tie chain is therefore never cut. The rest of the tie net keeps its wiring,
and every other spare input on it stays tied (section 9.1). A net left with
no load and no wiring above Metal3 loses its wiring. A net that reaches a
macro pin keeps its dangling pieces, since a wire may end on such a pin
without a via. The trim fails if a shape of the net still touches a freed
pin.

13.4.4 Timing before Routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Start drivers keep their size, so a start net that takes new loads is judged
before the route. The changed nets, and the start nets that the route takes
with them (section 13.4.5), are timed on parasitics built from the start's
sign-off run of each corner. Every unchanged net keeps exactly its entry in
the start's sign-off SPEF. A changed start net keeps its extracted tree, and
the pins that left it stay as internal nodes. Each new pin is joined from
the nearest pin that the net kept, by a branch of Manhattan length times the
detour factor, vertical on Metal2 and horizontal on Metal3 with their vias.
A new net is a minimum spanning tree from its driver.

The changed wire takes sign-off's wire resistance and capacitance per um of
each layer and the resistance of each cut, fitted to the start's sign-off
extraction. Each branch's capacitance is then scaled by the median ratio of
sign-off's capacitance to the fitted one over the start nets around it. The
fit (``scripts/eco_wire_fit.py``) takes the start's short nets that run
mostly on one layer, and the detour factor from its two-pin nets. Its table
(``scripts/eco_wire_rc.txt``) is generated from the start's routed DEF and
sign-off SPEF of each corner, and names their digests. The estimate fails on
a changed net or pin that the start does not bear out.

Each case below is judged on the worst path through every changed net. The
stages stop before the route when a case lies under its bar, when a report
cannot be read, or when no path runs through any changed net.

.. list-table:: Cases judged before and after the route
   :header-rows: 1

   * - Check
     - Corner
     - Modes
     - Bar
   * - Setup
     - Slow
     - func, mbist
     - ``ECO_SETUP_BAR``, 0.25 ns
   * - Hold
     - Fast
     - func, mbist, shift
     - ``ECO_HOLD_BAR``, 0.05 ns

13.4.5 Route
~~~~~~~~~~~~

The route reads the trimmed layout and routes the changed nets and the few
start nets named below. Every other routed net is held as special wiring of
its own shapes, which the router neither routes nor moves. A changed net
without wiring on Metal4 and above loses its wiring and is routed whole, on
Metal2 and Metal3 guides with Metal3 as the top routing layer. A changed net
with wiring on Metal4 and above keeps all of it, because those layers stay as
in the start. Its new pins are joined on a temporary branch net to the net's
pin nearest their centre. The net's own Metal1, Via1, Metal2 and Via2 within
1.5 um of that pin are left out of its held shapes, so that the branch can
reach the pin. A start net without wiring on Metal4 and above whose Metal1,
Metal2 or Via1 lies within 0.5 um of a spare used is routed again with the
change, since it could shut in the spare's pins. After the route no routed
net may have a shape above Metal3, and every net of two pins or more must be
routed.

The held nets then take back their wiring exactly as it stood after the
trim. Each branch is added to its net and leaves the layout. Where a
branch's Via1 lands within 1 um of a Via1 of the net, the branch's Via1 is
dropped and a Metal2 jog joins the branch to the net's own Via1. Where the
branch then comes down through a Via2 beside one of the net's, a Metal3 jog
joins it to the net's Via2 instead, since two cuts so close break the cut
spacing. The spliced layout is checked for placement and routing rules, its
antennas are reported, and it is saved with its netlist.

A route is made again in two cases. When the router finds no access to a
spare's pin, that spare is set aside as shut in, and the change is mapped,
trimmed and judged again without it. When the spliced layout breaks a rule
on a net that took a branch, that branch's landing pin is set aside and the
route runs again. Six routes are made at most.

13.4.6 Routed Change
~~~~~~~~~~~~~~~~~~~~

Once routed, the stages time the same nets in the same cases against the
same bars. The routed DEF is extracted in OpenROAD, as sign-off extracts it,
with the kit's extraction rules and the cut resistances that sign-off sets
(``flow/eco_extract.tcl``). The layout tool's own extraction reads about 5%
more capacitance with the same rules. Each corner's parasitics are the
start's sign-off SPEF with the entries of the changed nets and of their
neighbours taken from that extraction (``scripts/eco_spef_merge.py``). A
neighbour is a net coupled to a changed net before or after the change.
Coupling between a taken net and any other net is grounded on both sides,
and every other net keeps its start entry. ``make eco-timing-compare ECO=NAME``, after the ECO's sign-off,
times the same nets on the routed change with the ECO's own sign-off
parasitics. It fails where a slack of the stages' routed timing differs from
sign-off's by more than ``ECO_TIMING_LIMIT`` (50 ps), where a net is timed in
one report only, or where a report is missing. The timing before routing is
set beside sign-off's as well, for the record, and does not fail it.

The sign-off configuration of a metal-only change (section 13.3) also keeps
``base_layers``, and its frozen layers are Metal4, Via4, Metal5, TopVia1 and
TopMetal1. Its exception names, one by one, the spare flops that the change
clocks, since they become sinks of a clock tree, and no other. A pattern over
every spare flop, as release 1.4's ``spare_*_flop_*``, would also excuse a
change to the 90 or so that the change leaves alone, so no configuration uses
one. The mapping onto spares lists those that it takes
(``eco_spares_used.txt``), and the flops among them are the exception. Its goals hold ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` at 0 and bound
``nets_rerouted``.

13.4.7 Limits
~~~~~~~~~~~~~

The stages leave the points below to the change's author and to sign-off.

- No antenna diode can be added, since no cell can. An antenna on a changed
  net can be mended only by its wiring, and only sign-off judges it.
- A held net's wiring on Metal4 and above, and its Via3, cannot be removed,
  even where the pins that it led to have left the net. Such dead wiring
  stays on the net with its capacitance.
- No changed net is routed on Metal4 or above, and the stages have no
  fallback onto Metal4 signal tracks.
- The stages repair no timing. A case under its bar stops them, and a split
  load or a long wire needs a spare buffer written into the patch module.
- The stages do not check that every unused spare input stays tied. LVS of
  the ECO's GDS in its sign-off shows it.
