# carrier_sync

`carrier_sync` is the donor carrier synchronizer and retiming engine of a
six-carrier LTE tunnel repeater. It corrects the frequency of each received
carrier, finds its primary synchronization signal, marks the half-frame
boundaries for the TDD switch controller, and retimes the carrier onto the
local reference through an elastic FIFO. The block is built in IHP SG13G2 for
137.5 MHz at the slow corner, with ten two-port 256x32 SRAM macros, hardened
flat on an L-shaped outline of 2,780 x 1,760 um. Clock gates stop every
register that holds or carries no valid data, so 95% of the flops sit behind
one of 190 gates. Each frame strobe stays high for one to eight cycles, set
over APB. Release 1.3 lays the block out from that RTL with 94 islands of
spare cells for later changes in metal alone, and with its high-current
cells on the supply rails' via stacks. Release 1.4 makes the unlock count of
a tracking carrier programmable (UNLOCK_MISSES in CONTROL) as a change in
metal alone on that layout, carried by 18 of the spare cells. Release 1.5
readies the block for a 150 MHz grade: the unlock count joins the RTL, the
transmit slot period becomes a register (TX_SLOT_PERIOD) that a reset of
one domain alone keeps, BIST entry waits for the word on the transmit port
to be taken, and the resets reach their flops through designed buffer
trees. It is laid out again on release 1.3's floorplan. Release 1.6 mends
five faults of release 1.5: the frequency loop now steps toward the error
sum of the results around each tracking peak, so a carrier without a
frequency offset settles within 322 Hz without noise whatever the timing of
its PSS against the decimation grid; a
transmit stall of 15 slots loses none; STROBE_OFFSET resets to 3,633; the
SRAM wrapper's BIST_EN check passes a core reset; and a register access in
the first cycle of a memory clear gets one outcome. It is laid out again
on the same floorplan. Release 1.6.1 lays the same RTL out again with
placement that prices power against area, which gathers the registers by
their clock gates and brings the block within its power goal.

![Routed layout of release 1.6.1, the spare islands in red](runs/layout_spares.png)

## Status

Release 1.6.1 is laid out from release 1.6's RTL and judged by the whole
sign-off command in its release run (run 052) from a fresh clone with the
release bars: SIGNOFF PASS, so **release 1.6.1 is signed off**. Every
target of the requirements and every goal of the project is met, and every
project check passes. Power at workload reads 37.049 mW against the goal
of 37.2 mW, which release 1.6's layout missed at 37.509 mW (run 048,
SIGNOFF FAIL with the release bars). Release 1.4 passed with the release
bars in its release run (run 035, commit 3f0af25), and release 1.3 in run
032. Supply EM is a target that the
command does not judge. The command's per-segment supply currents leave out
the branches by which its solver ties each cell's and macro's supply
terminal into the grid, so they break Kirchhoff's current law at exactly
those nodes (run 013, and again on runs 031, 034, 041, 047, 051 and 054). That tool
fault stays open in `signoff/pending`, and **supply EM rests on the
stand-in `supply_em_balanced`**, which judges the command's own currents
where they balance and bounds every Metal1 rail stretch. It lies at 0.498
of the limit, within the 0.8 to which the grid is sized. The outline, pins,
pin order, feed points, grid and clock trunk plan are those of release 1.2.
The placed timing of the 150 MHz grade was read on release 1.5 (run 040).

The table below gives each target against its measured figure in release
1.6 (run 048, equal to run 047) and release 1.6.1 (run 052, equal to run
051). Runs are described in `runs/`.

