.. ---------------------------------------------------------------------------
.. runs.rst
.. Table of layout and sign-off runs
.. ---------------------------------------------------------------------------

====
Runs
====

Each run that decided something has a record beside this table, named by its
number. Slack figures are at the slow corner (1.08 V, 125 C) with 5% OCV and
the specification's uncertainties, in func mode unless stated. Hold is the
worst hold slack where it was measured. Area is the standard-cell area without
fill, and cells count every instance but the macros. A dash means the stage
did not produce the figure.

The runs are listed below in order.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - 001
     - a746214
     - Synthesis, TAPS_PER_CYCLE 8 and 4
     - -
     - -
     - -
     - -
     - -
     - 54,050 / 50,896
     - -
   * - 002
     - a746214
     - Detailed placement, TAPS_PER_CYCLE 8
     - +0.093
     - 0
     - -
     - -
     - -
     - 54,050 (synthesis)
     - -
   * - 003
     - e560173
     - Detailed placement, TAPS_PER_CYCLE 4
     - +0.099
     - 0
     - -
     - -
     - -
     - 50,896 (synthesis)
     - -
   * - 004
     - 5a9cb83
     - GDS, whole sign-off run
     - +0.329
     - 0
     - -0.005 (fast)
     - 0
     - 0
     - 58,214 and 144,892 fill
     - 1,176,297
   * - 006
     - c05a73e
     - GDS, whole sign-off run
     - +0.272
     - 0
     - +0.062 (fast)
     - 0
     - 0 router, 0 deck
     - 64,399
     - 1,239,556
   * - 007
     - ed43455
     - Whole sign-off run on the layout of run 006, SIGNOFF PASS
     - +0.272
     - 0
     - +0.062 (fast)
     - 0
     - 0 router, 0 deck
     - 64,399
     - 1,239,556
   * - 008
     - 8a9e650
     - Power and drop only, layout of run 006 rebuilt
     - -
     - -
     - -
     - -
     - -
     - 64,399
     - -
   * - 009
     - 6f23e41
     - GDS, whole sign-off run, SIGNOFF PASS; new grid
     - +0.157
     - 0
     - +0.053 (fast)
     - 0
     - 0 router, 0 deck
     - 63,620
     - 1,239,375
   * - 010
     - bae2af2
     - GDS from a fresh clone, whole sign-off run, SIGNOFF PASS; closing run
     - +0.265
     - 0
     - +0.061 (fast)
     - 0
     - 0 router, 0 deck
     - 64,542
     - 1,240,683
   * - 011
     - c4c60c8
     - DRC with the kit's extra rules on the GDS of the run 010 layout
     - -
     - -
     - -
     - -
     - 0 deck
     - 64,542
     - -
   * - 012
     - 717ab70
     - GDS from a fresh clone, release run, SIGNOFF PASS; release 1.0
     - +0.265
     - 0
     - +0.061 (fast)
     - 0
     - 0 router, 0 deck
     - 64,542
     - 1,240,683
   * - 013
     - db4150d
     - Supply EM of record on run 012's sign-off solution, two solvers compared
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - 014
     - 88d56ce
     - GDS from a fresh clone, release run, SIGNOFF PASS; release 1.0.1
     - +0.265
     - 0
     - +0.061 (fast)
     - 0
     - 0 router, 0 deck
     - 64,542
     - 1,240,683
   * - 015
     - 7ecba66
     - Power breakdown of run 014 by unit and kind; setup paths at placement
     - -1.240 (placement, before repair)
     - -
     - -
     - -
     - -
     - -
     - -
   * - 016
     - 051a396
     - GDS and sign-off of the clock-gated RTL; hold at the fast corner under the goal
     - +0.300
     - 0
     - +0.024 (fast)
     - 0
     - 0 router, 0 deck
     - 59,896
     - 1,131,444
   * - 017
     - 6b8c5e5
     - GDS and sign-off of the release 1.1 candidate, SIGNOFF PASS, goals met, record renewed
     - +0.316
     - 0
     - +0.100 (fast)
     - 0
     - 0 router, 0 deck
     - 61,065
     - 1,142,065
   * - 018
     - d0377d8
     - GDS from a fresh clone, release run, SIGNOFF PASS; release 1.1
     - +0.316
     - 0
     - +0.100 (fast)
     - 0
     - 0 router, 0 deck
     - 61,065
     - 1,142,065
   * - 019
     - 0762344
     - Strobe width ECO on release 1.1's database, first sign-off, FAIL (parasitics, clock slew, power, drop, hold goal)
     - +0.316
     - 0
     - +0.017 (fast)
     - 0
     - 0 router, 0 deck
     - 61,281
     - 1,145,723
   * - 020
     - e616ffe
     - ECO, second sign-off, FAIL (clock slew 203 ps)
     - +0.316
     - 0
     - +0.071 (fast)
     - 0
     - 0 router, 0 deck
     - 61,221
     - 1,145,170
   * - 021
     - 74982de
     - ECO with held routing, third sign-off, FAIL (one start net's load, setup goal)
     - +0.117
     - 0
     - -
     - 0
     - 0 router, 0 deck
     - 61,224
     - -
   * - 022
     - 985dc92
     - ECO, sign-off of the release 1.2 candidate, SIGNOFF PASS, goals met, record written
     - +0.316
     - 0
     - +0.100 (fast)
     - 0
     - 0 router, 0 deck
     - 61,209
     - 1,144,616
   * - 023
     - c58a545
     - Release 1.2: release run from a fresh clone, SIGNOFF PASS with the release bars on release 1.1's and the ECO's configurations, every own check passing
     - +0.316
     - 0
     - +0.100 (fast)
     - 0
     - 0 router, 0 deck
     - 61,209
     - 1,144,616
   * - 024
     - c58a545
     - Release 1.1's configuration with ``--record`` on run 023's rebuild, SIGNOFF PASS, record unchanged
     - +0.316
     - 0
     - +0.100 (fast)
     - 0
     - 0 router, 0 deck
     - 61,065
     - 1,142,065
   * - 025
     - 9538c1f
     - Release 1.3 RTL laid out with release 1.2's flow, whole sign-off: only record failed; power 38.76 mW over the goal
     - +0.321
     - 0
     - +0.104 (fast)
     - 0
     - 0 router, 0 deck
     - 61,072
     - 1,144,075
   * - 026
     - uncommitted
     - High-current cells on via stacks, first rule: supply EM 0.550 on a stretch fed from one end; power and IR only
     - -
     - -
     - -
     - 0
     - -
     - -
     - -
   * - 027
     - 49f3be5
     - Stacks with the other rail fed from both sides: supply EM 0.510, rails 0.373; power, IR, slack and layout checks
     - +0.323
     - 0
     - +0.105 (fast)
     - 0
     - 0 router
     - -
     - 1,145,296
   * - 028
     - uncommitted
     - Clock gate trees of buf_2 and buf_4: 37.57 mW, electrical failed on a gate with nine loads
     - +0.300
     - 0
     - +0.102 (fast)
     - 0
     - -
     - -
     - -
   * - 029
     - 0b9ec9f
     - The split of a gate's tree above the fanout limit: 37.66 mW, electrical passed
     - +0.288
     - 0
     - +0.105 (fast)
     - 0
     - -
     - -
     - -
   * - 030
     - 68247dc
     - Spare islands, reset and scan enable trees at their loads, clock gate trees: whole sign-off, only record failed
     - +0.292
     - 0
     - +0.096 (fast)
     - 0
     - 0 router, 0 deck
     - 63,314
     - 1,147,543
   * - 031
     - a1d3321
     - Release 1.3 candidate with stacks and the gated frame strobes: SIGNOFF PASS with --record
     - +0.267
     - 0
     - +0.103 (fast)
     - 0
     - 0 router, 0 deck
     - 63,839
     - 1,152,333
   * - 032
     - b76d3c6
     - Release 1.3: release run from a fresh clone, SIGNOFF PASS with the release bars, record held, every own check passing
     - +0.267
     - 0
     - +0.103 (fast)
     - 0
     - 0 router, 0 deck
     - 63,839
     - 1,152,333
   * - 033
     - 9d03373 to cf33692
     - Metal-only ECO stages on release 1.3 for UNLOCK_MISSES: layouts judged by the stages and partial sign-off runs, left
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - 034
     - bf3e1fd
     - Release 1.4 candidate, UNLOCK_MISSES in metal alone on 18 spares: SIGNOFF PASS on both configurations with --record, 69 nets rerouted, every own check passing, the stages' timing 71 ps from sign-off's, then 1 ps with the extraction as sign-off's
     - +0.267
     - 0
     - +0.103 (fast)
     - 0
     - 0 router, 0 deck
     - 63,839
     - 1,152,333
   * - 035
     - 3f0af25
     - Release 1.4: release run from a fresh clone, SIGNOFF PASS with the release bars on both configurations, record held, every own check passing, equivalence proven, the stages' timing within 1 ps of sign-off's
     - +0.267
     - 0
     - +0.103 (fast)
     - 0
     - 0 router, 0 deck
     - 63,839
     - 1,152,333
   * - 036
     - 3f0af25, 34e71e1
     - Checks on release 1.4 after release: extra DRC rules and the stricter antenna deck on the change's GDS passed, 14 of 14 mutants of the new lines caught
     - -
     - -
     - -
     - -
     - 0 deck
     - 63,839
     - -
   * - 037
     - bbc7770
     - GDS at four threads with designed reset trees: 5 buffers in series from core_rst_n to its reset pins (42 in release 1.3), 2.10 ns in shift (6.80 ns); sign-off's slack, electrical, layout, equivalence and crossing checks only
     - +0.330
     - 0
     - +0.091 (fast)
     - 0
     - 0 router
     - 63,164
     - 1,153,710
   * - 038
     - e1a2da0
     - 150 MHz grade (``make reading-150``) through the clock tree, read after placement and after the tree: only the BIST compare (10 endpoints) and the test-mode reset in shift (6) fail; 137.5 MHz beside it at +0.319
     - -0.230
     - -1.574
     - +0.10 (flow)
     - -
     - -
     - 61,694
     - 1,140,488
   * - 040
     - 057baa9
     - 150 MHz grade of release 1.5's RTL (``make reading-150``, four threads) through the clock tree, read after placement and after the tree: only the BIST compare (10 endpoints) and the resampler's second chain (6) fail, no reset path under 1 ns, no added cycle needed, 137.5 MHz beside it at +0.296
     - -0.113
     - -0.975
     - +0.10 (flow)
     - -
     - -
     - 63,103
     - 1,154,098
   * - 039
     - 4661766
     - Release 1.5's layout at eight threads with the reset trees, whole sign-off with release 1.4's testbench: layout, timing, power and goals pass (37.151 mW); the old bench's ``mbist`` and ``registers`` runs fail as expected (record of run 042)
     - +0.270
     - 0
     - +0.096 (fast)
     - 0
     - 0 router, 0 deck
     - 63,595
     - 1,155,689
   * - 041
     - 4bf402c
     - Whole sign-off with release 1.5's testbench and ``--record`` on the same layout: 28 checks pass, own checks 0 of 9 failed, power 37.203 mW over the 37.2 mW goal (record of run 042)
     - +0.270
     - 0
     - +0.096 (fast)
     - 0
     - 0 router, 0 deck
     - 63,595
     - 1,155,689
   * - 042
     - fdc3537
     - Release 1.5: release run from a fresh clone, routed DEF 8915bf19 rebuilt exactly, 28 checks passed, record held, own checks 0 of 9 failed, the power goal open (37.203 mW against 37.2)
     - +0.270
     - 0
     - +0.096 (fast)
     - 0
     - 0 router, 0 deck
     - 63,595
     - 1,155,689
   * - 043
     - fdc3537
     - Testbench at 150 MHz with coverage and mutants (``make bench-150``): 16 of 16 items, lines 99.3%, branches 99.1%, mutants 90.0% and 95.0%; ``make bench-fault`` caught on release 1.4's RTL at both clocks
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - 044
     - 4857775
     - Release 1.6's mended RTL from synthesis: placement stopped at the spare islands, six buffers left in the notch 256 um from any island site (record of runs 044 to 046)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - 045
     - 830aa70
     - Whole sign-off of the first routed layout: five pins over 300 fF, setup goal missed on the new capture path, power 37.404 mW; the bench failed only on three register checks of the old STROBE_OFFSET (record of runs 044 to 046)
     - +0.075
     - 0
     - +0.094 (fast)
     - 0
     - 0 router, 0 deck
     - -
     - 1,164,100
   * - 046
     - 0e0c5c3 to 9e124bd
     - Layout studies with the power, slack and electrical checks: density, a resampler region, three southern taps (kept), macro lead 0.6 ns (kept) (record of runs 044 to 046)
     - +0.217 to +0.325
     - 0
     - +0.072 to +0.096 (fast)
     - 0
     - -
     - -
     - -
   * - 047
     - 9e124bd
     - Whole sign-off with ``--record`` of release 1.6's layout, routed DEF d1ddf912: 28 checks passed, own checks 0 of 9 failed, the power goal open (37.509 mW) (record of runs 047 to 049)
     - +0.325
     - 0
     - +0.096 (fast)
     - 0
     - 0 router, 0 deck
     - 63,884
     - 1,158,941
   * - 048
     - 6b4a74f
     - Release 1.6: release run from a fresh clone, routed DEF d1ddf912 rebuilt exactly, 28 checks passed, record held, own checks 0 of 9 failed, the power goal open (37.509 mW against 37.2), so SIGNOFF FAIL with the release bars (record of runs 047 to 049)
     - +0.325
     - 0
     - +0.096 (fast)
     - 0
     - 0 router, 0 deck
     - 63,884
     - 1,158,941
   * - 049
     - 9e124bd
     - Testbench at 150 MHz with coverage and mutants, at eight taps at both clocks, and on release 1.5's RTL (``make bench-150``, ``bench-8``, ``bench-fault``): 16 of 16 items in every setting, lines 99.6%, branches 99.3%, mutants 90.0% and 95.0% at 150 MHz; 9 of 16 on release 1.5's RTL in all four settings (record of runs 047 to 049)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - 050
     - 683d763
     - Study of the layout tool's power price with the power, slack and electrical checks: six layouts of release 1.6's RTL, power 37.049 to 37.715 mW; a price of 1.5 kept (record of runs 050 to 052)
     - +0.153 to +0.415
     - 0
     - +0.045 to +0.101 (fast)
     - 0
     - -
     - -
     - -
   * - 051
     - 779e731
     - Whole sign-off with ``--record`` of release 1.6.1's layout, routed DEF 8d3c070b: SIGNOFF PASS, 29 checks passed, power 37.049 mW, own checks 0 of 9 failed (record of runs 050 to 052)
     - +0.372
     - 0
     - +0.101 (fast)
     - 0
     - 0 router, 0 deck
     - 63,773
     - 1,153,218
   * - 052
     - 06bfd25
     - Release 1.6.1: release run from a fresh clone, routed DEF 8d3c070b rebuilt exactly, SIGNOFF PASS with the release bars, record held, own checks 0 of 9 failed (record of runs 050 to 052)
     - +0.372
     - 0
     - +0.101 (fast)
     - 0
     - 0 router, 0 deck
     - 63,773
     - 1,153,218
   * - 053
     - 689800a, 11efa6e
     - Residual frequency of a carrier without offset: the model over 4,096 rotation phases (farthest word 352, 322 Hz, at FREQ_STEP_SHIFT 4 and 5 without noise; 2 to 4 in 100,000 found peaks step beyond it with noise of +-20 LSB) and ``make residual-noise``, 160 simulated draws at both tap settings with that noise and without (no word past 11 steps); function checks passed on the changed bench
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - 054
     - 55ac8ab
     - Supply EM's 'tool:' row tried again on release 1.6.1's layout (``signoff run --only power,ir``, then ``make supply_em_balanced`` on its currents): power 37.049 mW, the supply current files equal byte for byte to run 051's, so the same segments break Kirchhoff's law at tied nodes; supply_em_balanced passed at 0.498
     - -
     - -
     - -
     - -
     - -
     - -
     - -

The layout pictures in this folder are drawn by ``make image`` and reduced
with ``convert -resize 800x -colors 64``.
