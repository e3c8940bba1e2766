First full pass
===============

The whole flow from synthesis to GDS on the RTL of commit `2ed94c6`, then one whole sign-off run on its result (`signoff run signoff/mau_stage.toml --record`, 15 minutes). Synthesis to global route ran through make at 8 threads with the scripts of commit `7e24475`. Detailed route ran at 14 threads with `route_end_iteration` 1, and the ECO and finish stages with the scripts of the commit that lands this record, each by its own openroad command. This is the first routed database and the first GDS of the stage. The verdict is SIGNOFF FAIL, with 22 checks passed and routing, drc, lvs, slack, clocks and electrical failed, all from the unfinished detailed route or the scan and clock structures named below.

What changed since r05
----------------------

* The RTL synchronizes each reset for assertion as well as release, and a core reset raises a flush that discards a command the ring node has taken but the core has not written (design review findings 23 and 25).
* Synthesis no longer stores alternate pipeline stages inverted. A trial of sign-off's logic checks on the stitched database of r05 gave::

     FAIL  rtl  4 of 6 items passed
        fail outputs: 384 of 425 outputs differ from the RTL: hdr_out_data[0], ...
        fail registers: 4962 of 6969 registers' next states differ from the RTL: ...

  The check compares registers by name, and 4,962 of them held the complement of their RTL value. Storing every register true costs 2.5% of the synthesized area (5,202 um2 against 5,074).
* Placement buffers every port that switches (420 input and 425 output buffers), which sign-off's `electrical` check asks for.
* The clock tree stage was rebuilt (below), global route now repairs setup and hold in both modes, and fill uses both threshold flavours, since the filler placer stopped with DPL-0050 on the RVT gaps when given LVT fill alone.

On the same stitched database, before this run, sign-off's `size`, `structure`, `crossings`, `equiv`, `rtl` and `gatesim` all passed.

Clock tree
----------

The tree builder makes a branch for the ungated registers and one below each clock gate, and puts the SRAMs on a macro tree. In r05 that left the SRAM pins 25 to 114 ps late and the port registers up to 82 ps from the mean. The stage now takes the SRAM pins off before the tree, builds them a small tree of their own from the clock port (root, two halves, columns, one buffer at each SRAM) and delays its root by whole buffers to the registers' mean. It then balances each group of registers against the mean, and last moves each port register that is more than 20 ps off onto a buffer of its own::

   cts: clk ungated registers arrive 28.4 ps after the mean, root buffer clkbuf_regs_0_clk removed
   cts: clk registers behind u_front/u_gate_s6/u_icg arrive 13.1 ps after the mean, gate moved up a level
   cts: SRAM clock pins at 366.1 ps against the registers' 372.4 ps, after 6 root buffers
   cts: 1 clk port registers below port_clock_0 are still late, it moves up a level
   cts: early clk port register u_back/hdr_out_valid$_SDFF_PN0_ gets a buffer in front

.. list-table::
   :header-rows: 1

   * -
     - r05, SS
     - r06, SS
     - r06, FF
   * - `clk` mean insertion
     - 371 ps
     - 372 ps
     - 218 ps
   * - `clk` skew
     - 119 ps
     - 78 ps
     - 70 ps
   * - Header port registers against the mean (782)
     - -7.5 to +82.2 ps
     - -9.0 to +17.6 ps
     - -9.9 to +9.4 ps
   * - Ring port registers against the mean (573)
     - not measured
     - -16.9 to +25.6 ps
     - -17.5 to +19.0 ps
   * - SRAM clock pins against the mean
     - +25 to +114 ps
     - -8.9 to +0.3 ps
     - -4.6 to +2.9 ps
   * - Hold buffers in `shift` after the `func` repair
     - 387
     - 28
     -

The stage's hold repair reported 4,026 buffers inserted, and 2,791 hold buffers are in its database: 780 in front of flop D pins, 724 in front of scan inputs and the rest in chains or in front of other buffers. Most sit on the header pipeline, where each stage's register feeds the next with no logic between them and the stages lie behind different clock gates, which the balancing leaves up to 12 ps apart.

Timing through the flow
-----------------------

.. list-table::
   :header-rows: 1

   * -
     - Placement
     - Clock tree
     - Global route
   * - Setup at SS
     - +0.2 ps
     - -0.1 ps
     - -0.3 ps (total -0.4 ps)
   * - Hold at FF, `func`
     - +10.9 ps
     - +7.4 ps
     - +1.9 ps
   * - Hold at FF, `shift`
     -
     - +9.0 ps
     - +5.0 ps
   * - Instances, taps and macros included
     - 48,621 (after stitching)
     - 54,253
     - 54,433

Global route had no overflow.

Detailed route
--------------