| Target | Specification | Release 1.6 | Release 1.6.1 |
|---|---|---|---|
| Setup, every mode, slow corner with 5% OCV | met; goal +0.25 ns in func and mbist | +0.325 ns (func, mbist), +0.977 ns (shift) | +0.372 ns (func, mbist), +0.922 ns (shift) |
| Hold, every mode, slow and fast corners | met; goal +0.05 ns | +0.096 ns (fast corner) | +0.101 ns (fast corner) |
| Longest path from core_rst_n to a reset pin, shift, slow corner | 5.6 ns or less (1.5) | 2.143 ns, 5 buffers in series | 1.994 ns, 5 buffers in series |
| Clock insertion delay, slow corner (own check) | 3.0 ns or less | 2.878 ns, macros 0.647 ns ahead | 2.560 ns, macros 0.648 ns ahead |
| Clock trunk at double width and spacing (own check) | every trunk net | 1,036 of 1,036 nets | 1,036 of 1,036 nets |
| Static IR drop at workload power | 1.6% or less | 0.438% (VSS) | 0.433% (VSS) |
| Static IR drop at 1.25 times workload power (own check) | 2% or less | 0.548% (VSS) | 0.541% (VSS) |
| Supply EM, 35% of the LEF's DC limit (`supply_em_balanced`, the stand-in) | every wire and via; 0.8 of the limit, the grid's aim | 0.501 of the limit (Metal4 macro pin); Metal1 rails 0.411 | 0.498 of the limit (Metal4 macro pin); Metal1 rails 0.371 |
| Supply EM on the command's raw currents (`supply_em`), which break Kirchhoff's law at tied nodes (tool fault) | every wire and via | 0.796 of the limit | 0.762 of the limit |
| Utilization of the L-shaped core (own check) | 52% at start | 53.4% routed | 53.3% routed |
| Die area | 4,892,800 um2 or less | 4,892,800 um2 | 4,892,800 um2 |
| Memory BIST on the final netlist | passes | passes (gate-level runs) | passes (gate-level runs) |
| No control output unknown after reset (own check) | none | none, RTL and final netlist | none, RTL and final netlist |
| Scan shift through every chain (own check) | passes; chains balanced | 8 chains of 1,410 to 1,411 and 76 flops | 8 chains of 1,410 to 1,411 and 76 flops |
| Receive and transmit rate, sustained workload | 92.16 Msps | 92.16 Msps at 137.5 MHz and at 150 MHz, from cycle counts | 92.16 Msps at 137.5 MHz, from cycle counts; 150 MHz as release 1.6 (same RTL) |
| Receive stalls | 0 | 0 at both clocks | 0 at 137.5 MHz; 150 MHz as release 1.6 (same RTL) |
| Receive-to-FIFO latency (own check) | 18 cycles or less | 16, or 17 through the skid | 16, or 17 through the skid |
| DRC, LVS, antennas | clean | clean, and the kit's extra DRC rules | clean, and the kit's extra DRC rules |
| Testbench at 150 MHz and at eight taps (`make bench-150`, `make bench-8`) | every run | 16 of 16 items in each of the four settings (run 049) | as release 1.6 (same RTL) |
| Testbench on the previous release's RTL (`make bench-fault`) | fails | fails on release 1.5's RTL in all four settings, each of the five new checks among the failures (run 049) | as release 1.6 (same RTL) |
| Residual frequency of a carrier without offset, any PSS timing | the specification's 322 Hz without noise, a word of 352 (section 3.5.5); no bound with noise | the word within 352 (11 steps) in 80 simulated draws without noise and 80 with noise of +-20 LSB at FREQ_STEP_SHIFT 5 (`make residual-noise`, run 053) | as release 1.6 (same RTL) |
| Coverage, lines and branches | 90% | 99.6%, 99.3% at both clocks | 99.6%, 99.3% at 137.5 MHz (run 051); 150 MHz as release 1.6 |
| Mutants caught, all and control | 85%, 70% | 90.0%, 95.0% at both clocks; the four survivors change no output, as the specification's verification section explains | 90.0%, 95.0% at 137.5 MHz (run 051); 150 MHz as release 1.6 |
| Power at workload, slow corner | goal 37.2 mW | 37.509 mW, over the goal by 0.31 mW (open) | 37.049 mW |
| Cell area after routing, spare cells included | goal 1,170,000 um2 | 1,158,941 um2 | 1,153,218 um2 |
| Flops on core_clk behind a clock gate | 95% | 9,391 of 9,873 by count (95.1%) | 9,391 of 9,873 by count (95.1%) |
| Spare islands within 200 um of every logic cell (floorplan check) | about 1 to 2% of the cell area | 93 islands, 19,742 um2 (1.7%), farthest cell 188 um | 97 islands, 20,592 um2 (1.8%), farthest cell 188 um |

## Release

**Release 1.6.1 is commit 06bfd25.** It is release 1.6's RTL laid out
again with placement that prices power against area (`power_price` in
`flow/settings.tcl`), which gathers the registers by their clock gates, so
the trees behind the gates need fewer leaf buffers (runs 050 to 052). Its
release run (run 052), `make signoff SIGNOFF_FLAGS=--release` in a fresh
clone with an empty build folder, rebuilt the routed DEF of run 051 exactly
(8d3c070b) in 33 minutes, held the record of figures and passed every
check and goal: SIGNOFF PASS. The metal-only ECO stages now start by
default from release 1.6.1's routed DEF. The ECO and metal-only scripts
stay in `flow/` and `scripts/`, outside the build and CI; the changes they
were written for, with their patches, run at the commits of releases 1.4
and 1.2 below. The integration notes, section 11, give what the chip takes
again.

