# carrier_sync

`carrier_sync` is the donor carrier synchronizer and retiming engine of a
six-carrier LTE tunnel repeater. It corrects the frequency of each received
carrier, finds its primary synchronization signal, marks the half-frame
boundaries for the TDD switch controller, and retimes the carrier onto the
local reference through an elastic FIFO. The block is built in IHP SG13G2 for
137.5 MHz at the slow corner, with ten two-port 256x32 SRAM macros, hardened
flat on an L-shaped outline of 2,780 x 1,760 um. Clock gates stop every
register that holds or carries no valid data, so 95% of the flops sit behind
one of 183 gates. Release 1.2 holds each frame strobe high for a number of
cycles set over APB, so that a receiver on another clock cannot miss it. It
is built as a functional ECO on the routed database of release 1.1, which
adds 144 cells to its 61,065 and moves none.

![Routed layout of release 1.2, the ECO's cells in red](runs/layout_eco_strobe_width.png)

## Status

The sign-off command gives **SIGNOFF PASS** with its release bars on both
configurations in the release run of release 1.2 (run 023, commit c58a545):
`signoff/carrier_sync.toml` on release 1.1's routed database, which the run
rebuilt exactly, and `signoff/carrier_sync_strobe_width.toml` on the ECO's
database, with the goals of release 1.2 met. Every project check passes on
both databases. Supply EM is a target that the command does not judge. The
command's per-segment supply currents leave out the branches by which its
solver ties each cell's and macro's supply terminal into the grid, so they
break Kirchhoff's current law at exactly those nodes (run 013). That tool
fault stays open in `signoff/pending`, and **supply EM rests on the
stand-in `supply_em_balanced`**, which judges the command's own currents
where they balance and bounds every Metal1 rail stretch. It lies above the
0.8 of the limit to which the grid is sized, on one VSS rail stretch beside
the south macro clock feed, as in release 1.1. The outline, pins, feed
points and grid are those of release 1.0.1.

The table below gives each target against its measured figure in release
1.1 (run 018, commit d0377d8) and release 1.2 (run 023, commit c58a545).
Runs are described in `runs/`.

| Target | Specification | Release 1.1 | Release 1.2 |
|---|---|---|---|
| Setup, every mode, slow corner with 5% OCV | met | +0.316 ns (func, mbist), +1.019 ns (shift) | +0.316 ns (func, mbist), +1.018 ns (shift) |
| Hold, every mode, slow and fast corners | met | +0.100 ns (fast corner) | +0.100 ns (fast corner) |
| Clock insertion delay, slow corner (own check) | 3.0 ns or less | 2.328 ns, macros 0.471 ns ahead | 2.328 ns, macros 0.472 ns ahead |
| Clock trunk at double width and spacing (own check) | every trunk net | 942 of 942 nets | 942 of 942 nets |
| Static IR drop at workload power | 1.6% or less | 0.445% (VSS) | 0.447% (VSS) |
| Static IR drop at 1.25 times workload power (own check) | 2% or less | 0.557% (VSS) | 0.558% (VSS) |
| Supply EM, 35% of the LEF's DC limit (`supply_em_balanced`, the stand-in) | every wire and via | 0.872 of the limit (Metal1 rail, VSS) | 0.872 of the limit (the same Metal1 rail, VSS) |
| Supply EM on the command's raw currents (`supply_em`), which break Kirchhoff's law at tied nodes (tool fault) | every wire and via | 0.889 of the limit | 0.889 of the limit |
| Utilization of the L-shaped core (own check) | 52% at start | 53.0% routed | 53.1% routed |
| Die area | 4,892,800 um2 or less | 4,892,800 um2 | 4,892,800 um2 |
| Memory BIST on the final netlist | passes | passes (gate-level runs) | passes (gate-level runs) |
| No control output unknown after reset (own check) | none | none, RTL and final netlist | none, RTL and final netlist |
| Scan shift through every chain (own check) | passes | 8 chains of 1,412 to 1,413 and 76 flops | 8 chains of 1,412 to 1,430 and 76 flops |
| Receive rate, sustained workload | 92.16 Msps | 92.17 Msps | 92.17 Msps |
| Transmit rate | 92.16 Msps | 92.17 Msps | 92.17 Msps |
| Receive stalls | 0 | 0 | 0 |
| Receive-to-FIFO latency (own check) | 18 cycles or less | 16, or 17 through the skid | 16, or 17 through the skid |
| DRC, LVS, antennas | clean | clean | clean |
| Coverage, lines and branches | 90% | 99.3%, 99.1% | 99.3%, 99.1% |
| Mutants caught, all and control | 85%, 70% | 90.0%, 95.0% | 90.0%, 95.0%; the four survivors change no output, as the specification's verification section explains |
| Power at workload, slow corner | goals: 48.5 mW (1.1), 38.6 mW (1.2) | 38.21 mW | 38.33 mW |
| Cell area after routing | goals: 1,240,683 um2 (1.1), 1,151,000 um2 (1.2) | 1,142,065 um2 | 1,144,616 um2 |
| Cells added by the ECO (goal of release 1.2) | 300 or fewer | | 144 (61,209 after routing) |
| Start cells moved by the ECO (goal) | 0 | | 0 |
| Nets rerouted by the ECO (goal) | 1,500 or fewer | | 265, of which 45 start nets |

## Release

**Release 1.2 is commit c58a545.** Its release run (run 023), `make signoff`
with the sign-off command's release bars in a fresh clone with an empty
build folder, rebuilt release 1.1's routed database exactly, built the ECO on
it, and gave SIGNOFF PASS under both configurations with nothing open in the
command, and every own check passes on both databases; it took 61 minutes.
The ECO's final netlist is equivalent to the patched RTL, the kit's extra DRC
rules pass on its GDS, and its abstract equals release 1.1's in pins and
outline (run 023's record, section 3). Release 1.2 adds the
field STROBE_WIDTH in bits [18:16] of STROBE_OFFSET, which holds each frame
strobe high for one to eight `core_clk` cycles, one at reset as in release
1.1 (interface description, section 4). It was built as an ECO on release
1.1's routed database. The ECO's RTL, testbench and model patches, its cones
and its sign-off configuration stand only in commit c58a545, since the
strobe width has joined the RTL. Release 1.2 builds from that commit with
`make signoff`, which rebuilds release 1.1's database, builds the ECO on it
and signs off both.

**Release 1.1 is commit d0377d8** (run 018, 38.2 mW, the power recovery) and
builds from that commit with `make signoff`, as **release 1.0.1** does from
**commit 88d56ce** (run 014, 53.9 mW). The records are in `runs/`. The ECO
stages stay for later changes on a routed release, with the change and its
start database given to make (specification, section 13).

`make views` builds the hand-off views from release 1.1's routed database
into `build/flow/views/` without rebuilding a stage, and `make eco-views
ECO=NAME` the same views of an ECO's database into `build/eco/views/`,
holding its abstract to the start's in pins and outline. They are the merged GDS, the
abstract (`carrier_sync.lef`, with the L outline on the overlap layer), the
final netlist, SPEF for each of the slow, typical and fast corners, and an
SDC and a Liberty timing model for each of the modes func, mbist and shift
at each corner. A
script holds the abstract and the GDS to the layout, and every view is read
back. The integration notes (`doc/integration.rst`) and the power-integrity
results at peak workload (`doc/power_integrity.rst`) go with them.
`make power-breakdown` splits a sign-off run's workload power by unit and
kind, and sets it beside an earlier run's.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/`, `model/` | Top-level testbench, with seeded stimulus generated at run time, and the reference model |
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
the merged GDS, `make views` the hand-off views, `make grid-study` the
supply currents of a placed or routed layout, `make power-results` the
power-integrity tables and maps of a sign-off run, `make drc-extra` the kit's
DRC deck with its extra rules, `make power-breakdown` a sign-off run's power
by unit and kind, `make setup-paths` the worst setup paths before repair,
`make eco ECO=NAME` a functional change's layout and GDS on the routed
database of the release (`make eco-image` its picture, `make signoff-eco`
its sign-off, own checks and equivalence, `make eco-bench-fault` its
testbench failing on the release's RTL, `make drc-extra DRC_CONFIG=ECO` the
extra DRC rules on its GDS), and `make signoff` the whole sign-off and the
project's own checks (`make own-checks`, with `make own-checks-faults`
showing each of them fail on a planted bad input). Every result is rebuilt from
committed files.

The project needs the installed `signoff` command, which is its sign-off, the
tools listed in `tools/README.rst`, `patch` and `z3`, with the IHP SG13G2 PDK
in `$PDK_ROOT`. Only `SIGNOFF PASS` from `signoff run` on
`signoff/carrier_sync.toml`, and on a change's own configuration where a
release is built as an ECO, counts as signed off. Open items stand in `signoff/pending`.
