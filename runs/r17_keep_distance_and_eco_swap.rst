Guides kept within 6 um, and the ECO revision's swap step
=========================================================

Run r17 ran the fixes that run r16 (:doc:`r16_resized_guides_and_detour`) called for, on commit `875fd51`:

* In the timing ECO stage, a cell that the repair resized or that legalization moved keeps its nets' guides within 6 um of its place (`eco_guide_keep_um`). Before, the distance was 0.54 um.
* In the ECO layout, the repair step sizes up the drivers of changed nets over the slew limit on wires scaled by 2.5. A swap step then runs on the routed database.

The base was rebuilt from its routed database (run r14's `5_route.odb`, unchanged) with `make finish`. The ECO revision was laid out on that base with `make eco-layout`.

Base
----

Timing ECO stage and threshold swap::

   [INFO RSZ-0034] Found 92 slew violations.
   [INFO RSZ-0038] Inserted 107 buffers in 90 nets.
   [INFO RSZ-0051] Resized 418 instances: 69 up, 0 up match, 0 down, 349 VT
   eco: 418 cells added, 4 clock leaf drivers moved, 398 cells resized or moved within 6 um, 800 nets changed
   eco: 49237 nets keep their guides, 1193 take new ones
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 08:11:09, elapsed time = 00:49:14, memory = 19528.76 (MB), peak = 24943.62 (MB)
   after:  setup -16.0 ps at ss, hold 1.1 ps at ff, shift hold 1.1 ps
   swap: round 1, 8 paths under 10 ps, 32 cells swapped, worst setup now 12.1 ps
   swap: 34 cells on scan input paths swapped to the regular threshold

The repair was the same as in r16, cell for cell. With the larger distance, all 398 resized cells kept their nets' guides, and 1,193 nets took new ones (2,266 in r14). The route converged to zero violations in 49 minutes and logged no guide warning. `make trial-layer-shift` no longer lists `net11687` among the nets whose M2 and M3 share rose by more than 30 points.

The first sign-off, `make signoff-base SIGNOFF_ARGS=--record`, failed only on its pending row::

   FAIL  electrical   19 of 20 items passed
           fail pending/slew/*: nothing fails under the pending row mau_stage:electrical:slew/*: remove the row

With the row removed from `signoff/pending`, the same command, on the same database, gave::

   SIGNOFF PASS mau_stage: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   four-state pass
   ring-chain pass
   sram-enables pass
   scan-shift pass
   check-floorplan FAIL
   check-power-sources pass
   make signoff-base: SIGNOFF PASS, own scripts FAIL

* Setup in `func`: +12.1 ps at SS (action SRAM `u_action0` to slot 23's S7 operand), +214.6 ps at TT, +321.3 ps at FF. In `shift` and `capture`: +5.02 ns at SS.
* Hold at FF: +1.1 ps in every mode (`shift` +1.065 ps, at `u_front/u_input/table_s1[1]` to `header_s2[1]`'s scan input). At SS +7.0 ps, at TT +6.5 ps. In r14 it was +3.1 ps at FF.
* Clocks: clock pin slew 51.3 ps at TT (at most 60). `clk` port registers within 21.2 ps of the mean at SS, 17.5 ps at TT and 15.4 ps at FF (at most 50). The mean `clk` insertion is 382 ps at SS.
* Electrical passes at every corner and in every mode.
* 0 DRC violations (39,274 markers in 16 stock rules, not judged); LVS and routing pass.
* IR drop 0.75% on VDD and 0.91% on VSS; 76.14 mW on the workload run.
* 48,537 placed cells, 6,778.8 um2.
* `check-floorplan`: utilization 55.3%. Channel C2 is 70.1% full against the script's 70% bound, as in r14. The script's other items pass.

Hold at FF is the thinnest margin of the base, at 1.1 ps. The threshold swap stage may undo a swap only where hold falls below 0 (`swap_hold_margin`), and no swap was undone.

ECO revision
------------

`make eco-layout` on run r17's base. The patch was that of r16: 175 cells added and 44 removed, 8 flops stitched into chain 4 (482 flops). The repair step::

   eco: 944 changed nets estimated at 2.5 times the platform's wire values: setup -445.4 ps at ss, hold -4.1 ps at ff, shift and capture hold -4.1 ps
   eco: 18 drivers sized up for slew on the longer wires
   eco: 957 changed nets estimated at 1.5 times the platform's wire values: setup -87.3 ps at ss, hold 1.1 ps at ff, shift and capture hold 1.1 ps
   eco: after the setup repair, against the base, 220 cells added, 0 moved, 179 resized, 44 removed
   eco: 1095 changed nets estimated at 1.0 times the platform's wire values: setup 12.1 ps at ss, hold 1.1 ps at ff, shift and capture hold 1.1 ps
   eco: legalization with 48668 cells locked failed (DPL-0033)
   eco: after the repair, against the base, 222 cells added, 26 moved, 179 resized, 44 removed
   eco: 50119 nets keep their guides, 489 take new ones
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:44:57, elapsed time = 00:38:52, memory = 23292.61 (MB), peak = 26443.89 (MB)
   final:         setup -10.7 ps at ss, hold 1.7 ps at ff, shift and capture hold 1.7 ps

The swap step (`ECO_STEP=swap`), on the routed database and the repair step's extraction::

   eco: swap round 1, 1 paths under 10 ps, 3 cells swapped, worst setup now -8.8 ps
   eco: swap round 2, 1 paths under 10 ps, 3 cells swapped, worst setup now -3.9 ps
   eco: swap round 3, 1 paths under 10 ps, 5 cells swapped, worst setup now 1.9 ps
   eco: swap round 4, 1 paths under 10 ps, 3 cells swapped, worst setup now 16.3 ps
   eco: swap, u_front/_2781_/Y at 350.3 ps: driver u_front/_2781_ to INVx1_ASAP7_75t_SL
   after swap:  setup 16.3 ps at ss, hold 1.7 ps at ff, shift and capture hold 1.7 ps
   cells swapped to the super-low threshold 15 (1 of them for slew), swaps undone for hold 0; SLVT cells 292, fill aside
   pins over 320 ps at ss: 0, worst 0.0 ps at

The change against the base is 222 cells added and 26 moved, 248 of the 250 allowed. Legalization with every unchanged cell locked failed, as in r16, so only the new and resized cells moved. The 26 moved base cells are those that the second legalization shifted, with only the unchanged cells locked.

With the ECO revision's two rows removed from `signoff/pending`, `make signoff-eco SIGNOFF_ARGS=--record`::

   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS mau_stage-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   make signoff-eco: SIGNOFF PASS, scan-shift pass, four-state pass, check-floorplan FAIL

* Setup in `func`: +16.3 ps at SS (`predecessor_s5[15]` to `apply_s6[0]`), +217.0 ps at TT, +328.6 ps at FF. In r14 it was -140.1 ps at SS.
* Hold at FF: +0.5 ps in `shift` (`scan_in[16]` to `command_data[347]`'s scan input), +1.7 ps in `func` and `capture`.
* Electrical: no pin over the limit; the worst is 300.1 ps at SS, at `scan_in_gate_14/A`.
* `frozen`: 0 changes to pins, outline and clock tree. `goals`: eco_cells 248 (at most 250). `equiv` proves every output, register and macro input equal to the patched RTL's synthesized netlist.
* Clock pin slew 53.5 ps at TT; `clk` port registers within 24.1 ps of the mean at SS.
* IR drop 0.77% and 0.91%, 76.18 mW, 48,715 placed cells, 6,802.6 um2.
* `check-floorplan`: C2 is 70.4% full against the script's 70% bound (SLVT 0.6%, utilization 55.5%).

`make views` built both revisions' views from these databases. `corners.txt` passed for both: at `hdr_out_data[36]`, clock-to-output is 328.0, 418.6 and 572.8 ps at FF, TT and SS in the base, and 329.3, 420.2 and 574.5 ps in the ECO revision.

Open
----

* Channel C2's density, by `check-floorplan`: 70.1% for the base and 70.4% for the ECO revision, against the script's 70% bound (the specification asks for about 70%). No run has aimed at it.
* The hold margins at FF: +1.1 ps on the base, +0.5 ps on the ECO revision in `shift`.
* The base of this run started from run r14's routed database. A build from a clean checkout through `make signoff` has not run in this state.
