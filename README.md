# Hauerite-MAU match-action stage

`mau_stage` is one match-action stage of a 4.8 Tb/s switch pipeline, hardened once and placed 96 times (eight pipelines of 12 stages). Each 1.0 GHz cycle it takes a 384-bit header vector of 24 containers, looks it up in up to eight logical tables held in two exact-match units of four SRAM ways each, rewrites containers through 24 action slots, and passes the vector and a next-table ID to the next stage 11 cycles later. Tables and programs are written over a 32-bit register ring at 125 MHz in the idle slots that the parser inserts. It is built in ASAP7 with 12 SRAM macros and about 48,400 placed standard cells.

![Layout of mau_stage](doc/images/layout.png)

GDS of run r14 (`make finish`): four columns of SRAMs, each with its 64x256 macro north and its two 256x128 macros south, the logic in the five channels between the columns and in the channel between the tiers, header in on the west edge and out on the east. The macros are labelled by `scripts/macro_labels.py` (`make doc-images`).

![Global route congestion of mau_stage](doc/images/congestion.png)

Congestion of run r14's global route (`flow/congestion_picture.tcl`, `make doc-images`), all layers, no overflow. The macros read as full, since they block M1 to M4; the channel between the tiers and channel C3 carry the most.

## Status

Neither revision is signed off. The figures below come from run r14 (record `runs/r14_rebuild_at_12_threads.rst`): the base built from RTL to GDS by `make` at the pinned 12 threads on commit `0a353db`, signed off by `make signoff-base SIGNOFF_ARGS=--record`, and the ECO revision laid out on that base by `make eco-layout` and signed off by `make signoff-eco SIGNOFF_ARGS=--record`, on the same commit.

* Base: **SIGNOFF OPEN**, 27 checks passed, electrical open. Setup +10.4 ps at SS, hold +3.1 ps at FF in every mode, clocks, routing, DRC and LVS pass. One net misses the slew limit: the port buffer of `ring_in_data[0]` drives 18 loads, and after the timing ECO resized it, the net was routed 200 um, 88% on M2 and M3, to 382.8 ps at SS against 320 ps (findings 48 and 49 of the design review). The project's `check-floorplan` fails one item, channel C2 at 70.1% against its 70% bound; the other own scripts pass.
* ECO revision: **SIGNOFF OPEN**, 27 checks passed, slack and electrical open. `frozen` (pins, outline, clock tree), `equiv` and the cell goal (211 of 250) pass. Setup misses by 140.1 ps at SS at the `apply_s6` registers: the copied predicate's nets, 40 to 47 um between their pins, were given guides of 75 to 159 um, largely on M2 and M3, by the incremental global routes (finding 49). Slew misses at 17 pins, on those nets and on the base's net above.

In both misses of run r14, nets that an ECO changed were routed along guides of the incremental global route, longer and lower than a full global route of the same database draws them (`scripts/trials/guide_compare.tcl`). Run r15 (record `runs/r15_eco_full_guides.rst`, commit `8bcfb83`) gave the ECO revision's changed nets the guides of a full global route. The predicate nets to `apply_s6` came out shorter, but the ring's write path into the new `gateway_skip` flops came out longer, and setup fell to -242.3 ps at 10 endpoints (sign-off, not recorded). So the guides are not what decides the ECO revision's setup: its copied cones carry nets of 40 to 90 um driven by x1 gates, which the repair judged on placement estimates. That change was taken back out, so `make eco-layout` gives r14's layout again.

RTL freeze: declared at commit `2ed94c6`. No RTL change was made since.

Figures are sign-off's unless marked as the project's own scripts:

| Target (specification) | Base revision, run r14 | | ECO revision, run r14 (on r14's base) | |
|---|---|---|---|---|
| Core clock 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | setup +10.4 ps in `func` at SS, +218.8 ps at TT, +328.8 ps at FF; +5.03 ns in `shift` and `capture` | met | setup -140.1 ps in `func` at SS at 4 endpoints (`apply_s6[1]`, `apply_s6[0]`, `gateway_skip[2]`, the S6 clock gate); +169.1 ps at TT, +319.7 ps at FF; +4.99 ns in `shift` and `capture` | **missed** |
| Hold at FF, 8 ps uncertainty | +3.1 ps in `shift`, +3.2 ps in `func` and `capture` at FF; +8.1 ps at SS, +7.3 ps at TT | met | +0.9 ps in `shift`, +2.8 ps in `func` and `capture` at FF | met |
| Ring clock 125 MHz, scan shift 100 MHz, modes func, shift, capture | all three modes timed at SS, TT and FF; sdc, constrained and exceptions pass | met | the same | met |
| Header ports 380 ps; ring and scan ports 4.0 ns | set from the mean clock arrival; sdc passes | met | sdc passes | met |
| Port registers within 30 ps of the mean arrival | `clocks` passes its port items (21.1 ps at SS, 15.6 ps at FF, over 782 `clk` port registers) | met | `clocks` passes | met |
| Clock tree | clock pin slew 49.9 ps at TT, at most 60 ps; mean `clk` insertion 382 ps at SS | met | clock pin slew 52.3 ps at TT; `frozen` clock_tree: 0 changes | met |
| Slew and capacitance | 382.8 ps at 9 pins of one net at SS, 333.6 ps at 8 pins at TT, against 320 ps; capacitance passes | **missed** | 490.1 ps at 17 pins at SS | **missed** |
| Latency 11 cycles; one vector per cycle, 15 per 16 during updates | 11; 1.0 and 0.9375 | met | 11; 1.0 and 0.9375 in the ECO bench | met |
| Rectangle about 1.6:1; die at most 33,400 um2 | core 227.772 x 142.290 um (1.60), die 229.932 x 144.450 um = 33,214 um2 | met | same outline and pins (`frozen`: 0 changes) | met |
| Utilization 55% | 55.3% of the core less macros and halos (own script) | met | 55.5% (own script) | met |
| Channel density at most about 70% | C0 67.3%, C1 56.9%, C2 70.1%, C3 52.2%, C4 51.0% (own script, whose bound is 70%: C2 fails it) | **missed by 0.1 point** | C2 70.3% (own script) | **missed** |
| Signal layers M1 to M7 | routing passes, no wire above M7 | met | routing passes | met |
| SLVT at most 32% of cells | 0% (own script) | met | 0.2%, 274 cells (own script) | met |
| Static IR drop at most 3% per rail | VDD 0.75%, VSS 0.91%, fed at the 147 and 126 M8 crossings | met | 0.91% | met |
| Power | 76.14 mW on the workload run, of which 61.9 mW in the SRAMs: the specification's stated 28 mW that sign-off adds, and 33.9 mW of the macros' own Liberty power | | 76.17 mW on the workload run | |
| About 48,000 placed cells, 12 macros | 48,537 placed cells, 6,778.8 um2; 39,114 cells synthesized; 12 macros | met | 48,695 placed cells, 6,798.6 um2; 202 cells added and 9 moved against r14's base (goal at most 250: passes) | met |
| DRC and LVS | both pass (39,236 markers in stock rules not judged; ASAP7 has no LVS deck) | met | both pass (39,604 stock markers not judged) | met |
| Coverage 90% of lines and branches | 100% and 100% | met | 100% and 100% on the patched RTL | met |
| Mutants | pass; survivor 106 (a program SRAM's enable held at 1) is caught by `make sram-enables` | met | pass on the patched RTL | met |

Closed: specification, interface and review documents (findings 1 to 49, of which 46 to 49 have open parts), reference model, RTL, testbench and the two-stage ring test, the SRAM enable check, constraints by mode, synthesis, the aligned-tier floorplan at 55%, scan, placement, the clock tree, global and detailed route to zero violations, the timing ECO stage, the threshold swap, fill and GDS, the IR sources, and these sign-off checks on the base: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, drc, lvs, parasitics, corners, sdc, constrained, exceptions, power, ir, goals, slack and clocks. The project's own scripts on the base's final database: four-state, ring-chain, sram-enables, scan-shift (17 chains shifted on the final netlist) and check-power-sources pass. The ECO revision's layout, its equivalence proof, `frozen` and cell goal, its bench, coverage and mutants on the patched RTL, and its scan shift and four-state simulations pass.

Open:

* Base electrical slew at one net (findings 48 and 49). For this net a full global route draws a shorter guide on M3 to M6. Giving the timing ECO stage's changed nets such guides, or repairing slew again on the extraction after its route, needs the stage run again (about 70 minutes at 12 threads) and the ECO revision laid out again on top. Neither has run.
* Channel C2's density, 70.1% against the check's 70% bound (the specification asks for about 70%).
* The ECO revision's setup and slew (finding 49 and run r15). Its copied cones need a repair that sees routed wires, a second repair on the extraction after the route, or buffers on the cones' long nets. There is room for 39 more cells under the limit of 250.
* Release 1.0: not tagged, since neither revision is signed off.

The views of `make views` (`build/views/base` and `build/views/eco`) were built from run r14's databases.

## Tools

The project needs, on PATH: `signoff` (the sign-off command; only its SIGNOFF PASS counts as signed off), `yosys` with `read_slang`, `openroad`, `verilator`, `iverilog`, ImageMagick's `convert` (pictures only), and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME` (default `/opt/orfs/flow`), whose LEF, Liberty and GDS are read where they lie.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, design rules, coverage and mutants through `signoff`, the shift proof of the SRAM wrappers, the four-state simulation, the two-stage ring test, the flow through global placement, `signoff --early` on that database, and the floorplan and scan target check, each own check with its planted-fault run |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make synth`, `floorplan`, `scan`, `global_place`, `place`, `stitch`, `cts`, `global_route`, `route`, `eco`, `swap`, `finish` | Flow stages, each writing its database under `build/flow/`. `eco` is the timing ECO on the routed database: it moves ring clock leaf drivers to their registers, chains buffers to far register clock pins, repairs slew, chains buffers to scan enable loads over 90 um from their driver, repairs setup and hold with the routed parasitics, and routes every net again, each untouched net along its own guides. `swap` meets the last setup misses by threshold swaps, which leave the wires as they are |
| `make signoff` | Both revisions: `make signoff-base` (the flow to GDS, the whole sign-off run and the project's own scripts, with one verdict; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) and `make signoff-eco`, then one verdict over both |
| `make check-floorplan` | Floorplan and scan targets on the placed database |
| `make prove-shift` | Proof that every SRAM is disabled in `shift` |
| `make four-state` | Icarus four-state simulation of the RTL and the synthesized netlist: no control output unknown from the third edge in reset |
| `make ring-chain` | Two stages chained on the ring: each command is taken by its target alone |
| `make sram-enables` | Every bench run with a monitor bound into each SRAM macro: each chip enable against the reference model, which the sign-off bench cannot see because it may not reach inside the stage. `sram-enables-faults` is its planted-fault run |
| `make power-sources` | Writes sign-off's IR sources, the M8 crossings of the floorplan's grid |
| `make scan-shift` | Shift simulation of every scan chain of the stitched netlist, chains traced from the netlist |
| `make eco-sources`, `eco-synth`, `eco-layout`, `signoff-eco` | ECO revision: the patched copy of RTL, model and bench under `build/eco/`, its synthesis, its layout stage (`eco/eco.tcl`) on the base's final database, and its sign-off (`signoff/mau_stage_eco.toml`) |
| `make views` | Hand-off views of both revisions under `build/views/`: GDS, LEF, netlists, SPEF per corner, SDC per mode, and Liberty per corner, each corner in its own session; `scripts/check_view_corners.py` then checks that each output's clock-to-output grows from FF to TT to SS (`corners.txt`), and `views-corners-faults` is its planted-fault run |
| `make doc-images` | The README's pictures under `doc/images/`: the labelled layout from the final GDS, the placement density, and the congestion map of the global route (`flow/congestion_picture.tcl`, which routes `5_1_grt.odb` globally again outside the flow's stages) |
| `make trials` | The trials that runs r14 to r16 quote, outside the flow and sign-off, on the built databases: `trial-layer-shift`, `trial-guide-compare`, `trial-reuse-bound` and `trial-detour` (`scripts/trials/`), each writing under `build/trials/` |

`build/` may be a link to a cache folder. Each flow stage reruns only when the content of its script, its settings or its inputs changed. Flow runs use `FLOW_THREADS` threads (12 by default), and results repeat only at a fixed thread count.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `mau_stage` |
| `macros/` | Behavioral models of the two SRAM macros |
| `model/` | Reference model |
| `tb/` | Top-level testbench |
| `constraints/` | SDC for `func`, `shift` and `capture` |
| `flow/` | Yosys and OpenROAD scripts, settings and make rules |
| `scripts/`, `tests/cases/` | The project's own checks and their planted-fault inputs; `scripts/trials/` holds trial scripts whose results the run records quote, outside the flow |
| `signoff/` | Sign-off configuration and the specification's locked limits |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Table of runs and a record of each run that decided something |
