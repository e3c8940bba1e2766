Hauerite-MAU stage specification
================================

The Hauerite-MAU stage is one match-action stage of a 4.8 Tb/s switch pipeline. Each `clk` cycle it takes a 384-bit header vector of 24 containers from the previous stage, looks the vector up in up to eight logical tables, rewrites containers with the actions that the lookups select, and passes the vector and a next-table ID to the next stage 11 cycles later. The chip holds eight pipelines of 12 stages, so the block is hardened once and placed 96 times. It is built in ASAP7 and closes at 1.0 GHz at the slow corner.

You program the stage over a register ring from a far controller. Ports, command formats, entry layouts, table semantics and every ordering rule are given in :doc:`interface`. This page describes how the stage is built: the pipeline, the memories, clocking and resets, test modes, floorplan and power grid.

Function
--------

A vector arrives with a 6-bit entry-table ID. Two program SRAMs, read at that ID, hold the dependency graph of up to eight logical tables: for each table its gateway, its match unit if any, its predecessor and whether it runs on the predecessor's hit, miss or always. Eight gateway comparators test one selected container each against a range or a masked value. Two exact-match units each build a 64-bit key from four containers through a key crossbar and hash it into four ways. Each way is one 256x128 SRAM holding a tag, a valid bit, an action index and two 16-bit immediates, and the unit compares the tags of all four ways.

Both lookups launch for every vector whose program uses them, before the predicate is known. One cycle of predicate logic then resolves which tables are enabled and which units apply their actions. Each unit has an action instruction SRAM of 64 entries. An action crossbar feeds each rewritten container's ALU from any container or from the four immediates.

The parameter `ACTION_SLOTS` in `mau_pkg` sets the number of containers that can be rewritten, from 16 to 24. This build uses 24. Throughput is one vector per cycle whatever its value.

Pipeline
--------

A vector on the input pins at rising edge 0 is held in stage register Sn during cycle n and is driven onto the output pins by S11 in cycle 11. An SRAM counts as the stage register that holds its output.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Stage
     - Held during the cycle
     - Logic feeding the next stage
   * - S1
     - Input registers, idle-slot flag
     - Program SRAM address (entry-table ID), program-valid lookup
   * - S2
     - Both program SRAM outputs, program-valid flag
     - Key crossbars (4 of 24 containers per unit), gateway container selects
   * - S3
     - Keys, gateway operands, program fields for later stages
     - Four hashes per key into the match SRAM addresses, gateway compares
   * - S4
     - Eight match SRAM outputs, gateway results, key copies
     - Tag compare of each way, lowest hitting way, action index and immediates
   * - S5
     - Hit, action index and immediates of each unit
     - Action SRAM address, predicate resolution (one cycle, three levels)
   * - S6
     - Both action SRAM outputs, apply flags, immediates
     - Per-slot instruction select, 28-source action crossbar
   * - S7
     - Opcode and operand of each slot, next-table ID
     - ALUs
   * - S8
     - ALU results
     - Merge into the vector
   * - S9
     - Rewritten vector
     - none
   * - S10
     - Rewritten vector
     - none
   * - S11
     - Output registers, driving `hdr_out_*`
     - none

The vector, its valid bit and its entry-table ID travel beside this work, together with the program fields and key copies that later stages need. S9 and S10 only delay the vector, in C4, to fill the fixed 11-cycle schedule. The header crosses column 1 between S1 and S2, column 2 between S4 and S5, column 3 between S5 and S6, and column 4 between S6 and S7. The header registers of each stage load only with a valid vector, so each stage is behind a clock gate enabled by the valid bit of the stage before it.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Read at the end of
     - Use
   * - `u_program0`, `u_program1`
     - `fakeram7_64x256`
     - 33.25 x 46.8
     - S1
     - Sequencer program, one 512-bit entry across both
   * - `u_match0_way0` to `u_match1_way3`
     - `fakeram_256x128`
     - 16.72 x 84.0
     - S3
     - Exact-match ways
   * - `u_action0`, `u_action1`
     - `fakeram7_64x256`
     - 33.25 x 46.8
     - S5
     - Action instructions

Each macro sits behind a wrapper (`sram_64x256`, `sram_256x128`) that holds its chip enable low while `scan_en` is 1.

