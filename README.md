# Fussen-ATU

Fussen-ATU is the accelerator translation unit of a server processor: a hashed page-table translation cache of 2,048 entries that serves four accelerator ports, records which units hold each entry, and turns snooped invalidations into shootdowns.
It is one flat block in ASAP7 at 800 MHz, with 18 SRAM macros, built with OpenROAD-flow-scripts and our own Tcl hooks.

The block is not signed off.
Its RTL was mended after the layout for four faults seen at the ports, and is frozen again at commit 422eb86: a widened invalidation entry that younger invalidations did not wait for, a fabric read taken as new data after two core resets, invalidations without effect while they waited for a table entry, and sweeps served lowest-numbered first.
The mended RTL passes all twelve bench runs, with directed tests that fail on the RTL of commit 38ef3a4 (run `rtl_mend_e536510`, `runs/rtl_mend_e536510.rst`).
Its layout, with the SRAMs now timed by derates per corner, has reached the global route without overflow, with setup and hold met on the global routes' estimate (run `layout_9b624b1`, `runs/layout_9b624b1.rst`). It has not been routed in detail, so none of its figures below is a sign-off figure.

The best routed database is still the final database of the build of commit e78ba1b, made from the RTL of commit 38ef3a4, which has the four faults, and timed with the earlier 10% SRAM derate. It has the fourth clock tree, a trunk and H-tree built by script. A whole sign-off run with `--record` on it reads SIGNOFF OPEN (run `signoff_record_e78ba1b`, `runs/signoff_e78ba1b.rst`). 25 checks pass, among them slack, routing, DRC, LVS, rtl, gatesim, power and IR drop. Two are open: clocks, with 98 of 25,452 clock pins over the 60 ps clock slew limit at TT (worst 85.1 ps), and electrical, with 2 pins over the 320 ps slew limit at SS (worst 322.3 ps).
Our clock report on it meets insertion at FF (277.8 ps) and misses insertion at SS by 16.6 ps (366.6 ps against 350, run `final_rooms_e78ba1b`, `doc/clock_report.rst`). Its skew with OCV, pair by pair as the plan defines it, has not been measured on a routed database.
A second ECO step for the two open checks (`make eco_fix ECO_FIX=1`) is off by default, since neither of its two finished versions improved the database (see Status).
On a new machine, a clean clone at commit 3d3824e rebuilt that database through the detailed route, and every figure logged from synthesis to the route's last iteration repeated (run `rebuild_3d3824e`, `runs/rebuild_3d3824e.rst`). The ECO and final stages have not run again on it.

![Layout of the final database of the build of commit e78ba1b, macros in blue](runs/layout.png)

## Targets

Figures name the run in `runs/` that made them (`runs/runs.csv`) and its commit.
The mended RTL's figures come from the sign-off command's bench check at commit e536510. The other RTL figures come from its bench check on the RTL of commit 38ef3a4, and the netlist figures from its gate-level check on the synthesized netlist and the release build's final netlist (every run from three random starts and from all ones).
Sign-off figures come from the whole sign-off run on the release build's final database (commit 64698e4, run `signoff_64698e4`, `runs/signoff_64698e4.rst`), and our own checks' figures from `runs/release_64698e4.rst`.
Figures of the build of commit e78ba1b, the fourth tree's first routed build, come from our own scripts on its final database (`runs/route_rooms_5d65ff7.rst`).

