ECO revision layout on run r12
==============================

The second run of the ECO revision's layout (`make eco-layout`, scripts of commit `d473d0c`) on the final database of run r12. It was to answer the setup miss of run r11 at the new `gateway_skip` flops (design review findings 46 and 47). Its route converged, and the step then stopped at the fill, before it wrote a database, so the revision was not signed off in this run.

Causes read in run r11
----------------------

* **The new flops' output wires.** Each new SDFHx1 stands at its clock leaf beside the predicate logic that reads it, and one of its loads lies at the ring read-back about 40 um away. Routed, the output of `gateway_skip[6]` reached 31.1 fF and 400.6 ps of slew, its clock-to-output 217 ps, and the NOR2 behind it took 127 ps. The repair had read that net from placement.
* **The predicate path itself.** A trial of the repair step on r10's database, with the far loads buffered, stopped at -33.0 ps in the estimate from placement, before any route. Its worst path runs from `hit_s5`, clocked at 405 ps, through the predicate and the new skip terms to `apply_s6`, clocked at 297 ps, with every cell already low threshold. The base's own path there met setup by 25.8 ps at SS in run r10; the skip terms add an OR level on it.

Fixes
-----

* Before the repair, the loads further than 15 um from each new flop move onto a BUFx4f beside the flop (`revision_split_um`, `revision_split_cell` in `eco/eco.tcl`).
* The repair may take super-low-threshold twins: the step reads the kit's SLVT LEF and Liberty. The specification allows SLVT up to 32% of the cells. In the trial on r10's database the repair then met setup at every endpoint in the estimate, its worst a base path at +12.2 ps, with 118 SLVT cells at a 15 ps margin and 123 at 30 ps.
* The setup margin of the repair is 30 ps (15 ps in r11), for the drift of the changed nets once routed.
* The GDS stream, the views and the cell models of the project's own simulations read the SLVT cells.
* `make signoff-eco` also runs the floorplan and scan target check on the ECO revision's final database.

The layout
----------

::

   eco: 10 changed register inputs:
   eco: 318 cells copied, 151 of them onto freed base cells, 167 new
   eco: 44 dead base cells removed
   eco: 8 flops stitched into chain 4 between u_front/u_program/program_valid\[56\]$_SDFFE_PN0P_ and u_front/u_program/program_valid\[57\]$_SDFFE_PN0P_, 482 flops
   eco: against the base, 175 cells added, 0 moved, 0 resized, 44 removed
   eco: before repair, setup -205.2 ps at ss, hold 2.0 ps at ff, shift and capture hold 2.0 ps
   eco: 5 buffers at the new flops' outputs
   [INFO RSZ-0051] Resized 157 instances: 21 up, 0 up match, 0 down, 136 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
       final |       0 |     157 |       24 |      0 |    10 |    +0.0% |   10.451 | ...  u_back/g_slot\[12\].g_action.u_slot/operand_s7\[6\]$_DFF_P_/D
   eco: legalization with 48575 cells locked failed (DPL-0033)
   eco: after the repair, against the base, 208 cells added, 11 moved, 92 resized, 44 removed
   eco: 49784 nets keep their guides, 717 take new ones

The repair's final worst endpoint is a base path (+10.5 ps in run r12), outside the changed cones and under the 30 ps margin, which RSZ-0062 reports. The first legalization, with every unchanged cell and every resized cell locked, failed as in r11, and the second moved 11 resized base cells. Added and moved cells come to 219 against the limit of 250.

The route and the stop
----------------------

::

   [INFO DRT-0199]   Number of violations = 29007.  10482.  9878.  1010.  287.  72.  32.  19.  13.  11.  3.  3.  0.
   [INFO DRT-0267] cpu time = 09:22:48, elapsed time = 01:27:13, memory = 18618.59 (MB), peak = 23925.36 (MB)
   [ERROR DPL-0050] No fillers found for SLVTN.
   Error: eco.tcl, 1243 DPL-0050

The route of every net, the untouched ones along their kept guides, converged to zero violations in 87 minutes at 7 threads (peak 23.9 GB). The filler placement then stopped: the rows now hold SLVT cells, whose implant needs fill of its own flavour, and the step offered only the low and regular threshold fillers. The step wrote its database only after the fill, so the route was lost with it.

Fix (commit `d039a24`, not yet run in a whole layout step): the fill takes the SLVT fillers too, the step writes `6_routed.odb` after its route, and the views leave SLVT fill out of the netlists. On the legalized database of the repair trial on r10's base, which holds 123 SLVT cells, a fill with the fillers of all three flavours placed 198,047 fill cells, and `check_placement` passed. A run of the step takes about two hours (25 minutes of patch and repair, 87 to 95 minutes of route, then fill and extraction), and the session that made this run had no room for another before its end. The ECO revision's last complete layout and sign-off therefore remain run r11's, on run r10's base database, with its two misses in `signoff/pending`.

Next
----

* Run `make eco-layout` and `make signoff-eco` on run r12's base again. The repair's figures above are what the patch and repair give on that base; the route's figures after extraction are not known.
* If setup at the new flops still misses after the route, read the path with the new buffers before any further change.
