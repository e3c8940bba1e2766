Rebuild on a new machine, and the ECO layout's post-route hold round
====================================================================

Run r19 (:doc:`r19_clean_build`) signed off the base but made no ECO revision: the ECO layout's route ended at -24.8 ps of hold in `shift` or `capture` mode and its swap step crashed. Run r20 rebuilt the base from an empty build folder on a machine where nothing of earlier runs was left, and laid the ECO revision out again with a post-route hold round (commit `28fc94f`).

Base revision
-------------

`make signoff-base SIGNOFF_ARGS=--record FLOW_THREADS=12` on commit `c2f8c9a`, build folder empty. Synthesis to GDS took 4 h 37 min (14:57 to 19:34); the detailed route took 107 minutes and the timing ECO stage's route about 75. Every stage's log lines that the record of r19 quotes came out the same: the timing ECO stage added 487 cells and guided the same seven nets over their pins' bounding box, no net was over the detour rule, and the swap stage printed::

   swap: before, setup -2.1 ps at ss, hold -1.6 ps at ff
   swap: round 1, 14 paths under 10 ps, 61 cells swapped, worst setup now 8.7 ps
   swap: round 2, 1 paths under 10 ps, 5 cells swapped, worst setup now 14.4 ps
   swap: 34 cells on scan input paths swapped to the regular threshold
   swap: hold round 1, 3 paths under 2.0 ps, 1 cells swapped to the regular threshold, worst hold now 0.5 ps

Sign-off printed::

   SIGNOFF PASS mau_stage: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=39114 die_area_um2=33393 core_area_um2=32587 cell_area_um2=6911.3 wire_length_um=6.479e+05 power_mw=76.544 period_ns=1 setup_slack_ns=0.014374 hold_slack_ns=0.002278 ...

and the project's scripts on the final database::

   four-state pass
   ring-chain pass
   sram-enables pass
   scan-shift pass
   check-floorplan pass
   check-power-sources pass
   make signoff-base: SIGNOFF PASS, own scripts pass

Every figure equals run r19's, so `runs/signoff.csv` keeps the base's rows that r19 wrote. The README's table gives the figures by class.

ECO revision
------------

`make eco-layout FLOW_THREADS=12` on commit `28fc94f`, on the base above, started while the base's sign-off ran. The patch and repair steps repeated r19's line for line. The eight `gateway_skip` flops went onto four clock nets, each that of the nearest base flop of their clock, and were stitched by location into chain 5 (349 flops)::

   eco: u_front/u_predicate/gateway_skip\[0\]$_SDFFE_PN0P_ on clock net eco_clock_split_net_817985, with u_front/u_program/program_valid\[57\]$_SDFFE_PN0P_ 27.0 um away
   eco: u_front/u_predicate/gateway_skip\[1\]$_SDFFE_PN0P_ on clock net eco_clock_split_net_517982, with u_write_engine/state\[3\]$_DFF_P_ 23.3 um away
   eco: u_front/u_predicate/gateway_skip\[2\]$_SDFFE_PN0P_ on clock net clknet_3_2_0_clk_regs, with u_front/u_program/program_valid\[56\]$_SDFFE_PN0P_ 24.1 um away
   eco: u_front/u_predicate/gateway_skip\[4\]$_SDFFE_PN0P_ on clock net clknet_3_1_0_clk_regs, with u_front/u_program/program_valid\[63\]$_SDFFE_PN0P_ 24.4 um away
   eco: 8 flops stitched into chain 5 between u_front/u_program/program_valid\[60\]$_SDFFE_PN0P_ and u_front/u_program/program_valid\[57\]$_SDFFE_PN0P_, 349 flops
   eco: before repair, setup -520.0 ps at ss, hold -6.0 ps at ff, shift and capture hold -9.9 ps
   eco: 940 changed nets estimated at 1.0 times the platform's wire values: setup 14.4 ps at ss, hold -35.1 ps at ff, shift and capture hold -35.1 ps
   eco: after the repair, against the base, 191 cells added, 21 moved, 127 resized, 46 removed

Neighbours on the chain therefore sit on different clock nets, two of them split nets that the base's timing ECO stage added behind a buffer, and a shift path from one to the next sees their skew (design review finding 53). The repair met hold in every mode on the estimated wires, and in r19 the extracted route read -24.8 ps.

The run was cut short. Its first detailed route started at 20:10 and was stopped with the session at 21:34, after iteration 3, by then slowed by the test command and the base's views running beside it::

   [INFO DRT-0199]   Number of violations = 31466.
   [INFO DRT-0199]   Number of violations = 12510.
   [INFO DRT-0199]   Number of violations = 12111.
   [INFO DRT-0199]   Number of violations = 2059.

No extraction of its route was read, so the post-route hold round, the swap step and the ECO revision's sign-off have not run on a database. The ECO revision stays open; `make eco-layout FLOW_THREADS=12` from a clean checkout on this base repeats the run.

Views
-----

`make views-base` on the base of this run, beside the ECO layout, wrote every view of the base and printed::

   check-view-corners: pass, 425 output pins grow from FF to TT to SS (slowest hdr_out_data[294]: 331.3, 428.1, 594.3 ps)

The test command in a clean clone of `4cad063`, with an empty HOME, printed ``ci: 11 passed, 0 failed`` in 26 minutes, beside the ECO layout's route at 12 threads (6 minutes on an idle machine in run r19).