| target | limit | measured | run |
|---|---|---|---|
| sustained lookups per cycle | at least 0.9 | 0.9031 on the mended RTL and its synthesized netlist; 0.9038 on the RTL of commit 38ef3a4, its synthesized netlist, the release build's final netlist and the final netlist of the build of commit e78ba1b | `rtl_mend_e536510`; `gatesim_synth_9b624b1`; `rtl_freeze`, commit 38ef3a4; `signoff_64698e4`; `signoff_whole_e78ba1b` |
| workload hit rate | 94% to 96% | 94.39% on the mended RTL and its synthesized netlist; 94.41% on the other four | `rtl_mend_e536510`; `gatesim_synth_9b624b1`; `rtl_freeze`; `signoff_64698e4`; `signoff_whole_e78ba1b` |
| hit latency | at most 7 cycles | 5 on the mended RTL, its synthesized netlist and the other four | `rtl_mend_e536510`; `gatesim_synth_9b624b1`; `rtl_freeze`; `signoff_64698e4`; `signoff_whole_e78ba1b` |
| shootdown latency | at most 7 cycles | 6 on the mended RTL, its synthesized netlist and the other four | `rtl_mend_e536510`; `gatesim_synth_9b624b1`; `rtl_freeze`; `signoff_64698e4`; `signoff_whole_e78ba1b` |
| setup slack at SS, 0.63 V, 100 C, 40 ps uncertainty | at least 0 | estimate: +10.2 ps at sign-off, every mode and corner, build of commit e78ba1b after the ECO stage's 1,132 threshold swaps (-112.6 ps before them); +10.3 ps on the release build | `signoff_rooms_e78ba1b`; `signoff_64698e4` |
| hold slack at SS and FF | at least 0 | estimate: +0.7 ps at sign-off, build of commit e78ba1b; +2.4 ps on the release build | `signoff_rooms_e78ba1b`; `signoff_64698e4` |
| clock insertion, corner port to every flop and macro clock pin | at most 350 ps | 366.6 ps at SS and 277.8 ps at FF, fourth tree routed and extracted (build of commit e78ba1b); 472.1 ps and 317.7 ps with the third tree (release build) | `final_rooms_e78ba1b`; `final_64698e4` |
| clock skew across flops and macro clock pins, with OCV | at most 80 ps | not measured pair by pair on a routed database; the fourth tree, routed and extracted, spreads its late arrivals over 74.5 ps at SS and 66.8 ps at FF, and its latest late less earliest early arrival is 110.8 ps at SS (a bound without common-path credit) | `final_rooms_e78ba1b`; `final_64698e4` |
| hold buffers | at most 10% of cell area | 2.89% (8,096 cells); 2.99% on the release build | `final_rooms_e78ba1b`; `final_64698e4` |
| SLVT cells | at most 28% of cells | 10.18% (12,185 of 119,658); 9.26% on the release build | `final_rooms_e78ba1b`; `final_64698e4` |
| static IR drop | at most 2.5% per rail | 1.02% on VDD and 1.95% on VSS at the workload's power (116.3 mW), build of commit e78ba1b; 1.02% and 1.91% at 111.5 mW on the release build; static, sources at the bump pads (SRAM power is an estimate) | `signoff_whole_e78ba1b`; `signoff_64698e4` |
| global routing overflow | none | 0 | `grt_64698e4` |
| routing violations | none | pass, by the sign-off routing check on the release build and on the build of commit e78ba1b (0 rule violations, 0 shorts, 0 opens; the 6 router markers that its ECO route left are not rule violations there) | `signoff_64698e4`; `signoff_whole_e78ba1b` |
| DRC | no class beyond a stock block's | pass, in the command's sample of 139 of 693 windows, on the release build and on the build of commit e78ba1b | `signoff_64698e4`; `signoff_whole_e78ba1b` |
| slew and capacitance | Liberty's limits | 2 pins over the 320 ps slew limit at SS (worst 322.3 ps), capacitance met, build of commit e78ba1b; 701 pins (worst 429.9 ps) on the release build | `signoff_rooms_e78ba1b`; `signoff_64698e4` |
| starting utilization | 52% | 52.0%; 55.96% on the final database of the build of commit e78ba1b | `place_walks8`, commit 31d3011; `final_rooms_e78ba1b` |
| standard cells | about 50,000 (the plan's estimate before the RTL, corrected to about 108,000 after synthesis) | 107,678 after synthesis at NUM_WALKS = 8; 119,658 on the final database of the build of commit e78ba1b | `synth_64698e4`; `final_rooms_e78ba1b` |

The slack figures include the paths through the SRAM macros, whose Liberty views are typical only, so they are estimates. They were timed with the SRAMs derated by 10% at every corner, not yet with the corner derates of the plan (section SRAM derates).

The core is 316.98 x 198.18 um inside a die of 321.30 x 202.50 um (65,063 um2), from `flow/outline.mk`.

## Test

```
make test
```

`make test` is what CI runs (`.ci/run`). It runs the sign-off command's lock, design, bench, coverage and mutant checks, and beside them the flow through global placement, the gate on the globally placed database in both modes (no unconstrained endpoint, no constraint that matches nothing, no illegal macro, no unconnected supply), the floorplan and scan check, and the sign-off command's early run.
It takes about 20 minutes from an empty build folder on 8 threads: 19 min 12 s for `.ci/run` on a clean clone at commit 2155dca with the machine otherwise idle, 39 min at commit 64698e4 beside the release build's 12 threads, 47 min at commit 1bd4d35 beside a sign-off run of 10 threads, 20 min 47 s at commit 2e2994b beside a one-thread global route, 35 min at commit 3d3824e on the slower machine beside the tree stage and global route of its rebuild, and 45 min at commit 2731d7c and 39 min at commit 7c062d4 beside the mended RTL's tree stage and global route.
`make place` runs the flow through detailed placement, and `make cts`, `make global_route`, `make detail_route`, `make eco`, `make eco_fix` and `make final` take it on to GDS, each stage restarting only when the content of its inputs changes.
`make eco_fix ECO_FIX=1` runs the second ECO step on the routed database (`flow/eco_fix.tcl`): each clock net with a register clock pin over 57 ps at the typical corner keeps its driver in place and feeds one clock buffer per group of sinks (cut at the widest gap, down to eight sinks and 30 um of half perimeter), data drivers with a pin over 312 ps at SS and input nets of at most 16 pins get twice the drive, hold is repaired to 4 ps before the route, and the nets that the ECO stage's route left with markers are routed again. It is off by default, and `ECO_FIX=0` copies the ECO stage's database.
`make eco ECO_REPAIR=0` keeps the routed database as it is, with no timing repair and no second router pass.
`make views` writes the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC) into `build/orfs/views/`.
`make signoff` builds everything and runs the sign-off command and our own checks in `checks/`: the scan shift simulation through every chain, the four-state reset check in Icarus, the clock report per macro shape and flop group, and the hold-buffer, SLVT and utilization shares.
`make report` reports placed timing by endpoint group and `make model` runs the Murphi models (about 17 minutes on three threads, outside CI).

