ECO revision on run r24's base
==============================

Run r24 signed the base off on the current RTL (the flush token and `scan_en` timed in `capture`). Run r25 lays the ECO revision (gateway skip) out again on r24's final database with `make signoff-eco SIGNOFF_ARGS=--record FLOW_THREADS=12`, and writes the hand-off views of the base.

Patch step
----------

The first try stopped in the patch step::

   eco: 10 changed register inputs: ...
   Error: eco.tcl, 1027 net u_write_engine/_0552_ of the ECO netlist starts at a leaf that the base lacks

`u_write_engine/_0552_` is the output of `kind_register`, which on the current RTL feeds only `write_register`, a module output that nothing in the base loads until the ECO's `gateway_skip` registers read it. The patch step matched the ECO's cones to the base by the signatures of the nets that the base's register and macro inputs read, so this register had none. It now signs the output of every base register and macro and every input port as well (commit `96ba636`, design review finding 62). The patch then printed::

   eco: 43287 signatures, 8 new registers, 451 inputs differ in structure
   eco: 449 of them equal in simulation
   eco: 330 cells to copy, 157 base nets taken over
   eco: 330 cells copied, 157 of them onto freed base cells, 173 new
   eco: 33 dead base cells removed
   eco: 8 new flops on clock net clknet_3_0_0_clk_regs (11 sinks before), which clocks u_front/u_program/program_valid\[14\]$_SDFFE_PN0P_ and u_front/u_program/program_valid\[57\]$_SDFFE_PN0P_, 28.3 um from the new flops' middle
   eco: 8 flops stitched into chain 5 between u_front/u_program/program_valid\[14\]$_SDFFE_PN0P_ and u_front/u_program/program_valid\[57\]$_SDFFE_PN0P_, 363 flops
   eco: against the base, 181 cells added, 0 moved, 0 resized, 33 removed

Repair, route and swap steps
----------------------------

::

   eco: before repair, setup -1117.5 ps at ss, hold -17.3 ps at ff, shift and capture hold -17.3 ps
   eco: 923 changed nets estimated at 1.5 times the platform's wire values: setup -37.3 ps at ss, hold -38.8 ps at ff, shift and capture hold -38.8 ps
   eco: 958 changed nets estimated at 1.0 times the platform's wire values: setup 11.6 ps at ss, hold -42.7 ps at ff, shift and capture hold -42.7 ps
   eco: legalization with 50472 cells locked failed (DPL-0033)
   eco: after the repair, against the base, 202 cells added, 18 moved, 123 resized, 33 removed
   eco: routed, round 0: setup 10.4 ps at ss, hold -5.4 ps at ff, shift and capture hold -5.4 ps
   eco: post-route round 1, func: 1 endpoints under 0 ps of hold at ff: u_front/u_program/u_program1/u_ram/addr_in[0] -5.416334
   eco: routed, round 1: setup 8.3 ps at ss, hold -1.7 ps at ff, shift and capture hold -1.7 ps
   eco: hold still missed after 1 post-route rounds

