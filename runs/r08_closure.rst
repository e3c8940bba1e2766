Closure run
===========

The whole flow from synthesis to GDS through make, at the pinned 7 threads, on the RTL of `2ed94c6` with the floorplan, placement, tree and route settings that run r07 decided. The scripts are those of commit `6873871`. Detailed route reached zero violations on its own. The timing ECO stage did not produce a database and its repair is off, so the final database is the routed one, filled. The verdict is SIGNOFF OPEN, with 25 checks passed and slack, clocks and electrical open in `signoff/pending`.

What changed since r06
----------------------

* Aligned macro tiers, an outline sized for 55% from r06's final area (die 33,214 um2), a 7 um floor for C0, and one padding site east of every cell (design review findings 26, 30, 32).
* Global route adjustments of 0.45, 0.30 and 0.10 on M2, M3 and M4 (finding 31).
* No hold repair before the tree and no hold margin in the tree stage, leaves balanced inside each clock gate's group, ring port registers balanced without moving their buffers up (findings 33, 37).
* Modes switched by one procedure that drops the previous mode's exceptions, so hold is repaired in shift and capture on what they time (finding 36), and functional setup and hold repaired again after the test modes (finding 35).
* A buffer at every scan port (finding 38), and pins inside the die (finding 29).
* The timing ECO stage was reworked for a routed database (below), but its repair is off in this run.

Through the flow
----------------

.. list-table::
   :header-rows: 1

   * -
     - Placement
     - Clock tree
     - Global route
     - Detailed route
   * - Setup at SS
     - +1.5 ps
     - -0.3 ps
     - +0.2 ps
     - -54.4 ps (extracted)
   * - Hold at FF, `func`
     - +2.0 ps (ideal clocks)
     - 0.0 ps
     - +4.2 ps
     - -5.2 ps (extracted)
   * - Hold at FF, `shift` and `capture`
     -
     - -0.2 ps
     - +2.2 ps
     - -5.2 ps (extracted)
   * - Instances with taps and macros
     - 42,716 placed cells
     - 3,957 added by the stage
     - 53,567
     - 53,567

The tree stage's own estimate gave `clk` a mean of 383.2 ps and a skew of 81.4 ps at SS (64.8 ps at FF), and the header port registers -11.2 to +19.2 ps from the mean. Global route had no overflow and added 1,388 cells in repair. Hold buffers in the globally routed database, by what they drive: 1,020 port input buffers, 504 header pipeline D pins, 384 scan inputs and 116 other D pins (2,025 in all, against 2,791 in r06).

Detailed route ran 78 minutes and converged to zero::

   [INFO DRT-0199]   Number of violations = 27604.
   [INFO DRT-0199]   Number of violations = 10015.
   [INFO DRT-0199]   Number of violations = 9736.
   [INFO DRT-0199]   Number of violations = 1011.
   [INFO DRT-0199]   Number of violations = 206.
   [INFO DRT-0199]   Number of violations = 42.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 0.

With extracted parasitics the worst setup path was the one of r06, action SRAM `u_action0` read data through the 28-source crossbar to the S7 operands (178 endpoints, -2.9 ns in all), and hold missed by 5.2 ps on a scan input of `header_s4`.

Timing ECO stage
----------------

The stage was meant to close the last misses on the routed database. It did not reach a database in this run:

.. list-table::
   :header-rows: 1

   * - Attempt
     - What stopped it
   * - 1
     - a segmentation fault in the global router's callback (`grt::GlobalRouter::addDirtyNet` from `dbInst::swapMaster`) at the first threshold swap, since no incremental global route was open
   * - 2
     - RSZ-0074: with the incremental global route open, the resizer found no global route for a changed net, which a routed net no longer has
   * - 3
     - after `repair_clock_nets -max_wire_length 30` (290 clock buffers on 127 nets, then 1,698 hold misses and 470 hold buffers), legalization failed on 125 cells with the untouched cells locked and on 65 with every cell free
   * - 4
     - without `repair_clock_nets`: `repair_design` (8 buffers), setup from -54.4 to +0.2 ps with 78 cells resized, hold to +2.0 ps with 81 buffers, legalized with the untouched cells locked. The ECO's detailed route of the 443 touched nets had 2,743 and 632 violations after its first two iterations, then stopped with `[ERROR DRT-1231] Pin u_write_engine/write_data\[476\]$_DFF_P_/SI does not have access point`
   * - 5
     - the same with the stop mended by destroying that net's wires and routing again, stopped for time during the route

