Scan stitching, clock tree and global route
===========================================

The stages after placement, run at 8 threads on the placement of :doc:`r03_placement`, with the scripts of commit `9b248a5` (the clock tree stage's reports were made by a resumed copy of its last steps after the first full run stopped in its report code, which is fixed in the committed script but has not been run end to end). Detailed routing was started and stopped after 13 minutes, with iteration 0 at 30% and 12,843 open markers, because it could not finish in the time left. There is no routed database and no GDS yet.

Scan chains
-----------

::

   chain  domain    flops  wire_um
       0  clk         391      648
       8  clk         475     1838
      10  clk         475     2467
      16  ring_clk    575     2779
   scan port gates added 34, ties removed from the scan outputs 17

Sixteen chains on `clk` hold 357 to 475 flops (6,456 in all) and one on `ring_clk` holds 575. Within each channel, the flops of each clock gate are chained in a serpentine. No chain mixes domains or ends on a synchronizer's first stage, and the stage's own chain check failed, as it must, on four planted faults. `make scan-shift` traced the same chains from the netlist and shifted 700 bits through all of them at once: PASS, and it fails on a database with one chain broken.

Once the chains were stitched, the 4.0 ns scan port budgets in `func` at 1.0 GHz gave -3.3 ns. The architecture states that the scan ports are gated off by `scan_en` in `func`, so the stage puts an AND gate with the chain's own scan enable at each end of every chain.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * -
     - SS
     - FF
   * - `clk` mean insertion
     - 371 ps
     - 218 ps
   * - `clk` skew
     - 119 ps
     - 84 ps
   * - `ring_clk` mean insertion, skew
     - 282 ps, 52 ps
     - 163 ps, 37 ps
   * - S1 and S11 registers against the mean arrival (775)
     - -7.5 to +82.2 ps
     - -8.5 to +58.0 ps
   * - SRAM clock pins against the mean arrival
     - +25 to +114 ps
     - +12 to +84 ps

The port registers miss the 30 ps target, so `make cts` fails its own check, and sign-off's `clocks` check will fail with it. A later run of the committed `flow/cts.tcl` end to end, at 8 threads from the same stitched database, gave the same tree and slack figures, repaired shift hold from -39.7 to +9.6 ps with 850 cells, and then stopped as it must::

   Error: cts.tcl, 298 port registers lie beyond 30 ps of the mean arrival at ss ff

So the flow holds no `4_cts.odb` from the committed script. The global route figures below come from the database of the resumed run. The S1 and S11 registers sit behind the clock gates of their stages, and the gated branches are balanced against the free ones only coarsely. The SRAM clock pins hang on buffers fed from the level above a leaf, since hanging them straight on a leaf gave 560 ps of slew. They still arrive late.

The stage added 7,627 cells: 802 tree buffers, 41 delay buffers and 605 dummy loads from the tree builder, 26 branch and SRAM clock buffers, setup repair (126 buffers, 53 clones, 41 removed), 5,613 hold buffers in `func` and 387 in `shift`. The hold buffers come mostly from the scan inputs of the SDFH flops, which OpenSTA times in `func` too: ordering the chains by location gave 4,600 scan-input endpoints at -100 ps, and ordering them by clock gate 3,053 at -98 ps. The cause is not yet found.

Timing
------

.. list-table::
   :header-rows: 1

   * -
     - After the clock tree
     - After global route
   * - Setup at SS
     - -9.9 ps (total -150 ps)
     - -60.7 ps (total -3,862 ps)
   * - Hold at FF, `func`
     - +9.6 ps
     - -12.5 ps (total -727 ps)
   * - Hold at FF, `shift`
     - -52.8 ps before repair, +8.4 ps after
     - -12.5 ps
   * - Global route overflow
     -
     - 0
   * - Instances
     - 54,201
     - 54,201

The worst setup path after global route runs from `u_program1` to `key_s3`, which the late SRAM clock explains. No timing repair was run at global route. With the platform's layer adjustment of 0.25, global route was still removing overflow after six minutes. With 0.10 on M2 and M3 and 0.05 above it had none after two.

Next
----

* Bring the port registers within 30 ps and the SRAM clock pins near the mean arrival, and find why the scan inputs need so many hold buffers. Together they decide whether the design comes back towards 48,000 cells.
* Repair timing at global route, then route in detail (about 40 to 60 minutes at 8 threads) and run `make finish`.
