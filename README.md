# Hauerite-MAU match-action stage

`mau_stage` is one match-action stage of a 4.8 Tb/s switch pipeline, hardened once and placed 96 times (eight pipelines of 12 stages). Each 1.0 GHz cycle it takes a 384-bit header vector of 24 containers, looks it up in up to eight logical tables held in two exact-match units of four SRAM ways each, rewrites containers through 24 action slots, and passes the vector and a next-table ID to the next stage 11 cycles later. Tables and programs are written over a 32-bit register ring at 125 MHz in the idle slots that the parser inserts. It is built in ASAP7 with 12 SRAM macros and about 48,400 placed standard cells.

![Layout of mau_stage](doc/images/layout.png)

GDS of run r12 (`make finish`): four columns of SRAMs, each with its 64x256 macro north and its two 256x128 macros south, the logic in the five channels between the columns and in the channel between the tiers, header in on the west edge and out on the east. The macros are labelled by `scripts/macro_labels.py` (`make doc-images`).

## Status

The base revision is built from RTL to GDS by `make` at the pinned 7 threads. Its sign-off of record is run r12: `make signoff-base SIGNOFF_ARGS=--record` on commit `38f5c0f`, on the database that commit `d473d0c` made (timing ECO, threshold swap and finish). It is **not signed off**. The verdict is SIGNOFF OPEN, with 27 checks passed: slack in every mode and corner, clocks, routing, DRC and LVS among them. Two items stay open:

* electrical slew, in `signoff/pending`: 367.5 ps against 320 ps at three pins of one net at SS. The SDFHx1 `u_ring_node/ring_out_data[9]` drives a hold buffer and one gate over a 42 um wire. This net passed in run r10; each full route of the timing ECO stage draws some long nets anew (finding 48 of the design review).
* the project's own `check-floorplan` fails on one item: channel C2 is 70.04% full against its 70% bound (69.998% in run r10). The specification asks for about 70%. Every other item of that check passes, and the other own scripts pass.

Run r12 reran the timing ECO stage on r08's routed database with buffer chains to the scan enable loads that lie over 90 um from their driver. The two clock gate test enables that had 468.7 and 404.7 ps in run r10 now pass (finding 45). Setup is +10.5 ps at SS (r10: +12.2), hold +2.0 ps at FF in every mode (r10: +0.6 in `shift`). A slew stage that repaired the 13 nets near the limit and routed only them around the kept wires stalled at 922 violations and was taken out of the flow.

RTL freeze: declared at commit `2ed94c6`. No RTL change was made since.

Figures from run r12's sign-off (`make signoff-base SIGNOFF_ARGS=--record` on commit `38f5c0f`, RTL of `2ed94c6`) for the base revision. The ECO revision's column is still run r11's (`make signoff-eco` on commit `a17667c`, layout by `make eco-layout` on run r10's final database), the last ECO layout that reached sign-off. Figures are sign-off's unless marked as the project's own scripts:

