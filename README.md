# Fussen-ATU

Fussen-ATU is the accelerator translation unit of a server processor: a hashed page-table translation cache of 2,048 entries that serves four accelerator ports, records which units hold each entry, and turns snooped invalidations into shootdowns.
It is one flat block in ASAP7 at 800 MHz, with 18 SRAM macros, built with OpenROAD-flow-scripts and our own Tcl hooks.
The block is not signed off: it is placed within 25 ps of the core clock, but it has no clock tree, routing or GDS yet.

![Placed layout of the block](runs/layout.png)

## Targets

Figures name the run in `runs/` that made them and its commit.
The RTL figures come from the sign-off command's bench check on the RTL, not yet from a final netlist.

| target | limit | measured | run |
|---|---|---|---|
| sustained lookups per cycle | at least 0.9 | 0.9038 (RTL) | `walk_slots`, commit b1a31e5 |
| workload hit rate | 94% to 96% | 94.41% (RTL) | `walk_slots`, commit b1a31e5 |
| hit latency | at most 7 cycles | 5 (RTL) | `walk_slots`, commit b1a31e5 |
| shootdown latency | at most 7 cycles | 6 (RTL) | `walk_slots`, commit b1a31e5 |
| setup slack at SS, 0.63 V, 100 C, 40 ps uncertainty | at least 0 | -25.0 ps at placement, ideal clocks | `place_03e9b79`, commit 03e9b79 |
| hold slack at SS and FF | at least 0 | not measured (no clock tree) | |
| clock insertion, corner port to every flop and macro clock pin | at most 350 ps | not measured (no clock tree) | |
| clock skew across flops and macro clock pins | at most 80 ps | not measured (no clock tree) | |
| hold buffers | at most 10% of cell area | not measured (no clock tree) | |
| SLVT cells | at most 28% of cells | 11.2% at placement (11,970 of 107,282) | `place_03e9b79`, commit 03e9b79 |
| static IR drop | at most 2.5% per rail | not measured (no routed design) | |
| starting utilization | 52% | 52.0% | `place_walks8`, commit 31d3011 |
| standard cells | about 50,000 | 108,940 after synthesis, NUM_WALKS = 8 | `place_03e9b79`, commit 03e9b79 |

## Test

```
make test
```

`make test` is what CI runs (`.ci/run`). It runs the sign-off command's lock, design, bench and mutant checks, and beside them the flow through global placement, the gate on the globally placed database in both modes (no unconstrained endpoint, no constraint that matches nothing, no illegal macro, no unconnected supply), the floorplan and scan check, and the sign-off command's early run.
It takes about 50 minutes from an empty build folder on 8 threads.
`make place` runs the flow through detailed placement, `make report` reports its timing by endpoint group, `make model` runs the Murphi models (about 11 minutes, outside CI), and `make signoff` runs every sign-off check.

## Contents

- `rtl/`: the SystemVerilog of the block, one module per file, and `rtl/sram_models/`, our models of the three SRAM shapes
- `tb/`: the self-checking testbench, twelve runs
- `model/`: the reference model, which generates the vectors in `tests/cases/`, and the Murphi models of the invalidation protocol
- `constraints/`: the SDC of each mode, `func` and `shift`
- `flow/`: the flow settings and the synthesis, scan, outline, floorplan, pin, power grid, placement and check scripts
- `signoff/`: the sign-off configuration, the locked limits, the bump file and the list of open items (`pending`)
- `doc/`: the plan (the specification), the interface, the integration notes, the design review and the protocol models
- `runs/`: the table of runs (`runs.csv`), a record of each run that decided something, and the layout picture

## Tools

- OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD and Yosys (with its built-in `read_slang`)
- Verilator 5
- rumur, for the Murphi models (Debian package `rumur`)
- KLayout, for the layout picture
- `signoff`, the sign-off command, which the project needs and does not contain

## Status

Closed:

- the specification, the interface and the review table, with the six cases of the second plan review settled
- the RTL at full size (NUM_WALKS = 8, the accepted value nearest the planned cell count)
- the testbench: all twelve runs pass on the RTL, with the workload at 0.9038 lookups per cycle
- both Murphi models pass, and every fix that they check is shown to be needed
- the floorplan, power grid, scan insertion and placement scripts, held to the floorplan and scan targets by `make check`
- placement at 1.25 ns within 5% of the period (setup WNS -25.0 ps at commit 03e9b79)

Open (each miss is listed in `signoff/pending`):

- Placed setup WNS is -25.0 ps at commit 03e9b79 (`runs/place_03e9b79.rst`), within the -62 ps aim for placement but not yet met: the hit path into stage E misses by 24 ps, and the unbuffered `scan_en` net by 25 ps in the flow's mode.
- The block has 108,940 cells after synthesis, more than twice the planned 50,000, although NUM_WALKS is at its smallest accepted value. The plan's section Cells says where the estimate was wrong.
- The mutant check passes (26 of 30 at commit 03e9b79, `runs/mutants.rst`), but the survivors are listed there, and survivors 9 and 27 still need better tests.
- No clock tree, routing, GDS, ECO stage, final netlist, hand-off views or clock report yet, so timing, clocks, power, IR drop, DRC, LVS, equivalence, gate-level simulation and coverage have not run.
- The crossing check could not run before a clock tree exists: on the placed database it passed 9 GB per mode without finishing.
- CI takes about 50 minutes against the 20-minute aim, most of it synthesis and global placement.