The SRAMs draw most of the stage's power, so each one is enabled only in the cycles that the next table gives. Each cycle is the one in which the vector or the claimed idle slot is in the SRAM's stage, so that the SRAM reads or writes at the edge that ends it. In every other cycle chip enable is low. That includes every idle slot that no write claims and every cycle in which the core is in reset.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Read for
     - Written by
   * - `u_program0`, `u_program1`
     - Every valid vector in S1, whatever its entry's program-valid flag
     - A program write, in both at once
   * - The four ways of unit u
     - A valid vector in S3 whose entry has its program-valid flag set and a present table that names unit u
     - A match write to that way, and each row of a clear in all eight ways
   * - `u_action0`, `u_action1` (unit u)
     - A valid vector in S5 on the same condition for unit u
     - An action write to unit u

A unit is read whenever the vector's program names it, even when its owner is not enabled or its gateway is false. The lookups launch before the predicate resolves, and the action address leaves S5 in the same cycle as the predicate, so gating either on the predicate would lengthen the predicate path. The program SRAMs are read without waiting for the program-valid flag, which is looked up in the same cycle. Reads and writes never share a cycle, and write enable is high only in a write cycle. In the cycle before a core reset takes effect, the SRAMs are still read for the vectors then in flight, which the reset loses, and written for a write whose slot is in the SRAM's stage.

The project's own behavioral models of both macros (`macros/`) overwrite a row on a write and give no read while chip enable is low. They stand in for the kit's models, because the kit ships none for the 64x256 macro and its 256x128 model ORs each write into the old word. The Liberty views of both macros are typical only, so every timing figure that depends on them is an estimate and carries a 10% derate.

Writes
------

The ring node collects a command into a 512-bit buffer in the `ring_clk` domain and hands it to the write engine through a four-phase request and acknowledge pair. Each of the two signals crosses through a two-flop synchronizer. The buffer stays unchanged while the request or the synchronized acknowledge is high, so the write engine can copy it into its write-data register without further synchronization.

The write engine waits for an idle slot, which is a cycle in which `hdr_in_valid` was low. It claims the slot when it reaches S1 and writes each SRAM in the cycle in which that slot occupies the SRAM's stage (see :doc:`interface`, "Writes and idle slots"). No vector reads that SRAM in that cycle, so reads and writes never share a port cycle.

The write-data register loads at least two cycles before the write strobe and does not change until at least one cycle after it. Its paths to the SRAM `wd_in` pins are therefore timed as multicycle paths of two cycles for setup and two for hold. An assertion in the write engine checks the rule in every simulation. The exception saves about five hold buffers on each of the 2,048 data pins, since the macros need 50 ps of hold.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - `func`
     - `shift`, `capture`
     - Domain
   * - `clk`
     - `clk`
     - 1.000 ns
     - 10 ns
     - Pipeline, write engine, all SRAMs
   * - `ring_clk`
     - `ring_clk`
     - 8.000 ns
     - 10 ns
     - Ring node and command buffer

The clocks are asynchronous. Five signals cross between them, each through a two-flop synchronizer: the command request and its acknowledge, and the core's flush, its token and the ring node's echo of the token. The command buffer, its target and its address cross as held data qualified by the synchronized request. Every crossing path is bounded by a maximum delay and has no hold check.

The clock enters at the middle of the north edge. The tree builder makes one branch for the ungated registers and one below each clock gate. The flow then balances those groups against the mean arrival of all registers, by taking buffers off the ungated branch or moving a late gate up a level, and by adding whole buffers in front of an early gate. The S1 and S11 port registers, and the ring node's port registers, are then brought within 20 ps of their clock's mean, so that they stay within 30 ps after routing.

The SRAM clock pins are taken off the clock before the tree is built, because the tree builder puts them on a macro tree whose arrival is far from the registers'. They get a small tree of their own from the clock port (a root, a buffer for each half of the core, one for each column and one at each SRAM), whose root is delayed by the whole buffers that bring the SRAM pins to the registers' mean arrival.

Resets
------

