# Fussen-ATU

Fussen-ATU is the accelerator translation unit of a server processor: a hashed page-table translation cache of 2,048 entries that serves four accelerator ports, records which units hold each entry, and turns snooped invalidations into shootdowns.
It is one flat block in ASAP7 at 800 MHz, with 18 SRAM macros, built with OpenROAD-flow-scripts and our own Tcl hooks.

The block is not signed off. Its RTL is frozen at commit 38ef3a4.
The release build, a clean-checkout `make signoff` at commit 64698e4, reached the final database: its detailed route ended without violations, the ECO stage brought setup to +10.3 ps with the extracted parasitics, and our scan, reset and cell-share checks pass on it. It misses the clock limits with the third tree, 472.1 ps of insertion and 144.1 ps of skew at SS against 350 and 80 (run `final_64698e4`), and its whole sign-off run has not reached a verdict. The fourth tree, a trunk and H-tree built by script, meets skew at both corners and insertion at FF at global route, and misses insertion at SS by 23.2 ps (run `grt_tree4_36970f8`).

![Layout of the release build's final database (commit 64698e4), macros in blue](runs/layout.png)

## Targets

Figures name the run in `runs/` that made them (`runs/runs.csv`) and its commit.
The RTL figures come from the sign-off command's bench check on the frozen RTL (commit 38ef3a4), and the netlist figures from its gate-level check on the synthesized and final netlists of the first pass (every run from three random starts and from all ones).
The release build's figures come from commit 64698e4 (`runs/release_64698e4.rst`): the ECO stage's timing with the extracted parasitics, and our own checks on the final database.
Sign-off figures come from the whole sign-off run on the first pass's unrepaired routed database (run `signoff_e79ba04`), the last whole run to reach a verdict, and from the layout checks on the second pass's route (run `layout_f4e9d3f`).
Figures of the fourth tree are estimates at the global route's parasitics (`runs/tree4_trials.rst`).

| target | limit | measured | run |
|---|---|---|---|
| sustained lookups per cycle | at least 0.9 | 0.9038 on the frozen RTL, its synthesized netlist and the first pass's final netlist | `rtl_freeze`, commit 38ef3a4; `signoff_e79ba04` |
| workload hit rate | 94% to 96% | 94.41% on the same three | `rtl_freeze`; `signoff_e79ba04` |
| hit latency | at most 7 cycles | 5 on the same three | `rtl_freeze`; `signoff_e79ba04` |
| shootdown latency | at most 7 cycles | 6 on the same three | `rtl_freeze`; `signoff_e79ba04` |
| setup slack at SS, 0.63 V, 100 C, 40 ps uncertainty | at least 0 | +10.3 ps after the ECO stage's 927 threshold swaps, -97.2 ps before them, extracted (release build); -1188.9 ps at sign-off on the unrepaired first pass | `eco_64698e4`; `signoff_e79ba04` |
| hold slack at SS and FF | at least 0 | met, extracted (release build); -269.8 ps at sign-off on the unrepaired first pass | `eco_64698e4`; `signoff_e79ba04` |
| clock insertion, corner port to every flop and macro clock pin | at most 350 ps | 472.1 ps at SS and 317.7 ps at FF, third tree routed and extracted (release build); 373.2 ps at SS and 273.0 ps at FF, fourth tree at global route (estimate) | `final_64698e4`; `grt_tree4_36970f8` |
| clock skew across flops and macro clock pins | at most 80 ps | 144.1 ps at SS and 97.6 ps at FF, third tree routed (release build); 70.2 ps and 53.0 ps, fourth tree at global route (estimate, late arrivals only) | `final_64698e4`; `grt_tree4_36970f8` |
| hold buffers | at most 10% of cell area | 2.99% (8,060 cells) | `final_64698e4` |
| SLVT cells | at most 28% of cells | 9.26% (10,889 of 117,606) | `final_64698e4` |
| static IR drop | at most 2.5% per rail | 1.11% on VDD and 1.89% on VSS, static, at the workload's power, sources at the bump pads (SRAM power is an estimate) | `signoff_e79ba04` |
| global routing overflow | none | 0 | `grt_64698e4` |
| routing violations | none | 0 by the router's count (release build); 12 Rect Only on the second pass's double-width trunk by the sign-off routing check | `route_64698e4`; `layout_f4e9d3f` |
| DRC | no class beyond a stock block's | 5 markers in the command's sample of 139 of 693 windows on the second pass, all on the double-width trunk; not run on the release build | `layout_f4e9d3f` |
| starting utilization | 52% | 52.0%; 54.80% on the final database | `place_walks8`, commit 31d3011; `final_64698e4` |
| standard cells | about 50,000 (the plan's estimate before the RTL, corrected to about 108,000 after synthesis) | 107,678 after synthesis at NUM_WALKS = 8; 117,606 on the final database | `synth_64698e4`; `final_64698e4` |

The core is 316.98 x 198.18 um inside a die of 321.30 x 202.50 um (65,063 um2), from `flow/outline.mk`.

## Test

```
make test
```

`make test` is what CI runs (`.ci/run`). It runs the sign-off command's lock, design, bench, coverage and mutant checks, and beside them the flow through global placement, the gate on the globally placed database in both modes (no unconstrained endpoint, no constraint that matches nothing, no illegal macro, no unconnected supply), the floorplan and scan check, and the sign-off command's early run.
It takes about 20 minutes from an empty build folder on 8 threads: 19 min 12 s for `.ci/run` on a clean clone at commit 2155dca with the machine otherwise idle, and 39 min at commit 64698e4 beside the release build's 12 threads.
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
- jemalloc, which the detailed router and the ECO stage run on (Debian package `libjemalloc2`); the detailed route needs 56 GB of memory and swap together (its peak was 47.8 GiB), and `make detail_route` adds a swap file where the machine has less, which needs root
- KLayout, for the layout picture
- `signoff`, the sign-off command, which the project needs and does not contain

## Release 1.0

Release 1.0 has not been reached, and the block is not signed off.
`make signoff NUM_CORES=12 SIGNOFF_FLAGS="-j 12 --record"` ran from a clean clone at commit 64698e4 on a new machine of 15 cores and 48 GiB with no swap, to which a 24 GB swap file was added by hand for work beside it (`runs/release_64698e4.rst`).
It built the block to the final database in 4 h 50 min: synthesis 17 min, placement 20 min, clock tree 16 min, global route 58 min, detailed route 2 h 42 min (peak 43.8 GiB), then the ECO and final stages.
The views were written and our view check passes on them (within 0.01 ps at both corners). The whole sign-off run had passed design, size, placement, structure, bench, grid, coverage, crossings, equiv and lvs when this revision was written, and its other checks had not ended, so no verdict is recorded.
The later commits change the clock tree (the fourth tree, from commit 3e8053a), which no full build has used yet.

Open items, each in `signoff/pending` with its figure:

- clock insertion at SS, 472.1 ps routed with the third tree and 373.2 ps estimated with the fourth, against 350 ps
- clock skew, 144.1 ps at SS routed with the third tree, against 80 ps; the fourth tree's 70.2 ps is an estimate of late arrivals only
- the sign-off classes slack, electrical, clocks, routing, drc and rtl, whose last whole-run figures are the first pass's (`signoff_e79ba04`); the release build's route and ECO answer most of their causes but the command has not run on it

## Status

The RTL is frozen at commit 38ef3a4 (see the plan, section RTL freeze). Later RTL changes need a reason from a report, a review or a failing test.

Closed:

- the specification, the interface and the review table, with the six cases of the second plan review settled and the fourth tree's review (T1 to T6) entered
- the RTL at full size (NUM_WALKS = 8, the accepted value nearest the planned cell count), frozen
- the testbench: all twelve runs pass on the frozen RTL, with the workload at 0.9038 lookups per cycle; coverage 99.6% of lines and 99.2% of branches, in CI
- mutants: 28 of 30 and 20 of 20 caught on the RTL before freeze (`runs/mutants.rst`); survivors 11 and 22 are explained there
- both Murphi models pass, and every fix that they check is shown to be needed
- the floorplan, power grid, scan insertion and placement scripts, held to the floorplan and scan targets by `make check`
- the flow from a clean checkout to a final database on a new machine, with a detailed route that ends without violations and an ECO stage that meets setup and hold with the extracted parasitics (`runs/release_64698e4.rst`)
- on that final database, our scan shift simulation (all eight chains), four-state reset check and cell shares pass (hold buffers 2.99%, SLVT 9.26%)
- the database is written before extraction, which took the first pass's 71,315 routing violations and 42,889 DRC markers down to the trunk's 12 and 5 (`runs/eco_second_pass.rst`), and the trunk's rule is now double spacing at minimum width
- the last whole sign-off run to a verdict (`runs/signoff_e79ba04.rst`, first pass): 21 checks pass, among them bench, gatesim on the final netlist, equiv, crossings, power, ir (1.11% on VDD, 1.89% on VSS) and goals

Open (each miss is listed in `signoff/pending`):

- The clock limits at SS. The third tree, a trunk with the tree builder below it, reads 472.1 ps and 144.1 ps routed. The fourth tree is built by `flow/cts_trunk.tcl` alone (leaf drivers, tap buffers in 8 x 8 regions, a four-level H-tree, a root under the macro row and a two-stage trunk) and reads 373.2 ps at SS at global route. Its stage budget needs 365.0 ps derated at SS from the corner port with minimum-width wires (plan, section Clock), and the review found that taps must be limited by load (T1) and skew judged with the early derate (T2). Wider trunk wires with load-limited taps are the remaining change on paper (T3).
- The fourth tree has not been routed or extracted.
- No whole sign-off run has reached a verdict since the first pass. The second pass's run was lost with its machine, and the release build's had not ended. The throughput and latencies on the release build's final netlist are therefore not yet measured.
- The global route's repair uses the platform's layer values, which give 8% less capacitance per net than the extraction at the median and 40 to 50% less on long M6 and M7 runs (`runs/eco_second_pass.rst`). The ECO stage's swaps make up the difference (-97.2 ps to +10.3 ps), and fitted layer values are not yet in the flow.
- CI takes about 20 minutes with the machine otherwise idle, at the aim.
