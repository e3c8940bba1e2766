Fixed outline, hold at global route, pad stage
==============================================

Run r23 laid the base out on the fixed RTL and failed sign-off on the die area, on hold at FF on three scan chain paths, on output setup in `capture` from `scan_en` to `scan_out[0]`, and on one pin's slew; the project's check-floorplan failed on utilization (57.0%). Run r24 lays the base out again from the floorplan with the flow changed for each of these causes (commit `cda6467`), on the same synthesized netlist, at the pinned 12 threads.

Causes, as read on run r23's databases
--------------------------------------

* Die area: the floorplan solved the outline from the synthesized area, which grew by 88 um2 in modules that the RTL change did not touch.
* Utilization: of r23's 7,191.5 um2 of standard cells, 534.8 um2 were 7,335 `BUFx2` hold buffers: 2,493 from the tree stage and 4,676 from global route's repair. The tree stage balances and repairs on an estimate of the clock wires on M5. Against the routed tree, the mean arrival of each clock gate's registers moved by -11 to +39 ps (u_back's stages 8 to 11 by +25 to +30 ps, the write data registers by +39 ps, stages 5 and 6 by -6 and -11 ps), and the tree stage's hold buffers were placed for the estimated skew. On the routed database, of the 2,049 register inputs that a hold buffer chain feeds directly or through one inverter or buffer, 470 had over 60 ps of hold slack at FF, while global route's repair, on the global routes of the tree, had added 4,676 buffers more. The hold repair picks `BUFx2` alone, since the platform's `*xp*` pattern bars its delay cells, and 1,691 of the 3,890 chains had two to 18 buffers. Global placement's timing-driven buffering (451 um2) was the same for the RTL before the fix (435 um2 on the same floorplan), and turning its kept buffers off (`-keep_resize_below_overflow 0`) gave 6,933 um2 after the placement stage's repair, against 6,313 um2 with them, and -8.2 ps of setup.
* Output setup in `capture`: each scan output gate took `scan_en` from the last flop's SE net, at the end of a chain of 20 `load_slew` buffers that repair had built on the scan enable tree, 1.86 ns after the port.
* Slew: `header_s3[108]` stands across column 2 from its driver. The timing ECO's `repair_design` put a `BUFx16f` at the driver's end of the net (303 ps before, at 20% margin under 320 ps), which left the register at 411 ps after the ECO's route.
* Hold on the chain paths: after the timing ECO's route both the flow and sign-off read -5.7 ps; the launching registers were of the regular threshold already, so the swap stage had no cell left to swap.

The figures above were read by one-off OpenROAD scripts on copies of r23's databases, not kept in the repository.

Two tries that did not go into the flow: the repair's hold buffer choice with the delay cells allowed (`unset_dont_use` on HB1 to HB4 around `repair_timing -hold`, with and without buffer pruning) still inserted `BUFx2` alone, the same 284 buffers in `shift` on r23's tree database; and global placement with `-keep_resize_below_overflow 0` (above).

Changes
-------

All in the flow; the RTL and the constraints are those of run r23 (commits `50805b6` and `731ad7d`), and synthesis gave the same netlist.

