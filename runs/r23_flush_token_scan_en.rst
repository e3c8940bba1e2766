Flush token and scan_en in capture
==================================

Two faults of the signed-off design, both mended in the RTL and the constraints, needed a new layout: the core's flush could end on the echo of a flush that had already ended, and no mode timed a path from `scan_en`. Run r23 laid the base out again from synthesis on the fixed RTL, at the pinned 12 threads, on a new machine with an empty build folder. The ECO revision was not laid out again in this run.

Causes
------

The write engine ended its flush on `flush_seen_sync && !request_sync`. After a flush ends, the node's `flush_sync` falls two to three ring cycles later and its echo a cycle after that, so the core reads the old echo high for three to four ring cycles while the node already takes commands. A core reset in that window ended its flush one cycle after release, before the node had seen it, and the write engine loaded a request that the node then dropped. The bench run `test=core_reset_pairs` (commit `e8413a8`) shows it on the RTL before the fix::

   ERROR: vector at edge 10763, entry 44: next table 40, expected 44; c8 0x0000, expected 0x7fff; ...

The SDC set case analysis on `scan_en` in every mode, so no path from it was timed, and the trial of run r21 read -31.0 ps of hold at FF from `scan_en` to the scan enable of `program_valid[47]` on run r20's base with `scan_en` free.

Changes
-------

* Commit `50805b6`: each core reset sets `flush_token` to the complement of the synchronized echo; the node synchronizes the token beside the flush and its echo `flush_seen` copies the token only while it sees the flush (a ring reset clears it); the flush ends when the synchronized echo equals the token with the request low. `capture` leaves `scan_en` free with its 0 to 4.0 ns port window. The timing ECO stage pads each net whose scan enables have under 15 ps of hold in `capture` with one `BUFx2` hold buffer, in up to four rounds, and the ECO layout does the same after its repair.
* Commit `731ad7d`: the pad step estimates the new net from its load pin. The first try of the timing ECO stage stopped after its first pad on a lookup by the name given to `insert_buffer`, which adds a number to it; the stage was run again from the routed database.
* Commit `46430e8`, after the run: the pad step moves to `flow/eco_route.tcl` for both ECO flows, with the same commands, names and order. `make` at that commit runs the timing ECO stage again, since its script's content changed; that stage has not been run at that commit.

Base
----

`make signoff-base SIGNOFF_ARGS=--record FLOW_THREADS=12` ran from an empty build folder on commit `50805b6`, and again from the routed database on commit `731ad7d`, synthesis at 16:40 and the GDS at 19:54 in all. The bench, coverage and mutants had passed on the fixed RTL before the run (50 mutants caught, one proved equivalent, the SRAM enable held at 1 set aside).

Synthesis gave 5,290.4 um2 and 40,361 cells, where the RTL before the fix gives 5,202.4 um2 with the same script on this machine. Nearly all of the growth is in modules that the fix does not touch: each of the 24 action slots maps to 55.05 um2, against 51.95 um2 before. The floorplan solves the outline from the synthesized area, so the die grew with it, and the placed logic grew further than the floorplan expected::

   floorplan: core 229.068 x 143.100 um, aspect 1.60, die 231.228 x 145.260 um
   standard cells 5290.4 um2 synthesized, 513.4 um2 more as scan flops, 6914.8 um2 expected placed

The detailed route ended with no violations at -57.4 ps of setup at SS and -7.6 ps of hold at FF. The timing ECO stage added 385 cells and one scan enable hold buffer (three loads of `net20845` under 15 ps in `capture`), and its route ended at -7.1 ps of setup and -13.4 ps of hold. The swap stage then read::

   after:  setup 12.4 ps at ss, hold -5.7 ps at ff
   cells swapped to the low threshold 31, swaps undone for hold 0, scan input cells swapped to the regular threshold 33, cells on hold paths swapped to the regular threshold 472

Sign-off printed::

   SIGNOFF FAIL mau_stage (not signed off): 25 passed; failed: slack, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - r23
     - Cause, as read
   * - `goals` die area
     - 33,588 um2 (at most 33,400)
     - the outline follows the synthesized area, which grew by 88 um2 in unchanged modules
   * - `slack` hold at FF, every mode
     - -5.7 ps, 3 of 15,731 endpoints (`header_s4[28]` to the scan input of `header_s4[122]`, then `header_s4[256]` and `header_s4[22]`)
     - chain neighbours on clock branches 50 ps apart, joined by a bare wire after the timing ECO's route; the launching register is already regular-threshold, so the swap stage has nothing left to swap
   * - `slack` output setup in `capture` at SS
     - -152 ps, `scan_en` to `scan_out[0]` (2 of 442 endpoints)
     - newly timed by the fix: the gate of `scan_out[0]` sits behind a chain of 20 `load_slew` buffers that the repair built on the `scan_en` net, 1.86 ns after the port, and the path reaches `scan_out[0]` 2.11 ns after it, where the two port windows leave 2.0 ns
   * - `electrical` slew
     - 411 ps at `header_s3[108]/D` (at most 320), every mode and corner
     - not read
   * - Setup at SS, TT and FF in `func`
     - +12.4, +203.7 and +306.0 ps
     -
   * - Hold at SS and TT in `func`
     - +7.3 and +4.8 ps
     -
   * - Power
     - 77.22 mW
     -

With a row in `signoff/pending` for each of these misses, its figure and cause, `signoff run signoff/mau_stage.toml` on the same database printed::

   SIGNOFF OPEN mau_stage (not signed off): 26 passed; open: slack, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults

The project's scripts: four-state, ring-chain, sram-enables and scan-shift pass; check-floorplan fails on utilization (57.0% of the core less macros and halos, against 54% to 56%; every channel under 70%, C4 the densest at 62.2%); check-power-sources fails because the grid of the larger die has 154 crossings on `VDD` (132 on `VSS`) and `signoff/mau_stage.power.toml` was written for the old outline.

Sign-off read no hold miss from `scan_en` in `capture` among its ten worst paths at FF, all of which are the chain paths above or register paths. `make trial-scan-en-ring-hold` (commit of this record), with the flow's timer on the final database and its own extraction, reads +9.5 ps at FF from `scan_en` in `capture`, at the scan enable of `u_write_engine/state[4]`, where run r20's base had read -31.0 ps. It also reads the paths from `scan_en` into the `ring_clk` registers, which the clock-crossing exceptions leave without a hold check because the port delay counts from `clk`: with the same window counted from the ring clock's mean arrival, it reads +31.9 ps at FF, at `u_ring_node/command_data[419]`'s scan enable. Sign-off does not read it.

Left open
---------

* The base is not signed off on the fixed RTL. The outline must stop following the synthesized area, the scan port gates need `scan_en` from near the port, the chain paths need hold buffers after the route, and the slew at `header_s3[108]` has to be read; each needs a new run from synthesis or the floorplan.
* The ECO revision was not laid out on the fixed RTL. Its bench, with the core reset pairs, passes on the patched RTL; nothing else of it ran.
* The views were not rebuilt.
* The scan enables of the `ring_clk` registers have no hold check in sign-off (above).
