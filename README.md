# Fussen-ATU

Fussen-ATU is the accelerator translation unit of a server processor: a hashed page-table translation cache of 2,048 entries that serves four accelerator ports, records which units hold each entry, and turns snooped invalidations into shootdowns.
It is one flat block in ASAP7 at 800 MHz, with 18 SRAM macros, built with OpenROAD-flow-scripts and our own Tcl hooks.

The block is not signed off. Its RTL is frozen at commit 38ef3a4.
Two passes have been routed. The first went through a whole sign-off run (SIGNOFF FAIL, run `signoff_e79ba04`). The second was repaired by the ECO stage to setup and hold met at the extracted parasitics, and its final database passed our scan, reset and cell-share checks but missed the clock limits: 497.0 ps of insertion and 156.5 ps of skew at SS against 350 and 80 (run `final_2155dca`). Its whole sign-off run was lost with the machine it ran on before it reached a verdict.
Release 1.0 has not been reached: the clean-checkout `make signoff` at commit 64698e4 had reached the detailed route when this revision was written (see Release 1.0 below).

![Layout of the block after detailed routing on the second pass (commit f4e9d3f), macros in blue](runs/layout.png)

## Targets

Figures name the run in `runs/` that made them (`runs/runs.csv`) and its commit.
The RTL figures come from the sign-off command's bench check on the frozen RTL (commit 38ef3a4), and the netlist figures from its gate-level check on the synthesized and final netlists of the first pass (every run from three random starts and from all ones).
Sign-off figures come from the whole sign-off run on the first pass's unrepaired routed database (run `signoff_e79ba04`).
The second pass's figures come from its ECO'd final database (runs `eco_2155dca` and `final_2155dca`, commit 2155dca, record `runs/eco_second_pass.rst`), timed with the extracted parasitics by the ECO stage and measured by our own checks.
Figures at global route are estimates at the global route's parasitics (run `grt_64698e4`, the release build).

