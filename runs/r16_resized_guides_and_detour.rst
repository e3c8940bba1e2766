Guides kept for resized cells, and an ECO repair on wires drawn longer
======================================================================

Run r16 tested two fixes for design review finding 49 on commit `2e8ece3`: one in the base's timing ECO stage, and one in the ECO revision's repair. The base was rebuilt from its routed database (`5_route.odb` of run r14, unchanged) with `make finish`, which reran the timing ECO stage, the threshold swap and the finish. The ECO revision was then laid out on that base with `make eco-layout`. Both were signed off: the base with `make signoff-base SIGNOFF_ARGS=--record`, and the ECO revision with `signoff run signoff/mau_stage_eco.toml`, without `--record`.

Base: guides kept for cells resized in place
--------------------------------------------

Finding 49 traced the base's slew miss to one net, `net11687`. This net is driven by the port buffer of `ring_in_data[0]`. The timing ECO stage's repair resized that buffer from BUFx2 to BUFx3, so the net counted as changed. It then took a new guide from the incremental global route. The change in `flow/eco.tcl` keeps a net's guides when none of its cells is new and none has moved further than `eco_guide_keep_um`; a cell that was only resized no longer counts. The detailed router joins the resized cells' new pin shapes to the kept guides. In this run the setting was 0.54 um (two rows)::

   eco: 418 cells added, 4 clock leaf drivers moved, 377 cells resized in place, 873 nets changed
   eco: 49167 nets keep their guides, 1263 take new ones
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 08:24:29, elapsed time = 00:49:56, memory = 19320.04 (MB), peak = 24903.08 (MB)
   after:  setup -16.0 ps at ss, hold 2.6 ps at ff, shift hold 2.6 ps
   swap: round 1, 9 paths under 10 ps, 35 cells swapped, worst setup now 10.2 ps

1,263 nets took new guides, against 2,266 in r14. The route converged to zero violations in 50 minutes and logged no guide warning.

Sign-off of the base: **SIGNOFF OPEN**, 27 passed, electrical open. Setup was +10.2 ps at SS and hold +1.6 ps at FF (r14: +10.4 and +3.1). The slew miss stood on the same net, at 390.7 ps at SS and 341.4 ps at TT against 320. Read from the databases, the net's driver had moved 4.3 um::

   input11687 ('BUFx2_ASAP7_75t_R', [104004, 133110], 'PLACED') ('BUFx3_ASAP7_75t_R', [103950, 128790], 'PLACED')

The wider BUFx3 did not fit where the BUFx2 stood, and legalization moved it 16 rows south. The net therefore counted as moved and took a new guide, as in r14. `make trial-layer-shift` shows that the route was the same as in r14: 145.8 um before the stage, 199.6 um after, and the M2 and M3 share up from 22% to 86%. Among the 398 cells that the repair resized, 377 moved at most 0.54 um, 394 at most 2 um, and the furthest 5.8 um. The setting is now 6 um (run r17).

ECO revision: repair on wires drawn longer
------------------------------------------

In run r14, the repair estimated each changed net from its Steiner tree and met setup. The route then drew the predicate's long hops two to four times that length. `make trial-detour` reads the routed length of each net that the patch changed from its extracted capacitance, and sets it against the half-perimeter of the net's cells. On run r14's ECO database::

   detour: 107 nets of 10 um or more; routed over half-perimeter: median 1.51, 75th percentile 1.99, 90th 2.52, largest 3.74
   detour: u_front/u_predicate/eco_net_620 49.4 um apart, about 180 um routed (3.6 times)
   detour: u_front/accept_hit_s5[6] 41.9 um apart, about 157 um routed (3.7 times)

The repair step of `eco/eco.tcl` now estimates the changed nets with the platform's wire resistance and capacitance per um scaled by a detour factor. It runs in three passes:

1. On wires scaled by 2.5 (the 90th percentile), setup is repaired by threshold swaps and upsizing alone, which add no cell.
2. On wires scaled by 1.5 (the median), slew, load and setup are repaired with every move.
3. On the platform's own values, hold is repaired.

The nets that the ECO leaves alone keep the base's extraction throughout.

Trials of the repair step, each run on run r14's patch by a copy of the script that stops before the route:

