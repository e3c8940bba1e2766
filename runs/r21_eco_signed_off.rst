ECO revision signed off on the base: one clock net for the new flops, and the base's mode reading
================================================================================================

Run r20 (:doc:`r20_new_machine`) left the base signed off and the ECO revision without a final database: run r19's ECO route had read -24.8 ps of hold in `shift` or `capture`, and r20's ECO layout was cut short in its route. Run r21 read the cause on r20's base and on the patch of a first try, changed the ECO layout (commit `24aeba3`), and laid the ECO revision out again on r20's base, on the same machine and build folder, at the pinned 12 threads.

Diagnosis
---------

An OpenSTA session on the patch step's database, set up as the repair step sets it up (estimated changed nets, the base's extraction for the rest), reported the worst hold paths at FF in each mode, after the repair step of a try of the new leaf choice below had read -20.7 ps in `shift` or `capture`. `make trial-scan-en-hold` repeats that session on the committed scripts, and a session on the base alone, and prints::

   trial: base, shift, scan_en free: worst hold at ff -30.95 ps
   trial: base, shift, false path from scan_en: worst hold at ff 1.40 ps
   trial: base, capture: hold at ff into program_valid[57]/SI 11.19 ps
   trial: shift, scan_en free: worst hold at ff -20.67 ps
   trial: shift, false path from scan_en: worst hold at ff -2.99 ps
   trial: capture: worst hold at ff -2.99 ps

The first three lines are r20's signed-off base, with its final database and the patch step's extraction of it; the last three are the patch at the repair step's first estimate. With `scan_en` free, the worst paths run from `scan_en` to the scan enables of the `program_valid` flops behind the late clock split net `eco_clock_split_net_817985`: on the base -30.95 ps at `program_valid[47]` and -26.65 ps at `program_valid[54]`; at the estimate -20.67 ps at `program_valid[54]`. The ECO layout switched modes with `read_mode`, which leaves `scan_en` free in `shift` so that the timer's clock gates stay open; sign-off holds `scan_en` at 1 in `shift` and at 0 in the other modes, so it times no path from it, and the base's timing ECO stage sets a false path from `scan_en` in `shift` for that reason. The ECO layout therefore counted misses that sign-off does not see (design review finding 54). r19's -24.8 ps lies near those figures; r19's path itself was not read.

The miss that is the ECO's own is in `capture`: `program_valid[60]` to the scan input of `program_valid[57]`, -2.99 ps at the estimate against +11.19 ps on the base, with `program_valid[57]` clocked at 295.15 ps against 284.19 ps, 11.0 ps later, once the new flops had joined its clock net. A repair kept to the new cones could not touch that path. The comment in `eco/eco.tcl` that quotes this path gives 3.8 ps (the difference to another flop's clock arrival, misread), and the one on `read_eco_mode` gives -26.7 ps, the figure at `program_valid[54]` rather than the worst; both are left as they are, since the signed-off ECO database was made by that script.

Changes (commit `24aeba3`, `eco/eco.tcl` only)
----------------------------------------------

* Modes are read as the base's timing ECO stage reads them: a false path from `scan_en` in `shift`, with its reason.
* The eight new flops are stitched between two chain neighbours of their clock that share one clock net, the pair nearest to them, and all eight are clocked from that net, so that no shift path into, along or out of them crosses clock nets (design review finding 53).
* The inputs of the base flops on that net join the repair's scope, since the added load clocks them later.
* Clock wires are estimated on M5, as the base's clock tree stage estimates them.
* The route before a post-route hold round is kept beside it, so that a round that stops does not take it with it.

Two tries before the committed one were stopped in their repair steps: the leaf choice alone, and the leaf choice with the scope and the clock estimate, whose estimate read -20.7 ps as above. Neither reached a route.

ECO layout
----------

`make eco-layout FLOW_THREADS=12` on commit `24aeba3`, on run r20's base (`build/flow/6_final.odb`, built from commit `c2f8c9a`). The patch step printed::

   eco: 318 cells copied, 151 of them onto freed base cells, 167 new
   eco: 46 dead base cells removed
   eco: 8 new flops on clock net eco_clock_split_net_817985 (7 sinks before), which clocks u_front/u_program/program_valid\[53\]$_SDFFE_PN0P_ and u_front/u_program/program_valid\[49\]$_SDFFE_PN0P_, 42.8 um from the new flops' middle
   eco: 8 flops stitched into chain 5 between u_front/u_program/program_valid\[53\]$_SDFFE_PN0P_ and u_front/u_program/program_valid\[49\]$_SDFFE_PN0P_, 349 flops
   eco: 21 inputs of base flops on eco_clock_split_net_817985 join the repair's scope
   eco: against the base, 175 cells added, 0 moved, 0 resized, 46 removed

