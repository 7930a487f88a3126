# Fussen-ATU

Fussen-ATU is the accelerator translation unit of a server processor: a hashed page-table translation cache of 2,048 entries that serves four accelerator ports, records which units hold each entry, and turns snooped invalidations into shootdowns.
It is one flat block in ASAP7 at 800 MHz, with 18 SRAM macros, built with OpenROAD-flow-scripts and our own Tcl hooks.

The block is not signed off. Its RTL is frozen at commit 38ef3a4.
The release build, a clean-checkout `make signoff` at commit 64698e4, reached the final database, and the whole sign-off run on it reads SIGNOFF FAIL with 22 checks passed and two open (run `signoff_64698e4`). Slack, routing, DRC, LVS and the netlist's equivalence pass, and the four rows of `signoff/pending` that listed them are removed. The open checks are electrical (701 pins over the 320 ps slew limit at SS) and clocks (clock slew 173.5 ps at TT against 60, and one port register 83.2 ps from the mean against 62.5). Our own clock report misses with the release build's third tree, 472.1 ps of insertion and 144.1 ps of skew at SS against 350 and 80 (run `final_64698e4`). The fourth tree, a trunk and H-tree built by script, meets skew at both corners and insertion at FF at global route, and misses insertion at SS by 16.8 ps (run `grt_tree4_e7b72fe`) and by 20.4 ps in the full build of commit 2e2994b (run `grt_tree4_2e2994b`). That build's detailed route was stopped unconverged after 3 h 33 min (1,325 violations after 11 iterations, in two crowded windows of clock gates, `runs/route_tree4_2e2994b.rst`).