`rst_n` resets the core and `ring_rst_n` the ring node. Each passes through a two-flop synchronizer in its own domain, for assertion as well as release, and no flop has an asynchronous reset. Every flop that is reset takes the synchronized signal on its D side, because no ASAP7 scan flop has an asynchronous reset. An asynchronous assertion would reach those flops in the middle of a cycle, and some of them a cycle before others, which could write an SRAM row with a reset address or leave `hdr_out_valid` metastable. Only control state is reset: valid bits, table IDs, state machines, the program-valid flags and the ring framing. Wide data registers are not.

The behaviour of each reset alone is given in :doc:`interface`, "Resets". A ring reset keeps the command request, so that a command already handed to the core finishes its handshake. A core reset raises the core's flush (`command_flush`), and in every cycle of the reset the core sets its flush token (`flush_token`) to the complement of the synchronized echo. The ring node synchronizes both, and while it sees the flush it drops its request and echoes the token (`flush_seen`). A ring reset clears the echo. The core ends the flush once the synchronized echo equals the token and the synchronized request is low, so the echo answers the flush now standing and never one that has already ended. The core serves no request while the flush is up, so the node has seen every core reset and dropped its request before the write engine can load one. A stale command is therefore never written after a core reset, and a core reset shorter than a `ring_clk` cycle is still seen by the ring node. A second core reset whose flush the node sees as one level with the first still ends its flush, because the node keeps echoing the newest token while it sees the flush.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - `test_mode`
     - `scan_en`
     - Use
   * - `func`
     - 0
     - 0
     - Normal operation
   * - `shift`
     - 1
     - 1
     - Scan shift at 100 MHz, every clock gate open, every SRAM disabled
   * - `capture`
     - 1
     - 0
     - Scan capture at 100 MHz. The stage works as in `func`, with both reset synchronizers bypassed

Every flop except the reset synchronizers is on a scan chain. Chains never mix clock domains. Sixteen chains serve `clk` (`scan_in[15:0]`, `scan_out[15:0]`) and one serves `ring_clk` (`scan_in[16]`, `scan_out[16]`), each with at most 600 flops. The RTL holds the scan ports with `scan_out` tied low. The flow swaps each flop for its scan twin and stitches the chains by location.

Clock gates are `ICGx1_ASAP7_75t_R` cells behind the `mau_clock_gate` wrapper, with `scan_en` on the test enable.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - `mau_stage`
     - Top level, reset synchronizers
   * - `mau_front`
     - S1 to S6: input, program, key crossbars, gateways, hashes, match ways, match units, predicate, action SRAMs
   * - `mau_back`
     - S7 to S11: action slots, next-table choice, merge, output
   * - `mau_ring_node`
     - Ring forwarding, framing, command buffer, request side of the handshake
   * - `mau_write_engine`
     - Acknowledge side of the handshake, write-data register, idle-slot claims, write strobes
   * - `sram_64x256`, `sram_256x128`
     - SRAM wrappers
   * - `mau_clock_gate`, `mau_sync`, `mau_reset_sync`
     - Clock gate, synchronizer and reset synchronizer wrappers

Floorplan
---------

The core is a landscape rectangle of 228.15 x 142.83 um (1.60:1) inside a die of 230.31 x 144.99 um (33,393 um2). The twelve macros stand upright in four columns of three, each with a 2 um halo. A macro in R0 has its pins on its west side and one in MY on its east side, so that every pin field faces a channel. The origins lie on the M4 track grid, because a 64x256 pin field has a pin on every M4 track.

.. list-table::
   :header-rows: 1

   * - Column
     - North tier
     - South tier
   * - 1
     - `u_program0` (MY)
     - match0 way 0 (R0), way 1 (MY)
   * - 2
     - `u_program1` (R0)
     - match0 way 2 (R0), way 3 (MY)
   * - 3
     - `u_action0` (MY)
     - match1 way 0 (R0), way 1 (MY)
   * - 4
     - `u_action1` (R0)
     - match1 way 2 (R0), way 3 (MY)