and the repair step::

   eco: before repair, setup -655.5 ps at ss, hold -3.0 ps at ff, shift and capture hold -3.0 ps
   eco: 920 changed nets estimated at 1.5 times the platform's wire values: setup 14.4 ps at ss, hold 2.3 ps at ff, shift and capture hold 2.3 ps
   eco: 925 changed nets estimated at 1.0 times the platform's wire values: setup 14.4 ps at ss, hold 2.3 ps at ff, shift and capture hold 2.3 ps
   eco: after the repair, against the base, 188 cells added, 23 moved, 114 resized, 46 removed
   eco: 52000 nets keep their guides, 382 take new ones
   eco: 0 nets guided over their pins' bounding box

With the same patch, `shift` and `capture` read -3.0 ps before the repair where the first try had read -20.7 ps. The detailed route of every net along its guides took 13 iterations (31,803, 12,334, 12,668, 2,105, 708, 315, 164, 80, 67, 45, 14, 14 and 0 violations), about 125 minutes, of which the first half hour ran beside the base's sign-off and the test command. Then::

   eco: 0 of 52027 nets over the limit of 2.5 times the half-perimeter plus 50 um
   eco: routed, round 0: setup 13.1 ps at ss, hold 1.0 ps at ff, shift and capture hold 1.0 ps

so the post-route hold round was not needed and did not run (`post-route hold rounds 0` in `eco_final.txt`); it remains untried on a database. The swap step found no pin over the slew bound and two hold paths under 2 ps with no cell to swap, and changed nothing (`after swap: setup 13.1 ps at ss, hold 1.0 ps at ff, shift and capture hold 1.0 ps`).

Sign-off
--------

`make signoff-base SIGNOFF_ARGS=--record` on commit `24aeba3` (the base's database of run r20, whose flow inputs this commit leaves as they were) printed ``SIGNOFF PASS mau_stage: 28 passed`` with r20's figures to the digit (setup +14.4 ps, hold +2.278 ps, 6,911.3 um2, 76.544 mW), and ``make signoff-base: SIGNOFF PASS, own scripts pass``.

`make signoff-eco SIGNOFF_ARGS=--record` on the ECO revision printed::

   SIGNOFF PASS mau_stage-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=39237 die_area_um2=33393 core_area_um2=32587 cell_area_um2=6931.6 wire_length_um=6.5213e+05 power_mw=76.579 period_ns=1 setup_slack_ns=0.0131 hold_slack_ns=0.00104 ... eco_cells=211
   make signoff-eco: SIGNOFF PASS, scan-shift pass, four-state pass, check-floorplan pass

Sign-off's items: setup +13.1 ps at SS (`header_s7[273]` to `header_s8[272]`), +218.3 ps at TT, +329.4 ps at FF; hold +1.04 ps at FF in every mode (`header_s8[162]` to the scan input of `header_s8[188]`), +10.0 ps at TT, +18.5 ps at SS; `frozen`: pins, outline and clock tree 0 changes, the eight new flops under `except`; 188 cells added and 23 moved (goal `eco_cells` 211, at most 250); `clk` port registers within 28.8 ps of the mean at SS (24.4 at TT, 21.3 at FF); clock pin slew 54.3 ps at TT; `electrical` worst slew 301.4 ps at SS against 320; IR drop 1.14% on VDD and 1.20% on VSS; 76.58 mW; 50,473 placed cells, 6,931.6 um2; `equiv` and `rtl` pass against the patched RTL. The project's scripts on the ECO database: `check-floorplan` passes (utilization 55.8%; C0 54.4%, C1 57.5%, C2 68.7%, C3 52.3%, C4 54.4%; SLVT 0.3% of 50,473 cells; 7,044 scan flops), the shift simulation passes on every chain, and the four-state simulation passes on the ECO netlist. In `shift` and `capture`, the new flops are the latest `clk` port registers, 84.0 ps after the mean at SS against that mode's bound of 500 ps. `mutants` passes with survivor 106 (a program SRAM's enable held at 1), which `make sram-enables` catches.

Views
-----

`make views-eco`, beside the sign-off, wrote every view of the ECO revision under `build/views/eco` and printed::

   check-view-corners: pass, 425 output pins grow from FF to TT to SS (slowest hdr_out_data[294]: 325.9, 420.5, 581.3 ps)

The test command in a clean clone of `24aeba3`, with an empty HOME, printed ``ci: 11 passed, 0 failed`` in 24 minutes, beside the ECO layout's repair step and route. In a clean clone of `3699f95`, the commit that records this run, it printed ``ci: 11 passed, 0 failed`` in 18 minutes on an idle machine.