| target | limit | measured | run |
|---|---|---|---|
| sustained lookups per cycle | at least 0.9 | 0.9038 on the frozen RTL, its synthesized netlist and the first pass's final netlist | `rtl_freeze`, commit 38ef3a4; `signoff_e79ba04` |
| workload hit rate | 94% to 96% | 94.41% on the same three | `rtl_freeze`; `signoff_e79ba04` |
| hit latency | at most 7 cycles | 5 on the same three | `rtl_freeze`; `signoff_e79ba04` |
| shootdown latency | at most 7 cycles | 6 on the same three | `rtl_freeze`; `signoff_e79ba04` |
| setup slack at SS, 0.63 V, 100 C, 40 ps uncertainty | at least 0 | +10.6 ps after the ECO stage's threshold swaps, extracted (second pass); +10.4 ps at global route (release build, estimated); -1188.9 ps at sign-off (first pass, unrepaired) | `eco_2155dca`; `grt_64698e4`; `signoff_e79ba04` |
| hold slack at SS and FF | at least 0 | met after the ECO stage, +2.3 ps extracted before it (second pass); +15.0 ps at global route (release build, estimated); -269.8 ps at sign-off (first pass) | `eco_2155dca`, `route_f4e9d3f`; `grt_64698e4`; `signoff_e79ba04` |
| clock insertion, corner port to every flop and macro clock pin | at most 350 ps | 497.0 ps at SS and 336.7 ps at FF, routed and extracted (second pass); 530.5 ps at SS after the tree (release build, estimated) | `final_2155dca`; `cts_64698e4` |
| clock skew across flops and macro clock pins | at most 80 ps | 156.5 ps at SS and 105.3 ps at FF, routed and extracted (second pass) | `final_2155dca` |
| hold buffers | at most 10% of cell area | 2.95% (7,950 cells) | `final_2155dca` |
| SLVT cells | at most 28% of cells | 9.58% (11,248 of 117,459) | `final_2155dca` |
| static IR drop | at most 2.5% per rail | 1.11% on VDD and 1.89% on VSS, static, at the workload's power, sources at the bump pads (SRAM power is an estimate) | `signoff_e79ba04` |
| global routing overflow | none | 0 | `grt_64698e4`, commit 64698e4 |
| routing violations | none | 12 Rect Only on M5 by the router and the sign-off routing check, all on the clock trunk's double-width wires (second pass); 71,315 at sign-off on the first pass, whose database was written after extraction | `layout_f4e9d3f`; `signoff_e79ba04` |
| DRC | no class beyond a stock block's | 5 markers in the command's sample of 139 of 693 windows, all on the trunk's double-width wires (second pass) | `layout_f4e9d3f` |
| starting utilization | 52% | 52.0%; 53.3% at global placement | `place_walks8`, commit 31d3011; `route_fourth_pass` |
| standard cells | about 50,000 (the plan's estimate before the RTL, corrected to about 108,000 after synthesis) | 107,678 after synthesis at NUM_WALKS = 8; 117,459 on the second pass's final database | `synth_7256e85`; `final_2155dca` |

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

## Status

The RTL is frozen at commit 38ef3a4 (see the plan, section RTL freeze). Later RTL changes need a reason from a report, a review or a failing test.

Closed:

- the specification, the interface and the review table, with the six cases of the second plan review settled
- the RTL at full size (NUM_WALKS = 8, the accepted value nearest the planned cell count), frozen
- the testbench: all twelve runs pass on the frozen RTL, with the workload at 0.9038 lookups per cycle; coverage 99.6% of lines and 99.2% of branches, in CI
- mutants: 28 of 30 and 20 of 20 caught on the RTL before freeze (`runs/mutants.rst`); survivors 11 and 22 are explained there
- both Murphi models pass, and every fix that they check is shown to be needed
- the floorplan, power grid, scan insertion and placement scripts, held to the floorplan and scan targets by `make check`
- a whole sign-off run on a routed database, to its verdict (`runs/signoff_e79ba04.rst`): 21 checks pass, among them bench, gatesim on the final netlist, equiv, crossings, power, ir (1.11% on VDD, 1.89% on VSS) and goals; on the same database our scan shift simulation (all eight chains) and four-state reset check pass and the cell shares are within their limits
- global routing has no overflow, and on the second pass it meets setup and hold at the global route's parasitics with its own repair (`runs/route_fourth_pass.rst`)

Open (each miss is listed in `signoff/pending`):

- The first pass's sign-off run gave SIGNOFF FAIL. The routing check fails with 71,315 violations of the router's rules where the router counted 3, most of them M2 minimum area at V1 and V2 stacked on a pin, which also show as V1 enclosure markers in the DRC deck. Slack (setup -1188.9 ps, hold -269.8 ps), electrical (5,289 pins over the slew limit), clocks (port skew 179 ps against 62.5), drc, lvs (22 M2 shapes missing from the GDS) and rtl are open with their figures. That database was globally routed with M2 and M3 held back at 0.65 and 0.50, which detoured 1,047 nets across the macro row, and nothing was repaired after the tree.
- The rtl check's 7,114 unpaired registers came from synthesis, which merged the words of register arrays and named their flops as bits of one word. Synthesis now maps the arrays word by word (commit 7256e85). On the second pass's tree database the rtl check alone passes every comparison (753 of 753 outputs, every register paired), with 4,990 of 78,921 compare points resting on random cycles instead of a proof; the row stays open until a whole run on the new final netlist.
- The clock tree misses both clock limits after three attempts. The third tree drives every flop from its clock gate directly, with copies of the large gates, and is SLVT: 498.6 ps of insertion and 137.6 ps of skew at SS, estimated, against 350 and 80 (617 and 208 on the first pass's tree). The trunk from the corner port takes 146 ps.
- The second pass's detailed route took 2 h 3 min on 14 threads and ended with 12 Rect Only violations on M5 on two nets, one of them a trunk net. Extracted, it misses setup by 122.9 ps (TNS -10.9 ns, worst at the arbiter's set registers) and meets hold; it has had no ECO repair. The route still peaks near 48 GB, so it needs a swap file on this 47 GB machine.
- The ECO stage now repairs setup on the routed database only by sizing and threshold and pin swaps, since buffering there stopped on RSZ-0074; this has not yet run. Its router pass reruns the whole design and needs as much memory as the detailed route.
- The block has 107,678 cells after synthesis and 116,648 after the third tree, against about 50,000 planned, although NUM_WALKS is at its smallest accepted value.
- CI takes about 24 minutes against the 20-minute aim, most of it synthesis and global placement; synthesis now peaks at 12 GB.
