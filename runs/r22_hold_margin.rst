Hold margin at FF for a chip that times the stage flat
======================================================

Run r21 (:doc:`r21_eco_signed_off`) left both revisions signed off with +2.3 ps of hold at FF on the base and +1.0 ps on the ECO revision. The stage is placed 96 times, and a chip that times it flat can read hold inside a block 4 to 6 ps worse than the block alone did (the sign-off tool's notes on closing, section asap7 at 20,000 cells and more), so those margins would show as misses at the top. Run r22 raised them by threshold swaps on the routed databases, which leave the wires as they are (commit `ed15a7f`), and signed off both revisions again, on the same machine and build folder at the pinned 12 threads.

Diagnosis
---------

An OpenSTA session on run r20's swap database (`5_3_swap.odb` with the timing ECO stage's extraction, set up as the swap stage sets it up), outside the flow and not kept, listed every hold path at FF under 8 ps in `func` mode with the drivers on its data part: 508 paths, and on 501 of them the only low-threshold cell was the launching register, an `SDFHx1_ASAP7_75t_L`. The rest of each path is regular-threshold hold buffers and inverters, so the swap stage's hold round, which swaps one low-threshold driver a path, had already been able to act on them; it was asked only for 2 ps. The seven paths left run from the ring inputs (`ring_in_data[23]` to `command_target[2]` and six more), whose drivers are regular-threshold port buffers and hold buffers; the flow reads them about 6 ps lower than sign-off does, since it counts their input delay from another reference. The register's regular-threshold twin has the same outline and pins and a clock pin 0.02 fF lighter (0.5196 against 0.5396 fF at FF), so the clock tree is not changed by the swap.

The same session read, on the base alone, how the ECO revision's route moves the base's paths: between r20's and r21's sign-off, the hold at FF of the base's endpoints under 12 ps moved by -6.2 ps at worst and by -1.4 ps at the first percentile, since the ECO layout routes every net again along its guides.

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
     - 0, 3, 618
   * - Hold at TT and SS (ps)
     - +10.2, +17.2
     - +12.8, +19.2
   * - Power (mW)
     - 76.54
     - 76.53 (leakage 1.58)

Unchanged: 50,331 placed cells and 6,911.3 um2 (a swap keeps the outline), `clk` port registers within 29.4 ps of the mean at SS, clock pin slew 53.0 ps at TT, `electrical` worst 304.4 ps at SS, IR drop 1.15% and 1.20%, 40,879 DRC markers in stock rules, SLVT 0%. The project's scripts pass: four-state, ring-chain, sram-enables, scan-shift, check-floorplan (utilization 55.6%, C2 68.4%) and check-power-sources.