* Fixed outline. `floorplan_core` holds the core at 228.15 x 142.83 um, the outline that the floorplan had solved for runs r18 to r22 (die 230.31 x 144.99 um, 33,393 um2). The solve from the synthesized area stays for an empty setting.
* Scan output gates at their pins. `stitch` puts each scan output's AND gate beside its port buffer on the top row and drives the gates' enables from one `BUFx4f` on the `scan_en` port's net, placed at the middle of the scan output pins. The scan input gates keep their place beside the first flop of each chain, with the enable from its SE net.
* No hold repair in the tree stage (`cts_hold_repair 0`). On run r23 the mean arrival of each clock gate's registers moved by -11 to +39 ps from the tree stage's estimate (clock wires on M5) to the routed tree, the tree stage's 2,493 hold buffers were placed for the estimated skew, and on the routed database 470 endpoints behind hold buffers had over 60 ps of hold slack at FF (measured by a one-off script on r23's databases, not kept).
* Hold buffer chains become delay cells. After global route's hold repair in all three modes, each chain of two or more `BUFx2` hold buffers becomes the platform's delay cells (HB1 to HB4) of about the same delay at FF, where the setup slack at SS at the chain's output keeps 40 ps after the extra delay that the cells have at SS; the functional repair that follows adds a buffer where hold still needs one. On r23's global route database, with placement parasitics, this took 4,962 buffers out of 1,668 chains for 2,164 delay cells, 168 um2 less, kept two chains for setup, and left the worst setup at -18.1 ps as before.
* Pad stage (`pad`, `flow/pad.tcl`) between the swap and the finish: a hold buffer at each endpoint under 8 ps of hold at FF in `func` or `shift` where setup at SS keeps 40 ps, a chain of `BUFx4f` buffers (no wire over 35 um) to each group of load pins over 300 ps of slew at SS, then a route of the changed nets and of the nets of every cell within 3 um of a new one, along their own guides, retried with the net of any pin that the router names as having no access point.

Base
----

