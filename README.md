# Hauerite-MAU match-action stage

`mau_stage` is one match-action stage of a 4.8 Tb/s switch pipeline, hardened once and placed 96 times (eight pipelines of 12 stages). Each 1.0 GHz cycle it takes a 384-bit header vector of 24 containers, looks it up in up to eight logical tables held in two exact-match units of four SRAM ways each, rewrites containers through 24 action slots, and passes the vector and a next-table ID to the next stage 11 cycles later. Tables and programs are written over a 32-bit register ring at 125 MHz in the idle slots that the parser inserts. It is built in ASAP7 with 12 SRAM macros and about 48,500 placed standard cells.

![Layout of mau_stage](doc/images/layout.png)

GDS of run r17 (`make finish`): four columns of SRAMs, each with its 64x256 macro north and its two 256x128 macros south, the logic in the five channels between the columns and in the channel between the tiers, header in on the west edge and out on the east. The macros are labelled by `scripts/macro_labels.py` (`make doc-images`).

![Global route congestion of mau_stage](doc/images/congestion.png)

Congestion of the global route of runs r14 to r17, which share it (`flow/congestion_picture.tcl`, `make doc-images`), all layers, no overflow. The macros read as full, since they block M1 to M4; the channel between the tiers and channel C3 carry the most.

## Status

Both revisions pass sign-off: `signoff` printed **SIGNOFF PASS mau_stage** (28 checks passed) and **SIGNOFF PASS mau_stage-eco** (29 passed), in run r17 (record `runs/r17_keep_distance_and_eco_swap.rst`). The scripts were those of commit `875fd51`; the rows of `signoff/pending` were removed for the base on `65b48e4` and for the ECO revision on `de389ea`, so that `signoff/pending` is now empty. The base was built by `make finish` at the pinned 12 threads, from run r14's routed database; the stages up to the route are unchanged since r14, whose `make finish` built them from RTL. It was signed off by `make signoff-base SIGNOFF_ARGS=--record`. The ECO revision was laid out on that base by `make eco-layout` and signed off by `make signoff-eco SIGNOFF_ARGS=--record`.

One project check is open on both revisions. `check-floorplan` fails channel C2, at 70.1% (base) and 70.4% (ECO revision) against its 70% bound; the specification asks for about 70%. `make signoff-base` and `make signoff-eco` therefore end with "own scripts FAIL" and "check-floorplan FAIL" after sign-off's PASS. Run r18 (record `runs/r18_channel_room.rst`) rebuilt the flow from an empty build folder with channels shared by measured area and partial blockages over C0 and C2 during global placement. Its last try met the bound (C2 68.4%), but the timing ECO stage's new clock and scan enable split nets were then routed up to ten times their span, and sign-off failed electrical and hold at FF (-162.8 ps, design review finding 51). The flow is r17's again (commit `ba521c5`), and `make finish` on r17's build folder has nothing to do. Since C2 is open and the whole build was not rerun from a clean checkout in r17's state, no `v1.0` tag is set.

What closed the last sign-off misses (design review finding 49):

* Base, electrical. The timing ECO stage resized the port buffer of `ring_in_data[0]`, and legalization moved it 4.3 um. Its 18-load net then took a new guide from the incremental global route and was routed 200 um, mostly on M2 and M3, to 382.8 ps against 320 (runs r14 and r16). The stage now keeps a net's guides when none of its cells is new and none moved more than 6 um (run r17).
* ECO revision, setup and slew. The patch's nets were routed 1.5 times their half-perimeter at the median and up to 3.7 times (`make trial-detour`), where the repair had judged them on Steiner trees (-140.1 ps in r14). The repair now sizes the changed cones on wires scaled by 2.5 and repairs with every move on wires scaled by 1.5. A swap step then takes the last setup and slew misses on the routed database to SLVT (runs r16 and r17).

RTL freeze: declared at commit `2ed94c6`. No RTL change was made since.

Figures are sign-off's unless marked as the project's own scripts:

| Target (specification) | Base revision, run r17 | | ECO revision, run r17 (on r17's base) | |
|---|---|---|---|---|
| Core clock 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | setup +12.1 ps in `func` at SS, +214.6 ps at TT, +321.3 ps at FF; +5.02 ns in `shift` and `capture` | met | setup +16.3 ps in `func` at SS (`apply_s6[0]`), +217.0 ps at TT, +328.6 ps at FF; +5.06 ns in `shift` and `capture` | met |
| Hold at FF, 8 ps uncertainty | +1.1 ps in every mode at FF (`shift` +1.065 ps); +7.0 ps at SS, +6.5 ps at TT | met | +0.5 ps in `shift` (`scan_in[16]`), +1.7 ps in `func` and `capture` at FF; +6.8 ps at SS, +7.9 ps at TT | met |
| Ring clock 125 MHz, scan shift 100 MHz, modes func, shift, capture | all three modes timed at SS, TT and FF; sdc, constrained and exceptions pass | met | the same | met |
| Header ports 380 ps; ring and scan ports 4.0 ns | set from the mean clock arrival; sdc passes | met | sdc passes | met |
| Port registers within 30 ps of the mean arrival | `clocks` passes its port items (21.2 ps at SS, 15.4 ps at FF, over 782 `clk` port registers) | met | `clocks` passes (24.1 ps at SS) | met |
| Clock tree | clock pin slew 51.3 ps at TT, at most 60 ps; mean `clk` insertion 382 ps at SS | met | clock pin slew 53.5 ps at TT; `frozen` clock_tree: 0 changes | met |
| Slew and capacitance | `electrical` passes at every corner and mode | met | `electrical` passes (worst 300.1 ps at SS against 320) | met |
| Latency 11 cycles; one vector per cycle, 15 per 16 during updates | 11; 1.0 and 0.9375 | met | 11; 1.0 and 0.9375 in the ECO bench | met |
| Rectangle about 1.6:1; die at most 33,400 um2 | core 227.772 x 142.290 um (1.60), die 229.932 x 144.450 um = 33,214 um2 | met | same outline and pins (`frozen`: 0 changes) | met |
| Utilization 55% | 55.3% of the core less macros and halos (own script) | met | 55.5% (own script) | met |
| Channel density at most about 70% | C0 67.3%, C1 56.9%, C2 70.1%, C3 52.2%, C4 51.0% (own script, whose bound is 70%: C2 fails it) | **missed by 0.1 point** | C2 70.4% (own script) | **missed by 0.4 point** |
| Signal layers M1 to M7 | routing passes, no wire above M7 | met | routing passes | met |
| SLVT at most 32% of cells | 0% (own script) | met | 0.6% (own script) | met |
| Static IR drop at most 3% per rail | VDD 0.75%, VSS 0.91%, fed at the 147 and 126 M8 crossings | met | VDD 0.77%, VSS 0.91% | met |
| Power | 76.14 mW on the workload run, of which 61.9 mW in the SRAMs: the specification's stated 28 mW that sign-off adds, and 33.9 mW of the macros' own Liberty power | | 76.18 mW on the workload run | |
| About 48,000 placed cells, 12 macros | 48,537 placed cells, 6,778.8 um2; 39,114 cells synthesized; 12 macros | met | 48,715 placed cells, 6,802.6 um2; 222 cells added and 26 moved against r17's base (goal at most 250: 248, passes) | met |
| DRC and LVS | both pass (39,274 markers in stock rules not judged; ASAP7 has no LVS deck) | met | both pass (39,576 stock markers not judged) | met |
| Coverage 90% of lines and branches | 100% and 100% | met | 100% and 100% on the patched RTL | met |
| Mutants | pass; survivor 106 (a program SRAM's enable held at 1) is caught by `make sram-enables` | met | pass on the patched RTL | met |

Closed: specification, interface and review documents (findings 1 to 49; finding 34, the tree stage balancing on M5's wire values, stays open, and the later stages repair what it leaves; findings 50 and 51, from run r18, are open), reference model, RTL, testbench and the two-stage ring test, the SRAM enable check, constraints by mode, synthesis, the aligned-tier floorplan at 55%, scan, placement, the clock tree, global and detailed route to zero violations, the timing ECO stage, the threshold swap, fill and GDS, the IR sources, and every sign-off check that applies on both revisions. The project's own scripts on the base's final database: four-state, ring-chain, sram-enables, scan-shift (17 chains shifted on the final netlist) and check-power-sources pass. The ECO revision's layout, its equivalence proof, `frozen` and cell goal, its bench, coverage and mutants on the patched RTL, and its scan shift and four-state simulations pass.

Open:

* Channel C2's density: 70.1% (base) and 70.4% (ECO revision) against `check-floorplan`'s 70% bound (the specification asks for about 70%). In run r18, partial blockages at global placement on wider channels met the bound in the one try that reached GDS, and showed that the timing ECO stage must first hold its new nets' routes to their span (design review findings 50 and 51).
* Hold margins at FF are thin: +1.1 ps on the base and +0.5 ps in `shift` on the ECO revision. A chip that times the stage flat should expect to see some of them (see the integration notes).
* A build from a clean checkout through `make signoff` in this state (about four hours at 12 threads) has not been run. The base's stages up to the route were last built from RTL by run r14, with the same scripts.
* Release 1.0 is not tagged.

The views of `make views` (`build/views/base` and `build/views/eco`) were built from run r17's databases. Each corner's timing abstract carries its own clock-to-output (`corners.txt`: 328.0, 418.6 and 572.8 ps at FF, TT and SS at `hdr_out_data[36]` in the base).

## Tools

The project needs, on PATH: `signoff` (the sign-off command; only its SIGNOFF PASS counts as signed off), `yosys` with `read_slang`, `openroad`, `verilator`, `iverilog`, ImageMagick's `convert` (pictures only), and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME` (default `/opt/orfs/flow`), whose LEF, Liberty and GDS are read where they lie.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, design rules, coverage and mutants through `signoff`, the shift proof of the SRAM wrappers, the four-state simulation, the two-stage ring test, the flow through global placement, `signoff --early` on that database, and the floorplan and scan target check, each own check with its planted-fault run |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make synth`, `floorplan`, `scan`, `global_place`, `place`, `stitch`, `cts`, `global_route`, `route`, `eco`, `swap`, `finish` | Flow stages, each writing its database under `build/flow/`. `eco` is the timing ECO on the routed database: it moves ring clock leaf drivers to their registers, chains buffers to far register clock pins, repairs slew, chains buffers to scan enable loads over 90 um from their driver, repairs setup and hold with the routed parasitics, and routes every net again, each net along its own guides unless a cell of it is new or moved more than 6 um (a resized cell keeps them). `swap` meets the last setup misses by threshold swaps, which leave the wires as they are |
| `make signoff` | Both revisions: `make signoff-base` (the flow to GDS, the whole sign-off run and the project's own scripts, with one verdict; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) and `make signoff-eco`, then one verdict over both |
| `make check-floorplan` | Floorplan and scan targets on the placed database |
| `make prove-shift` | Proof that every SRAM is disabled in `shift` |
| `make four-state` | Icarus four-state simulation of the RTL and the synthesized netlist: no control output unknown from the third edge in reset |
| `make ring-chain` | Two stages chained on the ring: each command is taken by its target alone |
| `make sram-enables` | Every bench run with a monitor bound into each SRAM macro: each chip enable against the reference model, which the sign-off bench cannot see because it may not reach inside the stage. `sram-enables-faults` is its planted-fault run |
| `make power-sources` | Writes sign-off's IR sources, the M8 crossings of the floorplan's grid |
| `make scan-shift` | Shift simulation of every scan chain of the stitched netlist, chains traced from the netlist |
| `make eco-sources`, `eco-synth`, `eco-layout`, `signoff-eco` | ECO revision: the patched copy of RTL, model and bench under `build/eco/`, its synthesis, its layout stage (`eco/eco.tcl`: patch, repair on wires scaled by the measured detour, route, then a threshold swap step on the routed database) on the base's final database, and its sign-off (`signoff/mau_stage_eco.toml`) |
| `make views` | Hand-off views of both revisions under `build/views/`: GDS, LEF, netlists, SPEF per corner, SDC per mode, and Liberty per corner, each corner in its own session; `scripts/check_view_corners.py` then checks that each output's clock-to-output grows from FF to TT to SS (`corners.txt`), and `views-corners-faults` is its planted-fault run |
| `make doc-images` | The README's pictures under `doc/images/`: the labelled layout from the final GDS, the placement density, and the congestion map of the global route (`flow/congestion_picture.tcl`, which routes `5_1_grt.odb` globally again outside the flow's stages) |
| `make trials` | The trials that runs r14 to r18 quote, outside the flow and sign-off, on the built databases: `trial-layer-shift`, `trial-guide-compare`, `trial-reuse-bound`, `trial-detour` and `trial-channel-density` (`scripts/trials/`), each writing under `build/trials/` |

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