![Layout of the release build's final database (commit 64698e4), macros in blue](runs/layout.png)

## Targets

Figures name the run in `runs/` that made them (`runs/runs.csv`) and its commit.
The RTL figures come from the sign-off command's bench check on the frozen RTL (commit 38ef3a4), and the netlist figures from its gate-level check on the synthesized netlist and the release build's final netlist (every run from three random starts and from all ones).
Sign-off figures come from the whole sign-off run on the release build's final database (commit 64698e4, run `signoff_64698e4`, `runs/signoff_64698e4.rst`), and our own checks' figures from `runs/release_64698e4.rst`.
Figures of the fourth tree are estimates at the global route's parasitics (`runs/tree4_trials.rst`, `runs/route_tree4_2e2994b.rst`).

| target | limit | measured | run |
|---|---|---|---|
| sustained lookups per cycle | at least 0.9 | 0.9038 on the frozen RTL, its synthesized netlist and the release build's final netlist | `rtl_freeze`, commit 38ef3a4; `signoff_64698e4` |
| workload hit rate | 94% to 96% | 94.41% on the same three | `rtl_freeze`; `signoff_64698e4` |
| hit latency | at most 7 cycles | 5 on the same three | `rtl_freeze`; `signoff_64698e4` |
| shootdown latency | at most 7 cycles | 6 on the same three | `rtl_freeze`; `signoff_64698e4` |
| setup slack at SS, 0.63 V, 100 C, 40 ps uncertainty | at least 0 | +10.3 ps at sign-off, every mode and corner, after the ECO stage's 927 threshold swaps (-97.2 ps before them) | `signoff_64698e4`; `eco_64698e4` |
| hold slack at SS and FF | at least 0 | +2.4 ps at sign-off | `signoff_64698e4` |
| clock insertion, corner port to every flop and macro clock pin | at most 350 ps | 472.1 ps at SS and 317.7 ps at FF, third tree routed and extracted (release build); 366.8 ps at SS and 268.2 ps at FF, fourth tree at global route (estimate); 370.4 ps and 275.2 ps in the full build of commit 2e2994b (estimate) | `final_64698e4`; `grt_tree4_e7b72fe`; `grt_tree4_2e2994b` |
| clock skew across flops and macro clock pins | at most 80 ps | 144.1 ps at SS and 97.6 ps at FF, third tree routed (release build); 51.7 ps and 40.2 ps, fourth tree at global route (estimate, spread of late arrivals; 89.9 ps at SS with the earliest sink early-derated); 51.1 ps and 42.7 ps in the full build of commit 2e2994b (estimate) | `final_64698e4`; `grt_tree4_e7b72fe`; `grt_tree4_2e2994b` |
| hold buffers | at most 10% of cell area | 2.99% (8,060 cells) | `final_64698e4` |
| SLVT cells | at most 28% of cells | 9.26% (10,889 of 117,606) | `final_64698e4` |
| static IR drop | at most 2.5% per rail | 1.02% on VDD and 1.91% on VSS, static, at the workload's power (111.5 mW), sources at the bump pads (SRAM power is an estimate) | `signoff_64698e4` |
| global routing overflow | none | 0 | `grt_64698e4` |
| routing violations | none | pass, by the sign-off routing check | `signoff_64698e4` |
| DRC | no class beyond a stock block's | pass, in the command's sample of 139 of 693 windows | `signoff_64698e4` |
| slew and capacitance | Liberty's limits | 701 pins over the 320 ps slew limit at SS (worst 429.9 ps), capacitance met; 266 pins (worst 411.3 ps) after the ECO stage's slew step on the same route | `signoff_64698e4`; `signoff_eco_slew_64698e4` |
| starting utilization | 52% | 52.0%; 54.80% on the final database | `place_walks8`, commit 31d3011; `final_64698e4` |
| standard cells | about 50,000 (the plan's estimate before the RTL, corrected to about 108,000 after synthesis) | 107,678 after synthesis at NUM_WALKS = 8; 117,606 on the final database | `synth_64698e4`; `final_64698e4` |

The core is 316.98 x 198.18 um inside a die of 321.30 x 202.50 um (65,063 um2), from `flow/outline.mk`.

## Test

```
make test
```

`make test` is what CI runs (`.ci/run`). It runs the sign-off command's lock, design, bench, coverage and mutant checks, and beside them the flow through global placement, the gate on the globally placed database in both modes (no unconstrained endpoint, no constraint that matches nothing, no illegal macro, no unconnected supply), the floorplan and scan check, and the sign-off command's early run.
It takes about 20 minutes from an empty build folder on 8 threads: 19 min 12 s for `.ci/run` on a clean clone at commit 2155dca with the machine otherwise idle, 39 min at commit 64698e4 beside the release build's 12 threads, 47 min at commit 1bd4d35 beside a sign-off run of 10 threads, and 20 min 47 s at commit 2e2994b beside a one-thread global route.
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
- jemalloc, which the detailed router and the ECO stage run on (Debian package `libjemalloc2`); the detailed route needs 56 GB of memory and swap together (its peak was 47.8 GiB, and 47,571 MB in the build of commit 2e2994b), and `make detail_route` adds a swap file where the machine has less, which needs root
- KLayout, for the layout picture
- `signoff`, the sign-off command, which the project needs and does not contain

## Release 1.0

Release 1.0 has not been reached, and the block is not signed off.
`make signoff NUM_CORES=12 SIGNOFF_FLAGS="-j 12 --record"` ran from a clean clone at commit 64698e4 on a new machine of 15 cores and 48 GiB with no swap, to which a 24 GB swap file was added by hand for work beside it (`runs/release_64698e4.rst`).
It built the block to the final database in 4 h 50 min: synthesis 17 min, placement 20 min, clock tree 16 min, global route 58 min, detailed route 2 h 42 min (peak 43.8 GiB), then the ECO and final stages.
The views were written and our view check passes on them (within 0.01 ps at both corners).
The session that ran it ended during the sign-off command, so the command ran again, whole, on that final database (3 h 4 min on 10 threads, `runs/signoff_64698e4.rst`): SIGNOFF FAIL, with 22 checks passed, four failed only on pending rows that no longer match a miss (now removed), and clocks and electrical open.
A clean-checkout `make signoff` therefore takes about 8 hours on this machine.
The later commits change the clock tree (the fourth tree, from commit 3e8053a), add a slew step to the ECO stage and a 25% slew margin to the repairs before routing (commit 2e2994b). The full build of commit 2e2994b reached the detailed route, which was stopped unconverged after 3 h 33 min (`runs/route_tree4_2e2994b.rst`).

Open items, each in `signoff/pending` with its figure:

- clock insertion at SS, 472.1 ps routed with the third tree and 366.8 ps estimated with the fourth, against 350 ps
- clock skew, 144.1 ps at SS routed with the third tree, against 80 ps; the fourth tree reads 51.7 ps at global route (estimate)
- electrical: 701 pins over the slew limit at SS on the release build
- clocks: clock slew 173.5 ps at TT against 60, and one port register 83.2 ps from the mean against 62.5, on the release build's third tree

## Status

The RTL is frozen at commit 38ef3a4 (see the plan, section RTL freeze). Later RTL changes need a reason from a report, a review or a failing test.

Closed:

- the specification, the interface and the review table, with the six cases of the second plan review settled and the fourth tree's review (T1 to T6) entered; T1 and T2 are fixed in the tree script and the clock report
- the RTL at full size (NUM_WALKS = 8, the accepted value nearest the planned cell count), frozen
- the testbench: all twelve runs pass on the frozen RTL, with the workload at 0.9038 lookups per cycle; coverage 99.6% of lines and 99.2% of branches, in CI
- mutants: 28 of 30 and 20 of 20 caught on the RTL before freeze (`runs/mutants.rst`); survivors 11 and 22 are explained there and survive again in `signoff_64698e4`
- both Murphi models pass, and every fix that they check is shown to be needed
- the floorplan, power grid, scan insertion and placement scripts, held to the floorplan and scan targets by `make check`
- the flow from a clean checkout to a final database on a new machine, with a detailed route that ends without violations and an ECO stage that meets setup and hold with the extracted parasitics (`runs/release_64698e4.rst`)
- on that final database, the sign-off command's slack (setup +10.3 ps, hold +2.4 ps, every mode and corner), routing, DRC, LVS, rtl, gatesim (throughput and both latencies on the final netlist), power and IR drop (1.02% and 1.91%) pass (`runs/signoff_64698e4.rst`), and so do our scan shift simulation (all eight chains), four-state reset check and cell shares (hold buffers 2.99%, SLVT 9.26%)

Open (each miss is listed in `signoff/pending`):

- The clock limits at SS. The third tree, a trunk with the tree builder below it, reads 472.1 ps and 144.1 ps routed. The fourth tree is built by `flow/cts_trunk.tcl` alone (leaf drivers, tap buffers limited by load in 8 x 8 regions, a four-level H-tree, a root under the macro row and a two-stage trunk) and reads 366.8 ps and 51.7 ps at SS at global route. Its stage budget needs 365.0 ps derated at SS from the corner port with minimum-width wires (plan, section Clock).
- The fourth tree has not been routed to the end. The full build of commit 2e2994b left 1,325 violations after 11 iterations, 1,485 of the 1,497 after the 10th in two 20 x 20 um windows of the north band, where the way-state bits' small clock gates, placed at the centres of their flops, bring the density to 0.70 against 0.42 to 0.51 beside them (`runs/route_tree4_2e2994b.rst`). The leaf drivers must be spread there before the next route.
- Wider trunk wires, the remaining change on paper (review T3), are not built, since the platform's extraction gives a 0.160 um M6 wire the resistance and capacitance of a 0.032 um one, and clock nets held to M6 and M7 overflow the global route (466).
- Slew: 701 pins at SS on the release build. The global route's repair uses the platform's layer values, which give 8% less capacitance per net than the extraction at the median and 40 to 50% less on long M6 and M7 runs (`runs/eco_second_pass.rst`). The ECO stage now moves the drivers of such nets to SLVT, which takes the release build's route to 266 pins at SS with slack still met (run `signoff_eco_slew_64698e4`, `runs/eco_slew_64698e4.rst`); the rest need buffers before routing. A slew margin of 25% in the repairs after placement and after global routing (the extracted slews are 1.22 times the global route's estimate at the median and 1.33 at the ninetieth percentile) is in the flow from commit 2e2994b, whose route has not ended, so its extracted slews are not yet measured.
- Clock slew at TT and one port register on the release build's third tree.
- CI takes about 20 minutes with the machine otherwise idle, at the aim.
