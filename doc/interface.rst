Hauerite-MAU interface
======================

The stage `mau_stage` takes one header vector per `clk` cycle on its west edge and drives the rewritten vector on its east edge 11 cycles later. Tables, programs and actions are written from a far controller over a 32-bit register ring on the north edge, clocked by `ring_clk`. This page gives every port, every command and word layout, and the outcome wherever two requests meet on one address or resource. Timing budgets are in the plan (:doc:`specification`).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - `clk`
     - in
     - 1
     -
     - Core clock, 1.0 GHz in `func`, 100 MHz in `shift` and `capture`
   * - `rst_n`
     - in
     - 1
     -
     - Core reset, active low, asserted asynchronously, held at least four `clk` cycles
   * - `ring_clk`
     - in
     - 1
     -
     - Ring clock, 125 MHz in `func`, asynchronous to `clk`
   * - `ring_rst_n`
     - in
     - 1
     -
     - Ring reset, active low, held at least four `ring_clk` cycles
   * - `test_mode`
     - in
     - 1
     -
     - 1 in `shift` and `capture`, bypasses both reset synchronizers
   * - `scan_en`
     - in
     - 1
     -
     - 1 in `shift`, opens every clock gate and disables every SRAM
   * - `scan_in`
     - in
     - 17
     - clk, ring_clk
     - Scan chain inputs, bits 0 to 15 on `clk`, bit 16 on `ring_clk`
   * - `scan_out`
     - out
     - 17
     - clk, ring_clk
     - Scan chain outputs, held at 0 while `scan_en` is 0. The RTL ties them low, and the flow gates each stitched chain's output with `scan_en`
   * - `hdr_in_valid`
     - in
     - 1
     - clk
     - A vector is presented in this cycle. A cycle with it low is an idle slot
   * - `hdr_in_table`
     - in
     - 6
     - clk
     - Entry-table ID of the vector
   * - `hdr_in_data`
     - in
     - 384
     - clk
     - Header vector, container c on bits 16c+15 to 16c
   * - `hdr_out_valid`
     - out
     - 1
     - clk
     - The rewritten vector is on the outputs in this cycle
   * - `hdr_out_table`
     - out
     - 6
     - clk
     - Next-table ID
   * - `hdr_out_data`
     - out
     - 384
     - clk
     - Rewritten header vector
   * - `ring_in_valid`
     - in
     - 1
     - ring_clk
     - A ring word is presented in this cycle
   * - `ring_in_first`
     - in
     - 1
     - ring_clk
     - The word is a command header
   * - `ring_in_data`
     - in
     - 32
     - ring_clk
     - Ring word
   * - `ring_out_valid`
     - out
     - 1
     - ring_clk
     - Forwarded word valid
   * - `ring_out_first`
     - out
     - 1
     - ring_clk
     - Forwarded word is a command header
   * - `ring_out_data`
     - out
     - 32
     - ring_clk
     - Forwarded word

All inputs are sampled on the rising edge of their clock. There is no backpressure on either interface.

Header interface
----------------

A vector sampled with `hdr_in_valid` high at rising edge n of `clk` is driven on the outputs by the output registers from edge n+10, with `hdr_out_valid` high for exactly one cycle, so the next stage samples it at edge n+11. Vectors leave in the order they enter. A cycle with `hdr_in_valid` low is an idle slot. It produces one cycle with `hdr_out_valid` low 11 cycles later, and `hdr_in_table` and `hdr_in_data` are ignored in it.

While `hdr_out_valid` is low, `hdr_out_table` and `hdr_out_data` keep the values of the last valid output. A core reset sets `hdr_out_table` to 0 and leaves `hdr_out_data` unknown until the first vector after it arrives.

Ring interface
--------------

Each valid word on `ring_in_*` is forwarded on `ring_out_*` exactly one `ring_clk` cycle later. Words are never dropped, added or reordered outside a ring reset. Two fields can change on the way through: the hop count of every header word, and the taken bit of the status word of a command that this stage takes. `ring_out_first` is 0 whenever `ring_out_valid` is 0, and `ring_out_data` keeps its last value. `ring_in_first` and `ring_in_data` are ignored while `ring_in_valid` is 0.

A command is a header word with `ring_in_first` high, its data words, and a closing status word, all with `ring_in_first` low except the header. Words of a command need not be in consecutive cycles. A header word that arrives before the previous command's status word abandons that command, which is then neither taken nor written.

Header word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:25
     - hop
     - Stages still to pass. A stage takes the command only if hop is 0 on arrival, and forwards every header with hop lowered by one, modulo 128
   * - 24:21
     - target
     - Command kind, below
   * - 20:0
     - address
     - Row or register address, laid out by target

