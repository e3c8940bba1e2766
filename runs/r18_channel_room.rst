Channel room for the buffers that follow placement
===================================================

Run r17 (:doc:`r17_keep_distance_and_eco_swap`) passed sign-off on both revisions, but `make check-floorplan` failed channel C2 at 70.1% on the base and 70.4% on the ECO revision, against its bound of 70%. Run r18 rebuilt the flow from an empty build folder with `make` at 12 threads, and changed the floorplan and global placement so that every channel keeps room for the port, clock, hold and repair buffers that come after placement. Its last try met the channel bound but failed sign-off, and the flow went back to r17's floorplan and global placement (commit `ba521c5`). The changes stand in the history between `596c3e7` and `6558c72`.

Cause
-----

The channel widths followed the synthesized logic in each channel. C2 holds the predicate, the ring node, the write engine and two tag compares, and the placer filled it to its density target (60.3% of its rows after placement in r17). The clock, hold and repair buffers then added 115 um2 (9.8 points). C0 went from 50.8% to 67.3% for the same reason, with the header input port and hold buffers. The other channels stayed between 51% and 57%.

Cell area in r17's C2 by kind, on the final database (read once with OpenROAD, by cell name, with a script not kept in the repository)::

   u_front       3664 cells  625.9 um2
   clock          304         53.4
   u_write_engine 204         39.8
   u_ring_node    178         35.1
   load_slew       55         19.0
   hold           209         15.2

Tries
-----

Each try ran `make finish` from the stage that its change touched, and each was stopped once global placement or global route showed the result. The densities are those of `check-floorplan`'s channel rule (cells by centre over the rows between the keep-outs).

.. list-table::
   :header-rows: 1

   * - Try
     - Commit
     - Change
     - After placement: C0, C2
     - At global route: C0, C2, utilization
     - Stopped because
   * - r17
     - `875fd51`
     - (reference)
     - 50.8%, 60.3%
     - 66.8%, 69.5%, 55.0%
     - (final: 67.3%, 70.1%, 55.3%)
   * - a
     - `596c3e7`
     - widths shared by the area each channel held on r17's final ECO database
     - 49.8%, 59.9%
     - not reached
     - C2 at the density target again
   * - b
     - `d941eb8`
     - a, and a partial blockage of 85% over C2 during global placement
     - 53.7%, 50.5%
     - 70.5%, 59.8%, 55.5%
     - C0 over 70%: it took gateway logic from C1
   * - c
     - `f85fe2a`
     - b, and 75% over C0
     - 45.1%, 54.0%
     - 57.9%, 65.2%, 55.7%
     - utilization heading for 56% on the final database
   * - d
     - `a5e3315`
     - both blockages on r17's widths
     - 43.6%, 48.2%
     - 63.8%, 61.6%, 56.7%
     - utilization over 56%
   * - e
     - `f9b0821`
     - c, and a core sized for 20% of growth in place of 19%
     - 40.3%, 50.5%
     - 52.6%, 63.5%, 55.7%
     - utilization heading for 56%
   * - f
     - `375a6da`
     - c, and a core sized for 21% of growth
     - 39.2%, 51.1%
     - 54.2%, 67.1%, 55.2%
     - ran to GDS and sign-off