| Target (specification) | Base revision, run r12 | | ECO revision, run r11 (on r10's base) |
|---|---|---|---|
| Core clock 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | setup +10.5 ps in `func` at SS, +217.9 ps at TT, +322.4 ps at FF; +5.02 ns in `shift` and `capture` | met | setup -182.2 ps in `func` at SS at 4 endpoints (new `gateway_skip` flops to `apply_s6`); +174.7 ps at TT, +329.5 ps at FF; +5.01 ns in `shift` and `capture` (**missed**) |
| Hold at FF, 8 ps uncertainty | +2.0 ps in every mode at FF; +9.5 ps at SS, +4.4 ps at TT | met | +1.7 ps in every mode at FF; +8.5 ps at SS, +7.3 ps at TT |
| Ring clock 125 MHz, scan shift 100 MHz, modes func, shift, capture | all three modes timed at SS, TT and FF; sdc, constrained and exceptions pass | met | all three modes timed; sdc, constrained and exceptions pass |
| Header ports 380 ps; ring and scan ports 4.0 ns | set from the mean clock arrival; sdc passes | met | sdc passes |
| Port registers within 30 ps of the mean arrival | `clocks` passes its port items (21.0 ps at SS, 15.8 ps at FF, over 782 `clk` port registers) | met | `clocks` passes its port items (21.3 ps at SS) |
| Clock tree | clock pin slew 51.8 ps at TT, at most 60 ps; mean `clk` insertion 383 ps at SS | met | clock pin slew 51.5 ps at TT; `frozen` clock_tree: 0 changes |
| Slew and capacitance | 367.5 ps at 3 pins of one net at SS against 320 ps | **missed** | 0.488 ns at 19 pins at SS: r10's two clock gate test enables and the new flops' loads (**missed**) |
| Latency 11 cycles; one vector per cycle, 15 per 16 during updates | 11; 1.0 and 0.9375 | met | 11; 1.0 and 0.9375 in the ECO bench |
| Rectangle about 1.6:1; die at most 33,400 um2 | core 227.772 x 142.290 um (1.60), die 229.932 x 144.450 um = 33,214 um2 | met | same outline and pins (`frozen`: 0 changes); die 33,214 um2 |
| Utilization 55% | 55.2% of the core less macros and halos (own script) | met | not measured |
| Channel density at most about 70% | C0 67.2%, C1 56.7%, C2 70.04%, C3 52.0%, C4 51.0% (own script, whose bound is 70%: C2 fails it) | **missed by 0.04 points** | not measured |
| Signal layers M1 to M7 | routing passes, no wire above M7 | met | routing passes |
| SLVT at most 32% of cells | 0% (own script) | met | 0% (no SLVT before run r13) |
| Static IR drop at most 3% per rail | VDD 0.75%, VSS 0.90%, fed at the 147 and 126 M8 crossings | met | VDD 0.75%, VSS 0.91% |
| Power | 76.13 mW on the workload run, of which 61.9 mW in the SRAMs: the specification's stated 28 mW that sign-off adds, and 33.9 mW of the macros' own Liberty power | | 76.16 mW on the workload run |
| About 48,000 placed cells, 12 macros | 48,444 placed cells, 6,764.5 um2; 39,114 cells synthesized; 12 macros | met | 48,593 placed cells, 6,783.6 um2; 211 cells added and 15 moved against r10's base (goal at most 250: passes) |
| DRC and LVS | both pass (39,083 markers in stock rules not judged; ASAP7 has no LVS deck) | met | both pass |
| Coverage 90% of lines and branches | 100% and 100% | met | 100% and 100% on the patched RTL |
| Mutants | pass; survivor 106 (a program SRAM's enable held at 1) is caught by `make sram-enables` | met | pass on the patched RTL |

Closed: specification, interface and review documents (findings 1 to 48, of which 46 to 48 have open parts), reference model, RTL, testbench and the two-stage ring test, the SRAM enable check, constraints by mode, synthesis, the aligned-tier floorplan at 55%, scan, placement, the clock tree, global and detailed route to zero violations, the timing ECO stage with its scan enable chains, the threshold swap, fill and GDS, the IR sources, and these sign-off checks on the base: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, drc, lvs, parasitics, corners, sdc, constrained, exceptions, power, ir, goals, slack and clocks. The project's own scripts on the base's final database: four-state, ring-chain, sram-enables, scan-shift (17 chains shifted on the final netlist) and check-power-sources pass; check-floorplan passes every item but C2's density.

Open: the base's electrical slew at one net, C2's density, the ECO revision on run r12's base, and the release.

The ECO revision (gateway skip) was last laid out and signed off in run r11, on run r10's final database: 211 cells added and 15 moved against the limit of 250, `frozen`, `equiv` and `rtl` pass, and its bench, coverage, mutants, gate simulation, scan shift and four-state simulations pass. It is **not signed off**: SIGNOFF FAIL, with setup -182.2 ps at SS at the new `gateway_skip` flops and slew at 19 pins (both in `signoff/pending`). Two causes were found. Each new SDFHx1 drove a ring read-back load 40 um away, and the predicate path itself was 33 ps short before any route, with every cell on it already low threshold (findings 46 and 47). The layout step now buffers each new flop's far loads and lets its repair take SLVT twins; on run r12's base it added 208 cells and moved 11, and the worst endpoint of its repair, in the estimate from placement, was then a base path at +10.5 ps, outside the changed cones. That run, r13, routed every net to zero violations in 87 minutes and then stopped at the fill on a missing SLVT filler, before it wrote a database. The fix is committed but not yet run. Since the base database changed in run r12, a clean `make signoff` lays the ECO revision out again on it. The views of `make views` under `build/views/eco` were built from run r11's database; `build/views/base` from run r12's.

No release is tagged. Release 1.0 waits for the ECO revision on the current base, since the specification asks for both revisions.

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
| `make views` | Hand-off views of both revisions under `build/views/`: GDS, LEF, netlists, SPEF per corner, SDC per mode, and Liberty per corner, each corner in its own session |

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
| `scripts/`, `tests/cases/` | The project's own checks and their planted-fault inputs |
| `signoff/` | Sign-off configuration and the specification's locked limits |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Table of runs and a record of each run that decided something |