Every column has its 64x256 macro in the north tier and its two 256x128 macros in the south tier, so the rows between the tiers line up into one channel that runs from the west edge to the east edge. The header pipeline crosses each column in that channel and on M6 above the macros. An earlier plan alternated the tiers from column to column, which left no straight west-to-east channel below M6, and its placement needed 10.6% more wire (720,174 um against 650,933 um in the placement congestion estimate of run r07). The channel between the tiers is 27 rows (7.43 um) high in this outline, between halos on the 11.49 um between the macro bodies, so most of the header still crosses on M6. `make check-floorplan` fails when it has fewer than 12 rows, for example when a smaller cell area lowers the derived height.

The channels between the west edge, the columns and the east edge hold the pipeline in west-to-east order.

.. list-table::
   :header-rows: 1

   * - Channel
     - Contents
     - Width with halos (um)
   * - C0
     - Header input pins and their buffers, S1, compare of match0 way 0
     - 10.42
   * - C1
     - Program outputs, S2 to S4, key crossbars, gateways, hashes, compares of match0 ways 1 and 2
     - 18.52
   * - C2
     - Compares of match0 way 3 and match1 way 0, unit results, predicate, ring node, write engine
     - 14.31
   * - C3
     - Both action SRAM pin fields, compares of match1 ways 1 and 2, instruction select, action crossbar
     - 30.51
   * - C4
     - Compare of match1 way 3, ALUs, S8 to S11, header output pins and their buffers
     - 20.47

The outline is fixed (`floorplan_core` in flow/settings.tcl): core 228.15 x 142.83 um, die 230.31 x 144.99 um, 33,393 um2, since it is the footprint of all 96 places. It is the outline that the flow solved from the synthesized area for runs r18 to r22: the standard-cell area, the area of the scan twins and 21% of the synthesized area for port, repair, clock and hold buffers, over the 55% utilization, with the macro columns and their halos and the 1.6:1 aspect. Utilization here is standard-cell area over the core less the macros and their halos. Solved at each run, the outline followed synthesis: in run r23 synthesis gave 88 um2 more in modules whose RTL had not changed, and the die grew to 33,588 um2 against its limit of 33,400. The solve stays in flow/floorplan.tcl for an empty `floorplan_core`, and the floorplan reports the utilization that the synthesized area leads it to expect.

The channel widths then share the remaining width in proportion to the standard-cell area that each channel held on a final database (`floorplan_channel_final`, measured by `make check-floorplan` on the ECO revision of run r17). Each channel is rounded to whole sites, and the widest takes what the rounding adds or leaves. A channel that would get less than 7 um of rows gets 7 um. Up to run r17 the widths followed the synthesized logic of each channel, and C2 (predicate, ring node and write engine) ended 70.1% full on the base and 70.4% on the ECO revision, while C3 and C4 stood at 52% and 51%.

Wider channels alone do not lower a channel's density, because the placer fills a channel up to its density target where the logic around it pulls. The port, clock, hold and repair buffers come after placement. In run r17 they took C2 from 60.3% after placement to 70.1%, and C0 from 50.8% to 67.3%. On the wider channels of run r18, C2 was filled to the target again (59.9%), and C0 drew gateway logic from C1 and reached 70.5% at global route. Global placement therefore fills C0 to only about 75% of the target and C2 to about 85%, by partial blockages over their rows that it removes once it is done (`place_channel_max_density`). It finds the channels between the macros' keep-outs, and stops if a blockage covers no macro or if the keep-outs leave other than the five channels C0 to C4. In runs r19 and r20 C0 ended 54.3% full and C2 68.4%. The same blockages on r17's narrower channels pushed C2's logic into the rows between the tiers, and the hold buffers that the clock tree then needed took utilization to 56.7%.

The header pins use M4 on the west and east edges, in container order and at equal heights on both sides, so that abutting stages line up. The clock, resets, ring, scan and test pins use M5 on the north edge, with `clk` at its middle.

Power grid
----------

The grid has M1 and M2 rails on every row and straps on M5, M6 and M7. Its pins are the M7 straps (0.544 um wide, 10.8 um pitch). The chip feeds the block from M8 straps that cross them, one per rail every 21.6 um, and the static drop of the block is judged with those crossings as sources. The chip's own drop above M8 is outside the block's 3%. The macros' M4 supply pins join the M5 straps that cross them. The M6 to M7 vias are spaced with a cut pitch of 0.34 x 0.08 um, because the default via arrays break the V6 spacing rule.
