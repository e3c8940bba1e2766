Rebuild at 12 threads, slew margin 20%, and the ECO revision on its base
=========================================================================

Run r14 built the base from RTL to GDS with `make finish` on a machine whose build folder was empty, then laid the ECO revision out on that base with `make eco-layout`, and signed both off. Two changes went in before it (commit `0a353db`):

* The flow is pinned at 12 threads (`FLOW_THREADS`, 7 before). A build from RTL to both revisions' GDS holds three full detailed routes, two of the base and one of the ECO revision; at 7 threads each took 87 to 95 minutes, at 12 threads 44 to 50. Results repeat at a fixed thread count, so r14 is not r12 again, and r12's database cannot be rebuilt by the committed flow.
* The timing ECO stage's `repair_design` keeps 20% of slew margin (5% before), for design review finding 48: in run r12 a 42 um net ended 14.8% over the limit after the stage's full route, with 60 input pins within 10% of it.

Base flow
---------

Synthesis, floorplan, scan, placement, stitching and the clock tree are the scripts of run r12; the figures below are this run's.

::

   core 227.772 x 142.290 um, aspect 1.60, die 229.932 x 144.450 um
   utilization expected 54.9%
   clk       ss           6460   334.8    383.2   416.2     81.4
   [INFO GRT-0096] Final congestion report:
   Total          3381800       1097250           32.45%             0 /  0 /  0
   worst setup slack at ss 0.2 ps, total 0.0 ps             (global route, after repair)
   [INFO DRT-0199]   Number of violations = 27604. 10015. 9736. 1011. 206. 42. 13. 13. 0.
   [INFO DRT-0267] cpu time = 08:16:17, elapsed time = 00:47:40, memory = 16594.89 (MB), peak = 21992.06 (MB)
   worst setup slack at ss -54.4 ps, total -2886.7 ps       (detailed route, extracted)
   worst hold slack at ff -5.2 ps, total -70.9 ps

Global route had no overflow at the calibrated adjustments, and detailed route converged to zero violations in 48 minutes at 12 threads (87 to 95 at 7). The congestion picture of this global route is `doc/images/congestion.png` (`flow/congestion_picture.tcl`, `make doc-images`; the macros read as full, since they block M1 to M4).

Timing ECO stage and threshold swap::

   [INFO RSZ-0034] Found 92 slew violations.
   [INFO RSZ-0039] Resized 3 instances.
   [INFO RSZ-0038] Inserted 107 buffers in 90 nets.
   eco: 18 buffers added to far scan enable loads
   [INFO RSZ-0051] Resized 418 instances: 69 up, 0 up match, 0 down, 349 VT
   [INFO RSZ-0032] Inserted 154 hold buffers.
   eco: 418 cells added, 4 clock leaf drivers moved, 1883 nets changed
   eco: 48164 nets keep their guides, 2266 take new ones
   [INFO DRT-0199]   Number of violations = 28881. 10512. 9983. 1235. 217. 72. 20. 10. 10. 0.
   [INFO DRT-0267] cpu time = 08:32:57, elapsed time = 00:49:38, memory = 20006.70 (MB), peak = 25304.95 (MB)
   after:  setup -8.1 ps at ss, hold 3.3 ps at ff, shift hold 3.3 ps
   swap: round 1, 6 paths under 10 ps, 22 cells swapped, worst setup now 10.4 ps
   swap: 34 cells on scan input paths swapped to the regular threshold

With the 20% margin the slew repair inserted 107 buffers on 90 nets and resized 3 drivers, and the stage added 418 cells in all (325 in r12).

Base sign-off
-------------

