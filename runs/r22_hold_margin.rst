Hold margin at FF for a chip that times the stage flat
======================================================

Run r21 (:doc:`r21_eco_signed_off`) left both revisions signed off with +2.3 ps of hold at FF on the base and +1.0 ps on the ECO revision. The stage is placed 96 times, and a chip that times it flat can read hold inside a block 4 to 6 ps worse than the block alone did (the sign-off tool's notes on closing, section asap7 at 20,000 cells and more), so those margins would show as misses at the top. Run r22 raised them by threshold swaps on the routed databases, which leave the wires as they are (commit `ed15a7f`), and signed off both revisions again, on the same machine and build folder at the pinned 12 threads.

Diagnosis
---------

An OpenSTA session on run r20's swap database (`5_3_swap.odb` with the timing ECO stage's extraction, set up as the swap stage sets it up), outside the flow and not kept, listed every hold path at FF under 8 ps in `func` mode with the drivers on its data part: 508 paths, and on 501 of them the only low-threshold cell was the launching register, an `SDFHx1_ASAP7_75t_L`. The rest of each path is regular-threshold hold buffers and inverters, so the swap stage's hold round, which swaps one low-threshold driver a path, had already been able to act on them; it was asked only for 2 ps. The five worst of the paths left (under 6 ps in that session) run from the ring inputs (`ring_in_data[23]` to `command_target[2]`, and from `ring_in_data[4]`, `[25]`, `[22]` and `[3]`), whose drivers are regular-threshold port buffers and hold buffers; the paths between 6 and 8 ps were not listed. The flow reads the ring input paths about 6 ps lower than sign-off does (0.45 against 6.32 ps at `ring_in_data[23]`, in r20 and after the swaps alike); the cause of that difference was not read. The register's regular-threshold twin has the same outline and pins and a clock pin 0.02 fF lighter (0.5196 against 0.5396 fF at FF), so the clock tree is not changed by the swap.

Sign-off's own timing tables of runs r20 and r21 (`func` mode at FF, endpoint by endpoint) show how the ECO revision's route moves the base's paths: the hold of the base's endpoints under 12 ps moved by -6.2 ps at worst and by -1.4 ps at the first percentile, since the ECO layout routes every net again along its guides.

Changes (commit `ed15a7f`)
-------------------------

* `swap_hold_target` is 8 ps (was 2): the base's swap stage, and the ECO layout's swap step, swap one low-threshold driver of each hold path at FF under 8 ps to its regular-threshold twin, kept only where the worst setup at SS stays over 10 ps, for up to five rounds of 200 paths.
* The ECO layout's swap step may now swap registers in that round (not clock gates). `[frozen] clock_tree` compares the tree's cells, places and sinks and not the sinks' masters: sign-off's `frozen` check, run with `--only frozen` on a copy of run r21's ECO database in which one clock sink's register was swapped to its regular-threshold twin, passed.

Base
----

`make finish` reran the swap stage and the finish on run r20's routed database (the stages before it unchanged). The swap stage printed::

   swap: before, setup -2.1 ps at ss, hold -1.6 ps at ff
   swap: round 1, 14 paths under 10 ps, 61 cells swapped, worst setup now 8.7 ps
   swap: round 2, 1 paths under 10 ps, 5 cells swapped, worst setup now 14.4 ps
   swap: 34 cells on scan input paths swapped to the regular threshold
   swap: hold round 1, 215 paths under 8.0 ps, 205 cells swapped to the regular threshold, worst hold now 0.5 ps
   swap: hold round 2, 207 paths under 8.0 ps, 198 cells swapped to the regular threshold, worst hold now 0.5 ps
   swap: hold round 3, 106 paths under 8.0 ps, 97 cells swapped to the regular threshold, worst hold now 0.5 ps
   swap: hold round 4, 8 paths under 8.0 ps, 1 cells swapped to the regular threshold, worst hold now 0.5 ps
   swap: hold round 5, 7 paths under 8.0 ps, 0 cells swapped to the regular threshold, worst hold now 0.5 ps
   after:  setup 10.7 ps at ss, hold 0.5 ps at ff

501 cells took their regular-threshold twins for hold (r20: 1): 488 registers and 13 logic cells (`swap.txt`). The flow's worst, 0.5 ps, is the ring input path above, which sign-off reads at +6.3 ps. Setup at SS fell from 14.4 to 10.7 ps: the worst setup path now starts at `operand_s7[1]` of slot 17, one of the registers swapped for hold, and the round keeps no swap that takes setup under 10 ps.

