Runs
====

Each row is one run of the flow that decided something. Slack is in ps, at SS with 5% OCV, 30 ps setup uncertainty and the 10% macro derate for setup, and at FF for hold, from OpenSTA in the flow with placement parasitics. Area is placed standard-cell area without taps. Figures that depend on the SRAM timing rest on the macros' typical-only Liberty and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - :doc:`r01_synthesis`
     - before `a455b1a`
     - synthesis (five variants)
     - -30 to +58 (no wires)
     -
     -
     -
     -
     - 5,073 to 5,640
     - 36,162 to 44,702
   * - :doc:`r02_first_placement`
     - `a455b1a`
     - placement
     - -14.0
     - -14.6
     - +9.3
     - 0
     - not run
     - 6,195
     - 41,288
   * - :doc:`r03_placement`
     - `ccd6cf8`
     - placement
     - +0.1
     - 0.0
     - +10.2
     - not run
     - not run
     - 6,190
     - 41,177
   * - :doc:`r05_stitch_cts_global_route`
     - `9b248a5`
     - global route
     - -60.7
     - -3,862
     - -12.5
     - 0
     - not reached
     - not measured
     - 54,201 instances

   * - :doc:`r06_first_full_pass`
     - `2ed94c6` (RTL)
     - GDS and whole sign-off (router stopped after iteration 1)
     - -68.1
     - -7,022
     - -2.3 (`func`), -28.9 (`shift`, `capture`)
     - 0
     - 26,253 router violations; 1,412 DRC markers
     - 6,789
     - 49,041 placed cells
   * - :doc:`r07_floorplan_and_tree`
     - `d27827d`
     - placement (two floorplans), global route (two trees), detailed route to iteration 5 (calibration)
     - +0.0 to -54.6 (global route)
     - 0.0 to -294.5
     - -15.0 to +5.0
     - 0
     - 26,281 after iteration 0, 14 after iteration 5 (stopped)
     - 6,156 to 6,236 (placement)
     - 42,715 to 43,364 placed cells
   * - :doc:`r08_closure`
     - `6873871`
     - GDS and whole sign-off (detailed route to zero violations; timing ECO repair off)
     - -54.4
     - -2,887
     - -5.2 (`func`, `shift`, `capture`)
     - 0
     - 0 router violations; DRC and LVS pass
     - 6,735.5
     - 48,119 standard cells

   * - :doc:`r09_timing_eco`
     - `d843492`
     - timing ECO on r08's routed database (four versions; every net routed anew), GDS and whole sign-off
     - -14.0
     - -14.0
     - +3.7 (`func`, `shift`, `capture`)
     - 0
     - 0 router violations; DRC and LVS pass
     - 6,760.4
     - 48,427 placed cells

   * - :doc:`r10_guides_and_swap`
     - `5dc207d` (ECO stage), `c3b4625` (swap and finish)
     - timing ECO on r08's routed database with kept guides, threshold swap, GDS and whole sign-off
     - +12.2
     - 0.0
     - +2.4 (`func`, `shift`, `capture`)
     - 0
     - 0 router violations; DRC and LVS pass
     - 6,762.4
     - see the README

   * - :doc:`r11_eco_revision`
     - `de332df` (ECO script), `a17667c` (sign-off)
     - ECO revision layout on r10's final database, GDS and its sign-off
     - -182.2
     - -0.352 ns (4 endpoints)
     - +1.7
     - 0
     - 0 router violations; DRC and LVS pass
     - 6,783.6
     - 48,593 placed cells (211 added, 15 moved)
   * - :doc:`r12_scan_enable_chains`
     - `d473d0c` (ECO stage, swap and finish), `4b169f6` (slew stage, stopped)
     - timing ECO on r08's routed database with scan enable chains, threshold swap, GDS and whole sign-off; a slew stage that stalled
     - +10.5
     - 0.0
     - +2.0 (`func`, `shift`, `capture`)
     - 0
     - 0 router violations; DRC and LVS pass
     - 6,764.5
     - 48,444 placed cells
   * - :doc:`r13_eco_revision`
     - `d473d0c`
     - ECO revision layout on r12's final database: route converged, stopped at the fill (no database)
     - -
     - -
     - -
     - 0
     - 0 router violations
     - -
     - 208 cells added, 11 moved before the route
   * - :doc:`r14_rebuild_at_12_threads`
     - `0a353db`
     - base from RTL to GDS at 12 threads, timing ECO with a 20% slew margin, whole sign-off
     - +10.4
     - 0.0
     - +3.1 (`shift`), +3.2 (`func`, `capture`)
     - 0
     - 0 router violations; DRC and LVS pass
     - 6,778.8
     - 48,537 placed cells
   * - :doc:`r14_rebuild_at_12_threads` (ECO revision)
     - `0a353db`
     - ECO revision layout on r14's base and its sign-off
     - -140.1 (4 endpoints)
     - -268.4
     - +0.9
     - 0
     - 0 router violations; DRC and LVS pass
     - 6,798.6
     - 48,695 placed cells (202 added, 9 moved)
   * - :doc:`r15_eco_full_guides`
     - `8bcfb83`
     - ECO revision layout on r14's base with full global route guides for changed nets, and its sign-off (not recorded); change taken out
     - -242.3 (10 endpoints)
     - -1,249
     - +1.5
     - 0
     - 0 router violations
     - 6,798.6
     - 202 cells added, 9 moved

   * - :doc:`r16_resized_guides_and_detour`
     - `2e8ece3`
     - timing ECO keeping the guides of cells resized within 0.54 um; base sign-off (recorded)
     - +10.2
     - 0.0
     - +1.6
     - 0
     - 0 router violations; DRC and LVS pass; electrical open (390.7 ps, the port buffer moved 4.3 um)
     - 6,778.8
     - 48,537 placed cells
   * - :doc:`r16_resized_guides_and_detour` (ECO revision)
     - `2e8ece3`
     - ECO revision layout on r16's base with the repair on wires scaled by 2.5 and 1.5, and its sign-off (not recorded)
     - -14.7 (1 endpoint)
     - -14.7
     - +1.5
     - 0
     - 0 router violations; DRC and LVS pass; electrical open (14 pins)
     -
     - 216 added, 17 moved
   * - :doc:`r17_keep_distance_and_eco_swap`
     - `875fd51`
     - timing ECO keeping the guides of cells resized or moved within 6 um; base sign-off
     - +12.1
     - 0.0
     - +1.1
     - 0
     - 0 router violations; DRC and LVS pass; SIGNOFF PASS
     - 6,778.8
     - 48,537 placed cells
   * - :doc:`r17_keep_distance_and_eco_swap` (ECO revision)
     - `875fd51`
     - ECO revision layout on r17's base with slew sizing and the swap step; sign-off
     - +16.3
     - 0.0
     - +0.5 (`shift`), +1.7 (`func`, `capture`)
     - 0
     - 0 router violations; DRC and LVS pass; SIGNOFF PASS
     - 6,802.6
     - 48,715 placed cells (222 added, 26 moved)
   * - :doc:`r18_channel_room`
     - `375a6da`
     - channels shared by measured area, partial blockages over C0 and C2 at global placement, core for 21% growth; base to GDS and sign-off (five earlier tries stopped at placement or global route)
     - +11.7
     - 0.0
     - -162.8 (FF)
     - 0
     - 0 router violations; DRC and LVS pass; C2 68.4% (`check-floorplan` passes); SIGNOFF FAIL (electrical, slack); flow returned to r17's in `ba521c5`
     - 6,911.3
     - 50,331 standard cells
   * - :doc:`r19_clean_build`
     - `c2f8c9a`
     - r18's floorplan and global placement, the detour rule and guide in the timing ECO, hold swaps; base from an empty build folder to GDS and sign-off; ECO revision layout stopped
     - +14.4
     - 0.0
     - +2.3 (every mode)
     - 0
     - 0 router violations; DRC and LVS pass; C2 68.4%; SIGNOFF PASS, own scripts pass; ECO layout: -24.8 ps hold in `shift` or `capture` after its route, swap step crashed
     - 6,911.3
     - 50,331 placed cells
   * - :doc:`r20_new_machine`
     - `c2f8c9a` (base), `28fc94f` (ECO layout)
     - the same base rebuilt from an empty build folder on a new machine, same figures; ECO layout with a post-route hold round, cut short by the end of the session in its first detailed route (2,059 violations after iteration 3)
     - +14.4
     - 0.0
     - +2.3 (every mode)
     - 0
     - 0 router violations; DRC and LVS pass; C2 68.4%; SIGNOFF PASS, own scripts pass
     - 6,911.3
     - 50,331 placed cells
   * - :doc:`r21_eco_signed_off`
     - `c2f8c9a` (base), `24aeba3` (ECO layout and both sign-offs)
     - r20's base signed off again; ECO layout with the base's mode reading and the new flops on one clock net, routed to zero violations, swap step, sign-off of both revisions, views of the ECO revision
     - +13.1 (ECO)
     - 0.0
     - +1.0 (ECO, every mode)
     - 0
     - 0 router violations; DRC and LVS pass; C2 68.7%; SIGNOFF PASS for both revisions, own scripts pass; 188 cells added and 23 moved
     - 6,931.6 (ECO)
     - 50,473 placed cells (ECO)
   * - :doc:`r22_hold_margin`
     - `ed15a7f`
     - swap stage's hold target raised from 2 to 8 ps on r20's routed base (501 cells to the regular threshold, 488 of them launching registers), finish; ECO layout on that base with registers allowed in its hold swaps (32 cells, 29 registers); sign-off and views of both revisions
     - +10.7 (base), +12.6 (ECO)
     - 0.0
     - +6.3 (base), +6.0 (ECO), every mode; +8.0 between registers in both
     - 0
     - 0 router violations; DRC and LVS pass; C2 68.4% (base), 68.7% (ECO); SIGNOFF PASS for both revisions, own scripts pass; 188 cells added and 23 moved
     - 6,911.3 (base), 6,931.6 (ECO)
     - 50,331 (base), 50,473 (ECO) placed cells
   * - :doc:`r23_flush_token_scan_en`
     - `50805b6`, `731ad7d`
     - base: synthesis to sign-off from an empty build folder on the RTL with the flush token and the SDC timing `scan_en` in `capture`; SIGNOFF FAIL (die 33,588 um2, hold -5.7 ps on three chain paths, `scan_en` to `scan_out[0]` -152 ps in `capture`, one slew); ECO revision not laid out
     - +12.4 (`func` at SS)
     - 0.0 (`func`)
     - -5.7
     - 0
     - 0 router violations; DRC and LVS pass; check-floorplan fails at 57.0%
     - 7,191.5
     - 40,361 synthesized (r22: 39,114)
   * - :doc:`r24_fixed_outline_pad`
     - `cda6467`, `0d9bcc4` and the record's commit
     - base from the floorplan on r23's netlist: fixed outline, scan output gates at their pins, hold repaired first at global route with chains of hold buffers replaced by delay cells; the pad stage failed its route and is off; SIGNOFF PASS, check-floorplan fails at 56.2%
     - +11.6
     - 0.0
     - +2.99
     - 0
     - 0 router violations; DRC and LVS pass
     - 6,985.8
     - 40,361 synthesized

   * - :doc:`r25_eco_on_r24`
     - `96ba636` and the record's commit
     - ECO revision on r24's base: patch (signatures of every base register output), repair, two routes of every net, swap; SIGNOFF FAIL on hold at FF, the new flops' clock slew and two scan enable slews; fix step on the routed database ended with 314 router violations and is outside the flow
     - +11.9
     - 0.0
     - -1.65
     - 0
     - 0 router violations; DRC and LVS pass
     - 7,008.0
     - 40,519 synthesized

`runs/signoff.csv` holds the main figures written by `signoff run --record`: the base's rows from :doc:`r24_fixed_outline_pad`, and the ECO revision's from :doc:`r25_eco_on_r24` (its failed sign-off). Slack and area of r06, r08, r09, r10, r11, r12, r14, r16, r17, r18, r19, r20, r21, r22, r23, r24 and r25 are sign-off's own figures, with extracted parasitics.
