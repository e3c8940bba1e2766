ECO revision layout on run r10
==============================

The first run of the ECO revision's layout (`make eco-layout`, commit `a17667c`'s scripts, those of commit `de332df` for `eco/eco.tcl`) on the final database of run r10, and its sign-off (`make signoff-eco` on commit `a17667c`).

Steps
-----

The patched RTL was synthesized again, since the settings file had changed, and linked. The patch step compared every register and macro input by signature and copied the changed cones. It added the eight `gateway_skip` flops as scan flops on existing `clk` leaves and stitched them into chain 4 (482 flops). Then the repair step ran::

   eco: against the base, 175 cells added, 0 moved, 0 resized, 44 removed
   eco: before repair, setup -205.0 ps at ss, hold 2.4 ps at ff, shift and capture hold 2.4 ps
   [INFO RSZ-0051] Resized 176 instances: 37 up, 0 up match, 0 down, 139 VT
       final | ... -33.019 | ... | u_front/apply_s6\[0\]$_SDFF_PN0_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   eco: legalization with 48557 cells locked failed (DPL-0033)
   eco: after the repair, against the base, 211 cells added, 15 moved, 85 resized, 44 removed
   eco: 49767 nets keep their guides, 719 take new ones
   [INFO DRT-0199]   Number of violations = 28969.  10512.  9998.  ...  8.  8.  0.
   final:         setup -182.2 ps at ss, hold 1.7 ps at ff, shift and capture hold 1.7 ps

The first legalization locked every cell that kept its place and width, and it failed. The second locked only the unchanged cells and moved 15 widened base cells. Added and moved cells came to 226, against the limit of 250. The route converged to zero violations.

Sign-off
--------

::

   PASS  frozen       4 of 4 items passed      (pins, outline, clock tree: 0 changes)
   PASS  equiv        6 of 6 items passed
   PASS  goals        5 of 5 items passed      (eco_cells 226, at most 250)
   FAIL  electrical   10 of 19 items passed
           fail slew/func/SS: 19 pins over; worst u_ring_node/g_buffer[8].u_buffer_gate/u_icg/SE 0.4877 ns (at most 0.32), u_front/u_predicate/eco_637/A 0.4207 ns (at most 0.32)
   FAIL  slack        53 of 54 items passed
           fail setup/func/SS: -0.18218 ns (at least 0), u_front/u_predicate/gateway_skip[6]$_SDFFE_PN0P_/QN to u_front/apply_s6[0]$_SDFF_PN0_/D; 4 of 16265 endpoints miss, by 0.352 ns in all
   SIGNOFF FAIL mau_stage-eco (not signed off): 27 passed; failed: slack, electrical, record
   make signoff-eco: SIGNOFF FAIL, scan-shift pass, four-state pass

The `record` failure is the missing row for `mau_stage-eco` in `runs/signoff.csv`. `make signoff-eco SIGNOFF_ARGS=--record` on commit `59474a1` then wrote that row, with the same verdict: 27 passed, slack and electrical failed.

Cause
-----

The patch places each new flop beside a register on the `clk` leaf that it joins, at x = 53 to 57 um. Most of each flop's loads in the predicate logic lie within 6 um. One load lies at the ring read-back, at x = 97 um, about 40 um away. The routed output nets of the SDFHx1 flops reached 31 fF, and 400 ps of slew at `gateway_skip[6]`'s QN. The repair had read these nets from placement and found one slew miss.

Pending rows
------------

Both misses were then entered in `signoff/pending` as `mau_stage-eco` rows. `signoff run signoff/mau_stage_eco.toml --only slack,electrical` on the same database read::

   OPEN  electrical   10 of 19 items passed
   OPEN  slack        53 of 54 items passed
   SIGNOFF PARTIAL mau_stage-eco (not signed off): 0 passed; open: slack, electrical

The layout step's fallback for a count over the limit, which puts moved base cells back as they were and legalizes again, did not trigger here, since 226 is under 250. It has never run.

Next
----

* Buffer each new flop's output at the flop, with the far read-back load on the buffer, before the repair, or repair once more on the extracted wires before the route.
* The base's scan enable slew (design review finding 45) is in this revision too.