`make signoff-base SIGNOFF_ARGS=--record` on commit `ed15a7f` printed::

   SIGNOFF PASS mau_stage: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=39114 die_area_um2=33393 core_area_um2=32587 cell_area_um2=6911.3 wire_length_um=6.479e+05 power_mw=76.527 period_ns=1 setup_slack_ns=0.010747 hold_slack_ns=0.006322 ...
   make signoff-base: SIGNOFF PASS, own scripts pass

Sign-off's items against run r20's:

.. list-table::
   :header-rows: 1

   * - Figure
     - r20
     - r22
   * - Setup at SS, `func` (ps)
     - +14.4
     - +10.7 (`operand_s7[1]` of slot 17 to `header_s8[272]`)
   * - Setup at TT and FF (ps)
     - +215.9, +327.8
     - +215.8, +327.8
   * - Hold at FF, every mode (ps)
     - +2.3 (`key_s3[53]` to `key_s4[53]`)
     - +6.3 (`ring_in_data[23]` to `command_target[2]`)
   * - Hold at FF between registers (ps)
     - +2.3
     - +8.0 (`header_s3[284]` to the scan input of `header_s3[268]`)
   * - Hold endpoints at FF under 6, 8 and 10 ps
     - 137, 504, 1,145
     - 0, 3 (all from ring inputs: `ring_in_data[23]`, `[4]`, `[25]`), 618
   * - Hold at TT and SS (ps)
     - +10.2, +17.2
     - +12.8, +19.2
   * - Power (mW)
     - 76.54
     - 76.53 (leakage 1.58)

Unchanged: 50,331 placed cells and 6,911.3 um2 (a swap keeps the outline), `clk` port registers within 29.4 ps of the mean at SS, clock pin slew 53.0 ps at TT, `electrical` worst 304.4 ps at SS, IR drop 1.15% and 1.20%, 40,879 DRC markers in stock rules, SLVT 0%. The project's scripts pass: four-state, ring-chain, sram-enables, scan-shift, check-floorplan (utilization 55.6%, C2 68.4%) and check-power-sources.

ECO revision
------------

`make eco-layout` on commit `ed15a7f`, on the base above: the patch step printed run r21's lines to the cell (318 cells copied, 151 onto freed base cells, 46 dead base cells removed, the eight new flops on `eco_clock_split_net_817985` and stitched into chain 5 between `program_valid[53]` and `program_valid[49]`), and the repair step::

   eco: before repair, setup -655.5 ps at ss, hold -3.0 ps at ff, shift and capture hold -3.0 ps
   eco: 920 changed nets estimated at 1.5 times the platform's wire values: setup 10.7 ps at ss, hold 3.3 ps at ff, shift and capture hold 3.3 ps
   eco: 925 changed nets estimated at 1.0 times the platform's wire values: setup 10.7 ps at ss, hold 5.9 ps at ff, shift and capture hold 5.9 ps
   eco: after the repair, against the base, 188 cells added, 23 moved, 114 resized, 46 removed
   eco: 52000 nets keep their guides, 382 take new ones
   eco: 0 of 52027 nets over the limit of 2.5 times the half-perimeter plus 50 um
   eco: routed, round 0: setup 9.8 ps at ss, hold 5.0 ps at ff, shift and capture hold 5.0 ps

The detailed route took the same 13 iterations as r21's, with the same violation counts (31,803 after the first, 0 after the last), about 150 minutes, partly beside the test command and the base's views: the swaps change no cell's outline, so the router saw r21's layout. Hold met in every mode, so the post-route hold round did not run. The swap step printed::

   eco: swap, before: setup 9.8 ps at ss, hold 0.3 ps at ff, shift and capture hold 5.0 ps
   eco: swap round 1, 1 paths under 10 ps, 21 cells swapped, worst setup now 12.6 ps
   eco: swap, 0 drivers of nets over 320 ps swapped
   eco: swap, hold round 1, 35 paths under 8.0 ps, 31 cells swapped to the regular threshold, worst hold now 5.2 ps
   eco: swap, hold round 2, 5 paths under 8.0 ps, 1 cells swapped to the regular threshold, worst hold now 5.2 ps
   eco: swap, hold round 3, 4 paths under 8.0 ps, 0 cells swapped to the regular threshold, worst hold now 5.2 ps

