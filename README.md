# carrier_sync

`carrier_sync` is the donor carrier synchronizer and retiming engine of a
six-carrier LTE tunnel repeater. It corrects the frequency of each received
carrier, finds its primary synchronization signal, marks the half-frame
boundaries for the TDD switch controller, and retimes the carrier onto the
local reference through an elastic FIFO. The block is built in IHP SG13G2 for
137.5 MHz at the slow corner, with about 51,000 standard cells and ten
two-port 256x32 SRAM macros, hardened flat on an L-shaped outline.

![Placed layout](runs/layout_placed.png)

The design is **not signed off**. The table below gives each target against
its latest measured figure and the run that produced it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func and mbist, slow corner | met | +0.099 ns after placement, ideal clocks | runs/003 |
| Hold, every mode | met | not yet measured | - |
| Clock insertion delay | 3.0 ns or less | not yet measured | - |
| Static IR drop at workload power | 1.6% or less | not yet measured | - |
| Supply EM | 35% of the LEF's DC limit | not yet measured | - |
| Clock trunk at double width and spacing | every trunk net | not yet measured | - |
| Utilization of the L-shaped core | 52% at start | 52.7% after placement | runs/003 |
| Receive rate, sustained workload | 92.16 Msps | 92.17 Msps | testbench `workload` |
| Transmit rate | 92.16 Msps | 92.17 Msps | testbench `workload` |
| Receive stalls | 0 | 0 | testbench `workload` |
| Memory BIST on the final netlist | passes | not yet run | - |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/`, `model/` | Top-level testbench and the reference model |
| `tests/cases/` | Test inputs that the project writes, with their generator |
| `constraints/` | SDC of the modes func, mbist and shift |
| `flow/` | Floorplan, grid, scan, placement, clock tree and routing scripts |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, review findings |
| `runs/` | Table of runs, run records and layout pictures |

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the testbench with mutants through the sign-off command, the flow
through global placement with its checks, equivalence of that netlist with the
RTL, the early sign-off on the placed design, and the floorplan check against a
planted fault. `make all` builds through detailed placement.

The project needs the installed `signoff` command, which is its sign-off, and
the tools listed in `tools/README.rst`, with the IHP SG13G2 PDK in
`$PDK_ROOT`. Only `SIGNOFF PASS` from `signoff run signoff/carrier_sync.toml`
counts as signed off. Open items stand in `signoff/pending` and `tb/pending`.