**Release 1.6 is commit 6b4a74f.** Its release run (run 048), `make signoff
SIGNOFF_FLAGS=--release` in a fresh clone with an empty build folder,
rebuilt the routed DEF of run 047 exactly (d1ddf912) in 35 minutes,
held the record of figures and passed every check but the power goal
(37.509 mW), so its verdict was SIGNOFF FAIL. It mends the five faults
named above in `rtl/`, with the specification, model and testbench, and
its testbench fails on release 1.5's RTL at both clocks and both tap
settings (`make bench-fault`, run 049). The integration notes, section 10,
give what the chip takes again.

**Release 1.5 is commit fdc3537.** Its release run (run 042), `make
signoff SIGNOFF_FLAGS=--release` in a fresh clone with an empty build folder,
rebuilt the routed DEF of runs 039 and 041 exactly (8915bf19) in 64
minutes and passed every check but the power goal, which stands open in
`signoff/pending`, so its verdict is SIGNOFF FAIL. It
takes UNLOCK_MISSES into `rtl/`, `tb/` and `model/`, adds TX_SLOT_PERIOD
(offset 0x02C) and the transmit stop at BIST entry, and builds the reset
trees of the specification's section 11.2. The testbench paces from an
exact clock frequency and passes every run at 137.5 MHz and at 150 MHz
(`make bench-150`, run 043), and it fails on release 1.4's RTL at both
clocks. `make reading-150` reads the placed
timing of the 150 MHz grade (runs 038 and 040), whose limits stand in
`signoff/carrier_sync_150.limits.toml`. The kit's extra DRC rules passed
on the GDS, and the views read back within 5 ps. The integration notes,
section 9, give what the chip takes again.