`make signoff-base SIGNOFF_ARGS=--record` on commit `0a353db`::

   SIGNOFF OPEN mau_stage (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   four-state pass
   ring-chain pass
   sram-enables pass
   scan-shift pass
   check-floorplan FAIL
   check-power-sources pass

* Setup +10.4 ps at SS (action SRAM `u_action0` to slot 12's S7 operand), +218.8 ps at TT, +328.8 ps at FF; hold +3.1 ps at FF in `shift` (`scan_in[16]`), +3.2 ps in `func` and `capture`.
* Clocks pass: clock pin slew 49.9 ps at TT, port skew 21.1 ps at SS for `clk`, mean `clk` insertion 382 ps at SS.
* Routing, DRC (39,236 markers in stock rules not judged) and LVS pass; IR drop VDD 0.75%, VSS 0.91%; 76.14 mW on the workload run.
* 48,537 placed cells, 6,778.8 um2; utilization 55.3%.
* `check-floorplan`: channel C2 70.1% against the check's 70% bound (70.04% in r12). The other channels are C0 67.3%, C1 56.9%, C3 52.2%, C4 51.0%.

Electrical: a redrawn net on M2 and M3
--------------------------------------

::

   slew/func/SS  9 pins over; worst u_ring_node/command_data[96]$_DFF_P_/D 0.3828 ns (at most 0.32)
   slew/func/TT  8 pins over; worst u_ring_node/command_data[96]$_DFF_P_/D 0.3336 ns (at most 0.32)
   slew/func/FF  0 pins over

All nine pins hang on one net, `net11687`: the port buffer of `ring_in_data[0]` at (104, 129) drives 18 loads, the 16 `command_data` word registers' bit 0, `command_address[0]` and one gate. Nine loads stand beside it, nine 45 to 65 um east. The same net in the detailed route before the ECO stage and after it, read from the flow's databases and extractions at SS:

.. list-table::
   :header-rows: 1

   * - Database
     - Driver
     - Wire
     - Wire capacitance
     - Driver slew
     - Far load slew
   * - `5_route.odb` (before the ECO stage)
     - BUFx2
     - 145.8 um, 22% on M2 and M3, the rest on M4 to M6
     - 29.2 fF
     - 305 ps
     - 312 ps
   * - `5_3_swap.odb` (final)
     - BUFx3
     - 199.8 um, 88% on M2 and M3
     - 33.4 fF
     - 235 ps
     - 383 ps

The repair saw the routed net within 20% of the limit and resized its driver, which made the net a changed one: it was estimated from placement, met the margin there, and took a new guide from the incremental global route. Routed along that guide, it went 54 um longer on M2 and M3, whose resistance put 150 ps between the driver and its far loads, where the old route on M5 and M6 had 7. Of the 3,401 signal nets over 60 um routed in both databases, 11 moved more than 30 points of their length onto M2 and M3, and this net is the one that went over the limit.

So the margin does not reach the cause: a net that the repair changes is judged on an estimate that assumes the layers of the old route, and then routed along a guide that the incremental global route draws lower. Fixes for a next run of the stage, not made here: keep a net's own guides when its pins stand where they stood (a driver resized in place), and judge slew again on the extraction after the route. This is the fifth attempt at the class (r08, r09, r10, r12, r14); its row in `signoff/pending` gives this run's figure.

A full global route draws it higher
-----------------------------------

`scripts/trials/guide_compare.tcl` (`make trial-guide-compare`) reads a routed database, notes the guides stored with named nets, destroys every signal wire and runs a full global route at the flow's adjustments (no overflow, about two minutes). Guide length in um by layer, on the base's `5_3_swap.odb`::

   cmp: net11687 stored M1 0 M2 75 M3 113 M4 6  full M3 50 M2 5 M1 0 M4 33 M5 21 M6 48

and `scripts/trials/layer_shift.py` (`make trial-layer-shift`) on `5_route.odb` against `5_3_swap.odb`::

   nets over 60 um routed in both: 3401
   share of M2+M3 up by more than 50 points: 3
   up by more than 30 points: 11
   net11687                                            145.8 um ->  199.8 um, M2+M3  22% ->  88%

ECO revision on r14's base
--------------------------

`make eco-layout` (scripts of commit `0a353db`) on r14's final base database::

   eco: 318 cells copied, 151 of them onto freed base cells, 167 new
   eco: 8 flops stitched into chain 4 between u_front/u_program/program_valid\[56\]$_SDFFE_PN0P_ and u_front/u_program/program_valid\[57\]$_SDFFE_PN0P_, 482 flops
   eco: against the base, 175 cells added, 0 moved, 0 resized, 44 removed
   eco: before repair, setup -194.8 ps at ss, hold 3.2 ps at ff, shift and capture hold 3.2 ps
   eco: 5 buffers at the new flops' outputs
   eco: after the repair, against the base, 202 cells added, 9 moved, 83 resized, 44 removed
   eco: 49897 nets keep their guides, 691 take new ones
   [INFO DRT-0199]   Number of violations = 30148. 11007. 10520. 1227. 277. 27. 17. 16. 16. 0.
   [INFO DRT-0267] cpu time = 08:08:01, elapsed time = 00:48:02, memory = 20793.01 (MB), peak = 26157.64 (MB)
   final:         setup -140.1 ps at ss, hold 2.8 ps at ff, shift and capture hold 2.8 ps
   against the base: cells added 202, moved 9, resized 83, removed 44; fill cells 197548; router violations 0; SLVT cells 274

The repair's own estimate had met setup (worst endpoint +10.4 ps, a base path). The route converged to zero violations, the fill passed with the SLVT fillers (the fix of run r13), and the step wrote its database.

`make signoff-eco SIGNOFF_ARGS=--record`::

   SIGNOFF OPEN mau_stage-eco (not signed off): 27 passed; open: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record
   make signoff-eco: SIGNOFF OPEN, scan-shift pass, four-state pass, check-floorplan FAIL

The equivalence proof of the ECO layout against the patched RTL's synthesized netlist, and the frozen items against the base::

   equiv pass outputs | 425 of 425 outputs proved equal to the synthesised netlist
   equiv pass registers | 7048 of 7048 registers' next states proved equal to the synthesised netlist
   equiv pass clocks | 7048 of 7048 registers' clocks and edges proved equal to the synthesised netlist
   equiv pass resets | 7048 of 7048 registers' resets and sets proved equal to the synthesised netlist
   equiv pass macros | 2172 of 2172 macro inputs proved equal to the synthesised netlist
   frozen pass pins | 0 changes
   frozen pass outline | 0 changes
   frozen pass clock_tree | 0 changes
   goals pass eco_cells | 211 (at most 250)

* Setup -140.1 ps at SS at 4 endpoints: `apply_s6[1]` (-140.1), `apply_s6[0]` (-113.2), `gateway_skip[2]`'s data input (-12.9) and the S6 clock gate's enable (-2.3). TT +169.1 ps, FF +319.7 ps. Hold +0.9 ps at FF in `shift`, +2.8 ps in `func` and `capture`.
* Slew 490.1 ps at 17 pins at SS: the INVx1 `u_front/_2781_` drives `accept_hit_s5[6]` to the copied predicate 40 um away over 140 um of wire (465.6 ps at its own output), and the base's port buffer net of `ring_in_data[0]`, routed again along the guide that the base's timing ECO gave it, reaches 416.4 ps (367.0 at TT, 350.0 at FF).
* `check-floorplan`: C2 70.3%, SLVT 0.2% (274 cells).
* 48,695 placed cells, 6,798.6 um2, 76.17 mW, IR drop 0.91%.

The worst path::

      1   28.99  465.59  182.71  670.31 ^ u_front/_2781_/Y (INVx1_ASAP7_75t_R)
      2    1.60   35.03  208.45  878.76 ^ u_front/u_predicate/_410_/Y (OA31x2_ASAP7_75t_R)
      ...
      1   20.64  231.12   90.95 1252.26 ^ u_front/u_predicate/eco_599/Y (OR4x1_ASAP7_75t_SL)
      1   15.93  114.91  115.54 1367.80 ^ u_front/_4459_/Y (AND2x2_ASAP7_75t_L)
                                       -140.08   slack (VIOLATED)

The patch hands copied cells to freed base cells of the same function where it can, nearest pairs first, so that they are neither added nor moved; here the copied OA31x2 went to the freed `_410_` 40 um west of its inputs, and the AND2 that feeds `apply_s6[1]` sits 47 um from it. Those hops are in the repair's estimate too. What the estimate did not see is the route: `guide_compare.tcl` on the step's routed database (`6_routed.odb`)::

   cmp: u_front/accept_hit_s5\[6\] stored M1 0 M2 2 M3 31 M4 26 M5 68 M6 18 M7 14  full M1 0 M2 6 M3 8 M4 27 M5 44 M6 6
   cmp: u_front/u_predicate/eco_net_600 stored M1 0 M2 33 M3 30 M4 8 M5 44 M6 5  full M1 0 M2 1 M3 3 M4 8 M5 47 M6 32
   cmp: u_front/eco_net_602 stored M1 0 M2 27 M3 18 M4 13 M5 0 M6 6 M7 11  full M1 0 M2 0 M3 2 M4 3 M5 6 M6 44
   cmp: u_front/u_predicate/eco_net_580 stored M1 0 M2 71 M3 10 M4 1 M5 12 M6 1 M7 10  full M1 0 M2 6 M3 8 M4 58 M5 10 M6 9

The incremental global routes of the patch and the repair gave these nets 75 to 159 um of guides, largely on M2 and M3 for three of them; a full global route gives 55 to 91 um, mostly on M4 to M6. Both revisions' misses of this run thus share one cause: a changed net routed along an incremental guide (design review finding 49).

A trial of the patch step with the reuse of freed base cells bounded to 10 um and to 20 um from the copy's own place (`make trial-reuse-bound`: `scripts/trials/reuse_bound.py` writes a copy of `eco/eco.tcl` whose pairing loop skips pairs further apart than the bound, and the patch step runs alone on it) reused 144 and 147 cells and added 182 and 179 cells before the repair, against 151 and 175: the bound changes few of the hand-overs, so it was not taken further.

Next
----

* Run r15 (:doc:`r15_eco_full_guides`): the ECO layout with guides from a full global route for the changed nets. It made the ECO revision's setup worse and was taken back out.
* For the base's one net: the same change in the timing ECO stage (`flow/eco.tcl`), or a slew repair on the extraction after its route. Either needs that stage run again (about 70 minutes at 12 threads) and the ECO revision on top.
