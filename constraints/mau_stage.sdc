# Match-action stage constraints

# Mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture}} {
  error "mode $mode is none of func, shift and capture"
}

# Clocks
if {$mode eq "func"} {
  set core_period 1000
  set ring_period 8000
} else {
  set core_period 10000
  set ring_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
if {$mode eq "func"} {
  # Functional mode: reset synchronizers in use, scan idle
  set_case_analysis 0 [get_ports test_mode]
  # Functional mode: scan idle, clock gates and SRAMs under their own enables
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift mode: reset synchronizers bypassed
  set_case_analysis 1 [get_ports test_mode]
  # Shift mode: chains shifting, every clock gate open, every SRAM disabled
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Capture mode: reset synchronizers bypassed
  set_case_analysis 1 [get_ports test_mode]
  # Capture mode leaves scan_en free, so that its paths to the scan enables
  # are timed at the test clocks with the port window below. Sign-off holds it
  # at 1 in shift and at 0 in func, and the path is the same in every mode.
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set macro_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports hdr_out_*]
set_load 10 [get_ports {ring_out_* scan_out*}]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Header interface, abutting stages
set_input_delay {*}$core -max 380 [get_ports hdr_in_*]
set_input_delay {*}$core -min 0 [get_ports hdr_in_*]
set_output_delay {*}$core -max 380 [get_ports hdr_out_*]
set_output_delay {*}$core -min 0 [get_ports hdr_out_*]

# Ring interface, far controller
set_input_delay {*}$ring -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Scan chains, each on the clock of its flops
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[16]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[16]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[16]}]

# Resets and test controls
set_input_delay {*}$core -max 4000 [get_ports {rst_n test_mode scan_en}]
set_input_delay {*}$core -min 0 [get_ports {rst_n test_mode scan_en}]
set_input_delay {*}$ring -max 4000 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]

# In functional mode each reset reaches only the first flop of its plain
# two-flop synchronizer, as an asynchronous input, so the path is bounded
# rather than timed to either clock. The bound is one core period beyond the
# port budget. In the test modes test_mode bypasses the synchronizers and the
# resets are timed as ordinary inputs.
if {$mode eq "func"} {
  set reset_bound [expr {4000 + $core_period}]
  set reset_first [get_pins {u_core_reset_sync/first*/D u_ring_reset_sync/first*/D}]
  # Asynchronous reset into its synchronizer, bounded rather than timed to either clock
  set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to $reset_first
  # Asynchronous reset into its synchronizer, so no hold check
  set_false_path -hold -from [get_ports {rst_n ring_rst_n}] -to $reset_first
}

# Clock crossings
# The request and its acknowledge, and the flush and its echo, cross through
# two-flop synchronizers, and the command buffer is held while the
# synchronized request is seen, so each crossing needs only a bound of one
# core period
# Ring to core: command buffer, request and flush echo, bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Core to ring: acknowledge and flush into their synchronizers, bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Ring to core: synchronized or held data, so no hold check
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Core to ring: synchronized data, so no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# SRAM inputs
set macros [get_cells -filter "ref_name =~ fakeram*" *]
set write_data_pins [get_pins -of_objects $macros -filter "direction == input && name =~ wd_in*"]
set write_data_flops [get_cells u_write_engine/write_data*]
if {$mode ne "shift"} {
  # The write engine loads its write-data register at least two cycles before
  # a write strobe, which an assertion in the write engine checks, so the SRAM
  # samples it two cycles after launch
  set_multicycle_path 2 -setup -end -from $write_data_flops -to $write_data_pins
  # The register also holds for at least a cycle after the strobe, also
  # asserted, so the hold check moves back with the setup edge
  set_multicycle_path 2 -hold -end -from $write_data_flops -to $write_data_pins
} else {
  # Every SRAM wrapper holds chip enable low while scan_en is 1, so no SRAM
  # input is sampled in shift mode (proved for both wrappers by make prove-shift)
  set_false_path -to [get_pins -of_objects $macros -filter "direction == input && name != clk"]
}
