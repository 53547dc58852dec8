# carrier_sync

`carrier_sync` is the donor carrier synchronizer and retiming engine of a
six-carrier LTE tunnel repeater. It corrects the frequency of each received
carrier, finds its primary synchronization signal, marks the half-frame
boundaries for the TDD switch controller, and retimes the carrier onto the
local reference through an elastic FIFO. The block is built in IHP SG13G2 for
137.5 MHz at the slow corner, with 47,862 cells at synthesis (61,065 after
placement, clock tree and repair) and ten two-port 256x32 SRAM macros,
hardened flat on an L-shaped outline of 2,780 x 1,760 um. Clock gates stop
every register that holds or carries no valid data, so 95% of the flops sit
behind one of 183 gates.

![Routed layout](runs/layout_routed.png)

## Status

The sign-off command gives **SIGNOFF PASS** with its release bars on the
routed database of run 018, release 1.1 (commit d0377d8), with the goals of
release 1.1 met: workload power 38.2 mW against 53.9 mW in release 1.0.1,
less cell area, and no less setup or hold slack. Every project check passes
on the same database. Supply EM is a target that the command does not judge.
The command's per-segment supply currents leave out the branches by which
its solver ties each cell's and macro's supply terminal into the grid, so
they break Kirchhoff's current law at exactly those nodes (run 013). That
tool fault stays open in `signoff/pending`. `supply_em` on those raw
currents passes in run 018 (0.889 of the limit), but **supply EM rests on
the stand-in `supply_em_balanced`**, which judges the command's own
currents on every layer and via class where they balance and bounds every
Metal1 rail stretch. It passes at 0.872 of the limit. That figure rose from
release 1.0.1's 0.725 and lies above the 0.8 to which the grid is sized:
one VSS rail stretch beside the south macro clock feed carries the feed
buffer's 0.100 mA, which the power work did not change, and its neighbours'
0.027 mA. The outline, pins, feed points and grid are those of release
1.0.1.

The table below gives each target against its measured figure, with the run
and commit that produced it. Runs are described in `runs/`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, every mode, slow corner with 5% OCV | met | +0.316 ns (func, mbist), +1.019 ns (shift) | 018, d0377d8 |
| Hold, every mode, slow and fast corners | met | +0.100 ns (fast corner) | 018, d0377d8 |
| Clock insertion delay, slow corner | 3.0 ns or less | 2.328 ns, macro clock pins 0.471 ns ahead | 018, d0377d8, own check |
| Clock trunk at double width and spacing | every trunk net | 942 of 942 nets | 018, d0377d8, own check |
| Static IR drop at workload power | 1.6% or less | 0.445% (VSS) | 018, d0377d8 |
| Static IR drop at 1.25 times workload power | 2% or less | 0.557% (VSS) | 018, d0377d8, own check |
| Supply EM, 35% of the LEF's DC limit (`supply_em_balanced`, the stand-in) | every wire and via | 0.872 of the limit (Metal1 rail, VSS) | 018, d0377d8, own check |
| Supply EM on the sign-off command's raw currents (`supply_em`) | every wire and via | 0.889 of the limit (cells' Metal1 pin metal), on currents that break Kirchhoff's law at tied nodes (tool fault) | 018, d0377d8, own check |
| Utilization of the L-shaped core | 52% at start | 53.0% routed | 018, d0377d8, own check |
| Die area | 4,892,800 um2 or less | 4,892,800 um2 | 018, d0377d8 |
| Memory BIST on the final netlist | passes | passes (gate-level runs) | 018, d0377d8 |
| No control output unknown after reset | none | none, RTL and final netlist | 018, d0377d8, own check |
| Scan shift through every chain | passes | 8 chains of 1,412 to 1,413 and 76 flops | 018, d0377d8, own check |
| Receive rate, sustained workload | 92.16 Msps | 92.17 Msps | 018, d0377d8, testbench |
| Transmit rate | 92.16 Msps | 92.17 Msps | 018, d0377d8, testbench |
| Receive stalls | 0 | 0 | 018, d0377d8, testbench |
| Receive-to-FIFO latency | 18 cycles or less | 16, or 17 through the skid | 018, d0377d8, own check |
| DRC, LVS, antennas | clean | clean | 018, d0377d8 |
| Coverage, lines and branches | 90% | 99.3%, 99.1% | 018, d0377d8 |
| Mutants caught, all and control | 85%, 70% | 90.0% (27 of 30), 95.0% (19 of 20); the four survivors change no output, as the specification's verification section explains | 018, d0377d8 |
| Power at workload, slow corner (goal of release 1.1) | 48.5 mW or less | 38.2 mW (53.9 mW in release 1.0.1) | 018, d0377d8 |
| Cell area after routing (goal of release 1.1) | 1,240,683 um2 or less | 1,142,065 um2 | 018, d0377d8 |

## Release

**Release 1.1 is commit d0377d8.** Its release run (run 018), `make
signoff` with the sign-off command's release bars in a fresh clone with an
empty build folder, gives SIGNOFF PASS with nothing open in the command, and
every own check passes. It rebuilt the routed DEF of run 017 exactly
(SHA-256 85e3a1f5). Release 1.1 lowers the workload power by 29%, from 53.9
to 38.2 mW, with the same outline, pins, feed points and grid. Clock gates
in the RTL stop the registers that hold or carry no valid data, flops whose
Q_N is open become `sg13g2_sdfrbpq_1`, the trees behind the clock gates are
built of the smaller buffers, and the flow times vias at the technology
LEF's resistance, as sign-off does. Run 015 found where the power went, and
run 018 sets release 1.1 beside release 1.0.1.

**Release 1.0.1 is commit 88d56ce** (run 014, 53.9 mW). Each release
builds from its own commit with `make signoff`. The records are in `runs/`.

`make views` builds the hand-off views from the routed database into
`build/flow/views/` without rebuilding a stage: the merged GDS, the abstract
(`carrier_sync.lef`, with the L outline on the overlap layer), the final
netlist, an SDC for each of the modes func, mbist and shift, and SPEF and a
Liberty timing model for each of the slow, typical and fast corners. A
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
| `flow/` | Floorplan, grid, scan, placement, clock tree, routing, grid study and view scripts |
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
through global placement with its checks, equivalence of that netlist with the
RTL, the early sign-off on the placed design, and the floorplan check against
planted faults. `make all` builds through detailed placement, `make gds` to
the merged GDS, `make views` the hand-off views, `make grid-study` the
supply currents of a placed or routed layout, `make power-results` the
power-integrity tables and maps of a sign-off run, `make drc-extra` the kit's
DRC deck with its extra rules, `make power-breakdown` a sign-off run's power
by unit and kind, `make setup-paths` the worst setup paths before repair,
and `make signoff` the whole sign-off and the
project's own checks (`make own-checks`, with `make own-checks-faults`
showing each of them fail on a planted bad input). Every result is rebuilt
from committed files.

The project needs the installed `signoff` command, which is its sign-off, and
the tools listed in `tools/README.rst`, with the IHP SG13G2 PDK in
`$PDK_ROOT`. Only `SIGNOFF PASS` from `signoff run signoff/carrier_sync.toml`
counts as signed off. Open items stand in `signoff/pending`.