## Contents

- `rtl/`: the SystemVerilog of the block, one module per file, and `rtl/sram_models/`, our models of the three SRAM shapes
- `tb/`: the self-checking testbench, twelve runs
- `model/`: the reference model, which generates the vectors in `tests/cases/`, and the Murphi models of the invalidation protocol
- `constraints/`: the SDC of each mode, `func` and `shift`
- `flow/`: the flow settings and the synthesis, scan, outline, floorplan, pin, power grid, placement, clock tree, scan restitching, ECO and check scripts
- `checks/`: our own sign-off scripts for what the sign-off command does not measure
- `signoff/`: the sign-off configuration, the locked limits, the bump file and the list of open items (`pending`)
- `doc/`: the plan (the specification), the interface, the integration notes, the design review, the protocol models, the clock report, and `doc/sram_derate/scaling.py`, which measures the kit's scaling from TT to each corner behind the SRAM derates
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
`make signoff SIGNOFF_FLAGS="-j 6 --record"` builds the block from a clean checkout to GDS and the views, and runs the sign-off command and our own checks on the final database.
The build pins its thread counts (14, and 8 for the tree stage), since placement, the tree stage and the routes repeat exactly only at a fixed count.
No single run of it has yet gone from a clean checkout to a verdict. Its parts have run as follows.