Run r22's repair step had read -655.5 ps before its repair on r20's base; the cause of the larger figure here was not read. Each of the two detailed routes of every net along its guides took about 27 minutes at 12 threads (violations 28,946, 9,575, 9,083, 608, 180, 55, 52, 41, 41, 0, and 28,764, 9,755, 8,997, 917, 251, 14, 0; peak 29.4 GB). The swap step then swapped 26 cells to the super-low threshold (one of them for slew) and 239 to the regular threshold for hold, and ended at setup +11.9 ps at SS and hold -1.7 ps at FF, with two scan enable pins over 320 ps at SS (worst 417.3 ps at `gateway_skip[4]`'s).

Sign-off of that database: SIGNOFF FAIL
---------------------------------------

::

   SIGNOFF FAIL mau_stage-eco (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: antenna, rebuilt, levels, faults, record
   make signoff-eco: SIGNOFF FAIL, scan-shift pass, four-state pass, check-floorplan FAIL

* `slack`: hold at FF -1.65 ps in `func` and `capture`, `key_s3[62]` to `u_match0_way3`'s `addr_in[7]`, the one endpoint under 0 (the same path read +2.99 ps on the base; the ECO's route of every net moved it).
* `clocks`: clock pin slew 181.8 ps at TT at `gateway_skip[4]`, all eight new flops over the 60 ps limit.
* `electrical`: slew 406.5 ps at SS at the scan enables of `gateway_skip[4]` and `[6]` (limit 320 ps).
* `frozen` passed (pins, outline and clock tree unchanged but for the new sinks), the goal `eco_cells` read 221 of 250, setup +11.9 ps at SS, hold at FF +6.6 ps in `shift`, 7,008.0 um2 of standard cells, check-floorplan 56.4% utilization.

An OpenSTA session outside the flow on this database with sign-off's extraction (not kept) read the same hold figure and, at SS, clock slews of 95 to 116 ps at six new flops and 187 ps at `gateway_skip[4]` and `[6]`, and scan enable slews of 225 to 273 ps and 417 ps. The layout step had placed the eight flops beside their logic, at 113 to 123 um in y, two of them in channel C2 at x = 99.6 um, while the clock leaf that they join, `clknet_3_0_0_clk_regs`, has its buffer at (50.9, 143.1) beside the base flops on it and the chain neighbours; the scan enable net that they join, `net13003`, serves write data flops at y = 130 to 139 um. Every ungated `clk` leaf within reach stands in the top rows (y about 142 um) or, in C2, 12 to 17 um above the two far flops. The leaf choice weighed the distance to the chain neighbours, not to the leaf's buffer; the tree is frozen, so the flops can join no new buffer.

Fix step
--------

`eco/eco_fix.tcl` (`ECO_STEP=fix`, `6_fix.odb`, after the swap step) moves the eight new flops to the middle of the base flops on their clock leaf and each buffer at their outputs to the middle between its flop and its loads, legalizes them with every other cell locked, puts a `BUFx2` in front of each endpoint still under 2 ps of hold at FF in any mode where setup at SS keeps 40 ps, and routes only the nets of the cells that it moved or added, retrying on a pin without access point as the base's pad stage does. It writes `6_fix.odb`, which nothing in the flow reads (below).

::

   fix: before, setup 11.9 ps at ss, hold -1.7 ps at ff, shift and capture hold -1.7 ps; new flops' clock slew 187.5 ps, scan enable slew 417.3 ps at ss
   fix: 10 base flops on clknet_3_0_0_clk_regs, their middle at (52.8, 138.9)
   fix: flops moved, setup 11.9 ps at ss, hold -1.7 ps at ff, shift and capture hold -1.7 ps; clock slew 35.2 ps, scan enable slew 73.8 ps at ss (estimated)

The legalizer put the flops at 122.6 to 141.2 um in y, since the rows beside the leaf are full.

Its first three runs stopped on errors of the script itself, in this order: a Tcl syntax error at the macro pin test; EST-0104 (inconsistent parasitics state) at the hold buffer's `insert_buffer`, since the cells had moved under the parasitics read before (the step now estimates and reads the extraction again after the move); and DPL-0033 (one cell not site-aligned), since the hold buffer was put at the SRAM pin, in the macro's halo where there are no rows (it now starts at the net's driver), followed by a lookup of the buffer by a name that `insert_buffer` had given a hierarchy prefix. The fourth run reached the route: the hold buffer went in front of `u_match0_way3`'s `addr_in[7]` (-1.7 ps, setup 118.1 ps), 51,978 nets kept their guides and wires and 382 took new ones (the step's count of wires that it destroyed read 0, since the incremental global route had already removed those nets' wires), and the router read 854 and then 334 violations before it stopped on DRT-1231 (no access point) at `u_write_engine/write_data[310]`'s scan enable, a pin of a cell that the step did not move. The retry then failed to find that pin, since it looked the instance up with the escapes of its name removed; the database holds them. The step now looks the name up as the router prints it (tried by hand on the failed database). The fifth run (commit `d6a4c68`) stopped in its first router try on the same pin, found it, and routed its net again in a second try, which did not converge::

   fix: try 1 stopped on u_write_engine/write_data\[310\]$_DFF_P_/SE without access point, its net net12983 is routed again
   Error: eco_fix.tcl, 404 fix: detailed route ended with 314 violations, see build/eco/flow/reports/fix_drc.rpt

The second try read 1,175, 648, 634, 320 and 315 violations and then 314 in each of the remaining iterations up to the limit of 64: 253 metal spacing, 46 shorts and 15 LEF rule violations. Their places were not read. As in the base's pad stage of run r24, a route of some nets on the routed database did not converge where the route of every net along its guides did. The fix step is therefore taken out of `make eco-layout` again; sign-off, scan-shift, check-floorplan and the views read the swap step's `6_final.odb`, whose figures are the ones above, and `eco/eco.mk` names the command and commit at which the fix step runs. Next: let the fix step route every net along its guides, as the repair step does (about 27 minutes).

`runs/signoff.csv` holds the ECO revision's figures of this failed sign-off, written by `--record`.

Base views
----------

`make views-base` on r24's final database: check-view-corners passed, 425 output pins growing from FF to TT to SS, the slowest `hdr_out_data[284]` at 404.3, 521.3 and 722.9 ps (release 1.1's slowest, `hdr_out_data[294]`, at 331.3, 428.1 and 594.3 ps). Sign-off's output setup at SS at that port is +225.2 ps. The cause of the larger clock-to-output figures against release 1.1 was not read.

Other
-----

* The congestion picture of r24's global route was drawn again (`flow/congestion_picture.tcl`; no overflow report was written, since there was no overflow).
* The test command in a clean clone of `96ba636`, with an empty HOME, printed ``ci: 11 passed, 0 failed`` in 13.5 minutes, beside the ECO layout's route.
* Sign-off's `clocks` check on the base reads the port registers of `clk` within 30.26 ps of the mean at SS (`hdr_out_valid`), against its bar of 50 ps and the 30 ps that the specification's floorplan section plans for; at TT 25.2 ps and at FF 23.1 ps.