The stage now runs the global router on the routed database before the resizer, estimates the changed nets from placement and the rest from the extraction, repairs slew and load with `scan_en` free, legalizes with the untouched cells locked (all cells free if that fails), and retries the route after DRT-1231. Its repair is switched off in the settings (`eco_repair` 0) until its route finishes, so the final database of this run is the routed database, filled, and the slack, clock slew and electrical misses below stand.

Sign-off
--------

`make signoff SIGNOFF_ARGS=--record` on commit `6873871` (the ECO stage passing the routed database through, then fill and GDS), 13 minutes for the sign-off command. A first run on the same database failed routing, drc, lvs and electrical only on pending rows of r06 that nothing failed any more, which sign-off asks to be removed, so the rows were renewed and the run repeated::

   OPEN  electrical   10 of 19 items passed, 232 s
           fail slew/func/SS: 34 pins over; worst u_ring_node/g_buffer[8].u_buffer_gate/u_icg/SE 0.485 ns (at most 0.32), u_front/u_gate_s5/u_icg/SE 0.4185 ns (at most 0.32)
   OPEN  slack        50 of 54 items passed, 235 s
           fail setup/func/SS: -0.054414 ns (at least 0), u_front/u_action_memory/u_action0/u_ram/rd_out[175] to u_back/g_slot[21].g_action.u_slot/operand_s7[2]$_DFF_P_/D; 178 of 16249 endpoints miss, by 2.887 ns in all
           fail hold/func/FF: -0.005156 ns (at least 0), u_front/header_s4[268]$_DFF_P_/QN to u_front/header_s4[134]$_DFF_P_/SI; 38 of 15726 endpoints miss, by 0.07089 ns in all
   PASS  lvs          7 of 7 items passed, 257 s
   PASS  routing      5 of 5 items passed, 566 s
   PASS  drc          3 of 3 items passed, 632 s
   PASS  ir           2 of 2 items passed, 690 s
   OPEN  clocks       21 of 24 items passed, 692 s
           fail slew/func/TT: 133.96 ps (at most 60), u_ring_node/command_data[293]$_DFF_P_/CLK; 35 of 7040 pins over
   SIGNOFF OPEN mau_stage (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Routing, DRC and LVS, open since r06, pass. The clock slew is on a ring leaf net that the tree builder stretched over 44 um between C1 and C2, and the electrical slew on the scan enable net to the clock gates' test enables, which no stage after placement repairs with `scan_en` free. Power was 76.06 mW, of which 61.9 mW is the SRAMs: the specification's stated 28 mW, which sign-off adds, and 33.9 mW of the macros' own Liberty power on the workload. Run r06's text called the whole 62.0 mW the SRAMs' stated power, which was wrong.

The project's own scripts on the final database: four-state, ring-chain, sram-enables, scan-shift (17 chains shifted on the final netlist) and check-floorplan and check-power-sources pass

Before the timing ECO stage existed in its present form, the routed database was also filled by hand and signed off with a configuration that differed only in its three file paths (not committed). It gave the same results, except that electrical counted one more stale pending row.

Next
----

* Route the timing ECO: destroy the wires of the pins that DRT-1231 names before the route starts, and legalize `repair_clock_nets`'s buffers, then switch `eco_repair` on.
* Keep the ring command buffer registers of one clock gate in one channel, or split their leaf nets, so that no ring leaf net spans two channels.
* Repair the `scan_en` net in the clock tree stage, with `scan_en` free, once the tree has placed the clock gates.
* About 1,020 of the 2,025 hold buffers sit on header and ring inputs, whose S1 registers arrive after the mean: bring the input port registers early instead of around the mean.
* Run the ECO revision's layout on this database, its sign-off, and `make views`.