- At commit 64698e4, with the third tree, from a clean clone on a new machine (`runs/release_64698e4.rst`): the final database in 4 h 50 min on 12 threads (detailed route 2 h 42 min, peak 43.8 GiB), the views and our view check (within 0.01 ps at both corners), and then the whole sign-off command in 3 h 4 min on 10 threads: SIGNOFF FAIL with 22 checks passed (`runs/signoff_64698e4.rst`).
- The build of commit e78ba1b, with the fourth tree, from the placed database of commit 2e2994b, whose stage keys are the same (`runs/route_rooms_5d65ff7.rst`): the tree stage 18 min on 8 threads, the global route 53 min, the detailed route 1 h 54 min on 14 threads (no violations after 16 iterations, peak 47,802 MB), the ECO stage 63 min and the final stage 12 min. `make signoff SIGNOFF_FLAGS="-j 6"` on its final database took 2 h 1 min, the sign-off command 1 h 34 min of it (`runs/signoff_e78ba1b.rst`).
- At commit 3d3824e, from a clean clone on a new machine of 15 cores and 47 GiB with no swap, where the detailed route added its own 9 GB swap file (run `rebuild_3d3824e`, `runs/rebuild_3d3824e.rst`): synthesis and placement 35 min, the tree stage 28 min, the global route 78 min and the detailed route 3 h 22 min (no violations after 16 iterations, peak 47,838 MB), every logged figure equal to those of the build of commit e78ba1b. This machine ran each stage 1.5 to 2 times slower than the earlier one. The ECO and final stages did not run again.

- The mended RTL at commit 9b624b1, from a clean clone on the same kind of machine (run `layout_9b624b1`): synthesis and placement 41 min, the tree stage 34 min and the global route 73 min, beside the bench, mutant and CI runs. The detailed route was stopped with the working window.

From these stage times, a clean-checkout `make signoff` takes about 8 hours on the earlier machine and about 12 on the slower one, more than one working window.
Open items, each in `signoff/pending` with its figure:

- clock insertion at SS: 366.6 ps against 350, routed and extracted with the fourth tree
- clocks: clock slew at TT 85.1 ps against 60 on 98 of 25,452 clock pins
- electrical: 2 pins over the 320 ps slew limit at SS (worst 322.3 ps)
- clock skew with OCV: not measured pair by pair on a routed database; the bound without common-path credit is 110.8 ps at SS against 80

## Status

The RTL is frozen at commit 422eb86, after the four mends (see the plan, section RTL freeze). Later RTL changes need a reason from a report, a review or a failing test.

Closed:

- the specification, the interface and the review table, with the six cases of the second plan review settled, the fourth tree's review (T1 to T6) entered, and the review of the mended design (U1 to U13) answered in the plan except U3 and U5
- the RTL at full size (NUM_WALKS = 8, the accepted value nearest the planned cell count), mended and frozen again
- the testbench: all twelve runs pass on the mended RTL, with the workload at 0.9031 lookups per cycle and coverage at 99.6% of lines and 99.3% of branches, in CI. The directed tests added for the mended RTL, in the latency, races, errors, reset_core and protocol runs, fail on the RTL frozen at commit 38ef3a4, except `oldest_first`, whose case that RTL cannot reach at its ports
- mutants: 28 of 30 and 20 of 20 caught on the mended RTL, after a test of the owed reads in every walk slot caught survivor 0 (runs `rtl_mend_e536510` and `rtl_mend_f883fa9`); survivors 11 and 22 are explained in `runs/mutants.rst`
- both Murphi models pass, and every fix that they check is shown to be needed
- the floorplan, power grid, scan insertion and placement scripts, held to the floorplan and scan targets by `make check`
- the flow from a clean checkout to a final database on a new machine, with a detailed route that ends without violations and an ECO stage that meets setup and hold with the extracted parasitics (`runs/release_64698e4.rst`)
- on that final database, the sign-off command's slack (setup +10.3 ps, hold +2.4 ps, every mode and corner), routing, DRC, LVS, rtl, gatesim (throughput and both latencies on the final netlist), power and IR drop (1.02% and 1.91%) pass (`runs/signoff_64698e4.rst`), and so do our scan shift simulation (all eight chains), four-state reset check and cell shares (hold buffers 2.99%, SLVT 9.26%)
- on the final database of the build of commit e78ba1b, the same checks pass again in the whole run with `--record` (setup +10.2 ps, hold +0.7 ps, IR drop 1.02% and 1.95%; run `signoff_record_e78ba1b`), and so do our scan shift simulation, four-state reset check, cell shares (hold buffers 2.89%, SLVT 10.18%) and view check