Of the 32 cells swapped for hold, 29 are registers (`eco_swap.txt`). The four paths left under 8 ps in the flow were not listed; sign-off reads two endpoints under 8 ps, both from ring inputs (below).

`make signoff-eco SIGNOFF_ARGS=--record` on commit `ed15a7f` printed::

   SIGNOFF PASS mau_stage-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=39237 die_area_um2=33393 core_area_um2=32587 cell_area_um2=6931.6 wire_length_um=6.5213e+05 power_mw=76.563 period_ns=1 setup_slack_ns=0.012649 hold_slack_ns=0.005962 ... eco_cells=211
   make signoff-eco: SIGNOFF PASS, scan-shift pass, four-state pass, check-floorplan pass

Sign-off's items against run r21's:

.. list-table::
   :header-rows: 1

   * - Figure
     - r21
     - r22
   * - Setup at SS, `func` (ps)
     - +13.1
     - +12.6 (`header_s7[305]` to `header_s8[319]`)
   * - Setup at TT and FF (ps)
     - +218.3, +329.4
     - +218.3, +329.4
   * - Hold at FF, every mode (ps)
     - +1.04 (`header_s8[162]` to the scan input of `header_s8[188]`)
     - +5.96 (`ring_in_data[23]` to `command_target[2]`; `ring_in_data[4]` +6.07)
   * - Hold at FF between registers (ps)
     - +1.04
     - +8.0 (`header_s3[320]` to the scan input of `key_s3[44]`)
   * - Hold endpoints at FF under 6, 8 and 10 ps
     - 138, 479, 1,121
     - 1, 2, 567
   * - Hold at TT and SS (ps)
     - +10.0, +18.5
     - +13.6, +20.8
   * - Cells added, moved, resized, removed
     - 188, 23, 114, 46
     - 188, 23, 167, 46
   * - Power (mW)
     - 76.58
     - 76.56

`frozen`: pins, outline and clock tree 0 changes, with the 29 registers swapped for hold among the clock tree's sinks, and the eight new flops under `except`; goal `eco_cells` 211 (at most 250). Unchanged from r21: `clk` port registers within 28.8 ps of the mean at SS, clock pin slew 54.3 ps at TT, mean `clk` insertion 388 ps at SS, `electrical` worst 301.4 ps at SS, IR drop 1.14% and 1.20%, 41,063 DRC markers in stock rules, 50,473 placed cells and 6,931.6 um2. `check-floorplan` passes (utilization 55.8%; C0 54.4%, C1 57.5%, C2 68.7%, C3 52.3%, C4 54.4%; SLVT 0.4%; 7,044 scan flops), as do the shift simulation of every chain and the four-state simulation on the ECO netlist.

The one endpoint under 6 ps, +5.96 ps, is a ring input port path. The SDC gives the ring inputs a minimum input delay of 0 ps after the mean `ring_clk` arrival at the stage's registers, so the figure is the margin left when the previous ring node's output changes at that instant; at the chip, the previous node's clock-to-output adds to it. Its drivers are regular-threshold port and hold buffers, which have no slower twin of the same outline, so the swap step could not lift it.

Views
-----

`make views-base` (after the base's sign-off) and `make views-eco` (beside the ECO's sign-off) rewrote every view of both revisions and printed::

   check-view-corners: pass, 425 output pins grow from FF to TT to SS (slowest hdr_out_data[294]: 331.3, 428.1, 594.3 ps)
   check-view-corners: pass, 425 output pins grow from FF to TT to SS (slowest hdr_out_data[294]: 325.9, 420.5, 581.3 ps)

for the base and the ECO revision, r20's and r21's figures: the register of `hdr_out_data[294]` was not swapped.

The test command in a clean clone of `ed15a7f`, with an empty HOME, printed ``ci: 11 passed, 0 failed`` in 23 minutes, beside the ECO layout's repair step and route. In a clean clone of `e9f4ee1`, the commit that records this run (tag `v1.1`), it printed the same in 15 minutes on an idle machine.

Left as it was
--------------

* Setup at SS is now +10.7 ps on the base and +12.6 ps on the ECO revision, against +14.4 and +13.1 ps before: the hold round trades setup down to its 10 ps floor on the worst path.
* The ring input paths stay at +6.0 to +6.3 ps, under the 8 ps target.
* The ECO layout's post-route hold round still has not run on a database.
