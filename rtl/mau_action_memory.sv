// Action instruction memories
module mau_action_memory
  import mau_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     scan_en,
  input  logic                                     valid_s5,
  input  logic [UNITS-1:0]                         unit_used_s5,
  input  logic [UNITS-1:0][ACTION_INDEX_BITS-1:0]  action_index_s5,
  input  logic                                     write_action,
  input  logic [COMMAND_ADDRESS_BITS-1:0]          write_address,
  input  logic [ACTION_BITS-1:0]                   write_data,
  output logic [UNITS-1:0][ACTION_BITS-1:0]        action_word_s6
);

  // Share each memory between lookup and write
  logic [UNITS-1:0]                        write_unit;
  logic [UNITS-1:0]                        enable;
  logic [UNITS-1:0][ACTION_INDEX_BITS-1:0] address;

  for (genvar u = 0; u < UNITS; u++) begin : g_port
    assign write_unit[u] = write_action & (write_address[6] == 1'(u));
    assign enable[u] = (valid_s5 & unit_used_s5[u]) | write_unit[u];
    assign address[u] = write_unit[u] ? write_address[ACTION_INDEX_BITS-1:0] : action_index_s5[u];
  end

  sram_64x256 u_action0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (enable[0]),
    .we        (write_unit[0]),
    .address   (address[0]),
    .write_data(write_data),
    .read_data (action_word_s6[0])
  );

  sram_64x256 u_action1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (enable[1]),
    .we        (write_unit[1]),
    .address   (address[1]),
    .write_data(write_data),
    .read_data (action_word_s6[1])
  );

endmodule
