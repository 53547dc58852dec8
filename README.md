# carrier_sync

`carrier_sync` is the donor carrier synchronizer and retiming engine of a
six-carrier LTE tunnel repeater. It corrects the frequency of each received
carrier, finds its primary synchronization signal, marks the half-frame
boundaries for the TDD switch controller, and retimes the carrier onto the
local reference through an elastic FIFO. The block is built in IHP SG13G2 for
137.5 MHz at the slow corner, with about 51,000 standard cells (64,000 after placement, clock tree and repair) and ten
two-port 256x32 SRAM macros, hardened flat on an L-shaped outline.

![Routed layout](runs/layout_routed.png)

The design is **not signed off**. The sign-off command gave SIGNOFF PASS in
run 007 (commit ed43455), on the layout of run 006 (commit c05a73e), but two
of the project's own checks fail there: supply EM on Metal1 and the
four-state reset simulation of the final netlist. Both stand in
`signoff/pending` with their figures. The RTL is
frozen at commit 8773b05, and the outline is fixed at 2,780 x 1,760 um.

The table below gives each target against its measured figure and the run
that produced it. Runs are described in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, every mode, slow corner with 5% OCV | met | +0.272 ns (func, mbist), +1.168 ns (shift) | 006 |
| Hold, every mode, every corner | met | +0.062 ns (fast corner) | 006 |
| Clock insertion delay, slow corner | 3.0 ns or less | 2.245 ns, macro pins 0.445 ns ahead | 006, own check |
| Clock trunk at double width and spacing | every trunk net | 779 of 779 nets | 006, own check |
| Static IR drop at workload power | 1.6% or less | 0.72% (VSS) | 006 |
| Static IR drop at 1.25 times workload power | 2% or less | 0.90% (VSS) | 006, own check |
| Supply EM, 35% of the LEF's DC limit | every wire and via | **1.42x on Metal1 rails** | 006, own check |
| Utilization of the L-shaped core | 52% at start | 51.2% at floorplan, 55.5% routed | 006, own check |
| Memory BIST on the final netlist | passes | passes (gate-level runs) | 006 |
| No control output unknown after reset | none | **scan_out[6], [7] in the netlist** | 006, own check |
| Receive rate, sustained workload | 92.16 Msps | 92.17 Msps | 006, testbench |
| Transmit rate | 92.16 Msps | 92.17 Msps | 006, testbench |
| Receive stalls | 0 | 0 | 006, testbench |
| Receive-to-FIFO latency | 18 cycles or less | 16, or 17 through the skid | 006, own check |
| DRC, LVS, antennas | clean | clean | 006 |
| Coverage, lines and branches | 90% | 99.2%, 98.7% | 006 |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/`, `model/` | Top-level testbench, with seeded stimulus generated at run time, and the reference model |
| `constraints/` | SDC of the modes func, mbist and shift |
| `flow/` | Floorplan, grid, scan, placement, clock tree and routing scripts |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, integration notes, review findings |
| `checks/` | The project's own checks of the targets that sign-off does not measure |
| `runs/` | Table of runs, run records and layout pictures |

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the testbench with mutants through the sign-off command, the flow
through global placement with its checks, equivalence of that netlist with the
RTL, the early sign-off on the placed design, and the floorplan check against a
planted fault. `make all` builds through detailed placement, `make gds` to the
merged GDS, `make views` the hand-off views (GDS, LEF, Liberty and SPEF for
each corner, netlist, SDC), and `make signoff` runs the whole sign-off and
the project's own checks (`make own-checks`, with `make own-checks-faults`
showing each of them fail on a planted bad input).

The project needs the installed `signoff` command, which is its sign-off, and
the tools listed in `tools/README.rst`, with the IHP SG13G2 PDK in
`$PDK_ROOT`. Only `SIGNOFF PASS` from `signoff run signoff/carrier_sync.toml`
counts as signed off. Open items stand in `signoff/pending` and `tb/pending`.
