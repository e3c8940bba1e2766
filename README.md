# Hauerite-MAU match-action stage

`mau_stage` is one match-action stage of a 4.8 Tb/s switch pipeline, hardened once and placed 96 times (eight pipelines of 12 stages). Each 1.0 GHz cycle it takes a 384-bit header vector of 24 containers, looks it up in up to eight logical tables held in two exact-match units of four SRAM ways each, rewrites containers through 24 action slots, and passes the vector and a next-table ID to the next stage 11 cycles later. Tables and programs are written over a 32-bit register ring at 125 MHz in the idle slots that the parser inserts. It is built in ASAP7 with 12 SRAM macros, 41,177 placed cells before the clock tree and 54,201 instances after it.

![Placement density of mau_stage](doc/images/placement.png)

Placement density of commit `ccd6cf8`, run r03 (`make place`): four macro columns, the five channels between them, header in on the west edge and out on the east.

## Status

The RTL, reference model, testbench, constraints and the flow through placement are complete, and scan stitching, the clock tree and global routing have run. The design is **not signed off**: detailed routing, GDS and the whole sign-off run have not been done yet.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| Core clock 1.0 GHz at SS, 0.63 V, 100 C with 5% OCV, 30 ps setup uncertainty | worst setup slack +0.1 ps after placement (ideal clock), -9.9 ps after the clock tree, -60.7 ps at global route with no repair there | r03, `ccd6cf8`; r05, `9b248a5` |
| Hold at FF, 8 ps uncertainty | +9.6 ps after the clock tree, -12.5 ps at global route | r05, `9b248a5` |
| Port registers within 30 ps of the mean clock arrival | -7.5 to +82.2 ps at SS: **missed** | r05, `9b248a5` |
| Ring clock 125 MHz, scan 100 MHz, modes func, shift, capture | all three modes constrained; `signoff --early` passes sdc, constrained, exceptions | r03, `ccd6cf8` |
| Header ports 380 ps, ring and scan ports 4.0 ns | set from the mean clock arrival; early run passes | r03, `ccd6cf8` |
| Latency 11 cycles | 11 (`bench_latency_cycles`) | bench, `ccd6cf8` |
| One vector per cycle, 15 per 16 during updates | 1.0 and 0.9375 | bench, `ccd6cf8` |
| Rectangle about 1.6:1 | core 223.88 x 139.86 um, 1.60 | r03, `ccd6cf8` |
| Utilization 55% | 55.5% of the core less macros and halos by `make check-floorplan` (55.8% of the rows by the flow's report; 76.0% counting macros and taps) | r03, `ccd6cf8` |
| Signal layers M1 to M7 | M2 to M7 at global route, no overflow; not routed in detail | r05, `9b248a5` |
| SLVT at most 32% of cells | 0% (LVT and RVT only) | r03, `ccd6cf8` |
| Static IR drop at most 3% per rail | not run | open |
| About 48,000 placed cells, 12 macros | 41,177 cells before the clock tree; 54,201 instances after it, 6,000 of them hold buffers; 12 macros | r03, `ccd6cf8`; r05, `9b248a5` |

Closed: specification and interface documents, review table, reference model, full RTL with `ACTION_SLOTS` = 24, testbench (11 runs, all passing; mutants 29 of 30 and 18 of 20 in control logic; coverage 100% of lines and 99.1% of branches), constraints by mode, synthesis, floorplan, scan flop swap, placement with repair at SS and FF, 17 stitched scan chains that `make scan-shift` shifts through, and the four-state simulation of the control outputs on the RTL and the synthesized netlist.

Open: the port-register spread and late SRAM clocks of the clock tree, the 6,000 hold buffers on the scan inputs, timing repair at global route, detailed routing, GDS, power and IR drop, and every sign-off check beyond `lock`, `design`, `bench`, `coverage`, `mutants` and the early checks. `make signoff` is written but has not been run. The ECO revision has not been started. RTL freeze has not been declared. Synthesis stores alternate pipeline stages inverted (runs r01), which sign-off's equivalence checks have not yet been run on.

## Tools

The project needs, on PATH: `signoff` (the sign-off command; only its SIGNOFF PASS counts as signed off), `yosys` with `read_slang`, `openroad`, `verilator`, `iverilog`, ImageMagick's `convert` (pictures only), and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME` (default `/opt/orfs/flow`), whose LEF, Liberty and GDS are read where they lie.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, design rules, coverage and mutants through `signoff`, the shift proof of the SRAM wrappers, the four-state simulation, the flow through global placement, `signoff --early` on that database, and the floorplan and scan target check with its planted-fault run |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make synth`, `floorplan`, `scan`, `global_place`, `place`, `stitch`, `cts`, `global_route`, `route`, `finish` | Flow stages, each writing its database under `build/flow/` |
| `make signoff` | The flow to GDS, the whole sign-off run and the project's own scripts, with one verdict (not yet run) |
| `make check-floorplan` | Floorplan and scan targets on the placed database |
| `make prove-shift` | Proof that every SRAM is disabled in `shift` |
| `make four-state` | Icarus four-state simulation of the RTL and the synthesized netlist: no control output unknown from the first edge in reset |
| `make scan-shift` | Shift simulation of every scan chain of the stitched netlist, chains traced from the netlist |

`build/` may be a link to a cache folder. Each flow stage reruns only when the content of its script, its settings or its inputs changed. Flow runs use `FLOW_THREADS` threads (6 by default), and results repeat only at a fixed thread count.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `mau_stage` |
| `macros/` | Behavioral models of the two SRAM macros |
| `model/` | Reference model |
| `tb/` | Top-level testbench |
| `constraints/` | SDC for `func`, `shift` and `capture` |
| `flow/` | Yosys and OpenROAD scripts, settings and make rules |
| `scripts/`, `tests/cases/` | The project's own checks and their planted-fault inputs |
| `signoff/` | Sign-off configuration and the specification's locked limits |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Table of runs and a record of each run that decided something |