A trial of global placement alone (`make trial-channel-density`, on try a's floorplan) gave C2 30.1% with a partial blockage of 50%, and 58.0% with no blockage at a density of 0.58, which the placer raised to 0.59 (GPL-0302) and its timing-driven passes to 0.614. A lower density over the whole core therefore cannot serve, since the core's fill is close to the placer's floor. The partial blockage counts as fixed area in the placer's bins (`Fixed instances area` rose by half of C2's rows at 50%), so a channel is filled to about that share of the target.

Try a showed that a wider channel alone does not help: the placer fills it to the target as before. Try b showed that C0, once wider, draws logic from C1. Try d, with the blockages on r17's narrower channels, pushed C2's logic into the rows between the tiers of column 3 (63.8% after placement). The `clk` tree's skew then rose to 103 ps at SS (81.4 ps in r17), its mean insertion from 383 to 414 ps, and the repair at global route added 2,810 cells (1,388 in r17). In tries c and e the channels held, but utilization stood at 55.7% at global route, where r17 had gone from 55.0% to 55.3% on the final database. In try e the repair at global route added 2,350 cells, 734 more than in try c, and took up the larger core, so try f sizes the core for 21% of growth, which gives a die of 33,393 um2 against the limit of 33,400.


Try f
-----

Try f ran to GDS (`make finish`, 12 threads, 2 h 12 min from the floorplan, on the unchanged synthesis). Global route had no overflow. The `clk` tree's skew was 61.6 ps at SS, and global route's repair added 2,033 cells. Detailed route converged to 0 violations in 44 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Note
   * - global route
     - -2.6 ps
     - +1.9 ps (`shift` -4.0 ps)
     - 2,033 cells added
   * - detailed route
     - -53.4 ps
     - -10.3 ps
     - r17: -54.4 ps and -5.2 ps
   * - timing ECO
     - +0.2 ps
     - **-162.8 ps**
     - 487 cells added, 18 clock and 15 scan enable buffers, 1,307 nets on new guides
   * - threshold swap
     - +11.7 ps
     - -162.8 ps
     - 51 cells to LVT

`check-floorplan` passed on the final database::

   check: utilization 55.6% of the core less macros and halos, 75.3% of the core with macros and taps
   check: channel C0 1.08 to 9.50 um, density 54.3%
   check: channel C1 46.94 to 61.50 um, density 56.8%
   check: channel C2 98.94 to 109.29 um, density 68.4%
   check: channel C3 146.73 to 173.28 um, density 52.3%
   check: channel C4 210.72 to 229.23 um, density 54.4%
   check: PASS

Sign-off (`make signoff-base`) failed `electrical` and `slack`::

   FAIL  electrical   10 of 19 items passed
           fail slew/func/SS: 8 pins over; worst u_front/u_gate_s5/eco_scan_enable_split_1318114/A 0.7803 ns (at most 0.32), u_back/header_s7[22]$_DFF_P_/D 0.6618 ns (at most 0.32)
   FAIL  slack        45 of 54 items passed
           fail hold/func/FF: -0.16281 ns (at least 0), u_front/u_table_decode/accept_miss_s3[7]$_DFF_P_/QN to u_front/u_table_decode/predecessor_s3[18]$_DFF_P_/SI; 3 of 15726 endpoints miss, by 0.2433 ns in all

Both come from nets that the timing ECO stage made or changed, which took new guides from the incremental global route and were routed far longer than their span, as in design review finding 49. Routed lengths, summed from the final DEF's wire segments by a one-off script not kept in the repository (`make trial-detour` measures the same for the ECO revision's patch nets only):

.. list-table::
   :header-rows: 1

   * - Net
     - Half-perimeter
     - Routed
     - Effect
   * - `eco_clock_split_net_1417991` (clock split buffer to buffer)
     - 43.3 um
     - 431.8 um, 291 um of it on M5
     - 56.8 fF, 611 ps of slew at the next buffer; `predecessor_s3[18]` clocked at 521 ps at FF against a mean of 227 ps, hence the hold miss
   * - `u_front/u_gate_s5/eco_scan_enable_split_net_1218113`
     - 53.8 um
     - 332.4 um
     - 48.8 fF, 780 ps of slew
   * - `net18067` (repair buffer, 5 pins)
     - 90.8 um
     - 318.1 um
     - slew over 0.32 ns at `place10358` and `place10359`

The split chains are built so that no wire is longer than 35 um, and in r17 they routed within their span. Each of the three nets crosses a macro column. The clock split buffer at (99.1, 119.6) um in C2 drives the next buffer at (60.4, 115.0) um in C1, across `u_program1`. The scan enable split buffer at (150.2, 123.7) um in C3 drives one at (108.9, 111.2) um in C2, across `u_action0`, and `wire18067` in C2 drives loads at x = 155 to 159 um in C3. The guides that the incremental global route gave them, read from the timing ECO's database, already run 489, 434 and 368 um, mostly on M4 for the clock net (66 of its 94 guides) and on M2 and M3 for the others, so the nets went round the macros and along the channels instead of over them. In r17 the same stage's split chains stayed within one channel. The timing ECO stage has no check of a changed net's routed length against its span, so the misses showed only at sign-off. A chain that crosses a column needs a buffer in the rows between the tiers or a route on M5 and above, and the stage needs that check, before the channel densities are tightened again.

A whole sign-off run of the same database, from a checkout of `6558c72` in a side folder, gave::

   SIGNOFF FAIL mau_stage (not signed off): 25 passed; failed: slack, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup was +11.7 ps at SS. `clocks`, `drc` (0 violations, 41,029 markers in 17 stock rules not judged), `lvs`, `routing` and `ir` passed, and `record` failed only on the hold figure against r17's. The side folder had no locked limits beside it, so `lock` compared nothing there. The cells took 6,911.3 um2 (r17: 6,778.8), and the workload drew 76.56 mW. The `make signoff-base` run in the build folder was stopped after `routing`, before it wrote `runs/signoff.csv`. The ECO revision was not laid out on try f's base, and no views were built from it.

Review
------

The floorplan change was reviewed against the requirements and the specification, without running anything, while try c ran. Its findings, and what became of them:

* C0 overfilled with the C2 blockage alone (try b). Fixed by the C0 blockage in try c.
* With the widths shared by measured area, the floorplan's per-channel estimate was the same for every channel (60.6%), so it could only catch an average over 70%. Gone with the return to r17's floorplan.
* The outline and pins moved. Gone with the return to r17's floorplan.
* Global placement found the channels by merging every blockage in the block. A further blockage would rename the channels east of it without an error. Gone with the return to r17's global placement, and to be fixed (spans from the macros, exactly five channels) if the blockages come back.

Result
------

.. list-table::
   :header-rows: 1

   * - Item
     - r17 (final)
     - r18 try f (final)
   * - C0, C2 density
     - 67.3%, 70.1%
     - 54.3%, 68.4%
   * - Utilization
     - 55.3%
     - 55.6%
   * - Die
     - 33,214 um2
     - 33,393 um2
   * - Setup at SS
     - +12.1 ps
     - +11.7 ps
   * - Hold at FF
     - +1.1 ps
     - -162.8 ps
   * - Electrical
     - pass
     - 8 pins over 0.32 ns
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF FAIL

The flow is r17's again, and `make finish` on r17's build has nothing to do. C2 stays open at 70.1% (base) and 70.4% (ECO revision).
