# Fussen-ATU

Fussen-ATU is the accelerator translation unit of a server processor: a hashed page-table translation cache of 2,048 entries that serves four accelerator ports, records which units hold each entry, and turns snooped invalidations into shootdowns.
It is one flat block in ASAP7 at 800 MHz, with 18 SRAM macros, built with OpenROAD-flow-scripts and our own Tcl hooks.

The block is not signed off, and release 1.0 has not been reached.
The RTL is frozen at commit 5174e89, after the mends of a sweep that cleared a held way with a tag parity error and of a held-victim fill starved by a stream of invalidations (`runs/rtl_mend_5174e89.rst`).
Its layout, the build of commit 51bb8a2 taken to GDS at commit ae68a14 (run `layout_51bb8a2`, `runs/layout_51bb8a2.rst`), is the hand-off database, and a whole sign-off run on it reads SIGNOFF FAIL with 22 checks passed (run `signoff_51bb8a2`, `runs/signoff_51bb8a2.rst`).
Three of its four failed checks (power, IR drop and DRC) fail only on pending rows of the previous database that nothing fails under any more, and those rows are removed. Its misses are one hold path of -5.6 ps at SS from the port `scan_in[7]`, which has no buffer, into its chain's first flop, the clock slew of 2 pins at TT (60.8 ps against 60), and the clock insertion at SS (367.1 ps against 350).
The previous database (build of commit 9b624b1) missed the slew of 76 pins, the clock slew of 185 pins, two DRC markers and the power and IR figures, all of which pass now.

![Layout of the final database of the build of commit 51bb8a2, macros in blue](runs/layout.png)

## Targets

Each figure names its run in `runs/runs.csv`.
RTL figures come from the sign-off command's bench check on the RTL of commit 5174e89 (run `rtl_mend_5174e89`), with the workload's warm-up of 16,000 cycles.
Final-netlist and layout figures come from the final database of the build of commit 51bb8a2 (runs `final_51bb8a2` and `signoff_51bb8a2`).
Slack figures include the paths through the SRAM macros, whose Liberty views are typical only, so they are estimates even where the SRAMs are derated per corner (plan, section SRAM derates), and so are the power and the IR drop.

