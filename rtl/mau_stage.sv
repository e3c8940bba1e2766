// Match-action stage
module mau_stage
  import mau_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out,

  input  logic                     hdr_in_valid,
  input  logic [TABLE_ID_BITS-1:0] hdr_in_table,
  input  logic [HEADER_BITS-1:0]   hdr_in_data,
  output logic                     hdr_out_valid,
  output logic [TABLE_ID_BITS-1:0] hdr_out_table,
  output logic [HEADER_BITS-1:0]   hdr_out_data,

  input  logic                     ring_in_valid,
  input  logic                     ring_in_first,
  input  logic [RING_BITS-1:0]     ring_in_data,
  output logic                     ring_out_valid,
  output logic                     ring_out_first,
  output logic [RING_BITS-1:0]     ring_out_data
);

  // Resets
  logic core_rst_n;
  logic ring_side_rst_n;

  mau_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_sync_n(core_rst_n)
  );

  mau_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(ring_side_rst_n)
  );

  // Ring node and command buffer
  logic                            command_request;
  logic                            command_acknowledge;
  logic                            command_flush;
  logic                            flush_token;
  logic                            flush_seen;
  logic [3:0]                      command_target;
  logic [COMMAND_ADDRESS_BITS-1:0] command_address;
  logic [PROGRAM_BITS-1:0]         command_data;

  mau_ring_node u_ring_node (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_side_rst_n),
    .command_flush      (command_flush),
    .flush_token        (flush_token),
    .flush_seen         (flush_seen),
    .scan_en            (scan_en),
    .ring_in_valid      (ring_in_valid),
    .ring_in_first      (ring_in_first),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_first     (ring_out_first),
    .ring_out_data      (ring_out_data),
    .command_request    (command_request),
    .command_acknowledge(command_acknowledge),
    .command_target     (command_target),
    .command_address    (command_address),
    .command_data       (command_data)
  );

  // Write engine
  logic                            slot_idle_s1;
  logic                            write_program;
  logic                            write_match;
  logic                            write_clear;
  logic                            write_action;
  logic                            write_register;
  logic [COMMAND_ADDRESS_BITS-1:0] write_address;
  logic [PROGRAM_BITS-1:0]         write_data;

  mau_write_engine u_write_engine (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .command_request    (command_request),
    .command_acknowledge(command_acknowledge),
    .flush_seen         (flush_seen),
    .command_flush      (command_flush),
    .flush_token        (flush_token),
    .command_target     (command_target),
    .command_address    (command_address),
    .command_data       (command_data),
    .slot_idle_s1       (slot_idle_s1),
    .write_program      (write_program),
    .write_match        (write_match),
    .write_clear        (write_clear),
    .write_action       (write_action),
    .write_register     (write_register),
    .write_address      (write_address),
    .write_data         (write_data)
  );

  // Lookup and predicate, S1 to S6
  logic                                       valid_s6;
  logic [TABLE_ID_BITS-1:0]                   table_s6;
  logic                                       entry_valid_s6;
  logic [TABLE_ID_BITS-1:0]                   default_next_s6;
  logic [HEADER_BITS-1:0]                     header_s6;
  logic [UNITS-1:0]                           apply_s6;
  logic                                       unit1_wins_s6;
  logic [UNITS-1:0][ACTION_BITS-1:0]          action_word_s6;
  logic [2*UNITS-1:0][CONTAINER_BITS-1:0]     immediate_s6;

  mau_front u_front (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .hdr_in_valid   (hdr_in_valid),
    .hdr_in_table   (hdr_in_table),
    .hdr_in_data    (hdr_in_data),
    .slot_idle_s1   (slot_idle_s1),
    .write_program  (write_program),
    .write_match    (write_match),
    .write_clear    (write_clear),
    .write_action   (write_action),
    .write_register (write_register),
    .write_address  (write_address),
    .write_data     (write_data),
    .valid_s6       (valid_s6),
    .table_s6       (table_s6),
    .entry_valid_s6 (entry_valid_s6),
    .default_next_s6(default_next_s6),
    .header_s6      (header_s6),
    .apply_s6       (apply_s6),
    .unit1_wins_s6  (unit1_wins_s6),
    .action_word_s6 (action_word_s6),
    .immediate_s6   (immediate_s6)
  );

  // Action slots and output, S7 to S11
  mau_back u_back (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .valid_s6       (valid_s6),
    .table_s6       (table_s6),
    .entry_valid_s6 (entry_valid_s6),
    .default_next_s6(default_next_s6),
    .header_s6      (header_s6),
    .apply_s6       (apply_s6),
    .unit1_wins_s6  (unit1_wins_s6),
    .action_word_s6 (action_word_s6),
    .immediate_s6   (immediate_s6),
    .hdr_out_valid  (hdr_out_valid),
    .hdr_out_table  (hdr_out_table),
    .hdr_out_data   (hdr_out_data)
  );

  // Scan outputs until chains are stitched
  assign scan_out = '0;

endmodule
