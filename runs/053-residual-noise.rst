.. ---------------------------------------------------------------------------
.. 053-residual-noise.rst
.. Residual frequency of a carrier without offset, with noise and without
.. ---------------------------------------------------------------------------

=====================================================
Run 053: Residual Frequency with Noise and without It
=====================================================

The specification, section 3.5.5, gave the residual frequency of a carrier
without offset only without noise, as 282 Hz plus one step of the word,
and said of noise only that it widens the word's movement. This run asks
the project's model and simulator what holds with uniform noise of +-20
LSB on each rail, and what holds without. It changes neither the RTL nor
any sign-off run. The RTL is that of releases 1.6 and 1.6.1.

1. Model
========

``model/freq_residual.py --jobs 14`` (commit 11efa6e, 54 s), which now
counts the phase of the residual rotation where the PSS arrives. That
phase follows from the history of the word, and the model sampled 4,096
of them. Its first part reproduces the table of sign changes at one phase
of the rotation (20 to 215 Hz, 103 to 282 Hz and -282 to -103 Hz by root).
Its second and third parts follow.

.. code-block:: text

   2. Farthest word from 0 without noise, over 4096 rotation phases
   peak 1500 LSB  FREQ_STEP_SHIFT 4  root 25: words -272 to 16; farthest -272, 17 steps, 249 Hz, at grid phases 4 5
   peak 1500 LSB  FREQ_STEP_SHIFT 4  root 29: words -352 to 0; farthest -352, 22 steps, 322 Hz, at grid phases 4 5
   peak 1500 LSB  FREQ_STEP_SHIFT 4  root 34: words 0 to 352; farthest 352, 22 steps, 322 Hz, at grid phases 4 5
   peak 1500 LSB  FREQ_STEP_SHIFT 5  root 25: words -288 to 32; farthest -288, 9 steps, 264 Hz, at grid phases 4 5
   peak 1500 LSB  FREQ_STEP_SHIFT 5  root 29: words -352 to 0; farthest -352, 11 steps, 322 Hz, at grid phases 3 4 5
   peak 1500 LSB  FREQ_STEP_SHIFT 5  root 34: words 0 to 352; farthest 352, 11 steps, 322 Hz, at grid phases 3 4 5
   peak  750 LSB  FREQ_STEP_SHIFT 4  root 25: words -320 to 32; farthest -320, 20 steps, 293 Hz, at grid phases 4
   peak  750 LSB  FREQ_STEP_SHIFT 4  root 29: words -384 to 0; farthest -384, 24 steps, 352 Hz, at grid phases 4 5
   peak  750 LSB  FREQ_STEP_SHIFT 4  root 34: words 0 to 384; farthest 384, 24 steps, 352 Hz, at grid phases 4 5
   peak  750 LSB  FREQ_STEP_SHIFT 5  root 25: words -320 to 32; farthest -320, 10 steps, 293 Hz, at grid phases 3 4
   peak  750 LSB  FREQ_STEP_SHIFT 5  root 29: words -384 to 0; farthest -384, 12 steps, 352 Hz, at grid phases 4 5
   peak  750 LSB  FREQ_STEP_SHIFT 5  root 34: words 0 to 384; farthest 384, 12 steps, 352 Hz, at grid phases 4 5

   3. Uniform noise of +-20 LSB: found peaks at the farthest word that step it further out
   root 25, grid phase 4, word -288 (264 Hz): 0 of 100000 draws of noise and rotation phase
   root 25, grid phase 4, word -272 (249 Hz): 32 of 100000 draws of noise and rotation phase
   root 25, grid phase 5, word -288 (264 Hz): 0 of 100000 draws of noise and rotation phase
   root 25, grid phase 5, word -272 (249 Hz): 22 of 100000 draws of noise and rotation phase
   root 29, grid phase 3, word -352 (322 Hz): 0 of 100000 draws of noise and rotation phase
   root 29, grid phase 4, word -352 (322 Hz): 3 of 100000 draws of noise and rotation phase
   root 29, grid phase 5, word -352 (322 Hz): 3 of 100000 draws of noise and rotation phase
   root 34, grid phase 3, word 352 (322 Hz): 0 of 100000 draws of noise and rotation phase
   root 34, grid phase 4, word 352 (322 Hz): 4 of 100000 draws of noise and rotation phase
   root 34, grid phase 5, word 352 (322 Hz): 2 of 100000 draws of noise and rotation phase

