Integration notes
=================

The stage `mau_stage` is hardened once and placed 96 times, in eight pipelines of 12 stages. The stages of a pipeline abut west to east, so that each stage's header outputs meet the next stage's header inputs at the shared edge. The clocks, resets, ring, scan and test pins are on the north edge. Two revisions are delivered, the base and the ECO revision with gateway skip. The ECO revision keeps the outline, pins, macros and clock tree of the base, so you can place either one without changing the chip floorplan.

Abutment and header pins
------------------------

The `hdr_in_*` pins are on the west edge and the `hdr_out_*` pins on the east edge, all on M4. Both edges carry the header in the same order and at the same heights, from the north corner down, so stage n's outputs meet stage n+1's inputs without routing. The pins are spread evenly over the edge, a whole number of M4 tracks apart and clear of the corners. The LEF view gives the position of every pin.

.. list-table::
   :header-rows: 1

   * - Position from the north
     - West edge
     - East edge
   * - 1
     - `hdr_in_valid`
     - `hdr_out_valid`
   * - 2 to 7
     - `hdr_in_table[0]` to `hdr_in_table[5]`
     - `hdr_out_table[0]` to `hdr_out_table[5]`
   * - 8 to 391
     - `hdr_in_data[0]` to `hdr_in_data[383]`
     - `hdr_out_data[0]` to `hdr_out_data[383]`

Signals use M1 to M7 inside the stage, and the LEF view blocks those layers over the whole outline. Chip routes can cross a stage on M8 and M9 only, and M8 also carries the straps that feed the stage (see `Power`_).

North pins
----------

The north pins are on M5, 0.96 um apart, with `clk` at the middle of the edge. Inputs lie west of `clk` and outputs east of it, in this order outward from `clk`.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Side
     - Pins, from `clk` outward
   * - West
     - `ring_clk`, `rst_n`, `ring_rst_n`, `ring_in_valid`, `ring_in_first`, `ring_in_data[0]` to `ring_in_data[31]`, `test_mode`, `scan_en`, `scan_in[0]` to `scan_in[16]`
   * - East
     - `ring_out_valid`, `ring_out_first`, `ring_out_data[0]` to `ring_out_data[31]`, `scan_out[0]` to `scan_out[16]`

These pins can only be reached from outside the stage, so leave a routing channel along the north edge of every pipeline. A stage's ring and scan outputs lie on the east half of its edge and the next stage's inputs on the west half of its own, so a hop along the ring or a chained scan path runs about half a stage's width.

Clocks and port budgets
-----------------------

Bring `clk` and `ring_clk` from the chip's clock trees to their pins. The two clocks are asynchronous. In functional mode `clk` runs at 1.0 GHz and `ring_clk` at 125 MHz, and in `shift` and `capture` both run at 100 MHz. `ring_clk` may stop only after a no-op to the stage has returned taken and while neither reset is applied.

The stage builds its own clock tree below each pin. Every port budget counts from the mean arrival of the port's clock at the stage's registers, not from the clock pin. A header input, for example, may arrive up to 380 ps after the clock edge reaches that mean, which is the edge at the `clk` pin plus the stage's insertion delay. The tree aims to hold the port registers within 30 ps of the mean. In run r24 the mean insertion of `clk` was 404 ps at SS, and the S1 and S11 port registers were within 30.26 ps of the mean at SS (`hdr_out_valid`, 0.26 ps over that aim), 25.2 ps at TT and 23.1 ps at FF in the base. The timing views of your revision give its insertion at each corner, as the `min_clock_tree_path` and `max_clock_tree_path` arcs of `clk` and `ring_clk`.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the stage, at most
     - At least
   * - `hdr_in_*`, `hdr_out_*`
     - `clk`
     - 380 ps
     - 0
   * - `ring_in_*`, `ring_out_*`, `ring_rst_n`
     - `ring_clk`
     - 4.0 ns
     - 0
   * - `scan_in[15:0]`, `scan_out[15:0]`, `rst_n`, `test_mode`, `scan_en`
     - `clk`
     - 4.0 ns
     - 0
   * - `scan_in[16]`, `scan_out[16]`
     - `ring_clk`
     - 4.0 ns
     - 0

`scan_en` is held at 0 in `func` and at 1 in `shift`. It is left free in `capture`, where its paths to the scan enables, the clock gates' test enables and the SRAM enables are timed at the test clocks with the window above, except that paths into the `ring_clk` domain are bounded as clock crossings, with no hold check.

Every input was timed with a `BUFx4_ASAP7_75t_R` driver, the header outputs with a 4 fF load and the north outputs with 10 fF.

Between two abutted stages, the stage's own sign-off does not cover the header path. Each stage was timed with 380 ps outside it, so the path between two stages closes when the clock-to-output at `hdr_out_*` of one stage and the setup time at `hdr_in_*` of the next each stay within 380 ps, both counted from the mean clock arrival, and both stages see the `clk` edge at nearly the same time. Time these paths at the chip, with the timing views or flat, and with your own clock arrival at each stage. Hold is the tighter check, because the abutted path has no wire. Its margin is the fast corner's clock-to-output at `hdr_out_*` less the next stage's hold time at `hdr_in_*`, and any delay of the next stage's clock behind this one's comes off it.