| target | limit | measured | run |
|---|---|---|---|
| sustained lookups per cycle | at least 0.9 | 0.9265 on the RTL, the synthesized netlist and the final netlist | `rtl_mend_5174e89`; `signoff_51bb8a2` |
| workload hit rate | 94% to 96% | 94.39% on the RTL, the synthesized netlist and the final netlist | `rtl_mend_5174e89`; `signoff_51bb8a2` |
| hit latency | at most 7 cycles | 5 on the RTL and on each netlist | `rtl_mend_5174e89`; `signoff_51bb8a2` |
| shootdown latency | at most 7 cycles | 6 on the RTL and on each netlist | `rtl_mend_5174e89`; `signoff_51bb8a2` |
| setup slack at SS, 0.63 V, 100 C, 40 ps uncertainty | at least 0 | estimate: +10.2 ps, every mode and corner, at a clock-gate enable | `signoff_51bb8a2` |
| hold slack at SS and FF | at least 0 | -5.6 ps at SS, -4.2 ps at FF, on the one path from `scan_in[7]` into its chain's first flop (miss); every other endpoint at least +5.8 ps (FF, estimate) | `signoff_51bb8a2` |
| clock insertion, corner port to every flop and macro clock pin | at most 350 ps | 367.1 ps at SS (miss), 271.7 ps at FF | `final_51bb8a2` |
| clock skew across flops and macro clock pins, with OCV | at most 80 ps | 76.6 ps at SS and 58.3 ps at FF, worst launch and capture pair with common-path credit | `final_51bb8a2` |
| hold buffers | at most 10% of cell area | 2.61% (7,550 cells) | `final_51bb8a2` |
| SLVT cells | at most 28% of cells | 13.25% (16,569 of 125,021) | `final_51bb8a2` |
| static IR drop | at most 2.5% per rail | 1.27% on VDD and 1.95% on VSS at TT, at the workload's 116.7 mW (estimate: the SRAM power rests on the plan's figures) | `signoff_51bb8a2` |
| global routing overflow | none | 0 | `layout_51bb8a2_grt` |
| routing violations | none | 0 after the detailed route; the sign-off routing check passes (no rule violation, short or open) | `layout_51bb8a2_drt`; `signoff_51bb8a2` |
| DRC | no class beyond a stock block's | none in the command's sample of windows | `signoff_51bb8a2` |
| slew and capacitance | Liberty's limits | met at SS, TT and FF; `scan_in[7]` has no port buffer (miss of the command's electrical check) | `signoff_51bb8a2` |
| clock slew at TT | 60 ps (sign-off clocks check) | 60.8 ps on 2 of 25,548 clock pins (miss) | `signoff_51bb8a2` |
| starting utilization | 52% | 52.0%; 57.11% on the final database | `place_walks8`, commit 31d3011; `final_51bb8a2` |
| standard cells | about 50,000 (the plan's estimate before the RTL, corrected to about 108,000 after synthesis) | 109,758 after synthesis at NUM_WALKS = 8; 125,021 on the final database | `layout_51bb8a2`; `final_51bb8a2` |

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
On a machine of 15 cores and 47 GiB the build of commit 51bb8a2 took 11 min for synthesis, about 36 min to placement, 23 min for the tree stage (8 threads), 1 h 36 min for the global route, 2 h 22 min for the detailed route, 7 min for the ECO stage, 11 min for the final stage and 5 min for the views, and the sign-off command 1 h 54 min on 8 jobs, so a clean-checkout `make signoff` takes about 7 h 20 min, and no single run of it has yet gone from a clean checkout to a verdict.
`make report` reports placed timing by endpoint group, `make clock_doc` regenerates `doc/clock_report.rst`, `make picture` draws `runs/layout.png`, and `make model` runs the Murphi models (about 16 minutes on three threads, outside CI).

`make eco ECO_REPAIR=0` keeps the routed database as it is, with no timing repair and no second router pass.
The ECO stage inserts no hold buffer unless `ECO_HOLD_BUFFERS=1`: a hold buffer needs a detailed route over the whole die, which in the same session as the timer ran out of memory (`runs/layout_51bb8a2.rst`), so the hold misses left after the route are reported and stand.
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
- the flow from a clean checkout to the final database, with a detailed route that ends without violations and an ECO stage that meets setup on the extracted parasitics with the SRAM derates per corner (build of commit 51bb8a2)
- on the final database of the build of commit 51bb8a2 (run `signoff_51bb8a2`): setup (+10.2 ps, estimate), gatesim (throughput and both latencies on the final netlist), slew, capacitance and fanout, DRC, LVS, power (116.7 mW at TT), static IR drop (1.27% on VDD and 1.95% on VSS), equivalence, crossings, rtl, coverage, mutants, parasitics, corners and macros pass in the sign-off command, and our scan shift simulation (all eight chains), four-state reset check, cell shares, view check and the skew with OCV (76.6 ps at SS) pass

Open (each miss of the routed database is listed in `signoff/pending` with its figure):

- Hold at `scan_in[7]`: -5.6 ps at SS, -3.1 ps at TT and -4.2 ps at FF on the one path from the port into the SI pin of chain 7's first flop, in both modes; the command's electrical check also fails that port for having no buffer. The scan stitch joins each `scan_in` port's net straight to its chain's first flop, and hold repair happened to buffer the other seven. The ECO stage's hold buffer was killed for memory in its reroute, so the mend, a port buffer in an ECO step whose detailed route runs in a session of its own, has not run.
- Clock insertion at SS: 367.1 ps against 350 (271.7 ps at FF). The tree's stage budget from the corner port needs 354.4 ps derated at SS with minimum-width wires and gates of at most 12 flops (plan, section Clock), and wider trunk wires gain nothing under the platform's extraction.
- Clock slew at TT: 60.8 ps against 60 on 2 of 25,548 clock pins (185 pins at 88.9 ps on the build of commit 9b624b1, whose ICGx8DC leaves the tree no longer uses).
- A held parity-error way can outlive many sweeps while the table is full of sweep kinds, which keeps 4 KB invalidations sweeping (review finding V10); it costs time, not correctness.