**Release 1.4 is commit 3f0af25.** Its release run (run 035) took 110
minutes and exited 0, and rebuilt the layouts of run 034 exactly. It is
release 1.3's layout with UNLOCK_MISSES added in metal alone. At that commit `make signoff
ECO=unlock_misses SIGNOFF_FLAGS=--release` rebuilds
release 1.3's layout from the release commit's flow, checks that its routed DEF is
release 1.3's (b87ffa45), maps the change onto the spares, routes it and
signs off both configurations, `signoff/carrier_sync.toml` for release 1.3
and `signoff/carrier_sync_unlock_misses.toml` for release 1.4. In that
commit the change stands in `eco/` as patches to copies of `rtl/`, `tb/` and
`model/`, which stay release 1.3's. Its sign-off holds every cell, its place, the
clock tree but for the three new flops, and Metal4 and above to release
1.3's layout. After the release run, the kit's extra DRC rules passed on
the change's GDS in the release run's clone, the stricter antenna deck of
the sign-off command's closing notes found no gate over its limit there,
and the testbench caught all 14 mutants of the change's new lines (`make
eco-mutants`, run 036). The integration notes, section 8, give what the
chip takes again.

![Release 1.4 on release 1.3's layout: the spares used in red, the other spares in green and the changed nets in orange](runs/layout_eco_unlock_misses.png)

**Release 1.3 is commit b76d3c6.** Its release run (run 032), `make
signoff` with the sign-off command's release bars in a fresh clone with an
empty build folder, took 30 minutes and rebuilt the layout of run 031
exactly, whose sign-off renewed the record in `runs/signoff.csv`. Commit
945c132 after it mends two planted faults that the new layout had outrun
(run 032's record), with the layout and every verdict unchanged. Release
1.3 takes the strobe width of
release 1.2 into the RTL, testbench and model, and puts the stretch counts
and the frame strobe flops behind clock gates. The spare islands, their
kinds and how a change maps onto them are given in the specification's
section 9.1, and the placement of the high-current cells in section 10.6.
The abstract equals release 1.2's in every pin, the pin order along each
edge and the outline (integration notes, section 7).

**Release 1.2 is commit c58a545** (run 023, the strobe width as an ECO on
release 1.1's routed database), **release 1.1 is commit d0377d8** (run 018,
38.2 mW, the power recovery) and **release 1.0.1 is commit 88d56ce** (run
014, 53.9 mW). Each builds from its own commit with `make signoff`. The ECO
configuration, patches and cones of release 1.2 stand only in commit
c58a545. The ECO stages stay for later changes on a routed release, with
the change and its start database given to make (specification, section
13). The records are in `runs/`.

`make views` builds the hand-off views of the routed database into
`build/flow/views/` after `make signoff`, without rebuilding a stage. They
are the merged GDS, the abstract (`carrier_sync.lef`, with the L outline on
the overlap layer), the final netlist, SPEF of the slow, typical and fast
corners, and an SDC and a Liberty timing model for each of the modes func,
mbist and shift at each corner, nine of each. Each SDC holds the ports to
the budgets that sign-off sets at its corner. A script holds the abstract
and the GDS to the layout and the abstract to release 1.2's, and every view
is read back, each port's slack within 5 ps of the sign-off run's. The
integration notes (`doc/integration.rst`) and the power-integrity results
at peak workload (`doc/power_integrity.rst`) go with them. `make
power-breakdown` splits a sign-off run's workload power by unit and kind,
and sets it beside an earlier run's.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/`, `model/` | Top-level testbench, with seeded stimulus generated at run time, and the reference model |
| `eco/` | Changes made on a routed release: patches to copies of the RTL, testbench and model, the mutants of the new lines that the testbench must catch, and for a change in metal alone its patch module and taps |
| `constraints/` | SDC of the modes func, mbist and shift |
| `flow/` | Floorplan, grid, scan, placement, clock tree, routing, ECO, grid study and view scripts |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, integration notes, power integrity, review findings |
| `checks/` | The project's own checks of the targets that sign-off does not measure |
| `scripts/` | CI driver, floorplan and abstract checks, current survey, power-integrity tables |
| `runs/` | Table of runs, run records and layout pictures |

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the testbench with mutants through the sign-off command, the flow
through global placement with its checks, equivalence of that netlist with
the RTL, the early sign-off on the placed design, and the floorplan check
against planted faults. `make all` builds through detailed placement, `make gds` to
the merged GDS, `make image-spares` the routed layout with the spare islands marked, `make views` the hand-off views, `make grid-study` the
supply currents of a placed or routed layout, `make power-results` the
power-integrity tables and maps of a sign-off run, `make drc-extra` the kit's
DRC deck with its extra rules, `make power-breakdown` a sign-off run's power
by unit and kind, `make setup-paths` the worst setup paths before repair,
`make reset-report` the reset trees and their timing, `make reading-150` the
placed timing of the 150 MHz grade beside 137.5 MHz (`GRADE=150` builds that
grade in `build/flow150`), `make bench-150` the testbench at 150 MHz through the sign-off command's bench
check (`BENCH_CHECKS=bench,coverage,mutants` adds coverage and mutants), `make
bench-8` the same check at eight taps at both clocks, `make bench-fault` the
testbench failing on release 1.5's RTL at both clocks and both tap settings,
with the check that catches each of its five defects, `make residual-noise`
the frequency words of carriers without offset, with noise and without, at
both tap settings (specification, section 12.4),
`make eco ECO=NAME` a functional change's layout and GDS on the routed
database of the release, in metal alone on the spare cells where
`eco/NAME_patch.sv` exists and with new cells elsewhere (`ECO_KIND`;
`make eco-image` its picture, `make signoff-eco` its sign-off, own checks
and equivalence, `make eco-timing-compare` the stages' timing of a metal
change against its sign-off, `make eco-views` its hand-off views, `make
eco-bench-fault` its testbench failing on the release's RTL, `make
eco-mutants` the testbench against the mutants of the change's new lines, `make
eco-metal-faults` the metal stages' checks failing on planted faults, `make
drc-extra DRC_CONFIG=ECO` the extra DRC rules on its GDS), and `make signoff` the whole sign-off and the
project's own checks (`make own-checks`, with `make own-checks-faults`
showing each of them fail on a planted bad input). Every result is rebuilt from
committed files.

The project needs the installed `signoff` command, which is its sign-off, the
tools listed in `tools/README.rst`, `patch` and `z3`, with the IHP SG13G2 PDK
in `$PDK_ROOT`. Only `SIGNOFF PASS` from `signoff run` on
`signoff/carrier_sync.toml`, and on a change's own configuration where a
release is built as an ECO, counts as signed off. Open items stand in `signoff/pending`.
