Timing ECO run
==============

The timing ECO stage on the routed database of run r08, whose sign-off left setup, hold, the clock slew of the ring leaves and the scan enable slew open. Everything up to detailed route is r08's, unchanged, so `make` reran only the ECO stage and the finish. Four versions of the stage ran: r09a (commit `367f825`), r09b (commit `2276c03`) and r09c (commit `76476bb`) were discarded, and r09d made the final database.

Causes in run r08
-----------------

The clock slew misses sat on leaf nets whose driver the tree builder had left at the branch point, far from the registers it drives. On the ring leaf of `g_buffer[9]` the buffer stood at (58.5, 109.1) um with a dummy load beside it, and its seven registers at about (100, 122) um, so one wire of about 55 um carried the whole leaf::

   clknet_2_3__leaf_u_ring_node/g_buffer[9].buffer_clk   far 55.1 um : 7 pins : 134 132 134 134 133 134 133 (ps at TT)
   clknet_2_3__leaf_u_ring_node/g_buffer[11].buffer_clk  far 55.1 um : 6 pins : 112 113 113 113 112 113
   clknet_2_2__leaf_u_ring_node/g_buffer[8].buffer_clk   far 65.7 um : 6 pins : 92 92 92 92 92 91
   clknet_2_2__leaf_u_ring_node/g_buffer[12].buffer_clk  far 53.6 um : 6 pins : 79 79 79 79 79 79
   clknet_3_7_0_clk_regs                                 far 37.4 um : 5 pins : 104 81 65 71 74
   clknet_3_5_0_clk_regs                                 far 46.9 um : 5 pins : 81 82 75 78 80

