Design review
=============

The plan of the stage was reviewed against the requirements before design work began, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each fault found is listed below with its failing case, its severity, the fix now in the design, and the test or run that covers it. Findings 1 to 11 are serious. Bench runs are named by their plusargs (for example `test=writes`), and flow runs by their record in `runs/`.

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
     - assertions `hold_before_strobe` and `hold_after_strobe` in every bench run; `make prove-shift` for the shift false paths; fast-corner hold in every mode with the hold-buffer count (first full run, not yet made)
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
     - sign-off `ir` with those crossings as sources (first full run, not yet made)
   * - 12
     - The latency count was ambiguous (S1 at the end of cycle 1 gives 12 cycles).
     - lesser
     - Sn is held during cycle n and S11 drives the pins in cycle 11.
     - bench `test=workload` (`FIGURE latency_cycles`)
   * - 13
     - The skip rule differed from the requirement when the predecessor's outcome fails the skipped table's condition.
     - lesser
     - Dependents take the enable of the skipped table's own predecessor, as written.
     - ECO bench (ECO revision, not yet written)
   * - 14
     - ECO flops on a clock leaf gated by valid get no edge in the idle slot that writes them.
     - lesser
     - The predicate's configuration flops sit on a leaf that no gate stops in an idle slot.
     - ECO bench on the ECO netlist (ECO revision, not yet written)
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
     - sign-off `clocks` (first full run, not yet made)
   * - 19
     - A 64x256 pin field has a pin on every M4 track.
     - lesser
     - Macro origins on the M4 track grid.
     - `make check-floorplan` (pins on the M4 tracks); pin access at detailed route (first full run, not yet made)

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
     - ECO bench, with that case (ECO revision, not yet written)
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