`make route FLOW_THREADS=12` on commit `cda6467` (its flow inputs are those of this record's commit) reran the floorplan and every stage after it; synthesis, whose inputs had not changed, kept run r23's netlist (5,290.4 um2, 40,361 cells). Three tries of the global route stage were stopped before the one recorded here, each rerun from the tree database: the first by hand, to add the replacement of hold buffer chains; the second on EST-0104 (inconsistent parasitics state) in the `repair_timing` that followed the replacement, which then stood before the stage's last repair; the third by hand, when a test on run r23's global route database stopped the same way with the parasitics estimated before the incremental route. The replacement now comes after the stage's last repair, and no repair follows it in the stage. `make signoff-base SIGNOFF_ARGS=--record FLOW_THREADS=12` then ran the timing ECO, swap, pad and finish stages and sign-off.

::

   floorplan: core 228.150 x 142.830 um, aspect 1.60, die 230.310 x 144.990 um
   utilization expected 55.8%
   placed cells 44423, 6313.2 um2 (51.1% of the core less macros and halos)
   scan port gates added 34, scan output buffers 17

The tree (no hold repair in the stage)::

   clock     corner  registers  min_ps  mean_ps  max_ps  skew_ps
   clk       ss           6461   370.1    386.7   451.5     81.4
   clk       ff           6461   207.9    227.5   273.7     65.8
   worst hold slack at ff -56.6 ps, total -19244.5 ps

Run r23's tree had 92.3 ps of `clk` skew at SS with the same tree stage.

Global route: hold repair found 1,330 endpoints in `func` (1,010 insertions, +0.9% area) and 509 in `shift` (1,345 insertions, +0.4%), none in `capture`; the last functional repair found no hold miss. Then::

   route: 1013 hold buffer chains of 2545 buffers replaced by 1057 delay cells, 0 chains kept for setup
   worst setup slack at ss 0.3 ps, total 0.0 ps
   worst hold slack at ff -1.6 ps, total -1.6 ps
   shift and capture mode hold at ff -6.5 ps

Standard cells on the global route database: 6,843 um2, of which hold buffers 129 um2 (1,769 `BUFx2`) and delay cells 98 um2 (1,057), against 7,141.9 um2 and 522.7 um2 of hold buffers (7,169) on r23's; 55.2% of the core less macros and halos (12,399 um2).

Detailed route::

   detailed route, extracted parasitics, 0 router violations, 0 antenna violations
   worst setup slack at ss -79.8 ps, total -3651.0 ps
   worst hold slack at ff -12.5 ps, total -106.7 ps

The timing ECO stage::

   before: setup -79.8 ps at ss, hold -13.6 ps at ff, shift hold -12.5 ps
   after:  setup 1.4 ps at ss, hold 2.0 ps at ff, shift hold 2.0 ps
   cells added 830, clock leaf drivers moved 6, cells resized or moved within 6 um 498, clock buffers added 17, scan enable buffers added 14, scan input hold buffers 4, scan enable hold buffers 0, nets changed 1582, nets routed again 48957 (50199 along their own guides, 8 over their pins' bounding box), router violations 0
   clock pins over 60 ps at ss: 12, worst 119.8 ps

The swap stage's first try stopped in its revert step (``invalid command name "NULL"``): a pin on a hold path mapped to no cell of the database, a module boundary pin since the delay cells of the chain replacement are made at the top of the database and their nets cross module boundaries. The stage now skips such pins in its three path reads (commit of this record) and was run again from the ECO's database.

The swap stage, run again::

   before: setup 1.4 ps at ss, hold -10.4 ps at ff
   after:  setup 11.6 ps at ss, hold -2.9 ps at ff
   cells swapped to the low threshold 68, swaps undone for hold 0, scan input cells swapped to the regular threshold 34, cells on hold paths swapped to the regular threshold 565

Pad stage
---------

The pad stage read setup +11.6 ps at SS, hold +1.5 ps at FF in `func` and +5.3 ps in `shift`, added 212 hold buffers at endpoints under 8 ps (most of them flops' scan inputs at 5 to 8 ps in `shift`) and no slew buffer (no load pin over 300 ps), and routed 20,199 nets again: 777 along new guides, the rest along their own as the nets of cells within 3 um of the new ones. The router's first try read 28,310 violations after its first iteration, about what a route of every net reads, and stopped on DRT-1231 at `u_ring_node/command_data[479]`'s scan input after about 40 minutes; the second, with that pin's net routed again too, ended with 2,740 violations, and the stage failed. Routing the neighbours' nets again costs as much as the timing ECO's route of every net and did not keep the router from such a stop. On a copy of run r23's swap database at 3 threads, beside this run, two tries of the stage had stopped on DRT-1231 at `u_front/u_key_crossbar1/key_s3[41]`'s scan enable, one of them with the nets of 4,405 cells routed again; a third was stopped to leave memory to this run's detailed route.

Sign-off
--------

A trial outside the flow finished the swap stage's database as the pad stage's (`flow/finish.tcl` and `flow/stream.py` on a copy named `5_4_pad.odb`, removed after) and ran `signoff run signoff/mau_stage.toml` on it: every check passed but `record` (runs/signoff.csv held r23's figures) and the stale pending rows of r23's misses, with hold at FF +2.99 ps in every mode (`key_s3[62]` to `u_match0_way3`'s address), setup at SS +11.6 ps, `scan_en` to the scan outputs in `capture` +1.40 ns at SS, no slew miss, die 33,393 um2, 6,985.8 um2 of standard cells, IR drop 1.18% on VDD, 76.53 mW. The project's check-floorplan read utilization 56.2%, over its 56% bound (C2 66.1%).

The pad stage is therefore off (`pad_repair 0`, which passes the swap stage's database through), the pending rows of r23 are removed but check-floorplan's, which now gives r24's 56.2%, and `make signoff-base SIGNOFF_ARGS=--record FLOW_THREADS=12` ran the pad stage, the finish and sign-off again at this record's commit::

   pad stage off (pad_repair 0): the swap stage's database passes through
   SIGNOFF PASS mau_stage: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   four-state pass, ring-chain pass, sram-enables pass, scan-shift pass, check-floorplan FAIL, check-power-sources pass
   make signoff-base: SIGNOFF PASS, own scripts FAIL

Sign-off's figures, the same as the trial's: setup +11.6 ps at SS in `func` (`unit1_wins_s6` to slot 21's operand), hold at FF +2.99 ps in `func` and `capture` and +5.68 ps in `shift`, `scan_en` to `scan_out[16]` +1.40 ns in `capture` at SS, IR drop 1.18% on VDD and 1.03% on VSS, 76.53 mW, die 33,393 um2, 6,985.8 um2 of standard cells, 690,930 um of wire. `runs/signoff.csv` holds these base figures now.

Left open
---------

* Utilization 56.2% against the project's 54% to 56% (the specification's 55%): the timing ECO stage added 830 cells after global route's 55.2%.
* Hold at FF is +3.0 ps, under the 8 ps that the swap stage aims at for a chip timed flat; the pad stage meant to lift it did not route.
* The ECO revision and the views were not laid out on the current RTL.