.. list-table::
   :header-rows: 1

   * - Repair
     - Setup at the last scaled estimate
     - Cells added and moved against the base
   * - every move on wires scaled by 2.5
     - -320.7 ps at 2.5 (repair stopped)
     - 304 added, over the limit of 250
   * - sizing at 2.5, then every move on the platform's values
     - +10.4 ps at 1.0
     - 181 added, 12 moved
   * - sizing at 2.5, then every move at 1.5
     - -27.1 ps at 1.5
     - 212 added, 15 moved
   * - sizing at 3.0, then every move at 1.5
     - -16.3 ps at 1.5
     - 221 added, 19 moved

The third row was taken, and the same trial of the committed script gave 212 added and 15 moved. A cell of the ECO revision that the repair only resized also keeps its nets' guides, with the base's `eco_guide_keep_um`.

`make eco-layout` on run r16's base::

   eco: before repair, setup -825.8 ps at ss, hold -4.4 ps at ff, shift and capture hold -4.4 ps
   eco: 944 changed nets estimated at 2.5 times the platform's wire values: setup -443.7 ps at ss, hold -4.4 ps at ff, shift and capture hold -4.4 ps
   eco: 944 changed nets estimated at 1.5 times the platform's wire values: setup -82.5 ps at ss, hold 2.6 ps at ff, shift and capture hold 2.6 ps
   eco: after the setup repair, against the base, 215 cells added, 0 moved, 167 resized, 44 removed
   eco: 1067 changed nets estimated at 1.0 times the platform's wire values: setup 10.2 ps at ss, hold 2.6 ps at ff, shift and capture hold 2.6 ps
   eco: after the repair, against the base, 216 cells added, 17 moved, 167 resized, 44 removed
   eco: 50097 nets keep their guides, 505 take new ones
   [INFO DRT-0267] cpu time = 07:39:56, elapsed time = 00:44:42, memory = 20286.11 (MB), peak = 26041.17 (MB)
   final:         setup -14.7 ps at ss, hold 1.5 ps at ff, shift and capture hold 1.5 ps

(The "before repair" line is read on the wires scaled by 2.5; at the platform's values the same patch read -194.8 ps in run r14.)

Sign-off of the ECO revision (`signoff run signoff/mau_stage_eco.toml`, not recorded, so `record` fails against the r14 figures in `runs/signoff.csv`)::

   OPEN  slack        53 of 54 items passed
           fail setup/func/SS: -0.01471 ns (at least 0), u_front/gateway_s5[6]$_DFF_P_/QN to u_front/apply_s6[0]$_SDFF_PN0_/D; 1 of 16265 endpoints miss, by 0.01471 ns in all
   OPEN  electrical   10 of 19 items passed
           fail slew/func/SS: 14 pins over; worst u_front/u_predicate/_585_/B 0.448 ns (at most 0.32), u_front/_2774_/Y 0.4136 ns (at most 0.32)
   PASS  equiv, frozen, goals (eco_cells 233, at most 250), drc, lvs, routing and the rest
   SIGNOFF FAIL mau_stage-eco (not signed off): 27 passed; failed: record; open: slack, electrical

Setup went from -140.1 ps at 4 endpoints (r14) to -14.7 ps at one. The miss is `apply_s6[0]`, behind a regular-threshold NOR2x1 of the copied predicate that takes 148 ps. Sign-off read the same -14.7 ps as the flow's extraction. Slew misses at 14 pins at SS: five on the predicate's input nets, driven by x1 inverters and gates from 382 to 448 ps, and nine on the base's `net11687`.

Two fixes went into the ECO layout for this:

* A swap step (`ECO_STEP=swap`) runs in a session of its own after the repair step. The cells on each setup path below 10 ps, and the driver of each net with a pin over 320 ps, take their SLVT twins. Registers are left out, and a swap that leaves hold below 0 is undone. A trial of the step, run by hand with `ECO_STEP=swap` on a copy of this run's final database and extraction, swapped 17 cells on the setup paths and 4 drivers for slew. Setup went from -14.7 to +13.0 ps and hold stayed at +1.5 ps. In the flow's extraction, the slew at `_585_/B` fell from 448 to 337 ps, and `net11687` reached 359.9 ps.
* In the repair step, after the sizing pass at 2.5, the driver of each changed net with a pin over 320 ps takes the next larger cell of its function and flavour, for up to three rounds. A trial of the repair step on this run's patch, stopped before the route, sized up 18 drivers. The repair then added 228 cells, and legalization moved 25 base cells, which went back to their places as the step requires over the limit: 228 added, 0 moved.

Next: run r17 (:doc:`r17_keep_distance_and_eco_swap`).
