# carrier_sync

`carrier_sync` is the donor carrier synchronizer and retiming engine of a
six-carrier LTE tunnel repeater. It corrects the frequency of each received
carrier, finds its primary synchronization signal, marks the half-frame
boundaries for the TDD switch controller, and retimes the carrier onto the
local reference through an elastic FIFO. The block is built in IHP SG13G2 for
137.5 MHz at the slow corner, with 50,896 cells at synthesis (64,542 after
placement, clock tree and repair) and ten two-port 256x32 SRAM macros,
hardened flat on an L-shaped outline of 2,780 x 1,760 um.

![Routed layout](runs/layout_routed.png)

## Status

The sign-off command gives **SIGNOFF PASS** on the routed database of run
014 (release 1.0.1, `make signoff` with the release bars in a fresh clone
with an empty build folder), so the block is signed off by the command, and
every project check passes on the same database except `supply_em`. Supply EM is a target that the command
does not judge, and `supply_em` reads the command's per-segment supply
currents. Their files leave out the branches by which the command's solver
ties each cell's and macro's supply terminal into the grid, so they break
Kirchhoff's current law at exactly those nodes (run 013), and `supply_em`
fails there alone (Metal1 1.26x, cells' pin metal 1.82x). It stands open in
`signoff/pending` as a tool fault. **Supply EM rests on the stand-in
`supply_em_balanced`**, which judges the command's own currents on every
layer and via class where they balance, bounds each Metal1 rail stretch from
the command's own terminal voltages and its cells' currents, and passes at
0.725 of the limit. The RTL is frozen at commit 8773b05 and the outline is
fixed.

The table below gives each target against its measured figure, with the run
and commit that produced it. Runs are described in `runs/`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, every mode, slow corner with 5% OCV | met | +0.265 ns (func, mbist), +0.928 ns (shift) | 014, 88d56ce |
| Hold, every mode, slow and fast corners | met | +0.061 ns (fast corner) | 014, 88d56ce |
| Clock insertion delay, slow corner | 3.0 ns or less | 2.269 ns, macro clock pins 0.459 ns ahead | 014, 88d56ce, own check |
| Clock trunk at double width and spacing | every trunk net | 834 of 834 nets | 014, 88d56ce, own check |
| Static IR drop at workload power | 1.6% or less | 0.602% (VSS) | 014, 88d56ce |
| Static IR drop at 1.25 times workload power | 2% or less | 0.753% (VSS) | 014, 88d56ce, own check |
| Supply EM, 35% of the LEF's DC limit (`supply_em_balanced`, the stand-in) | every wire and via | 0.725 of the limit (Metal1 rail, VSS) | 014, 88d56ce, own check |
| Supply EM on the sign-off command's raw currents (`supply_em`) | every wire and via | **Metal1 1.26x, cells' pin metal 1.82x**, at nodes where the current files leave out branches (tool fault) | 014, 88d56ce, own check |
| Utilization of the L-shaped core | 52% at start | 52.7% placed, 55.5% routed | 014, 88d56ce, own check |
| Die area | 4,892,800 um2 or less | 4,892,800 um2 | 014, 88d56ce |
| Memory BIST on the final netlist | passes | passes (gate-level runs) | 014, 88d56ce |
| No control output unknown after reset | none | none, RTL and final netlist | 014, 88d56ce, own check |
| Scan shift through every chain | passes | 8 chains of 1,410 to 1,411 and 76 flops | 014, 88d56ce, own check |
| Receive rate, sustained workload | 92.16 Msps | 92.17 Msps | 014, 88d56ce, testbench |
| Transmit rate | 92.16 Msps | 92.17 Msps | 014, 88d56ce, testbench |
| Receive stalls | 0 | 0 | 014, 88d56ce, testbench |
| Receive-to-FIFO latency | 18 cycles or less | 16, or 17 through the skid | 014, 88d56ce, own check |
| DRC, LVS, antennas | clean | clean; the extra DRC rules clean on the same layout | 014, 88d56ce; extra rules 011 |
| Coverage, lines and branches | 90% | 99.3%, 99.1% | 014, 88d56ce |
| Mutants caught, all and control | 85%, 70% | 93.3% (28 of 30), 95.0% (19 of 20); the three survivors change no output, as a run that reads every output and register shows | 014, 88d56ce |
| Power at workload, slow corner | (reported) | 53.9 mW | 014, 88d56ce |

## Release

**Release 1.0.1 is commit 88d56ce.** Its release run (run 014), `make
signoff` with the sign-off command's release bars in a fresh clone with an
empty build folder, gives SIGNOFF PASS with nothing open in the command. The
block is signed off by the command. Supply EM, which the command does not
judge, rests on the stand-in `supply_em_balanced` for the tool fault of the
command's current files that `signoff/pending` names, and passes at 0.725 of
the limit. Every other own check passes. The routed DEF is the same as
release 1.0's (SHA-256 0598ae0a, commit 717ab70, run 012), and the kit's DRC
deck with its extra rules found nothing on its GDS (run 011). Release 1.0.1
adds the supply EM of record on the command's own solution (run 013) and the
testbench runs that catch two more mutants. The records are in `runs/`.

`make views` builds the hand-off views from the routed database into
`build/flow/views/` without rebuilding a stage: the merged GDS, the abstract
(`carrier_sync.lef`, with the L outline on the overlap layer), the final
netlist, an SDC for each of the modes func, mbist and shift, and SPEF and a
Liberty timing model for each of the slow, typical and fast corners. A
script holds the abstract and the GDS to the layout, and every view is read
back. The integration notes (`doc/integration.rst`) and the power-integrity
results at peak workload (`doc/power_integrity.rst`) go with them.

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
DRC deck with its extra rules, and `make signoff` the whole sign-off and the
project's own checks (`make own-checks`, with `make own-checks-faults`
showing each of them fail on a planted bad input). Every result is rebuilt
from committed files.

The project needs the installed `signoff` command, which is its sign-off, and
the tools listed in `tools/README.rst`, with the IHP SG13G2 PDK in
`$PDK_ROOT`. Only `SIGNOFF PASS` from `signoff run signoff/carrier_sync.toml`
counts as signed off. Open items stand in `signoff/pending`.