.. list-table::
   :header-rows: 1

   * - Target
     - Command
     - Data words
     - Address bits used
   * - 0
     - No-op
     - 0
     - none
   * - 1
     - Program entry
     - 16
     - 5:0 entry-table ID
   * - 2
     - Match entry
     - 4
     - 7:0 row, 9:8 way, 10 unit
   * - 3
     - Action entry
     - 8
     - 5:0 action index, 6 unit
   * - 4
     - Register
     - 1
     - 7:0 register address
   * - 5
     - Clear
     - 0
     - none
   * - 6 to 15
     - Reserved
     - 0
     - never taken

Data word k of a command carries bits 32k+31 to 32k of the entry. Address bits that a target does not use, and reserved fields of every entry, are ignored.

Status word
~~~~~~~~~~~

Bit 0 is the taken bit. The controller sends it as 0. The stage that takes the command forwards the status word with bit 0 set. Bits 31:1 are forwarded unchanged.

Taking a command
~~~~~~~~~~~~~~~~

A stage takes a command when all of these hold.

* The header arrives with hop 0 while the ring node is out of reset.
* The core has no flush pending, as the ring node sees it through its synchronizer, both at the header and at the status word (see `Resets`_).
* The command buffer is free at the header and at the status word. It is free when no earlier command is waiting for the core, being written or finishing its handshake, which ends at most six `ring_clk` cycles and three `clk` cycles after the command's last row is written, or eight `ring_clk` cycles and three `clk` cycles at the 1:1 clock ratio of `capture`.
* Every data word and the status word arrive with `ring_in_first` low and no ring reset in between.

A core reset that begins and ends between the header and the status word does not stop the command from being taken, provided that the node sees no flush at either word.

A taken command other than a no-op is handed to the core at its status word. The core writes it in the next idle slot that it can claim (see `Writes and idle slots`_). A no-op carries no data. Because it needs a free buffer, a taken no-op shows that every command taken before it has been written.

A command that is not taken is forwarded with the taken bit as it arrived, and its data is discarded.

Controller rules
~~~~~~~~~~~~~~~~

The controller must keep to these rules. The stage relies on them and does not check them.

* At most one command is in flight to each stage.
* A command that returns with its taken bit clear is sent again. Commands to that stage behind it wait.
* While writes are pending anywhere, the parser inserts an idle slot at least once every 16 cycles. It keeps inserting them until a no-op sent to each written stage has returned taken.

Entry layouts
-------------

Program entry
~~~~~~~~~~~~~

A program entry is 512 bits, written in one idle slot to both program SRAMs at the entry-table ID. Bits 255:0 are held by `u_program0` and bits 511:256 by `u_program1`. Table t (0 to 7) occupies bits 56t+55 to 56t.

.. list-table::
   :header-rows: 1

   * - Bits within the table field
     - Field
     - Meaning
   * - 15:0
     - operand_a
     - Range low bound, or masked value
   * - 31:16
     - operand_b
     - Range high bound, or mask
   * - 36:32
     - gateway_select
     - Container compared, 0 to 23. Values 24 to 31 compare the value 0
   * - 38:37
     - gateway_mode
     - 0 off, 1 range, 2 masked value, 3 off
   * - 39
     - present
     - The table exists in this program
   * - 41:40
     - unit
     - 0 none, 1 match unit 0, 2 match unit 1, 3 none
   * - 44:42
     - predecessor
     - Table number of the predecessor
   * - 45
     - has_predecessor
     - 0 for a root table
   * - 47:46
     - condition
     - 0 on hit, 1 on miss, 2 and 3 always
   * - 53:48
     - miss_action
     - Action index applied on a miss
   * - 55:54
     - reserved
     -

.. list-table::
   :header-rows: 1

   * - Bits of the entry
     - Field
     - Meaning
   * - 447:0
     - tables
     - Eight table fields as above
   * - 448+5k+4 to 448+5k
     - key_select_0[k]
     - Container for key part k of unit 0, k from 0 to 3. Values 24 to 31 give 0
   * - 468+5k+4 to 468+5k
     - key_select_1[k]
     - The same for unit 1
   * - 493:488
     - default_next
     - Next-table ID when no applied action gives one
   * - 511:494
     - reserved
     -

Match entry
~~~~~~~~~~~

A match entry is one 128-bit row of one way. The key of unit u is {container[key_select_u[3]], container[key_select_u[2]], container[key_select_u[1]], container[key_select_u[0]]}, so key part 0 is on key bits 15:0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - tag, the whole 64-bit key
   * - 64
     - valid
   * - 70:65
     - action index
   * - 86:71
     - immediate 0
   * - 102:87
     - immediate 1
   * - 127:103
     - reserved

Way w (0 to 3) of each unit is read at row h_w(key), where byte j of the key is key bits 8j+7 to 8j and rotl rotates an 8-bit value left::

    h_w(key) = XOR over j = 0..7 of rotl(byte j, (j * (2w + 1)) mod 8)

