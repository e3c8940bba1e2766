Clean build with room in the channels, and ECO routes held to their span
=======================================================================

Run r18 (:doc:`r18_channel_room`) met `check-floorplan`'s channel bound with channels shared by measured area and partial blockages over C0 and C2 during global placement, but failed sign-off, since the timing ECO stage routed three of its new or changed nets up to ten times their span (design review finding 51). Run r19 took r18's last floorplan and global placement again, held the timing ECO's routes to their span, let the swap stage meet the last hold misses, and rebuilt both revisions from an empty build folder with `make` at the pinned 12 threads.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - `3dea742`
     - The floorplan and global placement of r18's last try (channels shared by measured final area, partial blockages over C0 at 75% and C2 at 85% of the density target during global placement, `floorplan_growth` 0.21, the power sources of that floorplan). Global placement now fails if a blockage covers no macro or if the keep-outs leave other than five channels. Seen to fail on a planted blockage: ``global_place: blockage 120000 1080 121000 20000 covers no macro``.
   * - `4274b93`
     - Timing ECO stage and ECO layout: a net that takes new guides running longer than 2.5 times its half-perimeter plus 50 um is guided over its pins' bounding box on M4 to M7, with a stack of guides at each pin below M4 (`widen_detoured_guides`). After the route, any signal net routed longer than the same rule fails the stage (`check_routed_detours`, report `eco_detours.txt`).
   * - `09717be`, `7667363`
     - Swap stage: on each hold path at FF under 2 ps (`swap_hold_target`), one low-threshold cell that drives the path's data part takes its regular-threshold twin, kept only if the block's worst setup at SS stays over 10 ps. Every swap round now reads its paths' cells before the first swap and skips ports.
   * - `c2f8c9a`
     - The ECO layout's swap step does the same for hold, on cells other than registers (the frozen clock tree counts its sinks).

The detour rule
---------------

Routed length against the pins' half-perimeter, for every signal net of three final databases (`check_routed_detours` on each, the rule of `eco_detour_ratio` 2.5 and `eco_detour_um` 50):

.. list-table::
   :header-rows: 1

   * - Database
     - Nets
     - Over the rule
   * - r17, base after the timing ECO
     - 50,071
     - 0
   * - r17, ECO revision, final
     - 50,249
     - 0 (nearest: `u_front/u_predicate/eco_net_620`, 49.9 um span, 151.0 um routed, limit 174.7 um)
   * - r18 try f, base after the timing ECO
     - 51,885
     - 4

The check failed on r18's database, as it must::

   net, pins' half-perimeter (um), routed (um), limit (um)
   eco_clock_split_net_1417991, 43.8, 431.8, 159.5
   net18013, 44.3, 257.4, 160.8
   net18067, 90.6, 318.1, 276.4
   u_front/u_gate_s5/eco_scan_enable_split_net_1218113, 54.0, 332.4, 185.1
   4 of 51885 nets over the limit of 2.5 times the half-perimeter plus 50 um

The guides of r18's changed nets, read from its timing ECO database, ran up to 460.4 um for the 43.8 um clock split net: the incremental global route had sent it round `u_program1` on M4, where a route over the macro on M5 and M6 was open to the detailed router.

Reruns on r18's routed database
-------------------------------

Before the clean build reached the timing ECO, the stage was rerun on r18's routed database, which the clean build later reproduced byte for byte (`5_route.odb` identical). The rerun's repair matched r18's line for line (487 cells added, 18 clock and 15 scan enable split buffers). Seven nets took the bounding-box guide::

   eco: net eco_clock_split_net_1417991, guides 460.4 um against a half-perimeter of 43.8 um, guided over its pins' bounding box on M4 to M7
   eco: net u_front/u_gate_s5/eco_scan_enable_split_net_1218113, guides 386.5 um against a half-perimeter of 54.0 um, guided over its pins' bounding box on M4 to M7
   eco: 7 nets guided over their pins' bounding box

