# Fussen-ATU

Fussen-ATU is the accelerator translation unit of a server processor: a hashed page-table translation cache of 2,048 entries that serves four accelerator ports, records which units hold each entry, and turns snooped invalidations into shootdowns.
It is one flat block in ASAP7 at 800 MHz, with 18 SRAM macros, built with OpenROAD-flow-scripts and our own Tcl hooks.
The block is not signed off. Its RTL is frozen and its clock tree misses the insertion and skew limits. Its first full pass reached GDS, views and a whole sign-off run, which fails on timing (setup -1.19 ns), slew, DRC, LVS and the RTL comparison, chiefly because the global route detours nets that cross the macro row and nothing was repaired after the tree on that pass.

![Layout of the block after detailed routing (commit 8d9c139), macros in blue](runs/layout.png)

## Targets

Figures name the run in `runs/` that made them and its commit.
The RTL figures come from the sign-off command's bench check on the frozen RTL (commit 38ef3a4), and the netlist figures from its gate-level check on the synthesized and final netlists (every run from three random starts and from all ones).
The flow was rebuilt on OpenROAD 26Q2 at commit 70c8659. Figures after the clock tree are at placement parasitics, with the clock wires estimated on M5, so they are estimates. Sign-off figures come from the first whole sign-off run, on the unrepaired routed database (commit e79ba04).

