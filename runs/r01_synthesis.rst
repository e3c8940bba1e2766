Synthesis choices
=================

The first syntheses of the full RTL (24 action slots) compared cell flavours, the adder map and the register polarity. Timing is from OpenSTA on the mapped netlist at SS without wires, so it ranks the variants and predicts no placed slack.

.. list-table::
   :header-rows: 1

   * - Variant
     - Cells
     - Area (um2)
     - Worst slack (ps)
   * - LVT first, stock adders, no generic ABC pass
     - 42,395
     - 5,411
     - -7
   * - RVT first
     - 44,219
     - 5,600
     - +31
   * - FAx1 adder map
     - 44,702
     - 5,640
     - -30
   * - Alternate pipeline stages stored inverted
     - 36,258
     - 5,093
     - +16
   * - Same, generic ABC pass kept (chosen)
     - 36,162
     - 5,073
     - +58

The first three rows were run on earlier RTL. ASAP7 flops have only an inverted output, so synthesis added about 8,400 inverters, 21% of the cells, one per bit between pipeline registers. Storing registers `*_s2`, `*_s4`, `*_s6`, `*_s9` and `hdr_out_data` inverted (flow/stored_inverted.v) removed about 3,000 of them. Those registers hold the complement of their RTL values under the RTL names. The equivalence checks of sign-off have not yet been run on that netlist, so this is an open risk for the first full run.

The flow keeps LVT then RVT (LVT gives the flops and clock buffers), no adder map and the generic ABC pass. SLVT is not used, so the SLVT share is 0%.

ACTION_SLOTS
------------

At 24 slots the action slots are 17,688 of 36,169 synthesized cells, about 737 cells a slot, and they place at about 745 a slot. The whole design placed at 41,177 cells before the clock tree (:doc:`r03_placement`). The tree, scan stitching and hold repair are expected to add 3,000 to 6,000 cells, which brings 24 slots nearest to the planned 48,000. Each slot fewer removes about 745 cells, so 16 slots would give about 35,000 placed cells before the tree. `ACTION_SLOTS` stays at 24.