The detailed route of that rerun, at 10 threads, converged to 0 violations in 43 minutes and 15 iterations (r18's at 12 threads: 14 iterations), and no net was over the rule:

.. list-table::
   :header-rows: 1

   * - Net
     - Half-perimeter (um)
     - Routed in r18 (um)
     - Routed in the rerun (um)
   * - `eco_clock_split_net_1417991`
     - 43.8
     - 431.8
     - 44.9
   * - `u_front/u_gate_s5/eco_scan_enable_split_net_1218113`
     - 54.0
     - 332.4
     - 55.2
   * - `net18067`
     - 90.6
     - 318.1
     - 94.2
   * - `net18013`
     - 44.3
     - 257.4
     - 45.0
   * - `net18025`
     - 114.0
     - 317.3
     - 139.4

After that route the flow read -2.1 ps of setup at SS and -1.6 ps of hold at FF, from `u_front/header_s5[345]` through one inverter to `header_s6[345]`, with 67 ps of clock skew between them. The swap stage then read the paths of its first setup round after swapping cells and crashed the timer (`sta::Path::prevArc`), and, once that was fixed, crashed again on a port's properties in its new hold step; both were fixed before the clean build reached the stage (`7667363`). The swap stage then gave::

   swap: before, setup -2.1 ps at ss, hold -1.6 ps at ff
   swap: round 1, 14 paths under 10 ps, 61 cells swapped, worst setup now 8.7 ps
   swap: round 2, 1 paths under 10 ps, 5 cells swapped, worst setup now 14.4 ps
   swap: 34 cells on scan input paths swapped to the regular threshold
   swap: hold round 1, 3 paths under 2.0 ps, 1 cells swapped to the regular threshold, worst hold now 0.5 ps

A whole sign-off run of that rerun's finished database, from a checkout of `7667363` in a side folder with no locked limits beside it, printed ``SIGNOFF PASS mau_stage: 28 passed`` (setup +14.4 ps, hold +2.3 ps, 6,911.3 um2, 76.54 mW). That database was a trial at 10 threads and is not the run's result.

The clean build
---------------

`make` from an empty build folder at the pinned 12 threads, on commit `c2f8c9a`, rebuilt synthesis to detailed route; its `5_route.odb` was byte for byte that of r18's last try. The timing ECO stage added 487 cells, guided seven nets over their pins' bounding box, and left no net over the detour rule; after its route the flow read -2.1 ps of setup at SS and -1.6 ps of hold at FF, and the swap stage ended at +14.4 ps and +0.5 ps, with one flop, `u_front/header_s5[345]`, swapped to the regular threshold for hold.

`make signoff-base SIGNOFF_ARGS=--record` printed ``SIGNOFF PASS mau_stage`` (28 passed), and every project script passed on the final database: four-state, ring-chain, sram-enables, scan-shift, check-floorplan and check-power-sources. Sign-off's figures: setup +14.4 ps at SS, +215.9 ps at TT, +327.8 ps at FF; hold +2.278 ps at FF in every mode; port register skew 29.4 ps at SS over 782 registers; clock pin slew 53.0 ps at TT; IR drop 1.15% on VDD and 1.20% on VSS; 76.54 mW; 50,331 placed cells, 6,911.3 um2; die 230.31 x 144.99 um = 33,393 um2; utilization 55.6%; channels C0 54.3%, C1 56.8%, C2 68.4%, C3 52.3%, C4 54.4%.

The ECO revision
----------------

`make eco-layout` on that base stopped. The repair step added 191 cells and moved 21 (212 against the limit of 250), and its route ended with no router violation and no net over the detour rule, but the extracted route read::

   final:         setup 12.9 ps at ss, hold 0.8 ps at ff, shift and capture hold -24.8 ps

The repair had met hold in every mode on its estimated wires, and the swap step that follows only trades threshold flavours, so it could not have met this miss. The swap step then crashed in its hold reverts (``invalid command name "NULL"``): a hold path in a test mode starts at a port, whose instance is the top, which has no cell. Make removed the unfinished `6_final.odb`, and the session of the build ended before the path was read. Both are answered in commit `28fc94f` (a post-route hold round in the repair step, and ports skipped in the reverts), and the ECO revision was laid out again in run r20.