Action entry
~~~~~~~~~~~~

An action entry is one 256-bit row of a unit's action SRAM.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 8s+4 to 8s
     - source[s]
     - Operand for slot s (0 to 23). 0 to 23 container, 24 and 25 immediates 0 and 1 of unit 0, 26 and 27 immediates 0 and 1 of unit 1, 28 to 31 the value 0
   * - 8s+7 to 8s+5
     - opcode[s]
     - Operation of slot s
   * - 197:192
     - next_table
     - Next-table ID
   * - 198
     - next_valid
     - next_table is given
   * - 255:199
     - reserved
     -

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - New container s (16 bits, unsigned, modulo 2^16)
   * - 0
     - nop
     - unchanged
   * - 1
     - set
     - source
   * - 2
     - add
     - container + source
   * - 3
     - sub
     - container - source
   * - 4
     - and
     - container AND source
   * - 5
     - or
     - container OR source
   * - 6
     - xor
     - container XOR source
   * - 7
     - max
     - the larger of container and source

Only slots below `ACTION_SLOTS` exist (24 in this build). Containers at or above it pass unchanged, and their opcode fields are ignored. Source operands are taken from the vector as it entered the stage.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0
     - `gateway_skip`
     - 7:0
     - 0
     - ECO revision only. In the base revision the address is decoded and a write to it has no effect
   * - 1 to 255
     - none
     -
     -
     - A write is taken and has no effect

A register command carries its value in bits 7:0 of its data word.

Table semantics
---------------

The entry-table ID selects a program entry. An entry whose program-valid flop is clear runs no table. The vector then leaves unchanged, with its entry-table ID as next-table ID. Program-valid flops are set by a program write and cleared only by a core reset.

With a valid entry, the tables resolve as follows.

* The gateway of table t is true when its mode is off. In range mode it is true when operand_a <= c <= operand_b, and in masked mode when (c AND operand_b) equals (operand_a AND operand_b), where c is the selected container. All compares are unsigned.
* The owner of unit u is the lowest-numbered present table whose unit field names u. A present table that names a unit it does not own is never enabled.
* A table with a predecessor (has_predecessor 1) whose predecessor number is not lower than its own number is never enabled.
* A root table (has_predecessor 0) that is present is enabled at level 1. A present table whose predecessor is enabled at level k is enabled at level k+1 when the predecessor's outcome meets its condition. Only levels 1 to 3 exist, so a table at level 4 or deeper is never enabled.
* The outcome of an enabled table is a miss when its gateway is false. With its gateway true, a table with a unit takes its unit's hit or miss, and a gateway-only table counts a hit.
* A unit applies an action when its owner is enabled and its gateway is true. On a hit it applies the action index and immediates of the hitting entry, and on a miss the owner's miss_action with both immediates 0. The immediates of a unit that applies no action read 0 as sources of the other unit.
* A unit hits when some way holds a valid entry whose tag equals the key. If several ways hit, the lowest-numbered way wins.
* When both units apply a non-nop opcode to one slot, the unit whose owner has the higher table number wins that slot. A nop never overrides the other unit's opcode.
* The next-table ID comes from the applied action of the highest-numbered applying owner whose action has next_valid set. If neither gives one, it is the entry's default_next.

ECO revision: gateway skip
~~~~~~~~~~~~~~~~~~~~~~~~~~

In the ECO revision, a table t is skipped when it is enabled, its `gateway_skip` bit is set and its gateway is false. Its dependents then take the enable, at the same level, of t's own predecessor, or for a root t the entry's own enable, whatever their condition. A skipped table applies no action, and it still counts as a level, so its dependents keep the level that they have in the base and a table four levels deep never runs. A table that is not enabled is never skipped, so the dependents of a table on a branch that was not taken stay disabled. With `gateway_skip` at 0 the ECO revision behaves exactly as the base.

Writes and idle slots
---------------------

The core writes one command at a time, in the order the ring node took them. After the command reaches the core, the write engine waits at least two cycles and then claims the next idle slot that enters S1. Each SRAM is written in the cycle in which that slot occupies the SRAM's stage, so no vector is reading it.

