// Sequencer program memory
module mau_program
  import mau_pkg::*;
(
  input  logic                     clk,
  input  logic                     stage_clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     valid_s1,
  input  logic [TABLE_ID_BITS-1:0] table_s1,
  input  logic                     write_program,
  input  logic [TABLE_ID_BITS-1:0] write_entry,
  input  logic [PROGRAM_BITS-1:0]  write_data,
  output logic [PROGRAM_BITS-1:0]  program_s2,
  output logic                     entry_valid_s2
);

  localparam int HALF_BITS = PROGRAM_BITS / 2;

  // Share the port between lookup and write
  logic                     enable;
  logic [TABLE_ID_BITS-1:0] address;

  assign enable = valid_s1 | write_program;
  assign address = write_program ? write_entry : table_s1;

  // Read or write both halves at one address
  sram_64x256 u_program0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (enable),
    .we        (write_program),
    .address   (address),
    .write_data(write_data[HALF_BITS-1:0]),
    .read_data (program_s2[HALF_BITS-1:0])
  );

  sram_64x256 u_program1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (enable),
    .we        (write_program),
    .address   (address),
    .write_data(write_data[PROGRAM_BITS-1:HALF_BITS]),
    .read_data (program_s2[PROGRAM_BITS-1:HALF_BITS])
  );

  // Set a program-valid flag on each write
  logic [PROGRAM_ROWS-1:0] program_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      program_valid <= '0;
    end else if (write_program) begin
      program_valid[write_entry] <= 1'b1;
    end
  end

  // Look up the flag of the entry being read
  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      entry_valid_s2 <= 1'b0;
    end else begin
      entry_valid_s2 <= program_valid[table_s1];
    end
  end

endmodule
