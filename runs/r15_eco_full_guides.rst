ECO revision with the guides of a full global route
===================================================

Run r15 laid the ECO revision out again on run r14's base database with `make eco-layout` at commit `8bcfb83`. It tests the fix that run r14 suggested for design review finding 49. Once the repair is legalized, the step destroys every wire and runs a full global route. The nets that the patch or the repair changed take their guides from it, and every other net keeps its saved guides. It made setup worse, and the change was taken back out of `eco/eco.tcl` in commit `f012ab9`, which also holds this record.

The step
--------

::

   eco: after the repair, against the base, 202 cells added, 9 moved, 83 resized, 44 removed
   eco: 586 nets changed by the patch and the repair
   eco: wires of 49643 signal nets destroyed
   eco: 49643 nets keep their guides, 945 take those of the full global route
   [INFO DRT-0199]   Number of violations = 28986. 10859. 10440. 1250. 362. 104. 78. 40. 8. 3. 3. 0.
   [INFO DRT-0267] cpu time = 07:12:58, elapsed time = 00:44:17, memory = 19453.78 (MB), peak = 25976.98 (MB)
   before repair: setup -194.8 ps at ss, hold 3.2 ps at ff, shift and capture hold 3.2 ps
   final:         setup -242.3 ps at ss, hold 2.1 ps at ff, shift and capture hold 2.1 ps
   against the base: cells added 202, moved 9, resized 83, removed 44; fill cells 197548; router violations 0; SLVT cells 274

The patch and the repair were those of r14, cell for cell. The route converged in 44 minutes. Setup in the flow's extraction, at the ten endpoints that miss:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - r14 (ps)
     - r15 (ps)
   * - `gateway_skip[4]` D
     - met
     - -242.3
   * - `gateway_skip[2]` D
     - -12.9
     - -193.5
   * - `gateway_skip[0]` D
     - met
     - -171.2
   * - `gateway_skip[7]` D
     - met
     - -118.8
   * - `apply_s6[0]`
     - -113.2
     - -115.4
   * - `gateway_skip[5]` D
     - met
     - -111.5
   * - `apply_s6[1]`
     - -140.1
     - -93.7
   * - `gateway_skip[1]`, `[6]`, `[3]` D
     - met
     - -78.8, -62.1, -61.4

(r14's column is sign-off's, r15's the flow's extraction.)

`make signoff-eco` (without `--record`, so that `runs/signoff.csv` keeps r14's figures)::

   slack setup/func/SS | -0.24226 ns (at least 0), u_write_engine/claim_delay[3]$_SDFF_PN0_/QN to u_front/u_predicate/gateway_skip[4]$_SDFFE_PN0P_/D; 10 of 16265 endpoints miss, by 1.249 ns in all
   electrical slew/func/SS | 18 pins over; worst u_front/u_predicate/_585_/B 0.4263 ns (at most 0.32), u_front/_2774_/Y 0.4075 ns (at most 0.32)
   FAIL  record       21 of 22 items passed, 0 s
           fail setup_slack_ns: -0.24226, recorded as -0.14008 (within 0.02)
   SIGNOFF FAIL mau_stage-eco (not signed off): 27 passed; failed: record; open: slack, electrical; not applicable: antenna, rebuilt, levels, faults

The `record` item fails because the run's setup differs from the recorded r14 figure, as it must. Hold was +1.5 ps at FF, and `frozen`, `equiv`, DRC, LVS and routing passed.

The nets, routed, in r14 and r15
--------------------------------

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - r14
     - r15
   * - `accept_hit_s5[6]` (INVx1 `u_front/_2781_`)
     - 140.4 um, M5 53
     - 96.1 um, M5 55, M6 32
   * - `eco_net_600` (OR4x1 `eco_599`)
     - 110.8 um, M2 29, M3 26
     - 82.8 um
   * - `eco_net_604` (NOR2x1 `u_write_engine/eco_603`)
     - 78.9 um
     - 107.0 um, M4 37, M5 61
   * - `eco_net_630` (NAND2x1 `eco_629`)
     - 76.8 um
     - 108.8 um, M5 53, M6 32

The nets of the predicate path to `apply_s6` came out shorter and higher, as the trial of r14 foresaw. The nets of the ring's write path into the eight new `gateway_skip` flops came out longer: the write engine at x = 144 um drives copied gates beside the predicate at x = 58 um through x1 gates. The worst path::

      5   23.26  223.69  158.51  552.21 v u_write_engine/claim_delay[3]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
      1   23.60  386.00  230.61  782.82 ^ u_write_engine/eco_603/Y (NOR2x1_ASAP7_75t_R)
      1    6.92  124.62  141.83  924.65 v u_front/u_predicate/_584_/Y (INVx2_ASAP7_75t_R)
      1    9.17   95.94  105.68 1030.33 v u_front/u_predicate/eco_609/Y (OR4x1_ASAP7_75t_L)
      4    6.21   79.12   98.91 1129.24 v u_front/u_predicate/eco_611/Y (OR3x1_ASAP7_75t_R)
      1   22.95  366.04  181.46 1310.70 ^ u_front/u_predicate/eco_629/Y (NAND2x1_ASAP7_75t_R)
      1   25.79  221.73  189.94 1500.64 ^ u_front/u_predicate/eco_631/Y (OA211x2_ASAP7_75t_R)
                                      -242.26   slack (VIOLATED)

Diagnosis
---------

Where a changed net's guides come from is not what decides the ECO revision's setup. The copied cones carry nets of 40 to 90 um between their pins, driven by x1 and x2 gates. Such a net moves by 30 ps or more when it is routed 30 um longer or shorter. The repair judged them on placement estimates, which no route of this design matched, and met setup with no margin for that. Guides from a full global route shortened some of the nets and lengthened others. For the base's one slew miss, the port buffer net of finding 48, the same trial still drew a shorter and higher guide; that change to the base's timing ECO stage has not been run.

The change is taken back out of `eco/eco.tcl`, so that `make eco-layout` gives r14's layout again, the better of the two. The fixes that the two runs point to, not made here:

* Judge the cones on their routed wires: a second repair of the changed cones on the extraction after the route, followed by a route that keeps every other net's wires or guides.
* Or keep the cones' long nets off x1 drivers in the first place: in the repair, a maximum wire length for the cones' nets, or buffers at their far loads as for the new flops' outputs (finding 46). The cell limit leaves 39 cells of room (211 of 250).
