# Fussen-ATU

Fussen-ATU is the accelerator translation unit of a server processor: a hashed page-table translation cache of 2,048 entries that serves four accelerator ports, records which units hold each entry, and turns snooped invalidations into shootdowns.
It is one flat block in ASAP7 at 800 MHz, with 18 SRAM macros and about 50,000 standard cells, built with OpenROAD-flow-scripts and our own Tcl hooks.

![Layout of the routed block](runs/layout.png)

## Targets

| target | limit | measured | run |
|---|---|---|---|
| sustained lookups per cycle | at least 0.9 | not yet measured | `+test=workload` |
| workload hit rate | 94% to 96% | not yet measured | `+test=workload` |
| hit latency | at most 7 cycles | not yet measured | `+test=latency`, final netlist |
| shootdown latency | at most 7 cycles | not yet measured | `+test=latency`, final netlist |
| setup slack at SS, 0.63 V, 100 C, 40 ps uncertainty | at least 0 | not yet measured | sign-off timing |
| hold slack at SS and FF, 8 ps uncertainty | at least 0 | not yet measured | sign-off timing |
| clock insertion, corner port to every flop and macro clock pin | at most 350 ps | not yet measured | clock report |
| clock skew across flops and macro clock pins | at most 80 ps | not yet measured | clock report |
| hold buffers | at most 10% of cell area | not yet measured | hold-buffer script |
| SLVT cells | at most 28% of cells | not yet measured | sign-off |
| static IR drop | at most 2.5% per rail | not yet measured | sign-off `ir` |
| starting utilization | 52% | not yet measured | floorplan |
| standard cells | about 50,000 | not yet measured | synthesis |

## Test

```
make test
```

## Contents

- `rtl/`: the SystemVerilog of the block, one module per file
- `tb/`: the self-checking testbench
- `model/`: the reference model and the Murphi models of the invalidation protocol
- `constraints/`: the SDC of each mode
- `flow/`: the flow configuration and the floorplan, power grid, clock, repair and ECO scripts
- `signoff/`: the sign-off configuration and the locked limits
- `doc/`: the plan, the interface, the integration notes and the design review
- `runs/`: the table of runs and a record of each run that decided something
- `tests/`: test inputs written here (`cases/`) and taken from elsewhere (`fixtures/`)

## Tools

- OpenROAD-flow-scripts with its ASAP7 platform
- Yosys with its built-in `read_slang`
- Verilator 5
- rumur, for the Murphi models
- Icarus Verilog and Python 3
- `signoff`, the sign-off command, which the project needs and does not contain

## Status

Nothing is closed yet.
The specification and the design review are written, and the RTL, the testbench, the models and the flow are open.
Every target above is open until it is measured on the routed block, and the block is not signed off.
