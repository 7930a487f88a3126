# Fussen-ATU

Fussen-ATU is the accelerator translation unit of a server processor: a hashed page-table translation cache of 2,048 entries that serves four accelerator ports, records which units hold each entry, and turns snooped invalidations into shootdowns.
It is one flat block in ASAP7 at 800 MHz, with 18 SRAM macros, built with OpenROAD-flow-scripts and our own Tcl hooks.

The block is not signed off, and release 1.0 has not been reached.
The RTL is frozen at commit 5174e89, after the mends of a sweep that cleared a held way with a tag parity error and of a held-victim fill starved by a stream of invalidations (`runs/rtl_mend_5174e89.rst`).
Its layout, the build of commit 51bb8a2, has reached the global route (run `layout_51bb8a2`, `runs/layout_51bb8a2.rst`), and its detailed route, ECO and final stages and the whole sign-off run have not run yet.
The last finished database is the final database of the build of commit 9b624b1, laid out from the RTL of commit 422eb86 (run `layout_9b624b1`), on which a whole sign-off run read SIGNOFF FAIL with 22 checks passed (run `signoff_9b624b1`).
Its layout figures stand in the table below until the new database is finished, and its misses are the clock insertion at SS (367.7 ps), the slew of 76 pins at SS, the clock slew of 185 pins at TT, two DRC markers, and no power or IR figure.
The new build carries a fix for each of them except the insertion: clock gates of at most 12 flops on ICGx5 (`runs/tree_gates_2dc5d7b.rst`), test enables taken from the flops' own `scan_en` branch and repairs that aim at 192 ps and split nets of more than 64 loads (`runs/net_slew_9b624b1.rst`), and a testbench whose fabric model no longer races its agents, which was why the sign-off command's activity build read 0.8990 lookups per cycle.

![Layout of the final database of the build of commit 9b624b1, macros in blue](runs/layout.png)

## Targets

Each figure names its run in `runs/runs.csv`.
RTL figures come from the sign-off command's bench check on the RTL of commit 5174e89 (run `rtl_mend_5174e89`), with the workload's warm-up of 16,000 cycles.
The synthesized netlist of the build of commit 51bb8a2 passes every gate-level run from three random starts and from all ones (run `gatesim_synth_51bb8a2`).
Final-netlist and layout figures come from the build of commit 9b624b1, whose RTL (commit 422eb86) lacks the last two mends and whose testbench had the 12,000-cycle warm-up (run `signoff_9b624b1`).
Slack figures include the paths through the SRAM macros, whose Liberty views are typical only, so they are estimates even where the SRAMs are derated per corner (plan, section SRAM derates).