The first attempt at 10 threads, with other jobs on the machine, gave 52,788 violations after iteration 0 (37 minutes) and 30,740 after iteration 1 (33 minutes), mostly end-of-line keep-out and shorts on M2 and M3. It was stopped at the start of iteration 2. The run that made the database stopped the router after iteration 1 (`route_end_iteration` 1), at 26,253 violations after 45 minutes. Global route alone with 0.30 on M2 and 0.20 on M3, and with 0.45 and 0.30, had no overflow either and took 16% and 29% of the demand off M2. The first of them was then carried through repair at global route (setup -0.7 ps, hold +5.0 ps, 808 cells added against 180) and detailed route at 8 threads, which ended iteration 0 with 39,037 violations against 52,788, in 30 minutes. That run was stopped there and fed nothing else in this record. With violations left, the ECO stage passes the database through unchanged::

   no ECO: 26253 router violations; setup -68.1 ps at ss, hold -2.3 ps at ff, shift hold -2.3 ps

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants
     - pass: 11 runs, 100% of lines and branches, mutants 30 of 30 and 19 of 20 (survivor 106, a program SRAM's chip enable stuck at 1)
   * - gatesim, size, equiv, rtl, structure, crossings
     - pass: 37,143 logic cells in the synthesized netlist, final netlist equal to it and to the RTL in `func`, 1,105 crossings under three entries
   * - placement, macros, grid
     - pass
   * - parasitics, corners, sdc, constrained, exceptions
     - pass
   * - power, ir
     - pass: 75.96 mW (62.0 mW of it the SRAMs' stated power), VDD 1.29% and VSS 1.47% static drop against 3%
   * - goals
     - pass: latency 11 cycles, 1.0 and 0.9375 vectors per cycle
   * - slack
     - fail: setup -68.1 ps in `func` at SS, hold -2.3 ps in `func` at FF, hold -28.9 ps in `shift` and `capture`
   * - clocks
     - fail: clock slew 146.8 ps at TT at 108 `ring_clk` pins against 60 ps. Port registers pass: 13.2 ps from the mean at SS on `clk`, 35.4 ps on `ring_clk`
   * - electrical
     - fail: slew at the scan input gate of chain 13, and 22 scan ports without a buffer
   * - routing, drc, lvs
     - fail: 30,531 markers, 1,412 DRC markers in 16 rules, 344 shorts
   * - antenna, frozen, rebuilt, levels, faults, record
     - not applicable (record written to `runs/signoff.csv`)

Lines of the report::

   FAIL  slack        46 of 54 items passed, 324 s
           fail setup/func/SS: -0.068098 ns (at least 0), u_front/u_action_memory/u_action1/u_ram/rd_out[23] to u_back/g_slot[2].g_action.u_slot/operand_s7[11]$_DFF_P_/D; 288 of 16249 endpoints miss, by 7.022 ns in all
           fail hold/func/FF: -0.002291 ns (at least 0), u_front/header_s4[58]$_DFF_P_/QN to u_front/header_s4[89]$_DFF_P_/SI; 2 of 15726 endpoints miss, by 0.003175 ns in all
           fail hold/shift/SS: -0.02891 ns (at least 0), rst_n to u_core_reset_sync/first$_DFF_P_/D; 2 of 13585 endpoints miss, by 0.05768 ns in all
   FAIL  clocks       21 of 24 items passed, 873 s
           fail slew/func/TT: 146.84 ps (at most 60), u_ring_node/ring_out_data[15]$_DFF_P_/CLK; 108 of 7040 pins over
   FAIL  electrical   9 of 19 items passed, 322 s
           fail slew/func/SS: 19 pins over; worst scan_in_gate_13/A 0.4069 ns (at most 0.32), u_write_engine/write_data[176]$_DFF_P_/SI 0.3885 ns (at most 0.32)
           fail port_buffers: 22 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 17 more
   PASS  ir           2 of 2 items passed, 906 s
   SIGNOFF FAIL mau_stage (not signed off): 22 passed; failed: routing, drc, lvs, slack, clocks, electrical

The project's own scripts on the final database: `make check-floorplan` fails on two channel densities (C0 82.7% and C2 71.1% against 70%) and passes the rest (utilization 59.5% of the core less macros and halos, 77.3% of the core, aspect 1.60, SLVT 0%, pins, grid layers, every signal wire at or below M7, 7,036 scan flops on `scan_en`, all chains stitched). The committed IR sources equal those of the final grid. The scan shift simulation of the final netlist traced the same 17 chains (7,036 flops) and shifted 700 bits through each: PASS. The four-state simulation and the two-stage ring test passed in CI on the same RTL.

Each failure stands in `signoff/pending` with its figure and cause.

Next
----

* Find why detailed route converges slowly: read the violation map, try the M2 and M3 adjustments above through detailed route, and weigh fewer hold buffers (finer balancing of the gated branches, since the header pipeline's direct register-to-register paths take most of them) against channel widths.
* Hold in `shift` and `capture` on the reset synchronizers' first flops, the ring node's clock slew, and buffers at the scan ports.
* Repair the S7 setup path with the routed parasitics, by the ECO stage once the router finishes clean.
