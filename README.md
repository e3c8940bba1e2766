# Hauerite-MAU match-action stage

`mau_stage` is one match-action stage of a 4.8 Tb/s switch pipeline, hardened once and placed 96 times (eight pipelines of 12 stages). Each 1.0 GHz cycle it takes a 384-bit header vector of 24 containers, looks it up in up to eight logical tables held in two exact-match units of four SRAM ways each, rewrites containers through 24 action slots, and passes the vector and a next-table ID to the next stage 11 cycles later. Tables and programs are written over a 32-bit register ring at 125 MHz in the idle slots that the parser inserts. It is built in ASAP7 with 12 SRAM macros and 49,041 placed standard cells.

![Layout of mau_stage](doc/images/layout.png)

GDS of run r06 (`make finish`): four columns of three SRAMs, with the logic in the five channels between them, header in on the west edge and out on the east.

## Status

The first full pass has run from RTL to GDS, and one whole sign-off run has been made on it (run r06). The design is **not signed off**: the verdict is SIGNOFF FAIL, with 22 checks passed and six failed, each listed in `signoff/pending`. Detailed routing was stopped after its second iteration with 26,253 violations, and routing, DRC, LVS and most of the slack misses follow from that.

RTL freeze: declared at commit `2ed94c6`. From here an RTL change needs a reason from a report, a review finding or a failing test.

Figures from run r06 (RTL of commit `2ed94c6`, flow of the commit that lands r06), by sign-off unless marked as the project's own scripts:

| Target (specification) | Measured | |
|---|---|---|
| Core clock 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | setup slack -68.1 ps in `func` at SS (288 endpoints, S7 action path); +166 ps at TT, +294 ps at FF; +5.1 ns in `shift` and `capture` | **missed** |
| Hold at FF, 8 ps uncertainty | `func` -2.3 ps at FF (+13.4 at SS); `shift` and `capture` -28.9 ps on the reset synchronizers' first flops | **missed** |
| Ring clock 125 MHz, scan shift 100 MHz, modes func, shift, capture | all three modes timed at SS, TT and FF; sdc, constrained and exceptions pass | met |
| Header ports 380 ps; ring and scan ports 4.0 ns | set from the mean clock arrival; sdc passes | met |
| S1 and S11 port registers within 30 ps of the mean arrival | 13.2 ps at SS, 12.2 ps at FF (782 registers); ring port registers 35.4 ps | met |
| Clock tree | `clk` mean insertion 359 ps at SS, skew 78 ps; clock slew 146.8 ps at TT at 108 `ring_clk` pins against 60 ps | **missed** (slew) |
| Latency 11 cycles; one vector per cycle, 15 per 16 during updates | 11; 1.0 and 0.9375 | met |
| Rectangle about 1.6:1 | core 224.802 x 140.400 um (1.60), die 226.962 x 142.560 um | met |
| Utilization 55% | 59.5% of the core less macros and halos (own script); 77.3% of the whole core (`utilisation_pct`) | over |
| Channel density at most about 70% | C0 82.7%, C1 63.9%, C2 71.1%, C3 55.6%, C4 54.2% (own script) | **missed** (C0, C2) |
| Signal layers M1 to M7 | no wire above M7; the router stopped with violations | **missed** (routing) |
| SLVT at most 32% of cells | 0% (own script) | met |
| Static IR drop at most 3% per rail | VDD 1.29%, VSS 1.47%, fed at the 147 and 126 M8 crossings | met |
| Power | 75.96 mW on the workload run, 62.0 mW of it the SRAMs' stated power | |
| About 48,000 placed cells, 12 macros | 49,041 placed cells, 6,788.8 um2; 37,143 logic cells synthesized; 12 macros | met |
| DRC and LVS | 1,412 DRC markers in 16 rules; 344 shorts | **missed** |
| Coverage 90% of lines and branches | 100% and 100% | met |

Closed: specification, interface and review documents (findings 1 to 25), reference model, RTL with `ACTION_SLOTS` = 24, testbench (11 runs) and the two-stage ring test, constraints by mode, synthesis, floorplan, scan flop swap and 17 stitched chains, placement, the clock tree balanced by register group with the SRAMs on a tree of their own, global route with repair and no overflow, fill and GDS, the IR sources at the M8 crossings, and these sign-off checks: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, parasitics, corners, sdc, constrained, exceptions, power, ir and goals.

Open: detailed routing (it converges slowly, and the router was stopped), and with it routing, DRC, LVS and the setup miss on the S7 action path; hold in `shift` and `capture` on the reset synchronizers; the ring node's clock slew; slew and buffers at the scan ports; channel densities C0 and C2; about 2,800 hold buffers, most on the header pipeline between stages behind different clock gates. The ECO revision has not been started. The outline above is ready to join the locked limits.

## Tools

The project needs, on PATH: `signoff` (the sign-off command; only its SIGNOFF PASS counts as signed off), `yosys` with `read_slang`, `openroad`, `verilator`, `iverilog`, ImageMagick's `convert` (pictures only), and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME` (default `/opt/orfs/flow`), whose LEF, Liberty and GDS are read where they lie.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, design rules, coverage and mutants through `signoff`, the shift proof of the SRAM wrappers, the four-state simulation, the two-stage ring test, the flow through global placement, `signoff --early` on that database, and the floorplan and scan target check, each own check with its planted-fault run |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make synth`, `floorplan`, `scan`, `global_place`, `place`, `stitch`, `cts`, `global_route`, `route`, `eco`, `finish` | Flow stages, each writing its database under `build/flow/`. `eco` repairs timing on the routed database and passes it through unchanged while router violations remain |
| `make signoff` | The flow to GDS, the whole sign-off run and the project's own scripts, with one verdict. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make check-floorplan` | Floorplan and scan targets on the placed database |
| `make prove-shift` | Proof that every SRAM is disabled in `shift` |
| `make four-state` | Icarus four-state simulation of the RTL and the synthesized netlist: no control output unknown from the third edge in reset |
| `make ring-chain` | Two stages chained on the ring: each command is taken by its target alone |
| `make sram-enables` | Every bench run with a monitor bound into each SRAM macro: each chip enable against the reference model, which the sign-off bench cannot see because it may not reach inside the stage. `sram-enables-faults` is its planted-fault run |
| `make power-sources` | Writes sign-off's IR sources, the M8 crossings of the floorplan's grid |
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