| target | limit | measured | run |
|---|---|---|---|
| sustained lookups per cycle | at least 0.9 | 0.9265 on the RTL and on the synthesized netlist of the build of commit 51bb8a2; 0.9031 on the final netlist of the build of commit 9b624b1 with the earlier warm-up | `rtl_mend_5174e89`; `gatesim_synth_51bb8a2`; `signoff_9b624b1` |
| workload hit rate | 94% to 96% | 94.39% on the RTL, on the synthesized netlist of the build of commit 51bb8a2 and on the final netlist of the build of commit 9b624b1 | `rtl_mend_5174e89`; `gatesim_synth_51bb8a2`; `signoff_9b624b1` |
| hit latency | at most 7 cycles | 5 on the RTL and on each netlist | `rtl_mend_5174e89`; `gatesim_synth_51bb8a2`; `signoff_9b624b1` |
| shootdown latency | at most 7 cycles | 6 on the RTL and on each netlist | `rtl_mend_5174e89`; `gatesim_synth_51bb8a2`; `signoff_9b624b1` |
| setup slack at SS, 0.63 V, 100 C, 40 ps uncertainty | at least 0 | estimate: +10.2 ps, every mode and corner, at an SRAM input's setup check | `signoff_9b624b1` |
| hold slack at SS and FF | at least 0 | estimate: +5.9 ps, at FF | `signoff_9b624b1` |
| clock insertion, corner port to every flop and macro clock pin | at most 350 ps | 367.7 ps at SS (miss), 274.1 ps at FF | `final_9b624b1` |
| clock skew across flops and macro clock pins, with OCV | at most 80 ps | 75.6 ps at SS and 57.5 ps at FF, worst launch and capture pair with common-path credit | `final_9b624b1` |
| hold buffers | at most 10% of cell area | 3.03% (8,613 cells) | `final_9b624b1` |
| SLVT cells | at most 28% of cells | 11.37% (13,868 of 122,006) | `final_9b624b1` |
| static IR drop | at most 2.5% per rail | not measured on the database of the build of commit 9b624b1: the ir check had no activity, since the command's activity run read 0.8990 through the testbench race | `signoff_9b624b1` |
| global routing overflow | none | 0 | `layout_9b624b1_grt` |
| routing violations | none | 0 after the detailed route; the sign-off routing check passes (no rule violation, short or open) | `layout_9b624b1_drt`; `signoff_9b624b1` |
| DRC | no class beyond a stock block's | 2 V1.S.2 markers in the command's sample of windows (miss) | `signoff_9b624b1` |
| slew and capacitance | Liberty's limits | 76 pins over the 320 ps slew limit at SS (worst 353.3 ps) and 132 at FF (worst 366.8 ps), on seven nets (miss); capacitance and fanout met | `signoff_9b624b1` |
| clock slew at TT | 60 ps (sign-off clocks check) | 88.9 ps on 185 of 25,546 clock pins (miss) | `signoff_9b624b1` |
| starting utilization | 52% | 52.0%; 56.50% on the final database | `place_walks8`, commit 31d3011; `final_9b624b1` |
| standard cells | about 50,000 (the plan's estimate before the RTL, corrected to about 108,000 after synthesis) | 109,758 after synthesis of the RTL of commit 5174e89 at NUM_WALKS = 8; 122,006 on the final database of the build of commit 9b624b1 | `layout_51bb8a2`; `final_9b624b1` |

The core is 316.98 x 198.18 um inside a die of 321.30 x 202.50 um (65,063 um2), from `flow/outline.mk`.

## Test

```
make test
```

`make test` is what CI runs (`.ci/run`). It runs the sign-off command's lock, design, bench, coverage and mutant checks, and beside them the flow through global placement, the gate on the globally placed database in both modes (no unconstrained endpoint, no constraint that matches nothing, no illegal macro, no unconnected supply), the floorplan and scan check, and the sign-off command's early run.
It takes about 20 minutes from an empty build folder on 8 threads with the machine otherwise idle (19 min 12 s at commit 2155dca), and 39 to 45 minutes beside a layout run (39 min at commit 7c062d4).

## Build

`make place` runs the flow through detailed placement, and `make cts`, `make global_route`, `make detail_route`, `make eco` and `make final` take it on to GDS, each stage restarting only when the content of its inputs changes.
`make views` writes the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC) into `build/orfs/views/`.
`make signoff SIGNOFF_FLAGS="-j 6 --record"` builds the block from a clean checkout to GDS and the views with the thread counts pinned (14, and 8 for the tree stage), then runs the sign-off command and our own checks in `checks/`: the scan shift simulation through every chain, the four-state reset check in Icarus, the clock report per macro shape and flop group, the hold-buffer, SLVT and utilization shares, and the check of the views against the block's own timing.
On a machine of 15 cores and 47 GiB the build of commit 9b624b1 took 41 min to placement, 34 min for the tree stage (8 threads), 73 min for the global route, 1 h 56 min for the detailed route, 7 min for the ECO stage and 10 min for the final stage, and the sign-off command 1 h 49 min on 8 jobs, so a clean-checkout `make signoff` takes about 6 h 40 min, and no single run of it has yet gone from a clean checkout to a verdict.
`make report` reports placed timing by endpoint group, `make clock_doc` regenerates `doc/clock_report.rst`, `make picture` draws `runs/layout.png`, and `make model` runs the Murphi models (about 16 minutes on three threads, outside CI).

`make eco ECO_REPAIR=0` keeps the routed database as it is, with no timing repair and no second router pass.
`make eco_fix ECO_FIX=1` runs a second ECO step (`flow/eco_fix.tcl`) that splits the clock leaves over the clock slew limit at TT, splits data nets over the slew margin at SS into groups of up to 24 loads with a buffer each when they are wider than that or driven by a buffer, and gives their other drivers twice the drive (`ECO_FIX_CLOCKS=0` leaves the clock leaves alone). It was tried on the final database of the build of commit e78ba1b, where it missed hold (`runs/eco_fix_buffers_5165c0c.rst`). `make eco_fix_trial` runs it on the current ECO stage's database up to its detailed route, which needs the memory of a whole route; on the database of the build of commit 9b624b1 it split every net over the margin (`runs/net_slew_9b624b1.rst`). It is off by default, and `ECO_FIX=0` passes the ECO stage's database to the final stage unchanged.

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
- jemalloc, which the detailed router and the ECO stage run on (Debian package `libjemalloc2`); the detailed route needs 56 GB of memory and swap together, and `make detail_route` adds a swap file where the machine has less, which needs root
- KLayout, for the layout picture
- `signoff`, the sign-off command, which the project needs and does not contain

