Design review
=============

The plan of the stage was reviewed against the requirements before design work began, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each fault found is listed below with its failing case, its severity, the fix now in the design, and the test or run that covers it. Each row gives its severity; findings 1 to 11, 20 to 26, 29 to 32, 35, 36, 40, 46, 47, 49, 51, 53, 56, 57 and 58 are serious. Bench runs are named by their plusargs (for example `test=writes`), and flow runs by their record in `runs/`.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A program entry spans both program SRAMs. Written one SRAM per idle slot, a rewrite that moves table 1 from unit 0 to unit 1 leaves both tables on unit 1 for at least 16 cycles.
     - serious
     - A program command carries 16 data words and writes both SRAMs and the program-valid flag in one idle slot.
     - bench `test=program_swap` (a live entry moved between units ten times under traffic)
   * - 2
     - A command refused while the buffer is busy returns a ring trip later, after commands sent behind it were taken, so a delete then write of one entry leaves it empty.
     - serious
     - The controller keeps one command in flight per stage and resends one that returns with its taken bit clear.
     - bench `test=back_to_back` (pairs at the ring's full rate, refused commands resent, final state and traffic checked)
   * - 3
     - The kit's 256x128 model ORs each write into the old word, so replacing a tag stores the OR of both tags and a delete never clears valid.
     - serious
     - The project's own models of both macros overwrite the row, and the sign-off configuration names them as the macros' models.
     - bench `test=ring_writes` (replace and delete entries, lookups after)
   * - 4
     - The key and gateway channel held S2 to S4, both key crossbars and hashes, all gateways and part of the ring logic at 75 to 82% of its free area, facing 1,576 macro pins with both 64x256 pin fields in the same rows.
     - serious
     - `u_program1` moves to the south of column 2, both action SRAMs face C3 with the crossbar there, the ring node and write engine move to C2, and channel widths are set from the first synthesis for at most about 70% density each.
     - runs r02 and r03 (each channel's density after placement, 51 to 64%), and r02's global-route estimate with no overflow
   * - 5
     - A ring reset in mid-command lost a write that had been marked taken, and after release the node read a data word as a header.
     - serious
     - Headers are flagged by `ring_*_first`, nodes discard words until a flag, and the status word is marked taken only when the whole command has arrived.
     - bench `test=ring_reset` (reset nine words into a program command, resend, header at the first accepted edge)
   * - 6
     - Taken was reported for writes that could not happen yet: during a core reset, and before the data had arrived, so the update phase could end with a write held and no idle slot left.
     - serious
     - No command is taken while the core is in reset. A no-op is taken only once the previous command is written. The parser's idle slots continue until a no-op to each written stage returns taken.
     - bench `test=core_reset` (command refused in reset, write handed over before it lands after), and every run's scoreboard (a taken no-op makes every earlier write visible)
   * - 7
     - With `-setup 2 -hold 1` the 50 ps hold check at `wd_in` remains. In shift the write-data register and the SRAM enables toggle every cycle, so the exception is false there. Either way 4,000 to 10,000 hold buffers return.
     - serious
     - `-setup 2 -hold 2` in `func` and `capture`, with an assertion of the load rule in the write engine. SRAM chip enables are held low while `scan_en` is 1, and paths to SRAM inputs are false paths in `shift`.
     - assertions `hold_before_strobe` and `hold_after_strobe` in every bench run; `make prove-shift` for the shift false paths; fast-corner hold in every mode with the hold-buffer count, runs r08 (2,025 hold buffers, -5.2 ps) and r09 (+3.7 ps after the timing ECO)
   * - 8
     - After a core reset alone, flops were cleared while SRAM programs assumed `gateway_skip`, and unwritten or random entries gave unknown outputs.
     - serious
     - A core reset clears the 64 program-valid flags and `gateway_skip`, and an entry whose flag is clear passes vectors unchanged until it is written again.
     - bench `test=core_reset`; four-state simulation of the control outputs (`make four-state`)
   * - 9
     - The channel widths added to 217.8 um against a 214 um core, the halos were counted as room for cells, and the sign-off utilization (macros included) read about 82% for the same outline.
     - serious
     - Utilization is standard-cell area over the core less macros and halos. Channel widths include halos. Both figures are reported.
     - floorplan check script on each placed design (`make check-floorplan`)
   * - 10
     - Turning the 64x256 macros on their side gives 46.8 um wide columns that leave 3.6 um for five channels at 1.6:1.
     - serious
     - The fallback is removed. The columns need a core at least 133 um high, and if measured area gives less, the aspect is lowered and reported.
     - run r02 (outline derived from the first synthesis: 139.86 um high, above the 133 um that the columns need)
   * - 11
     - At about 48 mW on 0.03 mm2 the block's static drop adds to the chip's.
     - serious
     - The block keeps 3% per rail. The grid is fed from M8 straps crossing the M7 grid pins, one per rail every 21.6 um, and the chip's drop above M8 is outside the block's share.
     - sign-off `ir` with those crossings as sources, run r08 (VDD 0.75%, VSS 0.91%)
   * - 12
     - The latency count was ambiguous (S1 at the end of cycle 1 gives 12 cycles).
     - lesser
     - Sn is held during cycle n and S11 drives the pins in cycle 11.
     - bench `test=workload` (`FIGURE latency_cycles`)
   * - 13
     - The skip rule differed from the requirement when the predecessor's outcome fails the skipped table's condition.
     - lesser
     - Dependents take the enable of the skipped table's own predecessor, as written.
     - ECO bench `test=gateway_skip` on the patched RTL (sign-off `bench` of the ECO configuration)
   * - 14
     - ECO flops on a clock leaf gated by valid get no edge in the idle slot that writes them.
     - lesser
     - The predicate's configuration flops sit on a leaf that no gate stops in an idle slot.
     - sign-off `gatesim` of the ECO configuration, on the ECO layout's netlist (not run yet: the ECO layout has not been made on the final base database)
   * - 15
     - Capture mode was never timed, so the reset bypass paths were not checked.
     - lesser
     - A `capture` mode at 100 MHz.
     - sign-off timing in all three modes (`signoff run --early` in CI, full run later)
   * - 16
     - A unit bound twice, a predecessor not lower than its table, chains deeper than three, several ways hitting and immediates on a miss had no outcome.
     - lesser
     - All are defined in the interface document.
     - bench `test=tables` and `test=selects`
   * - 17
     - A refused header keeps lowering its hop count, so a wrapping count could reach a later stage.
     - lesser
     - A 7-bit hop count, taken only when zero on arrival.
     - bench `test=ring_writes` and `test=back_to_back` (commands for later stages pass with hop lowered)
   * - 18
     - S1 and S11 are about 200 um apart and must sit within 30 ps of the mean clock arrival.
     - lesser
     - Clock root at the middle of the north edge and a tree balanced for the port registers.
     - sign-off `clocks`, port items, run r08 (21.9 ps at SS against the 50 ps bar)
   * - 19
     - A 64x256 pin field has a pin on every M4 track.
     - lesser
     - Macro origins on the M4 track grid.
     - `make check-floorplan` (pins on the M4 tracks); detailed route to zero violations and sign-off `routing`, run r08

Later findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - With the handshake of the plan, a ring reset alone while the core is still writing a command clears the request. The node then takes a new command, and the core's late acknowledge of the old one is read as the new one's, so the new command is marked taken and never written.
     - serious
     - A ring reset alone keeps the request, and the handshake keeps running through it. Only the core's flush after a core reset drops the request (finding 23).
     - bench `test=ring_reset` (a write handed to the core lands through a ring reset)
   * - 21
     - Every stage forwards every word, and the plan lowered the hop count only at stages that do not take the command. A stage that takes a command with hop 0, or refuses it while busy, forwards the header with hop 0, so the next stage takes the command too and overwrites its own table. A bench with one stage cannot show it.
     - serious
     - Every stage forwards every header with hop lowered by one modulo 128, whether it takes the command or not, so a command with hop 0 leaves its target with hop 127.
     - `make ring-chain` (two stages chained on the ring, with commands for each and a busy target), which fails on a ring node that keeps hop 0 (`make ring-chain-faults`)
   * - 22
     - In the ECO rule a table whose gateway is false and whose skip bit is set counts as skipped even when it is not enabled. A dependent of a table on a branch that was not taken then takes the enable of its grandparent and runs.
     - serious
     - Only an enabled table is skipped, so the dependents of a table that is not enabled stay disabled. The rule is in the interface's ECO section.
     - ECO bench `test=gateway_skip` (part `skip_tables`, program 59: table 0 misses, table 1 on its hit with gateway false and bit set, table 2 on table 1's hit stays off), on the patched RTL of `eco/`
   * - 23
     - A core reset of four cycles lasts half a ring cycle, so the ring node's synchronizer can miss it and keep a taken command's request high. After release the core either writes the stale command into a cleared program, or waits for a new request edge and the node stays busy for good.
     - serious
     - A core reset raises a flush that stays up until the ring node has seen it, dropped its request and echoed it back. The core serves no request until then, and the taken command is discarded. The controller resends the commands sent since the last no-op that returned taken.
     - bench `test=core_reset` (a four-cycle reset with a taken, unwritten program write, and one during a clear, each followed by a no-op and a write)
   * - 24
     - After a ring reset alone, the plan cleared the node's request and busy state while a clear was still running in the core. A no-op was then taken and ended the update phase with rows still random, or a new write was taken and the clear's acknowledge ended its handshake, so the write was lost.
     - serious
     - A ring reset keeps the request, and the buffer stays busy until the core's acknowledge has come and gone (finding 20). No command or no-op is taken until the running command is written.
     - bench `test=ring_reset` (a ring reset 1 us into a clear, then a no-op and a match write)
   * - 25
     - The reset was asserted asynchronously into flops that take it on their D side. A reset falling just before the edge that launches a write can reach the address flops and not the write enable, so row 0 is written with another row's entry, and `hdr_out_valid` can go metastable. RTL simulation resets every flop together and cannot show it.
     - serious
     - Each reset passes a plain two-flop synchronizer for assertion as well as release, and the logic behind it is reset from the third edge. No flop has an asynchronous reset.
     - sign-off `crossings` (each reset as a synchronizer), bench `test=core_reset` (a reset just before a write strobe, row 0 read back), `make four-state` (outputs known from the third edge in reset)
   * - 26
     - The macro tiers alternated from column to column, so the rows between the tiers did not line up and no west-to-east channel lay below M6. The 384-bit header, the hash-to-address paths and the action crossbar climbed to M6 over every column and came down in narrow channels whose M2 and M3 also serve pin access. Run r06 ended detailed route iteration 0 with 52,788 violations, mostly on M2 and M3.
     - serious
     - Every column has its 64x256 macro north and its two 256x128 macros south, so the rows between the tiers form one channel across the core. At placement the wire fell from 720,174 to 650,933 um and the vias from 439,982 to 425,209.
     - run r07 (both floorplans placed side by side), `make check-floorplan` (one channel of at least 12 rows common to every column)
   * - 27
     - Review of finding 26. The height floor of the outline counted the two tiers without their halos or any rows between them, so a smaller cell area could close the new channel before the floor applied.
     - lesser
     - `make check-floorplan` fails when the channel between the tiers has fewer than 12 rows common to every column. The outline of run r07 has 27.
     - `make check-floorplan` (27 rows, from 87.10 to 94.53 um, in run r07)
   * - 28
     - Review of finding 26. The pipeline text said that S9 and S10 carry the header across two macro columns, but S8 to S11 all sit in C4. The floorplan text also gave the wire saving as 9.6% more wire, and the channel densities without saying that C0 is far below the others.
     - lesser
     - The specification names the cycle in which the header crosses each column, calls S9 and S10 delay stages in C4, and states the figures as measured.
     - text only
   * - 29
     - Every pin was centred on the die edge, so each reached 0.1 um outside the die, and abutted stages would overlap by 0.2 um.
     - serious
     - Each pin's centre stands half its length inside the edge, and the floorplan stage fails on a pin outside the die.
     - floorplan stage check; sign-off `routing` (pins inside the die) in run r08
   * - 30
     - The outline was sized from the synthesized area plus 10%, while scan, repair, port, clock and hold buffers took the standard cells from 5,202 to 6,789 um2. The final database of run r06 was at 59.5% against the specification's 55%.
     - serious
     - The outline is sized with 19% of the synthesized area for buffers, from the 20.6% that r06 measured (die 33,214 um2 against the 33,400 um2 goal). `make check-floorplan` holds a database with a clock tree to 54 to 56%.
     - `make check-floorplan` on the final database of run r08
   * - 31
     - Global route was told about M2 and M3 tracks that the detailed router could not use (0.10 adjustment), so its zero overflow predicted nothing about the 52,788 violations of run r06.
     - serious
     - Adjustments of 0.45 on M2, 0.30 on M3 and 0.10 on M4 take 29% of the demand off M2 with no overflow. Detailed route iteration 0 on that global route was measured in run r07.
     - run r07 (detailed route iteration 0 on the r07 global route)
   * - 32
     - C0, the narrowest channel, held the 392 header input buffers and S1 and ended 82.7% full on 5 um of rows in run r06, and neither placement stage left room beside the M1 pins.
     - serious
     - C0 has a floor of 7 um of rows, every cell keeps one free site on its east side, and the channel densities are measured on the final database.
     - `make check-floorplan` on the final database of run r08
   * - 33
     - About 2,800 hold buffers were made by a clock tree stage that repaired hold with a 10 ps margin on placement parasitics, and by a placement stage that repaired hold with ideal clocks.
     - lesser
     - No hold repair before the tree, none with a margin in the tree stage, the margin only at global route, and the leaves of each clock gate's branch brought within 8 ps of its mean. The counts by cause are in run r07.
     - run r07 (hold buffers by cause, `scripts/hold_buffers.tcl`)
   * - 34
     - The tree stage balanced clock branches on M5's wire resistance, while global route's parasitics put the same arrivals 40 to 80 ps later and twice as spread, so balancing ahead of routing works on the wrong delays.
     - lesser
     - Open. The platform's clock estimate was tried and made the tree worse (6,114 cells added by the stage against 3,904), so the stage keeps M5 and global route repairs the rest.
     - run r07
   * - 35
     - Hold repair after global route put two buffers on the reset synchronizer's output, which feeds every clock gate's enable. Hold repair does not see the clock gates' enable checks, which then missed setup by 54.6 ps.
     - serious
     - Global route repairs functional setup and hold once more after the test modes' hold repair.
     - run r08 (global route slack)
   * - 36
     - In the test modes the flow kept the functional mode's exceptions, since reading the constraints again keeps path exceptions, so it never saw the reset inputs' hold into their synchronizers' first flops (-28.9 ps at sign-off in run r06).
     - serious
     - The flow switches modes through one procedure that removes the mode-dependent exceptions first, and repairs hold in shift and capture.
     - sign-off `slack` (hold/shift, hold/capture) in run r08
   * - 37
     - Moving the ring port registers' own leaf buffers up the tree put them on long wires (146.8 ps of clock slew at 108 pins in run r06), and without any port balancing one ring register arrived 98 ps after the mean at FF and its input missed hold by 15 ps.
     - lesser
     - Ring port registers get their own leaf buffer or a buffer in front, but their leaf buffers are not moved up the tree. The ring input hold passes in run r08. The ring leaves whose buffers the tree builder left 54 to 66 um from their registers (134.0 ps of clock slew in r08) have their drivers moved to the registers by the timing ECO stage. In r09, two `clk` nets remained over the limit (102.6 ps at 10 register pins); finding 41 closes them.
     - sign-off `clocks` in runs r08, r09 (open) and r10 (passes)
   * - 38
     - Stitching put the scan port gates after the port buffers and repair, so 22 scan ports met logic with no buffer and one scan input gate saw 0.41 ns of slew.
     - lesser
     - Stitching puts a buffer at each scan port's pin, between the port and its gate.
     - sign-off `electrical` in runs r08 (port buffers pass), r09 (the scan enable net, repaired by the timing ECO stage with `scan_en` free, passes) and r10 (the scan enable net fails again, finding 45)
   * - 39
     - A program SRAM's chip enable held at 1 survived the mutants. The SRAMs are most of the stage's power, and the specification did not say when each is enabled.
     - lesser
     - The specification states each SRAM's enable rule. The bench checks every SRAM's enabled cycles against the model when run with its monitor.
     - `make sram-enables`, which fails on the planted stuck enable (`make sram-enables-faults`)
   * - 40
     - Routing every net again after the timing ECO's repair moved the worst setup path by 30 ps (run r09a) and 54 ps (run r09d). A fresh global route before the repair had replaced the guides that every net was routed along.
     - serious
     - The stage saves every net's guides and pins before the repair and puts them back on each net that the repair left alone (`flow/eco_route.tcl`). The ECO revision's layout does the same. The nets that the repair changes are still estimated from placement, so some drift remains. A threshold swap on the routed wires (finding 44) meets the last few ps.
     - run r10 (-3.3 ps after the route, against -14.0 ps in r09d, both after a repair to +40.1 ps)
   * - 41
     - Two level-3 nets of the `clk` register tree, driven from beside the write engine, reach the valid bits and synchronizers along the north edge 45 to 118 um away. Their clock pins had 64 to 103 ps of slew at TT against 60 ps. Moving their driver left a hold miss (run r09c).
     - lesser
     - The timing ECO stage gives the far register pins of such a net a chain of buffers of the driver's cell, no wire longer than 35 um, with the last buffer at the group's centre. Clock gate pins are not split off, since each carries a whole stage.
     - sign-off `clocks` in run r10 (passes; 8 buffers added)
   * - 42
     - The flow leaves `scan_en` free in shift mode so that the timer propagates clocks through the clock gates. It then timed paths from `scan_en` to scan enables, which no sign-off mode times, and hold repair chased a 15.7 ps miss there that it could not mend (run r09c).
     - lesser
     - In the timing ECO stage's view of shift mode, paths from `scan_en` are false. The reason is written at the command: sign-off holds `scan_en` at 1 in shift mode and at 0 in the others. The delivered constraints do not change.
     - sign-off `slack` hold in every mode in run r10 (passes)
   * - 43
     - Sign-off counts a scan input's budget from the ring or core clock register nearest the mean arrival, which for `scan_in[16]` is clocked 43 ps before the chain's first register. At that input sign-off read 7.5 ps (run r09) and 19 ps (run r10, before the swap) less hold slack than the flow.
     - lesser
     - The timing ECO stage adds hold buffers up to 15 ps of flow slack at each scan input. The threshold swap stage slows the low-threshold cells on each scan input's path to its first register.
     - sign-off `slack` hold/shift/FF in run r10 (passes after the swap)
   * - 44
     - The nets that the timing ECO's repair changes are read from placement estimates until they are routed, so a few paths end a few ps short (-3.3 ps at two endpoints in run r10).
     - lesser
     - A threshold swap stage on the routed database swaps the regular-threshold cells on paths under 10 ps of setup to their low-threshold twins, which share outline and pins, so the extraction still holds.
     - run r10 (+12.2 ps in the flow after 21 swaps); sign-off `slack` setup passes
   * - 45
     - The scan enable buffer net that the timing ECO's `repair_design` built in run r10 drives 50 scan enables beside its driver and two clock gate test enables 87 and 117 um away. The two gates see 0.469 and 0.405 ns of slew against 0.32 ns.
     - lesser
     - After its `repair_design`, the timing ECO stage walks the scan enable tree from `scan_en` and gives every load further than 90 um from its net's driver a chain of BUFx4f buffers, no wire longer than 35 um (`split_scan_enable_nets` in `flow/eco.tcl`). In run r12 that made 18 buffers on four nets, and the worst scan enable slew in the flow's extraction fell from 468.7 to 221.7 ps. The scan enable is constant in every sign-off mode, so the chains time no path.
     - sign-off `electrical` in run r12 (both enables pass; the class stays open at one other net, which `signoff/pending` names)
   * - 46
     - The ECO revision's eight new `gateway_skip` flops are placed beside the `clk` leaf register that each joins. Each SDFHx1 then drives its predicate logic and a ring read-back load about 40 um away. The routed nets reached 31 fF and 400 ps of slew, and setup missed by 182.2 ps at SS (run r11).
     - serious
     - Before its repair, the ECO layout puts the loads further than 15 um from each new flop onto a BUFx4f beside the flop, so that the flop drives only the predicate logic next to it (5 of the 8 flops had such loads).
     - run r13 (the ECO layout's route converged, then its fill stopped before a database was written); run r14: the five buffers stand, and no new flop's output is among the slew misses; setup misses at the two `apply_s6` registers behind the copied predicate's long nets (finding 49), at `gateway_skip[2]`'s data input (-12.9 ps) and at the S6 clock gate's enable (-2.3 ps); run r17: the ECO revision passes sign-off, setup +16.3 ps at SS
   * - 47
     - With the skip terms, the ECO revision's predicate path from the S5 registers to `apply_s6` runs through one more OR level than the base's, whose own path met setup by only 25.8 ps at SS (run r10). The S5 registers are clocked 108 to 157 ps after `apply_s6` at SS. With every cell on the path already low threshold, the ECO's repair stopped at -33.0 ps in the estimate from placement, before any route (trial of the repair step on run r10's database).
     - serious
     - The ECO layout's repair may also take super-low-threshold twins, which share the other flavours' outlines and pins. In the same trial the repair then met setup at every endpoint in the estimate, its worst (+12.2 ps) a base path outside the cones, with 118 SLVT cells at a 15 ps margin and 123 at 30 ps, about 0.25% of the cells against the specification's 32%. The base uses none. The GDS stream, the views and the cell models of the project's own simulations read the SLVT cells too.
     - trial of the repair step on run r10's database, and run r13's repair (208 cells added, 11 moved, final worst endpoint a base path at +10.5 ps); run r14: 274 SLVT cells, 0.2% by `check-floorplan`, repair estimate met, sign-off `slack` open at -140.1 ps for the cause of finding 49; run r17: 0.6% SLVT by `check-floorplan`, sign-off `slack` passes
   * - 48
     - Each full route of the timing ECO stage, even with every untouched net on its own guides, draws some long nets anew, and a net under the slew limit before can end over it: in run r12 the 42 um output net of the SDFHx1 `ring_out_data[9]`, which passed in run r10, reached 367.5 ps against 320 ps. 60 input pins stood within 10% of the limit. A stage that repaired those nets and routed only them around the kept wires stalled at 922 violations in its second pass.
     - lesser
     - Closed for the base in run r17. Run r14 raised the timing ECO's `repair_design` slew margin from 5 to 20%. The net over the limit was then another one, for a cause that the margin does not reach (finding 49). With that cause fixed (finding 49), the base's `electrical` passes.
     - sign-off `electrical` in runs r12 and r14 (open: 382.8 ps at 9 pins of one net at SS in r14), r16 (390.7 ps, same net) and r17 (pass at every corner and mode)
   * - 49
     - A net that an ECO changes takes new guides from the incremental global route, while every other net keeps its own. Those guides run long and low. In run r14, the timing ECO resized the port buffer of `ring_in_data[0]`. Its 18-load net, 146 um of wire mostly on M4 to M6 before, was then routed 200 um, 88% of it on M2 and M3, and reached 382.8 ps at SS (finding 48). In the ECO revision of the same run, the predicate nets that run 40 to 47 um between the predicate and the `apply_s6` registers got guides of 75 to 159 um, largely on M2 and M3. Setup missed by 140.1 ps at SS, where the repair's placement estimate had met it. A full global route of the same databases drew those guides 55 to 91 um, mostly on M4 to M6, and drew the port buffer net on M3 to M6.
     - serious
     - Base: closed in run r17. The timing ECO stage now keeps a net's guides when none of its cells is new and none was resized or moved further than 6 um (`eco_guide_keep_um`); the detailed router joins the resized cells' pins to the kept guides. At 0.54 um (run r16) the port buffer, which legalization had moved 4.3 um, still took a new guide; at 6 um all 398 resized cells kept theirs, the route converged, and `electrical` passed. ECO revision: run r15 gave the changed nets the guides of a full global route, which made setup worse (-242.3 ps), and was taken out. The guides are not the lever there. The routes of the patch's nets ran 1.5 times their half-perimeter at the median, 2.5 times at the 90th percentile and up to 3.7 times (`make trial-detour`), so the repair now sizes the changed cones on wires scaled by 2.5, repairs with every move on wires scaled by 1.5, and a swap step takes the last setup and slew misses to SLVT on the routed database (runs r16 and r17).
     - run r14 (`scripts/trials/guide_compare.tcl` on the routed databases of both revisions); run r15 (the ECO revision's layout with the full global route: worse); run r16 (base: the port buffer moved 4.3 um, the miss stood at 390.7 ps; ECO revision: -14.7 ps at one endpoint, 14 slew pins); run r17 (base: SIGNOFF PASS)
   * - 50
     - The channel widths follow the synthesized logic of each channel, but the placer fills a channel up to its density target where the logic around it pulls, and the port, clock, hold and repair buffers come after placement. In run r17, C2 (predicate, ring node, write engine) stood at the target after placement (60.3%) and ended 70.1% full on the base and 70.4% on the ECO revision, against `check-floorplan`'s bound of 70%. C0 went from 50.8% to 67.3%.
     - lesser
     - Closed in run r19. The channels are shared by the area each held on run r17's final ECO database, and global placement holds C0 and C2 to 75% and 85% of the density target by partial blockages, which it removes after it; it fails if a blockage covers no macro or the keep-outs leave other than five channels. The core is sized for 21% of growth (die 33,393 um2). On run r19's final database C2 is 68.4% and C0 54.3% full, utilization 55.6%, and `check-floorplan` passes. Run r18 found the way: wider channels alone did not help (the placer filled the wider C2 to 59.9%), the C2 blockage alone overfilled C0 (70.5% at global route), and the blockages on r17's narrower channels pushed C2's logic between the tiers and raised utilization to 56.7% at global route.
     - run r18 (six tries, `make trial-channel-density`); `make check-floorplan` on the final database of r17 (fails, 70.1%), of r18's last try and of the base of runs r19 and r20 (passes, 68.4%), inside `make signoff-base`
   * - 51
     - The timing ECO stage routes the nets that it makes or changes along new guides from the incremental global route, and nothing checks their routed length before sign-off. In run r18's last try, a two-pin clock split net with 43.3 um of span was routed 431.8 um (56.8 fF, 611 ps of slew), which clocked `predecessor_s3[18]` about 290 ps after the mean at FF, so hold missed by 162.8 ps. A scan enable split net of 53.8 um span was routed 332.4 um (780 ps of slew).
     - serious
     - Closed in run r19. Each of the three nets that missed crosses a macro column (`u_program1` or `u_action0`), and the incremental global route gave them guides of 339 to 460 um round the macros, mostly on M2 to M4. A net that takes new guides longer than 2.5 times its half-perimeter plus 50 um now gets one guide over its pins' bounding box on M4 to M7 and a stack of guides at each pin, so that the detailed router crosses the macro on M5 and M6 (`widen_detoured_guides`, in the timing ECO stage and the ECO layout), and a net routed longer than the same rule fails the stage (`check_routed_detours`). The rule passes every net of run r17's two final databases and fails four of r18's. In run r19 seven nets took the wider guide; the 43.8 um clock split net was routed 44.9 um and the scan enable split net 55.2 um, and no net was over the rule.
     - run r18 (sign-off `electrical` and `slack` on the last try's base; routed lengths from its DEF); run r19 (the check on r17's and r18's databases, the timing ECO's `eco_detours.txt`, SIGNOFF PASS on the base); run r20 (the same on another machine)
   * - 52
     - The timing ECO stage repairs hold to a 5 ps margin on the wires it reads before its route, and the route that follows moves some paths by a few ps. In run r19 the base read -1.6 ps of hold at FF after that route, from `u_front/header_s5[345]` through one inverter to `header_s6[345]`, with 67 ps of clock skew between them, and the swap stage could only undo its own swaps, so the miss would have stood for sign-off.
     - lesser
     - The swap stage, which leaves the wires as they are, swaps one low-threshold cell driving each hold path at FF under 2 ps (8 ps since run r22, finding 55) to its regular-threshold twin, kept only if the worst setup at SS stays over 10 ps. In run r19 it swapped the launching flop, and hold went to +0.5 ps in the flow and +2.3 ps in sign-off. The ECO layout's swap step does the same on cells other than registers; in run r21 it found two paths under 2 ps with no cell to swap, and sign-off read +1.04 ps. Each swap round now reads its paths' cells before the first swap: a swap makes the timer drop the paths found before it, and reading them after one crashed the timer.
     - runs r19 and r20 (the base's swap stage log; sign-off `slack` on the base); run r21 (the ECO layout's swap step log; sign-off `slack` on the ECO revision)
   * - 53
     - The ECO layout clocks each new flop from the clock net of the nearest base flop of its clock, and stitches the eight flops into one chain by location, so that neighbours on the chain may sit on different clock nets, and a clock net that takes new flops clocks its own flops later. In runs r19 and r20 the eight `gateway_skip` flops went onto four nets (two clock split nets of the timing ECO stage and two tree nets, `clknet_3_1_0_clk_regs` and `clknet_3_2_0_clk_regs`), and the estimate before the repair read -9.9 ps of hold in `shift` or `capture`. In r19 the repair met hold on the estimated wires, but the extracted route read -24.8 ps (its path was not read), and the swap step, which can only trade threshold flavours, then crashed in its hold reverts on a path from a port.
     - serious
     - Closed in run r21. The ECO layout now stitches the eight new flops between two chain neighbours of their clock that share one clock net, the pair nearest to them, and clocks all eight from that net, so that no shift path into, along or out of them crosses clock nets; the inputs of the base flops on that net join the repair's scope, since the added load clocks them later (commit `24aeba3`). Run r21 put them on `eco_clock_split_net_817985` (7 flops before, 15 after), between `program_valid[53]` and `program_valid[49]` on chain 5 (349 flops); the estimate before the repair read -3.0 ps in `shift` or `capture`, the repair met hold in every mode on the estimated wires, and the extracted route read +1.0 ps in every mode, so the post-route hold round that commit `28fc94f` added did not run (it stays untried on a database). Sign-off: hold +1.04 ps at FF in every mode, and the new flops 84.0 ps after the mean `clk` arrival at SS in `shift`, inside that mode's 500 ps.
     - run r19 (ECO layout log, `eco_final.txt`); run r20 (ECO layout log); run r21 (ECO layout log, `eco_final.txt`; SIGNOFF PASS `mau_stage-eco`, 29 passed)
   * - 54
     - The ECO layout timed `shift` mode with `scan_en` free, as `read_mode` leaves it so that the timer's clock gates stay open, while the base's timing ECO stage and sign-off time no path from `scan_en`, which sign-off holds constant in every mode. Read so, run r20's signed-off base misses hold at FF by up to 31.0 ps from `scan_en` to the scan enables of the `program_valid` flops behind the late clock split net `eco_clock_split_net_817985` (`program_valid[47]` -31.0 ps, `program_valid[54]` -26.7 ps), and meets it by 1.4 ps in the flow's timer with the false path (`make trial-scan-en-hold`). The ECO layout's figures for `shift` and `capture` therefore counted misses that sign-off does not see, and its repair and post-route round would spend cells on them; r19's -24.8 ps lies near that path's figure.
     - lesser
     - The ECO layout switches modes as the base's timing ECO stage does, with a false path from `scan_en` in `shift` mode and its written reason (commit `24aeba3`). On run r20's base the estimate before the repair then read -3.0 ps in `shift` or `capture`, where the same patch had read -20.7 ps. Since finding 57, `capture` times the paths from `scan_en`, and `shift` keeps the false path.
     - run r21 (`make trial-scan-en-hold` on the base and at the repair step's first estimate; the repair step's log before and after)
   * - 55
     - The stage signed off with little hold at FF: run r20's base at +2.3 ps and run r21's ECO revision at +1.0 ps, with 137 and 138 endpoints under 6 ps in every mode. The stage is placed 96 times, and a chip that times it flat can read hold inside a block 4 to 6 ps worse than the block alone does (the sign-off tool's notes on closing, section asap7 at 20,000 cells and more), so those endpoints would fail at the top. The swap stage, which could have lifted them, was asked only for 2 ps. On r20's routed base, 508 hold paths at FF were under 8 ps, and on 501 of them the launching register, at the low threshold, was the only low-threshold cell.
     - lesser
     - The swap stage and the ECO layout's swap step swap one low-threshold driver of each hold path at FF under 8 ps to its regular-threshold twin, of the same outline and pins, kept only where the worst setup at SS stays over 10 ps; the ECO's step may now swap registers too, not clock gates (commit `ed15a7f`). In run r22 the base's swap stage swapped 501 cells (488 registers), and sign-off read hold at FF +6.3 ps in every mode (a ring input whose budget the SDC sets), +8.0 ps between registers, and no endpoint under 6 ps; setup at SS went from +14.4 to +10.7 ps. On the ECO revision laid out on that base, the swap step swapped 32 cells (29 registers), `frozen` still found the clock tree unchanged, and sign-off read +6.0 ps in every mode (a ring input), +8.0 ps between registers and setup +12.6 ps. The ring inputs stay under the 8 ps target: their drivers are regular-threshold port and hold buffers.
     - run r22 (the swap stage's log and `swap.txt`, the ECO layout's swap step log and `eco_swap.txt`; SIGNOFF PASS `mau_stage` and `mau_stage-eco`, sign-off `slack` at every corner and mode)
   * - 56
     - The core ended its flush on any high echo with the request low, and nothing tied the echo to the flush then standing. After a flush ends, the core still reads the node's echo high for three to four `ring_clk` cycles while the node already takes commands, so a second core reset in that window ended its flush one cycle after release. Two resets whose `rst_n` falls 37.3 ns apart then let the write engine load a program whose status word came 13.1 ns after the second fall, which the node dropped too late, and entry 44 left with next table 40. With a clear in that place, the stale clear's acknowledge answered the next command's request, and a program that had returned taken, vouched for by a later no-op, was never written.
     - serious
     - Each core reset sets a flush token to the complement of the echo then seen, the node synchronizes the token beside the flush and echoes it only while it sees the flush, and the flush ends once the synchronized echo equals the token with the request low. A flush that the node sees as one level with the one before it still ends, since the node echoes the new token while it sees the flush (commit `50805b6`).
     - bench `test=core_reset_pairs` (64 pairs of core resets 1 to 20 ring cycles apart, each held 4 to 9 cycles, a program and a clear with a program and a no-op whose status words fall in the three ring cycles after the second fall; fails on the RTL before the fix, commit `e8413a8`); run r23 (the base laid out on the fixed RTL)
   * - 57
     - The SDC held `scan_en` by case analysis in every mode, so no mode timed a path from it, and the hand-off SDC views kept that case analysis. With `scan_en` free, run r20's signed-off base missed hold at FF by 31.0 ps from `scan_en` to the scan enable of `program_valid[47]`, behind a clock leaf that the timing ECO had lengthened. A tester that moves `scan_en` early in its 0 to 4.0 ns window would corrupt the last shift or the capture at those flops.
     - serious
     - `capture` leaves `scan_en` free, so its paths to the scan enables, the clock gates' test enables and the SRAM enables are timed there at the test clocks with the port window, and `func` and `shift` keep their case analysis. The timing ECO stage and the ECO layout pad each net whose scan enables have less than 15 ps of hold in `capture` with a hold buffer, in up to four rounds (commit `50805b6`). Open: the input delay of `scan_en` counts from `clk`, so its paths into the `ring_clk` domain (the scan enables of chain 16 and the ring node's clock gates) fall under the clock-crossing exceptions and get no hold check.
     - run r23 (sign-off `slack` in `capture` at FF on the base); `make trial-scan-en-hold` on run r20's base (the miss before the fix)
   * - 58
     - The floorplan solved the outline from the synthesized area at each run, so the block's footprint followed synthesis. In run r23, on RTL that changed only the write engine and the ring node, synthesis gave 88 um2 more (each of the 24 action slots 55.05 against 51.95 um2), and the die grew to 33,588 um2 against its limit of 33,400.
     - serious
     - The core is fixed at 228.15 x 142.83 um (`floorplan_core`), the outline of runs r18 to r22 (die 33,393 um2); the floorplan still reports the utilization that the synthesized area leads it to expect.
     - run r24 (sign-off `goals` die area; `make check-floorplan`)
   * - 59
     - Hold buffers took 535 um2 of run r23's 7,191.5 um2 of standard cells and utilization to 57.0%, against 54% to 56%. The tree stage placed 2,493 of them for skews from its estimate of the clock wires on M5, which moved by -11 to +39 ps per clock gate at the routed tree, and global route added 4,676 more. The hold repair uses `BUFx2` alone, in chains of up to 18, since the platform bars its delay cells with every `*xp*` cell.
     - lesser
     - No hold repair in the tree stage; global route's repair in every mode, after which each chain of two or more hold buffers becomes delay cells (HB1 to HB4) of about the same delay at FF, where setup at SS keeps 40 ps after their extra delay at SS. In run r24 global route ended at 6,843 um2 (55.2%), with 227 um2 of hold buffers and delay cells; open in part, since the timing ECO stage then took utilization to 56.2%.
     - run r24 (the global route stage's log and `route_global.txt`; `make check-floorplan` utilization)
   * - 60
     - Each scan output's gate took `scan_en` from the last flop's SE net, which the repair had strung behind a chain of 20 buffers on the scan enable tree. With `scan_en` timed in `capture`, run r23 missed the 2.0 ns between the scan pins' port windows by 152 ps from `scan_en` to `scan_out[0]`.
     - lesser
     - The scan output gates stand at their port buffers on the top row and take `scan_en` from one buffer on the `scan_en` port's net, placed at the middle of the scan output pins.
     - run r24 (sign-off `slack` output setup in `capture` at SS)
   * - 61
     - The timing ECO stage routes every net again, which moves clock wires and so the skew between chain neighbours, and the swap stage after it mends hold only where a low-threshold cell remains on the path. Run r23 kept -5.7 ps of hold at FF on three scan chain paths whose launching registers were of the regular threshold, and one net that the ECO's repair had buffered at its driver's end reached a register across a macro column at 411 ps of slew.
     - lesser
     - Open in part. The slew miss did not recur in run r24 (no load pin over 300 ps after the swap), and sign-off read hold at FF of +3.0 ps in every mode on the swap stage's database. A pad stage after the swap, which adds hold buffers at endpoints under 8 ps and buffer chains to load pins over 300 ps and routes the changed nets and their neighbours' again, did not route clean in run r24 (DRT-1231 in its first try, 2,740 violations after its second), and is off (`pad_repair 0`).
     - run r24 (the pad stage's log and `pad.txt`; sign-off `slack` and `electrical` on the swap stage's database)
   * - 62
     - The ECO layout's patch step matched the ECO netlist's cones to the base by the signatures of the nets that the base's register and macro inputs read, so a base register that no base register reads had no signature. On the current RTL the write engine's `kind_register` feeds only `write_register`, a module output that nothing in the base loads until the ECO's `gateway_skip` registers read it, and the patch step on run r24's base stopped with "net u_write_engine/_0552_ of the ECO netlist starts at a leaf that the base lacks".
     - lesser
     - The patch step also signs the output of every base register and macro and every input port before it plans the copy (commit `96ba636`). The patch then copied 330 cells, 157 of them onto freed base cells.
     - run r25 (the patch step's log)
   * - 63
     - The ECO layout chose the clock leaf of the new flops by the distance to a pair of chain neighbours on it, and placed the flops beside their logic. On run r24's base the leaf `clknet_3_0_0_clk_regs` has its buffer in the top rows, while the flops stood 20 to 45 um away, two of them in the next channel; sign-off read 181.8 ps of clock slew at TT at the eight new clock pins (limit 60 ps) and 406.5 ps of slew at SS at two of their scan enables (limit 320 ps), and hold at FF of -1.65 ps at an SRAM address pin whose route the ECO's route of every net had moved. The tree is frozen, so the flops can join no new buffer.
     - serious
     - A fix step on the routed ECO database (`eco/eco_fix.tcl`) moves the new flops to the middle of the base flops on their leaf and each buffer at their outputs to the middle between its flop and its loads, pads each endpoint under 2 ps of hold at FF with a buffer, and routes only the changed nets. Open: in run r25 the step's route of the changed nets ended with 314 violations (commit `d6a4c68`), and the step is outside the flow.
     - run r25 (sign-off `clocks`, `electrical` and `slack` before and after the fix step; the fix step's log and `eco_fix.txt`)
