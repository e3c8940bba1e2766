Timing ECO run
==============

The timing ECO stage on the routed database of run r08, whose sign-off left setup, hold, the clock slew of the ring leaves and the scan enable slew open. Everything up to detailed route is r08's, unchanged, so `make` reran only the ECO stage and the finish. Two versions of the stage ran. The first (r09a, commit `367f825`) was discarded, and the second (r09b, commit `2276c03`) made the final database.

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

The stage now moves only leaf drivers (every sink a register or clock gate), estimates the nets of each moved driver from placement before the repair, and routes only the changed nets, with the kept wires as they were. On DRT-1231 it destroys the named pin's net and routes again, and only where that fails are all nets routed anew.
