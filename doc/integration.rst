Integration notes
=================

The stage abuts its neighbours on the west and east edges. `hdr_in_*` pins on the west edge and `hdr_out_*` pins on the east edge sit on M4 at the same heights, in container order, so that stage n's outputs meet stage n+1's inputs without routing. Each header port has 380 ps of the 1.0 ns period outside the block, counted from the mean clock arrival at the port registers, and the port registers sit next to the pins.

The ring, scan and test pins are on the north edge with 4.0 ns outside the block in each direction.

Every input is timed with a `BUFx4_ASAP7_75t_R` driver, header outputs with a 4 fF load and north outputs with 10 fF.

Supply pins are the M7 straps of `VDD` and `VSS`. Feed them from M8 straps that cross them, one per rail every 21.6 um. The block's static drop is held to 3% of the supply with that feed.

The SRAM timing views are typical only. Every timing figure through a macro carries a 10% derate and is an estimate.

Clocks must come from the chip's tree to the `clk` pin at the middle of the north edge. `ring_clk` is asynchronous to `clk`. In `shift` and `capture`, drive both clocks at 100 MHz, hold `test_mode` at 1, and hold `scan_en` at 1 in `shift` and 0 in `capture`.

Each reset is sampled by a two-flop synchronizer in its own domain, so hold `rst_n` for at least four `clk` cycles and `ring_rst_n` for at least four `ring_clk` cycles, and expect the stage to enter reset two edges after the pin falls. After a core reset alone, resend every command sent to the stage since the last no-op that returned taken before the reset, because a command that was taken but not yet written is discarded.