The ring and scan budgets of 4.0 ns in each direction were set for a far controller. Between two stages on the ring they add up to the whole 8 ns ring period and leave nothing for the wire, so time each hop at the chip in the same way.

The SRAM timing views are typical only. Every timing figure through a macro carries a 10% derate and is an estimate.

Power
-----

The supply pins are the stage's M7 straps of `VDD` and `VSS`, 0.544 um wide, with one strap of each rail every 10.8 um. Feed them from chip M8 straps that cross them. The stage's static drop was judged with one M8 strap per rail every 21.6 um, `VDD` at 6.48 um above the south edge of the die and `VSS` 10.8 um above each `VDD` strap. Each crossing of an M8 strap with an M7 pin of its own rail served as an ideal source (the list is in `signoff/mau_stage.power.toml`). Put your M8 straps at the same pitch and offsets, because a sparser feed raises the stage's drop above the figure that sign-off judged.

The drops of the chip and the stage add. The stage's share is the specification's 3% of the supply per rail, from the M8 crossings down to its cells. Your grid's drop, from the bumps down to the crossings, comes on top of it and must fit in the rest of the chip's budget. In run r20 the base's own drop was 1.15% on `VDD` and 1.20% on `VSS`, fed at 147 and 132 crossings, and the stage drew 76.54 mW on the testbench's workload. The ECO revision of run r21 dropped 1.14% and 1.20% and drew 76.58 mW.

Resets and the ring
-------------------

Each reset is sampled by a two-flop synchronizer in its own domain, for assertion as well as release. The stage enters reset two clock edges after the pin falls. :doc:`interface`, "Resets", gives what each reset does alone. At power-up, bring the stage up as follows.

#. Start both clocks and keep them running.
#. Hold `rst_n` low for at least four `clk` cycles and `ring_rst_n` low for at least four `ring_clk` cycles, then release both.
#. Send a no-op to each stage, the first no earlier than the node must see the core's flush (:doc:`interface`, "Resets"), until it returns taken. From then until the flush ends the node takes no command, so a taken no-op is the first sign that the stage is ready.
#. Send a clear to each stage, because the match rows power up with random contents, then its programs and action entries, and `gateway_skip` in the ECO revision.

A core reset also drops any command that the ring node holds, which a ring reset alone does not, so the power-up sequence needs both. Keep `ring_clk` running whenever you reset the core, because the core takes no command until the ring node has echoed its flush. A core reset clears every program-valid flag and `gateway_skip`. After a core reset, write every program entry and `gateway_skip` again, and resend every other command sent after the last no-op that returned taken before the reset.

Connect the stages in a daisy chain: each stage's `ring_out_valid`, `ring_out_first` and `ring_out_data` drive the next stage's `ring_in_*`, and the last stage returns to the controller. Each stage forwards every word exactly one `ring_clk` cycle later, so a ring of N stages returns a word N cycles after it was sent. The controller addresses the stage at position p along the ring, the first being 0, with hop p in the command's header word. A stage that takes a command forwards its header with hop 127, so at most 128 stages can share one ring.

Scan
----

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

Every flop except those of the two reset synchronizers is on one of 17 chains, from `scan_in[k]` to `scan_out[k]`. Chains 0 to 15 are clocked by `clk` and chain 16 by `ring_clk`, no chain mixes the two, and each holds at most 600 flops. The ECO revision's eight new flops join the chain whose two neighbouring flops, on one clock net, lie nearest them, and take that clock net (chain 5, then 349 flops, between `program_valid[53]` and `program_valid[49]`, in run r21). Each `scan_out` pin is held at 0 while `scan_en` is 0. The ASAP7 scan flop has only an inverted output, so a chain inverts its data once for each flop. Its polarity follows from its length and from any inverter on it. The chains are stitched by location on each run, so take their lengths and polarities from the netlist view of your revision:

.. code-block:: sh

   python3 tests/scan_chains.py build/views/base/mau_stage.v build/views/base/logs/scan_chains_pkg.sv \
     --chains 17 --max-length 600 --domain clk:0-15 --domain ring_clk:16

It prints each chain's flop count, its polarity and its first and last flop, and fails on a broken chain. `make scan-shift` shifts a pattern through every chain of the stitched netlist in simulation.

Choosing a revision
-------------------

In the base revision, a table whose gateway is false counts as a miss, so its miss successor runs. In the ECO revision, a table can instead be skipped when its gateway is false, so that its dependents take the enable of its own predecessor. Skipping is enabled per table by the `gateway_skip` register (:doc:`interface`, "ECO revision: gateway skip" and "Registers"). With `gateway_skip` at 0 the ECO revision behaves exactly as the base, and in the base revision a write to the register is taken and has no effect. The stage has no register that tells its revision, so your controller software must be told which revision the chip carries. Both revisions share the outline and the pins, but their netlists differ. Rerun the chip's timing with the views of the revision that you place.