| target | limit | measured | run |
|---|---|---|---|
| sustained lookups per cycle | at least 0.9 | 0.9038 on the frozen RTL, its synthesized netlist and the final netlist | `rtl_freeze`, commit 38ef3a4; `route_third_pass`, commit e79ba04 |
| workload hit rate | 94% to 96% | 94.41% on the frozen RTL, its synthesized netlist and the final netlist | `rtl_freeze`, commit 38ef3a4; `route_third_pass`, commit e79ba04 |
| hit latency | at most 7 cycles | 5 on the frozen RTL, its synthesized netlist and the final netlist | `rtl_freeze`, commit 38ef3a4; `route_third_pass`, commit e79ba04 |
| shootdown latency | at most 7 cycles | 6 on the frozen RTL, its synthesized netlist and the final netlist | `rtl_freeze`, commit 38ef3a4; `route_third_pass`, commit e79ba04 |
| setup slack at SS, 0.63 V, 100 C, 40 ps uncertainty | at least 0 | +11.3 ps after the tree (estimated); -1188.9 ps at sign-off | `route_third_pass`, commits 70c8659 and e79ba04 |
| hold slack at SS and FF | at least 0 | -15.8 ps after the tree (estimated); -269.8 ps at SS and -245.4 ps at FF at sign-off | `route_third_pass`, commits 70c8659 and e79ba04 |
| clock insertion, corner port to every flop and macro clock pin | at most 350 ps | 616.8 ps at SS, 417.7 ps at FF after the tree (estimated); 889.4 and 701.6 ps routed and extracted | `route_third_pass`, commits 70c8659 and e79ba04 |
| clock skew across flops and macro clock pins | at most 80 ps | 207.6 ps at SS, 158.2 ps at FF after the tree (estimated); 439.2 and 421.4 ps routed and extracted | `route_third_pass`, commits 70c8659 and e79ba04 |
| hold buffers | at most 10% of cell area | 3.88% (10,653 cells), the same on the final database | `route_third_pass`, commit e79ba04 |
| SLVT cells | at most 28% of cells | 9.61% (11,732 of 122,088), the same on the final database | `route_third_pass`, commit e79ba04 |
| static IR drop | at most 2.5% per rail | 1.11% on VDD and 1.89% on VSS, static, at the workload's power, sources at the bump pads (SRAM power is an estimate) | `route_third_pass`, commit e79ba04 |
| global routing overflow | none | 0 | `route_third_pass`, commit 8d9c139 |
| detailed routing violations | none | 3 on one net after 64 iterations, 0 antenna violations (router's own count) | `route_third_pass`, commit 8d9c139 |
| starting utilization | 52% | 52.0%; 55.3% after the tree | `place_walks8`, commit 31d3011; `route_third_pass` |
| standard cells | about 50,000 | 108,612 after synthesis, NUM_WALKS = 8; 122,088 after the tree | `route_third_pass`, commit 70c8659 |

The core is 316.98 x 198.18 um inside a die of 321.30 x 202.50 um (65,063 um2), from `flow/outline.mk`.

## Test

```
make test
```

`make test` is what CI runs (`.ci/run`). It runs the sign-off command's lock, design, bench, coverage and mutant checks, and beside them the flow through global placement, the gate on the globally placed database in both modes (no unconstrained endpoint, no constraint that matches nothing, no illegal macro, no unconnected supply), the floorplan and scan check, and the sign-off command's early run.
It takes about 40 minutes from an empty build folder on 8 threads (2,348 s in the last landing's CI, before coverage was added).
`make place` runs the flow through detailed placement, and `make cts`, `make global_route`, `make detail_route`, `make eco` and `make final` take it on to GDS, each stage restarting only when the content of its inputs changes.
`make eco ECO_REPAIR=0` keeps the routed database as it is, with no timing repair and no second router pass.
`make views` writes the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC) into `build/orfs/views/`.
`make signoff` builds everything and runs the sign-off command and our own checks in `checks/`: the scan shift simulation through every chain, the four-state reset check in Icarus, the clock report per macro shape and flop group, and the hold-buffer, SLVT and utilization shares.
`make report` reports placed timing by endpoint group and `make model` runs the Murphi models (about 11 minutes, outside CI).

## Contents

- `rtl/`: the SystemVerilog of the block, one module per file, and `rtl/sram_models/`, our models of the three SRAM shapes
- `tb/`: the self-checking testbench, twelve runs
- `model/`: the reference model, which generates the vectors in `tests/cases/`, and the Murphi models of the invalidation protocol
- `constraints/`: the SDC of each mode, `func` and `shift`
- `flow/`: the flow settings and the synthesis, scan, outline, floorplan, pin, power grid, placement, clock tree, scan restitching, ECO and check scripts
- `checks/`: our own sign-off scripts for what the sign-off command does not measure
- `signoff/`: the sign-off configuration, the locked limits, the bump file and the list of open items (`pending`)
- `doc/`: the plan (the specification), the interface, the integration notes, the design review and the protocol models
- `runs/`: the table of runs (`runs.csv`), a record of each run that decided something, and the layout picture

## Tools

- OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD and Yosys (with its built-in `read_slang`)
- Verilator 5, and Icarus Verilog for the four-state reset check
- rumur, for the Murphi models (Debian package `rumur`)
- jemalloc, which the detailed router and the ECO stage run on (Debian package `libjemalloc2`); the detailed route also needs 64 GB of memory and swap together
- KLayout, for the layout picture
- `signoff`, the sign-off command, which the project needs and does not contain

## Status

The RTL is frozen at commit 38ef3a4 (see the plan, section RTL freeze). Later RTL changes need a reason from a report, a review or a failing test.

Closed:

- the specification, the interface and the review table, with the six cases of the second plan review settled
- the RTL at full size (NUM_WALKS = 8, the accepted value nearest the planned cell count), frozen
- the testbench: all twelve runs pass on the frozen RTL, with the workload at 0.9038 lookups per cycle; coverage 99.6% of lines and 99.2% of branches, in CI
- mutants: 28 of 30 and 20 of 20 caught on the RTL before freeze (`runs/mutants.rst`); survivors 11 and 22 are explained there
- both Murphi models pass, and every fix that they check is shown to be needed
- the floorplan, power grid, scan insertion and placement scripts, held to the floorplan and scan targets by `make check`
- placement at 1.25 ns within 5% of the period (setup WNS -25.0 ps at commit 03e9b79)
- after the second tree, setup and hold were met at placement parasitics on the earlier OpenROAD release, with 3.82% of the cell area in hold buffers (`runs/cts_second_pass.rst`); on 26Q2 the same scripts leave hold at -15.8 ps on the first partition-cache macro's inputs
- global routing has no overflow
- on the second tree's database, the sign-off command's equivalence, structure, crossing and gate-level checks pass, and our scan shift simulation (all eight chains) and four-state reset check pass on its netlist (`runs/rtl_freeze.rst`)

Open (each miss is listed in `signoff/pending`):

- The clock tree misses both clock limits: 617 ps of insertion against 350 and 208 ps of skew against 80, at SS, estimated at placement on OpenROAD 26Q2 (162 ps of skew on the earlier release), and 889 ps and 439 ps once routed and extracted, since the clock nets across the macro row are detoured too. The trunk takes about 160 ps, and the gated trees of the group buffers and valid-bit rows add two or three levels.
- The detailed route now takes 2.5 hours on 14 threads, against 5.5 before, on the newer router and with global routing holding back more of M2 and M3 (`runs/route_third_pass.rst`, commit 8d9c139). It still peaks near 48 GB, so it needs a swap file on this 47 GB machine, and it ended with three violations on one net, which the ECO stage routes again.
- That setting made the global router detour nets across the macro row (1,047 nets with guides over 2.5 times their half perimeter, against 303), and the routed database misses setup by 1,188.9 ps and hold by 269.8 ps once extracted. Timed with global-route parasitics, the earlier setting misses setup by 264.7 ps, and the global route's own repair had taken that to -80 ps (with a 10 ps margin) when it was stopped. The next route is to be judged at global route by this timing.
- The ECO stage's setup repair stopped on RSZ-0074 on this database, and its router pass for the one net was killed for memory three times, once running alone with the swap file unused. This pass therefore ran `make eco ECO_REPAIR=0`, which keeps the routed database as it is, with its three router violations.
- The first whole sign-off run (`make signoff`, commit e79ba04) passed lock, design, bench, coverage, mutants, gatesim on the final netlist, size, equiv, structure, crossings, placement, macros, grid, power, ir, parasitics, corners, sdc, constrained and exceptions. It failed slack, clocks (port skew 179 ps against 62.5, clock slew up to 941 ps), electrical (5,289 pins over the slew limit), drc (V1 enclosure and M2 and M3 corner spacing by the thousand in a sample of windows, and 22 M2 shapes missing from the GDS), lvs (those 22 shapes) and rtl (7,114 RTL registers without a partner, while equiv passes), each listed in `signoff/pending` with its figure. The run had not finished its routing, goals, record and later checks when this was written, so it has no verdict yet (`runs/route_third_pass.rst`). On the final netlist our scan shift simulation (all eight chains) and four-state reset check pass, the cell shares are within their limits, and the clock report fails both clock limits.
- The block has 108,612 cells after synthesis and 122,088 after the tree, against about 50,000 planned, although NUM_WALKS is at its smallest accepted value.
- CI takes about 40 minutes against the 20-minute aim, most of it synthesis and global placement.
