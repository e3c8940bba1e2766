# Hauerite-MAU match-action stage

`mau_stage` is one match-action stage of a 4.8 Tb/s switch pipeline, hardened once and placed 96 times (eight pipelines of 12 stages). Each 1.0 GHz cycle it takes a 384-bit header vector of 24 containers, looks it up in up to eight logical tables held in two exact-match units of four SRAM ways each, rewrites containers through 24 action slots, and passes the vector and a next-table ID to the next stage 11 cycles later. Tables and programs are written over a 32-bit register ring at 125 MHz in the idle slots that the parser inserts. It is built in ASAP7 with 12 SRAM macros and about 48,500 placed standard cells.

![Layout of mau_stage](doc/images/layout.png)

GDS of the base revision of run r22 (`make signoff-base`, commit `ed15a7f`): four columns of SRAMs, each with its 64x256 macro north and its two 256x128 macros south, the logic in the five channels between the columns and in the channel between the tiers, header in on the west edge and out on the east. The macros are labelled by `scripts/macro_labels.py` (`make doc-images`).

![Global route congestion of mau_stage](doc/images/congestion.png)

Congestion of the global route of runs r19 and r20, which share it (`flow/congestion_picture.tcl`, `make doc-images`), all layers, no overflow. The macros read as full, since they block M1 to M4.

## Status

**Both revisions are signed off.** In run r22 (record `runs/r22_hold_margin.rst`), on commit `ed15a7f`:

* **Base revision:** the swap stage now swaps a low-threshold driver of each hold path at FF under 8 ps to its regular-threshold twin, which raised hold at FF from +2.3 to +6.3 ps (+8.0 ps between registers) and took setup at SS from +14.4 to +10.7 ps. `make signoff-base SIGNOFF_ARGS=--record` printed **SIGNOFF PASS mau_stage** (28 checks passed) and `make signoff-base: SIGNOFF PASS, own scripts pass` (four-state, ring-chain, sram-enables, scan-shift, check-floorplan and check-power-sources). The stages before the swap stage are run r20's, built from an empty build folder by `make` at the pinned 12 threads on commit `c2f8c9a` (record `runs/r20_new_machine.rst`), whose inputs `ed15a7f` keeps.
* **ECO revision (gateway skip):** `make eco-layout` on that base, then `make signoff-eco SIGNOFF_ARGS=--record`, printed **SIGNOFF PASS mau_stage-eco** (29 checks passed, `frozen` pins, outline and clock tree unchanged, 188 cells added and 23 moved against the goal of 250) and `make signoff-eco: SIGNOFF PASS, scan-shift pass, four-state pass, check-floorplan pass`. Both revisions share the outline and pins.

`signoff/pending` is empty. `make views-base` and `make views-eco` (run r22) wrote every view of both revisions.

RTL freeze: declared at commit `2ed94c6`. No RTL change was made since; the ECO revision's RTL is the patch `eco/gateway_skip.patch` on it.

Figures are sign-off's unless marked as the project's own scripts.