The specification's former figures, 20 and 10 steps within 311 Hz, came
from one phase of the rotation. Over the 4,096 phases the farthest words
are 22 and 11 steps, 322 Hz. ``--word 336`` counts 12
and 8 phases of 4,096 at which S of roots 29 and 34 at grid phases 4 and 5
points away from zero at a word of 336 (308 Hz), and ``--word 340``, the
frequency check's start word, 4 phases at grid phase 4 and none elsewhere.
Without noise no phase steps the word beyond 352; with noise a found peak
at 352 does so 2 to 4 times in 100,000, so no bound is given with noise.
The same figures came from ``--jobs 4``.

2. Simulation
=============

``make residual-noise BENCH_JOBS=8`` (commit 689800a): the bench's
``residual_noise`` run (specification, section 12.4), 40 draws at four and
at eight taps with noise of +-20 LSB and without, four draws to a run,
through the sign-off command's bench check at 137.5 MHz and FREQ_STEP_SHIFT
5. Every one of the four bench checks passed 14 of 14 items in 165 to 183 s,
and ``scripts/residual_report.py`` gave:

.. list-table:: Farthest word read in each draw
   :header-rows: 1

   * - Taps
     - Noise (LSB)
     - Draws by farthest word, in steps
     - Farthest
     - Words read by root
   * - 4
     - 20
     - 8: 8, 9: 4, 10: 23, 11: 5
     - 352 (322 Hz)
     - 25: -256 to 0; 29: -352 to -64; 34: 64 to 352
   * - 4
     - 0
     - 8: 8, 9: 2, 10: 26, 11: 4
     - 352 (322 Hz)
     - 25: -256 to 0; 29: -352 to -64; 34: 64 to 352
   * - 8
     - 20
     - 8: 8, 9: 3, 10: 22, 11: 7
     - 352 (322 Hz)
     - 25: -256 to 0; 29: -352 to -64; 34: 64 to 352
   * - 8
     - 0
     - 8: 8, 9: 2, 10: 30
     - 320 (293 Hz)
     - 25: -256 to 0; 29: -320 to -64; 34: 64 to 320

Every word of 352 lay on a carrier of root 29 or 34 at grid phase 4 or 5,
the pairs at which the model reaches 352. Without noise, four draws at
four taps reached 352, so the simulation, like the model, contradicts the
former figure of 10 steps at FREQ_STEP_SHIFT 5. No draw passed 11 steps.
A first build of this study ran each draw as a run of its own, and every
draw had the same grid phase, from a seed hashed out of the draw's name.
Its design check failed, since the sign-off command takes twelve runs at
most. The study now runs four draws to a run and seeds each draw from its
number, and the figures above come from that build.

3. Checks of the Study
======================

``scripts/residual_report.py`` was run on four bad inputs made from the
logs of the four-tap, noisy half, and failed on each with exit 1: a draw
missing (41 draws asked for), lines of draw 8 edited so that they do not
parse, ``BENCH PASS`` replaced by ``BENCH FAIL`` in the log of draws 8 to
11, and farthest lines of draw 8 that disagree with its reads.

The bench change adds one run that the sign-off runs leave out. The
sign-off command's function checks on the changed bench (``signoff run
signoff/carrier_sync.toml --only design,bench,coverage,mutants -j 6``)
passed: bench 16 of 16, lines 99.6% and branches 99.3%, mutants 90.0% and
95.0% with the same four survivors as before. ``.ci/run`` passed 5 of 5 in
fresh clones of e57c122 and 884c05b, each with an empty home (the steps
took 662 s and 759 s).

4. Not Run
==========

- The model leaves out the frequency corrector's own rounding, samples the
  rotation at 4,096 phases, and draws noise only at the farthest word of
  each root at the grid phases that reach it.
- The simulation ran at FREQ_STEP_SHIFT 5 and 137.5 MHz only, with 25
  found peaks of each carrier in a draw, and was not run at 150 MHz.
- No layout or sign-off of the layout was run, since neither the RTL nor
  the layout changed.
