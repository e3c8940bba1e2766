# Hauerite-MAU match-action stage

`mau_stage` is one match-action stage of a 4.8 Tb/s switch pipeline, hardened once and placed 96 times (eight pipelines of 12 stages). Each 1.0 GHz cycle it takes a 384-bit header vector of 24 containers, looks it up in up to eight logical tables held in two exact-match units of four SRAM ways each, rewrites containers through 24 action slots, and passes the vector and a next-table ID to the next stage 11 cycles later. Tables and programs are written over a 32-bit register ring at 125 MHz in the idle slots that the parser inserts. It is built in ASAP7 with 12 SRAM macros and about 48,500 placed standard cells.

![Layout of mau_stage](doc/images/layout.png)

GDS of the base revision of run r24 (`make signoff-base`, flow of commit `cb20e9c`), signed off: four columns of SRAMs, each with its 64x256 macro north and its two 256x128 macros south, the logic in the five channels between the columns and in the channel between the tiers, header in on the west edge and out on the east. The macros are labelled by `scripts/macro_labels.py` (`make doc-images`).

![Global route congestion of mau_stage](doc/images/congestion.png)

Congestion of the global route of run r24 (`flow/congestion_picture.tcl` on `5_1_grt.odb`, `make doc-images`), all layers, no overflow. The macros read as full, since they block M1 to M4; the busiest parts are the channel between the tiers and the channels C1 and C3 (counted from the west edge, C0 to C4).

## Status

**The base revision is signed off on the current RTL (run r24, SIGNOFF PASS mau_stage); the ECO revision is not laid out on it.** The RTL changed at commit `50805b6`: the core's flush now ends only on the ring node's echo of the current reset's flush token (design review finding 56, bench run `test=core_reset_pairs`), and `capture` mode times the paths from `scan_en` (finding 57). The last signed-off release is 1.1 (run r22), whose RTL has both faults.

