# Hauerite-MAU match-action stage

`mau_stage` is one match-action stage of a 4.8 Tb/s switch pipeline, hardened once and placed 96 times (eight pipelines of 12 stages). Each 1.0 GHz cycle it takes a 384-bit header vector of 24 containers, looks it up in up to eight logical tables held in two exact-match units of four SRAM ways each, rewrites containers through 24 action slots, and passes the vector and a next-table ID to the next stage 11 cycles later. Tables and programs are written over a 32-bit register ring at 125 MHz in the idle slots that the parser inserts. It is built in ASAP7 with 12 SRAM macros and about 48,500 placed standard cells.

![Layout of mau_stage](doc/images/layout.png)

GDS of the base revision of run r24 (`make signoff-base`, flow of commit `cb20e9c`), signed off: four columns of SRAMs, each with its 64x256 macro north and its two 256x128 macros south, the logic in the five channels between the columns and in the channel between the tiers, header in on the west edge and out on the east. The macros are labelled by `scripts/macro_labels.py` (`make doc-images`).

![Global route congestion of mau_stage](doc/images/congestion.png)

Congestion of the global route of run r24 (`flow/congestion_picture.tcl` on `5_1_grt.odb`, `make doc-images`), all layers, no overflow. The macros read as full, since they block M1 to M4; the busiest parts are the channel between the tiers and the channels C1 and C3 (counted from the west edge, C0 to C4).

## Status

**Base revision: SIGNOFF PASS on the current RTL (run r24). ECO revision: SIGNOFF FAIL on that base (run r25). The project's check-floorplan fails on both (utilization 56.2% and 56.4%, bound 56%), so the design is not signed off by the specification's rule, which asks for SIGNOFF PASS and every project script.** The RTL changed at commit `50805b6`: the core's flush now ends only on the ring node's echo of the current reset's flush token (design review finding 56, bench run `test=core_reset_pairs`), and `capture` mode times the paths from `scan_en` (finding 57). The last signed-off release is 1.1 (run r22), whose RTL has both faults.