| Target (specification) | Base revision, run r22 | | ECO revision, run r22 | |
|---|---|---|---|---|
| Core clock 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | setup +10.7 ps in `func` at SS, +215.8 ps at TT, +327.8 ps at FF; +5.05 ns in `shift` and `capture` | met | setup +12.6 ps in `func` at SS, +218.3 ps at TT, +329.4 ps at FF; +5.11 ns in `shift` and `capture` | met |
| Hold at FF, 8 ps uncertainty | +6.3 ps in every mode at FF (a ring input; +8.0 ps between registers, no endpoint under 6 ps); +19.2 ps at SS, +12.8 ps at TT | met | +6.0 ps in every mode at FF (a ring input; +8.0 ps between registers, one endpoint under 6 ps); +20.8 ps at SS, +13.6 ps at TT | met |
| Ring clock 125 MHz, scan shift 100 MHz, modes func, shift, capture | all three modes timed at SS, TT and FF; sdc, constrained and exceptions pass | met | the same | met |
| Header ports 380 ps; ring and scan ports 4.0 ns | set from the mean clock arrival; sdc passes | met | sdc passes | met |
| Port registers within 30 ps of the mean arrival | `clocks` passes its port items (29.4 ps at SS, 24.7 ps at TT, 21.4 ps at FF, over 782 `clk` port registers) | met | `clocks` passes (28.8 ps at SS, 24.4 ps at TT, 21.3 ps at FF, over 782) | met |
| Clock tree | clock pin slew 53.0 ps at TT, at most 60 ps; mean `clk` insertion 390 ps at SS | met | clock pin slew 54.3 ps at TT; mean `clk` insertion 388 ps at SS; `frozen` clock_tree: 0 changes beyond the eight new flops | met |
| Slew and capacitance | `electrical` passes at every corner and mode (worst 304.4 ps at SS against 320) | met | `electrical` passes (worst 301.4 ps at SS) | met |
| Latency 11 cycles; one vector per cycle, 15 per 16 during updates | 11; 1.0 and 0.9375 | met | 11; 1.0 and 0.9375 in the ECO bench | met |
| Rectangle about 1.6:1; die at most 33,400 um2 | core 228.15 x 142.83 um (1.60), die 230.31 x 144.99 um = 33,393 um2 | met | the same outline and pins (`frozen`) | met |
| Utilization 55% | 55.6% of the core less macros and halos (own script) | met | 55.8% (own script) | met |
| Channel density at most about 70% | C0 54.3%, C1 56.8%, C2 68.4%, C3 52.3%, C4 54.4% (own script, bound 70%) | met | C0 54.4%, C1 57.5%, C2 68.7%, C3 52.3%, C4 54.4% (own script) | met |
| Signal layers M1 to M7 | routing passes, no wire above M7 | met | routing passes | met |
| SLVT at most 32% of cells | 0% (own script) | met | 0.4% (own script) | met |
| Static IR drop at most 3% per rail | VDD 1.15%, VSS 1.20%, fed at the 147 and 132 M8 crossings | met | VDD 1.14%, VSS 1.20% | met |
| Power | 76.53 mW on the workload run, of which 61.9 mW in the SRAMs: the specification's stated 28 mW that sign-off adds, and 33.9 mW of the macros' own Liberty power | | 76.56 mW on the workload run | |
| About 48,000 placed cells, 12 macros | 50,331 placed cells, 6,911.3 um2; 39,114 cells synthesized; 12 macros | met | 50,473 placed cells, 6,931.6 um2; 188 added and 23 moved (goal at most 250) | met |
| DRC and LVS | both pass (40,879 markers in stock rules not judged; ASAP7 has no LVS deck) | met | both pass (41,063 markers in stock rules not judged) | met |
| Coverage 90% of lines and branches | 100% and 100% | met | 100% and 100% on the patched RTL | met |
| Mutants | pass; survivor 106 (a program SRAM's enable held at 1) is caught by `make sram-enables` | met | pass on the patched RTL, the same survivor | met |

Closed: specification, interface and review documents (findings 1 to 55; finding 34, the tree stage balancing on M5's wire values, stays open, and the later stages repair what it leaves), reference model, RTL, testbench and the two-stage ring test, the SRAM enable check, constraints by mode, synthesis, the aligned-tier floorplan at 55% with every channel under 70%, scan, placement, the clock tree, global and detailed route to zero violations, the timing ECO stage with its detour rule, the threshold swap, fill and GDS, the IR sources, every sign-off check of both revisions, the ECO revision's patch, bench, coverage, mutants, equivalence proof and layout, and the views of both revisions.

Open, and noticed but left alone:

* Hold at FF from the ring inputs stays at +6.0 ps (ECO revision) and +6.3 ps (base), under the swap stage's 8 ps target: their drivers are regular-threshold port and hold buffers. The SDC counts their minimum input delay of 0 ps from the mean `ring_clk` arrival, so the previous ring node's clock-to-output adds to it at the chip.
* Setup at SS is +10.7 ps on the base and +12.6 ps on the ECO revision, down from +14.4 and +13.1 ps: the hold swaps trade it down to their 10 ps floor on the worst path.
* The ECO layout's post-route hold round has not run on a database: the routes of runs r21 and r22 met hold, so the round was not entered.
* Finding 34 (above).

## Releases

Release 1.1 is the tag `v1.1`. Its figures are those of run r22: the swap stage, the finish, the ECO layout and both `make signoff-base` and `make signoff-eco` ran on commit `ed15a7f`, on the stages before the swap stage from run r20 (commit `c2f8c9a`, whose inputs `ed15a7f` keeps); the commits after `ed15a7f` up to the tag change only the documents, the recorded figures and the layout picture. Both revisions: SIGNOFF PASS and every project script passes; views built by `make views-base` and `make views-eco` (check-view-corners: 425 output pins grow from FF to TT to SS; slowest `hdr_out_data[294]` at 331.3, 428.1 and 594.3 ps on the base and 325.9, 420.5 and 581.3 ps on the ECO revision). The test command (`make ci`, through `.ci/run`) passed in a clean clone of `ed15a7f` with an empty HOME: 11 passed, in 23 minutes beside the ECO layout.

Release 1.0, the tag `v1.0`, is run r21's: the same design and flow with the swap stage's hold target at 2 ps, signed off with +2.3 ps of hold at FF on the base and +1.0 ps on the ECO revision (record `runs/r21_eco_signed_off.rst`). Release 1.1 replaces it for a chip that times the stage flat.

## Tools

The project needs, on PATH: `signoff` (the sign-off command; only its SIGNOFF PASS counts as signed off), `yosys` with `read_slang`, `openroad`, `verilator`, `iverilog`, ImageMagick's `convert` (pictures only), and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME` (default `/opt/orfs/flow`), whose LEF, Liberty and GDS are read where they lie.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, design rules, coverage and mutants through `signoff`, the shift proof of the SRAM wrappers, the four-state simulation, the two-stage ring test, the flow through global placement, `signoff --early` on that database, and the floorplan and scan target check, each own check with its planted-fault run |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make synth`, `floorplan`, `scan`, `global_place`, `place`, `stitch`, `cts`, `global_route`, `route`, `eco`, `swap`, `finish` | Flow stages, each writing its database under `build/flow/`. `eco` is the timing ECO on the routed database: it moves ring clock leaf drivers to their registers, chains buffers to far register clock pins, repairs slew, chains buffers to scan enable loads over 90 um from their driver, repairs setup and hold with the routed parasitics, and routes every net again, each net along its own guides unless a cell of it is new or moved more than 6 um (a resized cell keeps them); a net whose new guides run over 2.5 times its half-perimeter plus 50 um is guided over its pins' bounding box on M4 to M7, and a net routed over that rule fails the stage. `swap` meets the last setup misses by threshold swaps, and lifts every hold path at FF under 8 ps by swapping one low-threshold cell on it, most often the launching register, to its regular-threshold twin where setup at SS keeps 10 ps; both kinds of swap leave the wires as they are |
| `make signoff` | Both revisions: `make signoff-base` (the flow to GDS, the whole sign-off run and the project's own scripts, with one verdict; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) and `make signoff-eco`, then one verdict over both |
| `make check-floorplan` | Floorplan and scan targets on the placed database |
| `make prove-shift` | Proof that every SRAM is disabled in `shift` |
| `make four-state` | Icarus four-state simulation of the RTL and the synthesized netlist: no control output unknown from the third edge in reset |
| `make ring-chain` | Two stages chained on the ring: each command is taken by its target alone |
| `make sram-enables` | Every bench run with a monitor bound into each SRAM macro: each chip enable against the reference model, which the sign-off bench cannot see because it may not reach inside the stage. `sram-enables-faults` is its planted-fault run |
| `make power-sources` | Writes sign-off's IR sources, the M8 crossings of the floorplan's grid |
| `make scan-shift` | Shift simulation of every scan chain of the stitched netlist, chains traced from the netlist |
| `make eco-sources`, `eco-synth`, `eco-layout`, `signoff-eco` | ECO revision: the patched copy of RTL, model and bench under `build/eco/`, its synthesis, its layout stage (`eco/eco.tcl`: patch, repair on wires scaled by the measured detour, route, one post-route hold round where the extracted route misses hold, then a threshold swap step on the routed database) on the base's final database, and its sign-off (`signoff/mau_stage_eco.toml`) |
| `make views` | Hand-off views of both revisions under `build/views/`: GDS, LEF, netlists, SPEF per corner, SDC per mode, and Liberty per corner, each corner in its own session; `scripts/check_view_corners.py` then checks that each output's clock-to-output grows from FF to TT to SS (`corners.txt`), and `views-corners-faults` is its planted-fault run |
| `make doc-images` | The README's pictures under `doc/images/`: the labelled layout from the final GDS, the placement density, and the congestion map of the global route (`flow/congestion_picture.tcl`, which routes `5_1_grt.odb` globally again outside the flow's stages) |
| `make trials` | The trials that runs r14 to r18 and r21 quote, outside the flow and sign-off, on the built databases: `trial-layer-shift`, `trial-guide-compare`, `trial-reuse-bound`, `trial-detour`, `trial-channel-density` and `trial-scan-en-hold` (`scripts/trials/`), each writing under `build/trials/` |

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
