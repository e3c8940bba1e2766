First placement
===============

The first placement of the full design, on the floorplan derived from the first synthesis.

Floorplan
---------

The outline came from the synthesized area (5,074 um2), 513 um2 more for the scan flops and 10% for repair, at 55% of the core less macros and 2 um halos, at 1.6:1: a core of 223.83 x 139.86 um. The core is taller than the 130.8 um macro columns, so rows remain between the two tiers of each column (758 um2), which the utilization figure counts as free area.

A first try sized C0, which holds only the input stage, from its share of the logic. It reached 72.5% after placement, because the hold buffers on the S1 inputs land there. C0 now has a floor of 5 um of rows.

Result
------

::

   worst setup slack at ss -14.0 ps, total -14.6 ps
   worst hold slack at ff 9.3 ps, total 0.0 ps
   placed cells 41288, 6195 um2

The worst paths were the ALU (`operand_s7` to `header_s8`, -14 ps) and the predicate (`hit_s5` to `apply_s6`, -0.6 ps), with the action crossbar (action SRAM clock to output, then `operand_s7`) and the `apply_s6` fan-out at +2 to +5 ps. Hold repair at FF added 820 buffers, mostly on the S1 input flops, since the ports' minimum input delay is 0 ps. Global routing, run as an estimate and not kept, gave no overflow: M2 38%, M3 41%, M4 23%, M5 20%, M6 34%, M7 5%.

.. list-table::
   :header-rows: 1

   * - Channel
     - C0
     - C1
     - C2
     - C3
     - C4
   * - Width including halos (um)
     - 7.02
     - 18.04
     - 12.20
     - 31.43
     - 21.22
   * - Density after placement
     - 63.8%
     - 59.4%
     - 60.5%
     - 55.2%
     - 51.3%

Every channel stays under the 70% of design review finding 4. The placement met the 5% bound of the trial (no worse than -50 ps) already.

The flow's own checks were each seen to fail on a planted fault in a scratch copy: dropped output delays (391 unconstrained endpoints), a misspelled `get_cells` pattern (matches nothing), an overlapping macro, a macro 10 nm off the M4 tracks, and an unconnected VSS.
