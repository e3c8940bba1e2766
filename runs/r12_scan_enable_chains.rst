Scan enable chains in the timing ECO, and a slew stage that stalled
===================================================================

Run r12 reran the timing ECO stage on the routed database of run r08 (unchanged up to detailed route), with buffer chains to the far loads of the scan enable tree (commit `d473d0c`), then the threshold swap and the finish. It answers the one class that run r10 left open: the slew at two clock gate test enables (design review finding 45). A slew stage on the routed database was then tried and stopped.

Cause read in run r10
---------------------

The flow's extraction of r10, read at SS with `scan_en` free, walking the scan enable tree from the port (193 nets)::

   net12209 driver wire12209/BUFx24 at (146.0,137.6) sinks 53 far>60 2 maxd 117.2 worst slew 468.7
      far u_ring_node/g_buffer[8].u_buffer_gate/u_icg  97.3 um slew 468.7
      far u_front/u_gate_s5/u_icg                      117.2 um slew 404.7
   net12265 ... far u_back/u_gate_s11/u_icg 120.5 um slew 144.6, u_back/u_gate_s10/u_icg 117.6 um slew 144.9
   net12186 ... 14 loads 61 to 67 um away, worst slew 182.4

Every other load of the tree, up to 89 um from its driver, stayed under 183 ps. The two over the limit hang on a net of 53 loads, which the stage's `repair_design` had built from placement estimates.

Fix
---

After `repair_design`, the stage walks the tree from `scan_en` and gives every load further than 90 um from its net's driver a chain of BUFx4f buffers, no wire longer than 35 um, grouped as the far register clock pins are (`split_scan_enable_nets`, settings `eco_scan_enable_far_um`, `eco_scan_enable_split_um`, `eco_scan_enable_cell`). The scan enable is a constant in every sign-off mode, so no timed path changes. A trial on r10's final database, with placement estimates, gave 9 to 12 ps at the gates. The same proc builds the register clock chains, now shared with them (`group_far`, `chain_to_groups`); their three chains came out as in r10.

The ECO stage
-------------

::

   eco: net net12209, 1 pins 97.3 um from the driver, 3 buffers BUFx4f_ASAP7_75t_R
   eco: net net12209, 1 pins 117.2 um from the driver, 4 buffers BUFx4f_ASAP7_75t_R
   eco: net net12199, 1 pins 101.1 um from the driver, 3 buffers BUFx4f_ASAP7_75t_R
   eco: net net12266, 1 pins 117.5 um from the driver, 4 buffers BUFx4f_ASAP7_75t_R
   eco: net net12265, 2 pins 119.0 um from the driver, 4 buffers BUFx4f_ASAP7_75t_R
   eco: 18 buffers added to far scan enable loads
   [INFO RSZ-0051] Resized 422 instances: 67 up, 0 up match, 0 down, 355 VT
   [INFO RSZ-0032] Inserted 154 hold buffers.
   eco: 325 cells added, 4 clock leaf drivers moved, 1734 nets changed
   eco: 48220 nets keep their guides, 2117 take new ones
   [INFO DRT-0199]   Number of violations = 27902.  10009.  9814.  845.  137.  29.  25.  25.  0.
   before: setup -54.4 ps at ss, hold -5.2 ps at ff, shift hold -5.2 ps
   after:  setup -7.6 ps at ss, hold 2.0 ps at ff, shift hold 2.0 ps

The repair made the same decisions as in r10. The detailed route took 95 minutes at 7 threads and peaked at 23.4 GB. In the new extraction the worst scan enable slew was 221.7 ps, on a chain net.

The threshold swap
------------------

::

   swap: before, setup -7.6 ps at ss, hold 2.0 ps at ff
   swap: round 1, 10 paths under 10 ps, 34 cells swapped, worst setup now 10.5 ps
   swap: 34 cells on scan input paths swapped to the regular threshold

The swap stage's two twin lookups are now one procedure (`twin master from to`), which gave the same swaps.

Sign-off
--------

`make signoff-base SIGNOFF_ARGS=--record` on this database (commit `38f5c0f`, with the electrical row of `signoff/pending` as it now reads): SIGNOFF OPEN with 27 checks passed. Setup at SS is +10.5 ps (TT +217.9, FF +322.4), hold at FF +2.0 ps in every mode, clock pin slew 51.8 ps at TT, and both clock gate test enables pass. Electrical is open at one other net::

   max slew
   Pin                                        Limit        Slew       Slack
   hold16325/A                             0.320000    0.367475   -0.047475 (VIOLATED)
   u_ring_node/_1141_/A                    0.320000    0.325577   -0.005577 (VIOLATED)
   u_ring_node/ring_out_data[9]$_DFF_P_/QN    0.320000    0.325305   -0.005305 (VIOLATED)

Of the project's own scripts, four-state, ring-chain, sram-enables, scan-shift and check-power-sources pass. check-floorplan fails: channel C2 is 70.04% full against its 70% bound, where run r10 had 69.998%; some of the new chain buffers stand in it. The specification gives about 70%; the check's bound stays as it is, and the miss is listed in the README.

The SDFHx1 `ring_out_data[9]` drives a hold buffer and one gate over a 42 um wire. This net was not over the limit in r10: the full route of every net, even along kept guides, draws some long nets anew. In the flow's extraction 60 input pins on 13 nets stood within 10% of the 320 ps limit.

A slew stage that routed only its own nets
-------------------------------------------

A new stage (`flow/slew.tcl`, commit `4b169f6`) read the swapped database with the ECO stage's extraction, held every other net and cell `dont_touch`, repaired slew on the 13 nets within 10% of the limit, legalized the new cells with every other cell locked, and routed only the changed nets around the kept wires::

   slew: before, 60 input pins on 13 nets within 10% of their limit, worst 367.5 ps
   [INFO RSZ-0038] Inserted 11 buffers in 13 nets.
   slew: repair added 11 cells, 20 nets changed
   [ERROR DRT-1231] Pin u_back/header_s9\[6\]$_DFF_P_/SE does not have access point
   slew: u_back/header_s9\[6\]$_DFF_P_/SE has no access point, the wires of net12263 are destroyed and the route runs again
   [INFO DRT-0199]   Number of violations = 1031.
       Completing 40% with 922 violations.

The router's passes each took about 20 minutes over the whole design, and the violations did not fall towards zero, as in run r09b's route of 1,033 changed nets around kept wires (925 after 20 passes). The stage was stopped in its second pass and taken out of the flow (commit `38f5c0f`), so the database above is the final one. Its misses stand in `signoff/pending`.

Next
----

* A larger slew margin in the timing ECO's `repair_design` (5% now), or a second repair on the extracted wires followed by a route that keeps the guides, both of which need the ECO stage run again (about 100 minutes) and the ECO revision on top.
* Find what the 1,031 violations of the incremental route were (the report of a stopped route is not written) before trying that route again.