* **Base revision, run r24** (record `runs/r24_fixed_outline_pad.rst`; flow of commits `cda6467` and `0d9bcc4`, pad stage off at `cb20e9c`; from the floorplan on run r23's synthesized netlist at 12 threads): `make signoff-base SIGNOFF_ARGS=--record FLOW_THREADS=12` printed **SIGNOFF PASS mau_stage: 28 passed** and `make signoff-base: SIGNOFF PASS, own scripts FAIL` (check-floorplan: utilization 56.2% against 54% to 56%; four-state, ring-chain, sram-enables, scan-shift and check-power-sources pass).
* **ECO revision, run r25** (record `runs/r25_eco_on_r24.rst`; `make signoff-eco SIGNOFF_ARGS=--record FLOW_THREADS=12` at commit `96ba636`, on r24's final database): `SIGNOFF FAIL mau_stage-eco (not signed off): 26 passed; failed: slack, clocks, electrical` and `make signoff-eco: SIGNOFF FAIL, scan-shift pass, four-state pass, check-floorplan FAIL`: hold at FF -1.65 ps at an SRAM address pin, clock slew 181.8 ps at TT at the eight new flops (limit 60 ps), and slew 406.5 ps at SS at two of their scan enables (limit 320 ps). The slews come from the new flops standing 20 to 45 um from the frozen clock leaf that they join, the hold miss from the ECO's route of every net, which moved a path that reads +2.99 ps on the base (design review finding 63). The ECO revision's figures below are that run's. A fix step on the routed database, `eco/eco_fix.tcl`, moves the new flops beside the leaf's other sinks, pads the hold miss and routes only the changed nets; its fifth run (commit `d6a4c68`) ended its route with 314 violations, so it stays outside `make eco-layout`, and `eco/eco.mk` gives its command.
* Views: `make views-base` built the base's views on r24 (check-view-corners passes); `make views-eco` was not run, since the ECO revision is not signed off.

`signoff/pending` holds check-floorplan's utilization and the ECO revision's four sign-off misses of run r25, each with its figure and cause. The test command (`make ci`, through `.ci/run`) passed in a clean clone of `0eaab93` with an empty HOME: 11 passed, in 12 minutes, beside the fix step's route.

RTL freeze: declared at commit `2ed94c6`, reopened at `50805b6` for the flush fix. The ECO revision's RTL is the patch `eco/gateway_skip.patch` on the current RTL.

Figures are sign-off's unless marked as the project's own scripts. Base: run r24; ECO revision: run r25.

| Target (specification) | Base revision, run r24 | | ECO revision, run r25 | |
|---|---|---|---|---|
| Core clock 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | setup +11.6 ps in `func` at SS, +201.1 ps at TT, +295.1 ps at FF; +5.01 ns in `shift`, +1.40 ns in `capture` (`scan_en` to `scan_out[16]`) | met | setup +11.9 ps in `func` at SS, +203.2 ps at TT, +307.6 ps at FF; +5.09 ns in `shift`, +1.40 ns in `capture` | met |
| Hold at FF, 8 ps uncertainty | +2.99 ps in `func` and `capture` (`key_s3[62]` to `u_match0_way3`'s address), +5.68 ps in `shift`; +12.6 ps at SS, +10.4 ps at TT | met | -1.7 ps in `func`, -1.7 ps in `capture`, +6.6 ps in `shift`; +13.6 ps at SS, +12.6 ps at TT | **missed** |
| Ring clock 125 MHz, scan shift 100 MHz, modes func, shift, capture | all three modes timed at SS, TT and FF; sdc, constrained and exceptions pass; `scan_en` timed in `capture` | met | the same | met |
| Header ports 380 ps; ring and scan ports 4.0 ns | set from the mean clock arrival; sdc passes; output setup at `hdr_out_data[284]` +225.2 ps at SS | met | sdc passes | met |
| Port registers within 30 ps of the mean arrival | 30.26 ps at SS (`hdr_out_valid`), 25.2 ps at TT, 23.1 ps at FF, over 782 `clk` port registers; sign-off's bar is 50 ps, the plan's 30 ps is missed at SS by 0.26 ps | **missed** at SS | 0.030704 ns at SS, 0.02579 ns at TT, 0.024075 ns at FF | **missed** |
| Clock tree | clock pin slew 59.7 ps at TT, at most 60 ps; mean `clk` insertion 404 ps at SS | met | clock pin slew 181.77 ps at TT; mean `clk` insertion 406 ps at SS; `frozen` clock_tree: 0 changes | **missed** |
| Slew and capacitance | `electrical` passes at every corner and mode (worst 283 ps at SS against 320) | met | `electrical` fail: 2 pins over; worst u_front/u_predicate/gateway_skip[4]$_SDFFE_PN0P_/SE 0.4065 ns (at most 0.32), u_front/u_predicate/gateway_skip[6]$_SDFFE_PN0P_/SE 0.4059 ns (at most 0.32) | **missed** |
| Latency 11 cycles; one vector per cycle, 15 per 16 during updates | 11; 1.0 and 0.9375 | met | 11; 1.0 and 0.9375 in the ECO bench | met |
| Rectangle about 1.6:1; die at most 33,400 um2 | core 228.15 x 142.83 um (1.60), die 230.31 x 144.99 um = 33,393 um2 | met | the same outline and pins (`frozen`) | met |
| Utilization 55% | 56.2% of the core less macros and halos (own script, bound 54% to 56%) | **missed** | 56.4% (own script) | **missed** |
| Channel density at most about 70% | C0 57.4%, C1 58.1%, C2 66.1%, C3 52.6%, C4 57.9% (own script, bound 70%) | met | C0 57.4%, C1 58.9%, C2 66.4%, C3 52.6%, C4 57.9% (own script) | met |
| Signal layers M1 to M7 | routing passes, no wire above M7 | met | routing passes | met |
| SLVT at most 32% of cells | 0.0% (own script) | met | 0.4% (own script) | met |
| Static IR drop at most 3% per rail | VDD 1.18%, VSS 1.03%, fed at the M8 crossings | met | VDD 1.19%, VSS 1.03% | met |
| Power | 76.53 mW on the workload run, of which 61.9 mW in the SRAMs: the specification's stated 28 mW that sign-off adds, and 33.9 mW of the macros' own Liberty power | | 76.56 mW on the workload run | |
| About 48,000 placed cells, 12 macros | 50,324 placed cells, 6,985.8 um2; 40,361 cells synthesized; 12 macros | met | 50,494 placed cells, 7,008.0 um2; eco_cells 221 (at most 250) | met |
| DRC and LVS | both pass (39,910 markers in stock rules not judged; ASAP7 has no LVS deck) | met | DRC pass, LVS pass (40,102 markers in stock rules not judged) | met |
| Coverage 90% of lines and branches | 100% and 100% | met | 100% and 100% on the patched RTL | met |
| Mutants | 30 of 30 and 20 of 20 control mutants caught | met | 100% and 100% on the patched RTL | met |

Closed: specification, interface and review documents (findings 1 to 63, of which 59 and 61 are open in part and 63 is open; finding 34, the tree stage balancing on M5's wire values, stays open, and the later stages repair what it leaves), reference model, RTL with the flush token, testbench with the core reset pairs and the two-stage ring test, the SRAM enable check, constraints by mode with `scan_en` timed in `capture`, the base's layout and sign-off on the current RTL (run r24), and, for release 1.1 on the RTL before the fix, the whole layout and every sign-off check of both revisions and their views.

Open, and noticed but left alone:

* Utilization: 56.2% on the base and 56.4% on the ECO revision, over the project's 56% bound (the specification's 55%). The base's timing ECO stage added 830 cells after global route's 55.2%, 844 of its buffers (91.9 um2) on this count; the next attempt is to give that stage's hold repair the delay cells that global route already uses. One attempt since the fixed outline; the check's pending row stays.
* Port registers of `clk` within 30.26 ps of the mean at SS on the base, over the plan's 30 ps by 0.26 ps (sign-off's bar is 50 ps and passes).
* Hold at FF of the base is +3.0 ps, under the swap stage's 8 ps target for a chip that times the stage flat; the pad stage that was to lift it did not route in run r24 (design review finding 61) and stays in the tree, off (`pad_repair 0`); it ran at commit `b8f2169`.
* The ECO revision: SIGNOFF FAIL in run r25 (above). The fix step's route of the changed nets did not converge (314 violations); the next try is to route every net along its guides, as the repair step does. The ECO views are not built on the current RTL.
* The base views' clock-to-output grew against release 1.1 (slowest `hdr_out_data[284]` 404.3, 521.3 and 722.9 ps at FF, TT and SS, against 331.3, 428.1 and 594.3 ps); sign-off's output setup at that port passes by 225.2 ps at SS. The cause was not read.
* The ECO repair step read -1117.5 ps of setup before its repair at 2.5 times the wire values, against -655.5 ps on run r20's base; the cause was not read.
* The paths from `scan_en` into the `ring_clk` registers fall under the clock-crossing false hold, since the port delay counts from `clk`, so sign-off reads no hold for them. The project's trial `make trial-scan-en-ring-hold` stands in: counted from the ring clock's mean arrival, it reads +31.9 ps at FF on run r23's final database.
* Synthesis of unchanged modules moved with the change elsewhere: each action slot maps to 55.05 um2 on the current RTL and to 51.95 um2 on the RTL before the fix.
* Finding 34 (above).

## Releases

No release has been made on the current RTL: the base passes sign-off, but check-floorplan fails on utilization, and the ECO revision fails sign-off. Release 1.1 is the last signed-off design, on the RTL before the flush fix.

Release 1.1 is the tag `v1.1`. Its figures are those of run r22: the swap stage, the finish, the ECO layout and both `make signoff-base` and `make signoff-eco` ran on commit `ed15a7f`, on the stages before the swap stage from run r20 (commit `c2f8c9a`, whose inputs `ed15a7f` keeps); the commits after `ed15a7f` up to the tag change only the documents, the recorded figures and the layout picture. Both revisions: SIGNOFF PASS and every project script passes; views built by `make views-base` and `make views-eco` (check-view-corners: 425 output pins grow from FF to TT to SS; slowest `hdr_out_data[294]` at 331.3, 428.1 and 594.3 ps on the base and 325.9, 420.5 and 581.3 ps on the ECO revision). The test command (`make ci`, through `.ci/run`) passed in a clean clone of `ed15a7f` with an empty HOME: 11 passed, in 23 minutes beside the ECO layout. Its hold at FF from the ring inputs is +6.0 ps (ECO revision) and +6.3 ps (base), under the swap stage's 8 ps target.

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