* **Base revision, run r24** (record `runs/r24_fixed_outline_pad.rst`; flow of commits `cda6467` and `0d9bcc4`, pad stage off at this commit; from the floorplan on run r23's synthesized netlist at 12 threads): `make signoff-base SIGNOFF_ARGS=--record FLOW_THREADS=12` printed **SIGNOFF PASS mau_stage: 28 passed** and `make signoff-base: SIGNOFF PASS, own scripts FAIL`. Figures: setup +11.6 ps at SS in `func`, hold at FF +2.99 ps in `func` and `capture` and +5.68 ps in `shift`, `scan_en` to the scan outputs +1.40 ns in `capture` at SS, no slew miss, die 230.31 x 144.99 um = 33,393 um2, 6,985.8 um2 of standard cells, IR drop 1.18%, 76.53 mW. Of the project's scripts, check-floorplan fails: utilization 56.2% against 54% to 56%. Four-state, ring-chain, sram-enables, scan-shift and check-power-sources pass.
* **Base revision, run r23** (record `runs/r23_flush_token_scan_en.rst`): SIGNOFF FAIL on the die area, hold at FF, output setup in `capture` and one pin's slew; run r24 changes the flow for each cause (design review findings 58 to 61).
* **ECO revision:** not laid out on the current RTL; its layout starts from the base's final database and was not run in this session. Its bench, with the core reset pairs, passes on the patched RTL.
* Views: not rebuilt for the current RTL; those of release 1.1 are of the RTL before the fix.

`signoff/pending` holds one row, check-floorplan's utilization in run r24. The test command (`make ci`, through `.ci/run`) passed in a clean clone of `cb20e9c` with an empty HOME: 11 passed, in 12 minutes.

RTL freeze: declared at commit `2ed94c6`, reopened at `50805b6` for the flush fix. The ECO revision's RTL is the patch `eco/gateway_skip.patch` on the current RTL.

The target table below is release 1.1's (run r22), on the RTL before the fix.

Figures are sign-off's unless marked as the project's own scripts.

| Target (specification) | Base revision, run r22 (release 1.1) | | ECO revision, run r22 (release 1.1) | |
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

Closed: specification, interface and review documents (findings 1 to 61, of which 59 and 61 are open in part; finding 34, the tree stage balancing on M5's wire values, stays open, and the later stages repair what it leaves), reference model, RTL with the flush token, testbench with the core reset pairs and the two-stage ring test, the SRAM enable check, constraints by mode with `scan_en` timed in `capture`, and, for release 1.1 on the RTL before the fix, the whole layout and every sign-off check of both revisions and their views.

Open, and noticed but left alone:

* Run r24's utilization (56.2%) and its hold at FF (+3.0 ps, under the swap stage's 8 ps target); the pad stage that was to lift hold did not route (design review finding 61).
* The ECO revision and the views of both revisions have not been built on the current RTL.
* The paths from `scan_en` into the `ring_clk` registers fall under the clock-crossing false hold, since the port delay counts from `clk`, so sign-off reads no hold for them. The project's trial `make trial-scan-en-ring-hold` stands in: counted from the ring clock's mean arrival, it reads +31.9 ps at FF on run r23's final database.
* Synthesis of unchanged modules moved with the change elsewhere: each action slot maps to 55.05 um2 on the current RTL and to 51.95 um2 on the RTL before the fix.
* In release 1.1: hold at FF from the ring inputs at +6.0 ps (ECO revision) and +6.3 ps (base), under the swap stage's 8 ps target, and setup at SS of +10.7 and +12.6 ps, traded down by the hold swaps. The ECO layout's post-route hold round has not run on a database.
* Finding 34 (above).

## Releases

No release has been made on the current RTL. Release 1.1 is the last signed-off design.

Release 1.1 is the tag `v1.1`. Its figures are those of run r22: the swap stage, the finish, the ECO layout and both `make signoff-base` and `make signoff-eco` ran on commit `ed15a7f`, on the stages before the swap stage from run r20 (commit `c2f8c9a`, whose inputs `ed15a7f` keeps); the commits after `ed15a7f` up to the tag change only the documents, the recorded figures and the layout picture. Both revisions: SIGNOFF PASS and every project script passes; views built by `make views-base` and `make views-eco` (check-view-corners: 425 output pins grow from FF to TT to SS; slowest `hdr_out_data[294]` at 331.3, 428.1 and 594.3 ps on the base and 325.9, 420.5 and 581.3 ps on the ECO revision). The test command (`make ci`, through `.ci/run`) passed in a clean clone of `ed15a7f` with an empty HOME: 11 passed, in 23 minutes beside the ECO layout.

Release 1.0, the tag `v1.0`, is run r21's: the same design and flow with the swap stage's hold target at 2 ps, signed off with +2.3 ps of hold at FF on the base and +1.0 ps on the ECO revision (record `runs/r21_eco_signed_off.rst`). Release 1.1 replaces it for a chip that times the stage flat.

## Tools

The project needs, on PATH: `signoff` (the sign-off command; only its SIGNOFF PASS counts as signed off), `yosys` with `read_slang`, `openroad`, `verilator`, `iverilog`, ImageMagick's `convert` (pictures only), and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME` (default `/opt/orfs/flow`), whose LEF, Liberty and GDS are read where they lie.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, design rules, coverage and mutants through `signoff`, the shift proof of the SRAM wrappers, the four-state simulation, the two-stage ring test, the flow through global placement, `signoff --early` on that database, and the floorplan and scan target check, each own check with its planted-fault run |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make synth`, `floorplan`, `scan`, `global_place`, `place`, `stitch`, `cts`, `global_route`, `route`, `eco`, `swap`, `pad`, `finish` | Flow stages, each writing its database under `build/flow/`. `floorplan` lays the fixed outline of `floorplan_core` (core 228.15 x 142.83 um). `stitch` puts each scan output's gate at its port buffer, enabled from a buffer on the `scan_en` port's net. `cts` builds and balances the tree and repairs setup; hold is repaired first at `global_route`, which then replaces each chain of two or more hold buffers by the platform's delay cells (HB1 to HB4) where setup at SS keeps 40 ps, and repairs setup and hold once more. `eco` is the timing ECO on the routed database: it moves ring clock leaf drivers to their registers, chains buffers to far register clock pins, repairs slew, chains buffers to scan enable loads over 90 um from their driver, repairs setup and hold with the routed parasitics, pads the scan enables with under 15 ps of hold in `capture` with a hold buffer for each net, and routes every net again, each net along its own guides unless a cell of it is new or moved more than 6 um (a resized cell keeps them); a net whose new guides run over 2.5 times its half-perimeter plus 50 um is guided over its pins' bounding box on M4 to M7, and a net routed over that rule fails the stage. `swap` meets the last setup misses by threshold swaps, and lifts every hold path at FF under 8 ps by swapping one low-threshold cell on it, most often the launching register, to its regular-threshold twin where setup at SS keeps 10 ps; both kinds of swap leave the wires as they are. `pad`, off in run r24 (`pad_repair 0`, so the swap stage's database passes through), would add a hold buffer at each endpoint still under 8 ps of hold at FF in `func` or `shift` where setup at SS keeps 40 ps and a chain of buffers to each load pin over 300 ps of slew at SS, and route the nets that it changed and those of the cells beside its new ones |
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
| `make trials` | The trials that runs r14 to r18, r21 and r23 quote, outside the flow and sign-off, on the built databases: `trial-layer-shift`, `trial-guide-compare`, `trial-reuse-bound`, `trial-detour`, `trial-channel-density`, `trial-scan-en-hold` and `trial-scan-en-ring-hold` (`scripts/trials/`), each writing under `build/trials/` |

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