## Status

Closed:

- the specification, the interface and the review table, with every finding of the reviews answered in the plan except V10, a performance matter after a tag parity error (`doc/design_review.rst`)
- the RTL at full size (NUM_WALKS = 8, the accepted value nearest the planned cell count), frozen at commit 5174e89 (plan, section RTL freeze)
- the testbench: all twelve runs pass on the RTL, with the workload at 0.9265 lookups per cycle and coverage at 99.64% of lines and 99.30% of branches, in CI; the directed tests of the last mends fail on the RTL of commit 422eb86 (`runs/rtl_mend_5174e89.rst`)
- mutants: 28 of 30 and 20 of 20 caught (run `rtl_mend_5174e89`); survivors 11 and 22 are explained in `runs/mutants.rst`
- both Murphi models pass (`make model`, 34 checks), and every fix that they check is shown to be needed
- the floorplan, power grid, scan insertion and placement scripts, held to the floorplan and scan targets by `make check`
- the flow from a clean checkout to the final database, with a detailed route that ends without violations and an ECO stage that meets setup and hold on the extracted parasitics with the SRAM derates per corner (build of commit 9b624b1)
- on the final database of the build of commit 9b624b1 (run `signoff_9b624b1`): slack (setup +10.2 ps, hold +5.9 ps, estimates), gatesim (throughput and both latencies on the final netlist), LVS, equivalence, rtl, coverage, mutants, parasitics, corners and macros pass in the sign-off command, and our scan shift simulation (all eight chains), four-state reset check, cell shares, view check and the skew with OCV (75.6 ps at SS) pass

Open (each miss of a routed database is listed in `signoff/pending` with its figure):

- The layout of the RTL of commit 5174e89 (build of commit 51bb8a2): placement, the tree stage (insertion 415.9 ps and skew with OCV 74.5 ps at SS with placement parasitics) and the global route (no overflow, setup +10.1 ps and hold repaired before extraction, 125,021 cells) are done (`runs/layout_51bb8a2.rst`). The detailed route (about 2 h and 47 GB on 14 threads), the ECO and final stages, the views and a whole sign-off run (about 2 h on 8 jobs) remain, and every figure of a finished database below comes from the build of commit 9b624b1 until then.
- Clock insertion at SS: 367.7 ps against 350 (274.1 ps at FF) on the build of commit 9b624b1. The tree's stage budget from the corner port needs 354.4 ps derated at SS with minimum-width wires and gates of at most 12 flops (plan, section Clock), and wider trunk wires gain nothing under the platform's extraction.
- Slew: 76 pins over 320 ps at SS (worst 353.3 ps) and 132 at FF on eight nets of the build of commit 9b624b1. The new build hangs every clock gate's test enable on its flops' `scan_en` branch, aims its repairs before routing at 192 ps and splits nets of more than 64 loads (`runs/net_slew_9b624b1.rst`); the second ECO step can split routed nets, and its detailed route has not run.
- Clock slew at TT: 88.9 ps against 60 on 185 clock pins of the build of commit 9b624b1, all on leaves of 23 or 24 flops behind ICGx8DC gates, which the new tree no longer uses.
- DRC: two V1.S.2 markers on the build of commit 9b624b1, at router vias on the clock pins of two ICGx8DC gate copies; the new tree uses ICGx5 gates only, whose pins had none of the six such sites of that database.
- Power and IR drop: no figure on the build of commit 9b624b1, because the sign-off command's activity build of its final netlist read 0.8990 lookups per cycle. The cause was a race in our testbench between the fabric model and the agents on one `clk_core` edge, mended at commit c3cc5bb, after which the activity and gatesim builds of that netlist agree at 0.9031. The last IR figures (1.02% on VDD and 1.95% on VSS) are from the build of commit e78ba1b.
- A held parity-error way can outlive many sweeps while the table is full of sweep kinds, which keeps 4 KB invalidations sweeping (review finding V10); it costs time, not correctness.