.. list-table::
   :header-rows: 1

   * - Command
     - Written at the end of the cycle in which the claimed slot is in
     - Idle slots used
   * - Program entry
     - S1 (both program SRAMs and the entry's program-valid flop)
     - 1
   * - Match entry
     - S3 (one way)
     - 1
   * - Action entry
     - S5 (one action SRAM)
     - 1
   * - Register
     - S5
     - 1
   * - Clear
     - S3 (row r of all eight ways in the r-th idle slot after the first claimed, r = 0 to 255, with no idle slot passed over)
     - 256

A vector accepted before the claimed slot sees the old contents in every memory and register that the command writes. A vector accepted after it sees the new contents. For a clear, this holds row by row. The claimed slot is the first idle slot sampled at or after the fifth rising edge of `clk` after the `ring_clk` edge that samples the status word, or the sixth when the request's synchronizer resolves a cycle late.

Match rows power up with random contents, so the controller must send a clear before it writes the first program after power-up.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A write and lookups on one SRAM around the claimed slot
     - Vectors before the slot see the old row, vectors after it the new row, and no vector sees a partly written program entry
   * - Both units on one slot
     - The unit whose owner has the higher table number wins. Between a nop and a non-nop, the non-nop applies
   * - Several ways hitting
     - The lowest-numbered way wins
   * - A unit named by two present tables
     - The lower-numbered table owns it. The other is never enabled, and neither are its dependents
   * - A command for a busy stage
     - Not taken. It returns with the taken bit clear and must be sent again
   * - A command during a core reset
     - Not taken, from the time the ring node sees the core's flush until the flush ends
   * - A command taken but not yet written when a core reset begins
     - Discarded, although its status word may have returned taken. It is never written after the reset
   * - A command during a ring reset
     - Words in reset are dropped and not forwarded. A partly received command is neither taken nor written. A command handed to the core before the reset is written
   * - Two commands to this stage back to back
     - The second arrives while the buffer is busy and is not taken, unless the first has been written and its handshake has completed
   * - A no-op behind a write
     - Taken only once the write has been done and its handshake has completed
   * - A command whose hop count is not 0 on arrival
     - Never taken, forwarded with hop lowered by one
   * - A command with hop 0 at this stage, seen by the stages after it
     - This stage forwards the header with hop 127, whether it takes the command or not, so no later stage takes it
   * - A command or no-op after a ring reset while a clear runs
     - Not taken until the clear has been written and its handshake has completed

Resets
------

Each domain has its own reset. A reset is synchronized in its own domain by two plain flops, for assertion as well as release, and the logic behind it is reset for as long as the synchronized reset is low. A reset must be held for at least four cycles of its clock. `test_mode` bypasses both synchronizers.

Core reset (`rst_n` low):

* If `rst_n` is first sampled low at rising edge n of `clk`, the core is in reset from edge n+2. From edge n+2, `hdr_out_valid` is 0 and stays 0 until the first vector accepted after release reaches the output. Vectors in flight are lost, and vectors sampled at edges n and n+1 may be lost too.
* The 64 program-valid flops and `gateway_skip` clear. Every entry-table ID then passes vectors unchanged until the controller writes its program again. SRAM contents are kept.
* A write in progress is abandoned. A command that the ring node has taken but the core has not finished writing is discarded, even if its status word has already returned taken. A clear that is cut short leaves the rows it has not reached as they were.
* Release takes two cycles. If `rst_n` is first sampled high at rising edge n, vectors sampled at edges n and n+1 are ignored and the first vector accepted is the one sampled at edge n+2.
* The core raises a flush when its reset begins and keeps it up after release until the ring node, through a synchronizer, has seen it and has dropped any command it holds. While the ring node sees the flush it keeps forwarding words and takes no command. The flush ends only on the node's echo of this reset's flush, so even a reset shorter than one `ring_clk` cycle, or one that closely follows another, is seen. The node sees the flush one to two `ring_clk` cycles after the core's reset begins and refuses commands from the next `ring_clk` edge on, and a command taken before then is discarded as above. The node takes commands again at most six `ring_clk` cycles after the later of the reset's release and the point at which it sees the flush, or eight at the 1:1 clock ratio of `capture`.

After a core reset, write every program entry and `gateway_skip` again, and resend every other command sent after the last no-op that returned taken before the reset.

Ring reset (`ring_rst_n` low):

* If `ring_rst_n` is first sampled low at rising edge n of `ring_clk`, the ring node is in reset from edge n+2. From edge n+2, `ring_out_valid` is 0, and words presented during reset are dropped.
* A partly received command is dropped and never returns taken. After release the node forwards every word, and ignores words for framing until the next header.
* A command already handed to the core is written, and the handshake with the core completes. Until it has, the command buffer is busy, so no command and no no-op is taken after release.
* If `ring_rst_n` is first sampled high at rising edge n of `ring_clk`, the first word accepted is the one sampled at edge n+2.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - `test_mode`
     - `scan_en`
     - Clocks
   * - `func`
     - 0
     - 0
     - `clk` 1.0 GHz, `ring_clk` 125 MHz
   * - `shift`
     - 1
     - 1
     - both 100 MHz
   * - `capture`
     - 1
     - 0
     - both 100 MHz

In `shift` every SRAM has its chip enable held low, so none is read or written.