Open (each miss of the routed database is listed in `signoff/pending`):

- The mended RTL has not been routed in detail. At the global route it has no overflow and meets setup (+10.9 ps) and hold (+15.0 ps) in the functional mode on estimated parasitics, and its tree reads 421.9 ps of insertion at SS before routing (run `layout_9b624b1`). Its synthesized netlist passes every bench run from three random starts and from all ones (run `gatesim_synth_9b624b1`), and the gate-level runs on its final netlist, the four-state reset check on that netlist and every layout check wait for its final database.
- The SRAM derates per corner cost setup on the paths from the SRAMs: on the placed and tree databases of the RTL of commit 38ef3a4, built with the old derate, the new derates give -52.6 ps and -72.9 ps at SS (run `derate_trial_2054f5c`). The routed database of commit e78ba1b has not been timed with them.
- Skew with OCV, pair by pair with the common-path credit as the plan now judges it, has only been tried on the tree-stage database of the RTL of commit 38ef3a4 (77.0 ps at SS and 57.7 ps at FF, run `derate_trial_2054f5c`), not on a routed database.
- Two faults found by the review of the mended design are open (`doc/design_review.rst`): a context or large-page sweep that clears a held way with a tag parity error whose flipped tag it matches does not widen its shootdowns (U3), and a held-victim read can be starved while a steady stream of invalidations keeps the full table's input buffer busy (U5).

- Clock insertion at SS. The fourth tree is built by `flow/cts_trunk.tcl` alone (leaf drivers in bins of at most 55% fill, tap buffers limited by load in 8 x 8 regions, a four-level H-tree, a root under the macro row and a two-stage trunk). Routed and extracted, it reads 366.6 ps at SS, 16.6 ps over the limit, and meets insertion at FF (277.8 ps). Its skew with OCV pair by pair has not been measured on a routed database. Its stage budget needs 365.0 ps derated at SS from the corner port with minimum-width wires (plan, section Clock), and four trees have missed the limit at SS.
- Wider trunk wires, the remaining change on paper (review T3), are not built, since the platform's extraction gives a 0.160 um M6 wire the resistance and capacitance of a 0.032 um one, and clock nets held to M6 and M7 overflow the global route (466).
- Slew: 2 pins over the 320 ps limit at SS (worst 322.3 ps) on the final database of the build of commit e78ba1b, against 701 on the release build, with the 25% slew margin before routing and the ECO stage's slew step (whole run `signoff_whole_e78ba1b`). Slack passes in that run (setup +10.2 ps, hold +0.7 ps).
- Clock slew at TT: 85.1 ps against 60 on 98 of 25,452 clock pins on the same database, against 173.5 ps on 3,654 with the third tree; port-register skew passes there (run `signoff_whole_e78ba1b`).
- The second ECO step is off by default. Its first version split 15 clock leaves by copies of their gates, which took the gates' enable and scan-enable nets into a new route and made setup, hold and slew worse (run `eco_fix_ec65e9c`, `runs/eco_fix_ec65e9c.rst`). The second keeps each driver and feeds one clock buffer per group of sinks cut at equal counts. It cut the clock pins over 57 ps at TT from 135 to 4 (worst 61.1 ps in the flow's timing) and cleared the 2 slew pins, but a group that mixed two clusters of sinks 38 um apart gave hold -19.9 ps at FF, and 4 enable pins of one clock gate rose over 320 ps at SS (run `eco_fix_buffers_5165c0c`, `runs/eco_fix_buffers_5165c0c.rst`). The third version cuts groups at the widest gap between sinks (commit 92c3f44) and has not finished a run. No rebuild of the second version by the committed script has checked that the buffers' new names leave its route unchanged.
- CI takes about 20 minutes with the machine otherwise idle, at the aim.
