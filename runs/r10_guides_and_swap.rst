Timing ECO with kept guides, and the threshold swap
====================================================

Run r10 reran the timing ECO stage on the routed database of run r08 (commit `5dc207d`, unchanged up to detailed route, so `make` reran only that stage), then ran the new threshold swap stage and the finish (commit `c3b4625`). It answers the three classes that run r09 left open: the setup margin that the full reroute took back, the clock slew of two `clk` nets, and the hold at a scan input.

Causes read in run r09
----------------------

* **Setup.** The repair of r09d met setup at +40.1 ps, and the route took it to -14.0 ps. Before its repair the stage had run a fresh global route on the routed database, whose guides replaced those that every net had been routed along, and the detailed router then routed every net along the new guides.
* **Clock slew.** The ten register clock pins over 60 ps at TT were all on `clknet_3_7_0_clk_regs` and `clknet_3_5_0_clk_regs`: level-3 nets of the register tree of `clk`, driven from (100, 138) um beside the write engine, which also reach the valid bits and synchronizers of the pipeline along the north edge, 45 to 118 um away. Read from the extraction at TT::

     clknet_3_7_0_clk_regs  valid_s10 (214.3, 142.4) 102.6 ps, valid_s8 80.2, flush_seen_sync 72.8, valid_s6 69.4, valid_s5 64.0
     clknet_3_5_0_clk_regs  valid_s9 82.9, valid_s7 82.0, request_sync/first 81.0, command_acknowledge 79.1, valid_s4 76.4

  The other clock pins over 60 ps (two clock gates behind `delaynet_4_clk` and the ring gate of `g_buffer[13]`) are clock gate pins, which sign-off's clock slew item does not count.
* **Shift hold at `scan_in[16]`.** Sign-off counts the port budget from the ring clock register whose arrival is nearest the mean, `command_data[256]` at 115 ps, while the chain's first register is clocked at 158 ps. The flow read the same path with 7.5 ps more slack.
* **Run r09c's hold miss at a scan enable** came from timing `scan_en` in shift mode, where the flow leaves it free. No sign-off mode times a path from `scan_en`, which is held at 1 in shift mode and at 0 in the others.

Fixes
-----

* `flow/eco_route.tcl` saves every net's guides and pins before the repair. After it, every net whose cells did not move or change and whose pins are the same gets its own guides back, and only the changed nets keep the new ones. Every net is still routed again, since a route of the changed nets alone stalled in r09b.
* Register clock pins over 60 ps at SS on a net whose driver stays get a chain of buffers of the driver's cell, with no wire longer than 35 um and the last buffer at the group's centre. Only registers are split off, since a clock gate carries a whole stage.
* In the ECO stage's view of shift mode, paths from `scan_en` are false, with that reason written at the command.
* Scan inputs get hold buffers up to 15 ps of slack in shift mode, and `repair_design` runs with a 5% slew margin.
* A new stage, `flow/swap.tcl` (`make swap`), sits between the ECO and the finish. It swaps the regular-threshold cells on paths with less than 10 ps of setup to their low-threshold twins, and the low-threshold cells on each scan input's path to its first register to regular threshold. ASAP7's flavours of a cell share outline and pins, so nothing moves and the extraction still holds.

The ECO stage
-------------

::

   eco: clock net clknet_3_7_0_clk_regs, 1 register pins 118.6 um from the driver, 4 buffers
   eco: clock net clknet_3_7_0_clk_regs, 4 register pins 54.7 um from the driver, 2 buffers
   eco: clock net clknet_3_5_0_clk_regs, 5 register pins 55.6 um from the driver, 2 buffers
   [INFO RSZ-0051] Resized 422 instances: 67 up, 0 up match, 0 down, 355 VT
   [INFO RSZ-0032] Inserted 154 hold buffers.
   eco: 10 hold buffers at scan inputs
   eco: 307 cells added, 4 clock leaf drivers moved, 1712 nets changed
   eco: 48224 nets keep their guides, 2095 take new ones
   [INFO DRT-0199]   Number of violations = 27439.  9640.  10024.  999.  ...  52.  42.  0.
   before: setup -54.4 ps at ss, hold -5.2 ps at ff, shift hold -5.2 ps
   after:  setup -3.3 ps at ss, hold 2.4 ps at ff, shift hold 2.4 ps

The detailed route took 87 minutes at 7 threads and peaked at 23.0 GB. The repair had met setup at +40.1 ps. After the route it was -3.3 ps, against -14.0 ps in r09d. The worst path is the action SRAM `u_action0` to slot 13's S7 operand, as in r08, through a select net of 14 loads whose wire the repair had estimated from placement. Kept guides hold the untouched nets to their old course, but the nets that the repair changed are still estimated from placement and then routed anew.

The threshold swap
------------------

::

   swap: before, setup -3.3 ps at ss, hold 2.4 ps at ff
   swap: round 1, 5 paths under 10 ps, 21 cells swapped, worst setup now 12.2 ps
   swap: 34 cells on scan input paths swapped to the regular threshold
   after:  setup 12.2 ps at ss, hold 2.4 ps at ff

A first version read hold in every mode, both before the swaps and after. Reading another mode's constraints again then ran for over 20 minutes in `unset_path_exceptions` on the SRAM pins, so that version was stopped. The stage now reads hold at FF in functional mode only, and leaves the other modes to sign-off.

Sign-off
--------

`make signoff-base` on commit `c3b4625`, with the pending rows of run r09. Setup, hold and clock slew passed. Sign-off then failed the three pending rows that no longer had a miss under them, which were removed. The one class still open:

::

   OPEN  electrical   10 of 19 items passed
           fail slew/func/SS: 2 pins over; worst u_ring_node/g_buffer[8].u_buffer_gate/u_icg/SE 0.4687 ns (at most 0.32), u_front/u_gate_s5/u_icg/SE 0.4047 ns (at most 0.32)

The scan enable buffer net that the ECO's `repair_design` built drives 50 scan enables near its driver at (145, 137) um. It also reaches these two clock gates, 87 and 117 um away. In r09 the same class failed by 1.5 ps at four other gate inputs. The figures of record are in the README and `runs/signoff.csv`.

Next
----

* The scan enable tree: put the far enables of each `scan_en` buffer net on their own branch in the ECO stage, the way the register clock pins are split off, or repair it at global route with a wire-length bound.
* The nets that the repair changes are estimated from placement. A second repair on the extracted wires, followed by a threshold swap, would make the stage's margins smaller.