("far" is the distance from the driver to the centre of its sinks, from the route stage's extraction read at TT.) The scan enable slew and the hold and setup misses were the ones that the stage's repair had met in r08 before its route stopped on DRT-1231.

r09a: every net routed anew
---------------------------

The first version moved each far clock driver to its sinks, added a buffer where a single sink lay far from a near driver, repaired, and then routed every net anew from the global routes, since routing the changed nets alone had stopped on DRT-1231 in r08. The route converged to zero violations in 74 minutes (27,842 after iteration 0, as in r08), but the timing did not hold::

   before: setup -54.4 ps at ss, hold -5.2 ps at ff, shift hold -5.2 ps
   after:  setup -19.8 ps at ss, hold -101.9 ps at ff, shift hold -97.6 ps
   cells added 296, clock nets mended 9, nets changed 1065, nets routed anew 48877, router violations 0

Two causes, both read from the paths:

* The repair saw the moved clock nets through the extraction of their old wires. A buffer added in front of one ring clock gate, and a moved delay buffer of the write engine's address clock, changed whole branches by up to 160 ps (`command_data[445]` at 270 ps against 109 ps for its launching register at FF), which no repair had seen.
* Routing every net anew changed the long crossbar wires. The repair had left the action SRAM to S7 operand path at +10.0 ps, and the new wires put it at -19.8 ps.

r09b: leaf drivers only, changed nets routed around the kept wires
------------------------------------------------------------------

The stage then moved only leaf drivers (every sink a register or clock gate), estimated the nets of each moved driver from placement before the repair, and routed only the changed nets, with the other wires kept, destroying the named pin's net on DRT-1231 and routing again. The repair matched r09a's (146 cells resized, 155 and 11 hold buffers, 284 cells added), with six leaf drivers moved and the delay buffer and single far sinks left alone. The route of the 1,033 changed nets did not finish::

   [INFO DRT-0199]   Number of violations = 6025.
   [INFO DRT-0199]   Number of violations = 1069.
   [ERROR DRT-1231] Pin u_write_engine/write_data\[476\]$_DFF_P_/SI does not have access point
   eco: u_write_engine/write_data\[476\]$_DFF_P_/SI has no access point, the wires of u_write_engine/_0205_ are destroyed and the route runs again
   [INFO DRT-0199]   Number of violations = 6955.
   [INFO DRT-0199]   Number of violations = 2011.
   ...
   [INFO DRT-0199]   Number of violations = 925.   (iterations 5 to 24)

The same pin had stopped the route of r08's ECO. After the retry the router stalled at 925 violations for 20 iterations, 58 minutes in all, since it does not rip up the kept wires that the violations are against. The stage was stopped as it began to route every net anew.

r09c: every net anew, with setup margin
---------------------------------------

The stage now routes every net anew at once (`eco_route_attempts` 0), with the leaf driver moves and estimates of r09b, and repairs setup to 40 ps rather than 10, since the new wires moved the crossbar path by 30 ps in r09a.

Its repair met setup at +40.1 ps (419 cells resized, 13 buffers) and functional hold (154 buffers), but left shift mode's hold at -15.7 ps::

   [INFO RSZ-0046] Found 11 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -30.227 | -123.932 | u_write_engine/state[0]$_DFF_P_/SI
       final |       0 |       0 |            0 |    +0.0% | -15.716 |  -30.787 | u_write_engine/state[0]$_DFF_P_/SE
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

`state[0]` is a sink of `clknet_3_7_0_clk_regs`, a leaf of `clk` whose driver the stage had moved 37.7 um, so its clock came later and `scan_en` reached its scan enable too early. The stage was stopped before its route.

r09d: ring leaves only
----------------------

Only leaves of `ring_clk` move now (`eco_clock_move_clocks`). The ring clock runs at 125 MHz with 400 ps of port skew allowed, while the leaves of `clk` sit among paths with a few ps of hold to spare. Four ring leaf drivers move; the two `clk` leaves, the delay buffer net and the ring net with one far clock gate keep their slew.

The repair met setup at +40.1 ps (421 cells resized, 13 buffers, one clone) and hold at +5.0 ps in every mode (154, 37 and no more buffers), with 308 cells added in all. Every net was then routed anew, to zero violations in 79 minutes at 7 threads, along r08's course::

   [INFO DRT-0199]   Number of violations = 27827.  9754.  9686.  819.  132.  36.  20.  20.  0.

With the new wires extracted::

   before: setup -54.4 ps at ss, hold -5.2 ps at ff, shift hold -5.2 ps
   after:  setup -14.0 ps at ss, hold 3.7 ps at ff, shift hold 3.7 ps
   cells added 308, clock leaf drivers moved 4, nets changed 1717, nets routed anew 48218, router violations 0

Hold closes in every mode. Setup moved from +40.1 ps at the repair to -14.0 ps once routed, now on the core reset synchronizer's output to a clock gate's enable rather than the crossbar: routing every net anew moved the worst path by 54 ps here and by 30 ps in r09a, so a fixed margin does not cover it. The clock sinks over 60 ps at TT fell from 38 (worst 134.0 ps) to 13 (worst 102.6 ps), on the two `clk` leaves, the delay buffer net and the ring net that stay as they were. Four gate inputs now reach 321.5 ps of slew against 320 ps at SS, on nets that the new route lengthened.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - r08
     - r09d
   * - Setup, `func` at SS
     - -54.4 ps, 178 endpoints
     - -14.0 ps
   * - Hold at FF, every mode
     - -5.2 ps, 38 endpoints
     - +3.7 ps
   * - Clock sink slew at TT
     - 134.0 ps, 35 pins over 60 ps
     - 102.6 ps, 13 pins (flow's own TT read)
   * - Slew limit at SS
     - 0.485 ns at 34 pins (scan enable at clock gates)
     - 0.3215 ns at 4 pins
   * - Detailed route
     - 0 violations, 78 minutes
     - 0 violations, 79 minutes

Sign-off
--------

`make signoff SIGNOFF_ARGS=--record` on commit `57ba971` ran the flow's finish and the whole sign-off. It failed slack on a row that the pending file did not yet hold, and named a setup path other than the one that the flow's summary had reported, so the rows were written as sign-off read them and the command was run again on the same database, on commit `5d9e05e`::

   OPEN  electrical   16 of 19 items passed
           fail slew/func/SS: 4 pins over; worst u_front/g_gateway[3].u_gateway/u_select/_355_/B2 0.3215 ns (at most 0.32)
   OPEN  slack        52 of 54 items passed
           fail hold/shift/FF: -0.003835 ns (at least 0), scan_in[16] to u_ring_node/command_data[347]$_DFF_P_/SI; 1 of 13585 endpoints miss
           fail setup/func/SS: -0.014046 ns (at least 0), u_core_reset_sync/second$_DFF_P_/QN to u_front/u_gate_s5/u_icg/ENA; 1 of 16249 endpoints miss
   OPEN  clocks       21 of 24 items passed
           fail slew/func/TT: 102.56 ps (at most 60), u_back/valid_s10$_SDFF_PN0_/CLK; 10 of 7040 pins over
   SIGNOFF OPEN mau_stage (not signed off): 25 passed; open: slack, clocks, electrical

The crossbar path now passes at SS. The one setup miss is the core reset synchronizer's output to a clock gate's enable, the net of design review finding 35. The shift hold miss is at a scan input port, which the flow times with `scan_en` free (+3.7 ps there) while sign-off holds it at 1. Hold passes at SS (+8.5 ps) and TT (+6.2 ps), setup at TT (+196.1 ps) and FF (+308.8 ps). The project's own scripts pass on this database (four-state, ring-chain, sram-enables, scan-shift with 17 chains of 7,036 flops, check-floorplan at 55.2% with C2 at 70.0%, check-power-sources). Cell area is 6,760.4 um2 in 48,427 placed cells, IR drop 0.76% and 0.91%, power 76.09 mW. `make views-base` wrote every view of this database.

Next
----

* A route of the repaired nets that keeps the other wires. It stalls here, so the repair's view of the wires is lost on the critical paths. Either find why the router will not clear the last violations against the kept wires, or repair a second time with the new wires extracted and route only that repair.
* Place each clock leaf buffer at its registers in the tree stage, not after routing, so that no `clk` leaf needs moving. The two `clk` leaves that remain span up to 116 um and need splitting in the tree.
* The ECO revision's layout on this database, its sign-off, and its views.