Program `gateway_skip` with one register command to the stage at ring position p. Bit t of the data word enables the skip for table t.

.. list-table::
   :header-rows: 1

   * - Word
     - `ring_in_first`
     - `ring_in_data`
   * - Header
     - 1
     - p × 0x0200_0000 + 0x0080_0000 (hop p, target 4, address 0)
   * - Data
     - 0
     - the eight skip bits in bits 7:0
   * - Status
     - 0
     - 0

Resend the command if its status word returns with bit 0 clear. The write takes effect in an idle slot, and every vector accepted after that slot sees the new value. A no-op that returns taken afterwards shows that the write has been done. Write the register again after every core reset, which clears it.

Hand-off views
--------------

`make views` writes the views of both revisions, each from its final database: `build/flow/6_final.odb` for the base and `build/eco/flow/6_final.odb` for the ECO revision, each with the GDS beside it. `make views-base` and `make views-eco` write one revision. To write them from another database, name it in `VIEWS_BASE_ODB` or `VIEWS_ECO_ODB`, and the GDS in `VIEWS_BASE_GDS` or `VIEWS_ECO_GDS` when it does not lie beside the database. The target never runs the flow. It fails when a database or GDS is missing, and when a view cannot be written or lacks what it must hold. The views are written by OpenROAD sessions at two threads each, one after another: one session for the abstract, netlists and parasitics, one for each mode's constraints and one for each corner's timing abstract. Run the target without `-j`.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File in `build/views/base/` and `build/views/eco/`
     - Contents
   * - `mau_stage.odb`
     - The OpenROAD database that the views were written from
   * - `mau_stage.gds`
     - Layout, a copy of the final GDS
   * - `mau_stage.lef`
     - Abstract: outline, pins, and M1 to M7 blocked over the outline
   * - `mau_stage.v`
     - Netlist without supply pins, fill cells left out
   * - `mau_stage_pg.v`
     - Netlist with `VDD` and `VSS`, fill cells left out
   * - `mau_stage_ss.spef`, `mau_stage_tt.spef`, `mau_stage_ff.spef`
     - Parasitics of each corner
   * - `mau_stage_func.sdc`, `mau_stage_shift.sdc`, `mau_stage_capture.sdc`
     - Constraints of each mode
   * - `mau_stage_ss.lib`, `mau_stage_tt.lib`, `mau_stage_ff.lib`
     - Timing abstract of each corner, functional mode, cell `mau_stage` in library `mau_stage_ss`, `mau_stage_tt` or `mau_stage_ff`

.. list-table::
   :header-rows: 1

   * - Corner
     - Supply
     - Temperature
   * - SS
     - 0.63 V
     - 100 C
   * - TT
     - 0.70 V
     - 25 C
   * - FF
     - 0.77 V
     - 0 C

The parasitics are extracted once with the kit's extraction rules. ASAP7 ships a single rule set, so the three SPEF files hold the same parasitics, and the corners differ in their Liberty alone.

Each timing abstract is written in a session that loads only its own corner's Liberty, with the SRAMs' typical view at every corner as in the flow, so that each carries its own corner's clock-to-output. The functional constraints are read without their `set_driving_cell`, because a driving cell on the clock port would be counted into every arc. Every arc therefore counts from an ideal edge at the pin, and your own drivers are timed at the chip. The abstracts hold functional mode alone, in which `scan_in`, `scan_out`, `scan_en` and `test_mode` have no arcs. To time `shift` or `capture`, use the netlist, the SPEF and that mode's constraints.

Each SDC view is the project's constraints, read in its mode on the final database with its parasitics and written out flat by OpenROAD. Times are in ps and capacitances in fF, as in the kit's Liberty. Port delays name the register nearest the mean clock arrival as their reference pin, and the reason for each exception is given in `constraints/mau_stage.sdc`.

The views are built by `make views-base` and `make views-eco` from the final databases. The base's views of the current RTL come from run r24, which passes sign-off (SIGNOFF PASS for `mau_stage`); its slowest output, `hdr_out_data[284]`, has 404.3, 521.3 and 722.9 ps of clock-to-output at FF, TT and SS. The ECO revision's views are not built on the current RTL, since its layout of run r25 has not passed sign-off. Each corner's timing abstract is written in a session of its own, and `corners.txt` beside the views checks that each output's clock-to-output grows from FF to TT to SS. Hold at FF inside the base is +2.99 ps in `func` and `capture` and +5.68 ps in `shift` (run r24), under the 8 ps that the flow aims at for a chip that times the stage flat, which may read hold inside it 4 to 6 ps worse than the stage alone does; such a chip should time the stage's worst hold path (`key_s3[62]` to `u_match0_way3`'s address) flat. A ring input's hold counts from the SDC's minimum input delay of 0 ps after the mean `ring_clk` arrival, so the previous ring node's clock-to-output adds to it. A netlist with SLVT cells (the ECO revision's swap step may use them) needs the kit's SLVT Liberty read with it.
