// Table write engine
module mau_write_engine
  import mau_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            command_request,
  output logic                            command_acknowledge,
  input  logic                            flush_seen,
  output logic                            command_flush,
  output logic                            flush_token,
  input  logic [3:0]                      command_target,
  input  logic [COMMAND_ADDRESS_BITS-1:0] command_address,
  input  logic [PROGRAM_BITS-1:0]         command_data,

  input  logic                            slot_idle_s1,
  output logic                            write_program,
  output logic                            write_match,
  output logic                            write_clear,
  output logic                            write_action,
  output logic                            write_register,
  output logic [COMMAND_ADDRESS_BITS-1:0] write_address,
  output logic [PROGRAM_BITS-1:0]         write_data
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_LOADED,
    STATE_SETTLED,
    STATE_CLAIM,
    STATE_FLIGHT
  } state_t;

  state_t state;

  // Synchronize the request
  logic request_sync;

  mau_sync u_request_sync (
    .clk(clk),
    .d  (command_request),
    .q  (request_sync)
  );

  // Flush the command taken before a reset
  // The ring node may have taken a command that the core never wrote. The
  // flush stays up until the node has dropped its request, so that the
  // stale request is never served and a new one is never missed. Each reset
  // sets the flush token to the complement of the echo, and the node echoes
  // the token only while it sees the flush, so a matching echo answers the
  // flush now standing and never one that has already ended.
  logic flush_seen_sync;

  mau_sync u_flush_seen_sync (
    .clk(clk),
    .d  (flush_seen),
    .q  (flush_seen_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_flush <= 1'b1;
      flush_token <= !flush_seen_sync;
    end else if (flush_seen_sync == flush_token && !request_sync) begin
      command_flush <= 1'b0;
    end
  end

  // Load the command
  logic load;
  logic clearing;
  logic data_clk;
  logic kind_program;
  logic kind_match;
  logic kind_action;
  logic kind_register;
  logic kind_clear;

  assign load = rst_n && !command_flush && state == STATE_IDLE && request_sync && !command_acknowledge;
  assign clearing = command_target == TARGET_CLEAR;

  mau_clock_gate u_data_gate (
    .clk      (clk),
    .enable   (load),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  // Capture kind and data
  // A clear zeroes only the match entry bits, since the ways take nothing else.
  always_ff @(posedge data_clk) begin
    kind_program <= command_target == TARGET_PROGRAM;
    kind_match <= command_target == TARGET_MATCH;
    kind_action <= command_target == TARGET_ACTION;
    kind_register <= command_target == TARGET_REGISTER;
    kind_clear <= clearing;
    write_data[PROGRAM_BITS-1:MATCH_BITS] <= command_data[PROGRAM_BITS-1:MATCH_BITS];
    write_data[MATCH_BITS-1:0] <= clearing ? '0 : command_data[MATCH_BITS-1:0];
  end

  // Claim idle slots
  logic       claim;
  logic [3:0] claim_delay;
  logic [7:0] rows_claimed;
  logic       last_claim;
  logic       command_done;

  assign claim = state == STATE_CLAIM && slot_idle_s1;

  // Rows claimed so far are the rows written plus the clear claims still in flight
  assign rows_claimed = write_address[7:0] + 8'(claim_delay[0]) + 8'(claim_delay[1]);
  assign last_claim = !kind_clear || rows_claimed == 8'd255;

  assign command_done = (claim && kind_program) || (state == STATE_FLIGHT && claim_delay == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_delay <= '0;
    end else begin
      claim_delay <= {claim_delay[2:0], claim && !kind_program};
    end
  end

  // Strobe each memory as the slot reaches its stage
  assign write_program = claim && kind_program;
  assign write_match = claim_delay[1] && kind_match;
  assign write_clear = claim_delay[1] && kind_clear;
  assign write_action = claim_delay[3] && kind_action;
  assign write_register = claim_delay[3] && kind_register;

  // Step the address through the clear
  logic address_clk;

  mau_clock_gate u_address_gate (
    .clk      (clk),
    .enable   (load || write_clear),
    .scan_en  (scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (load) begin
      write_address <= clearing ? '0 : command_address;
    end else begin
      write_address[7:0] <= write_address[7:0] + 8'd1;
    end
  end

  // Sequence the command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (load) begin
            state <= STATE_LOADED;
          end
        end
        STATE_LOADED: begin
          state <= STATE_SETTLED;
        end
        STATE_SETTLED: begin
          state <= STATE_CLAIM;
        end
        STATE_CLAIM: begin
          if (claim && kind_program) begin
            state <= STATE_IDLE;
          end else if (claim && last_claim) begin
            state <= STATE_FLIGHT;
          end
        end
        // Flight, and the unused codes
        default: begin
          if (claim_delay == '0) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Acknowledge until the request falls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_acknowledge <= 1'b0;
    end else if (command_done) begin
      command_acknowledge <= 1'b1;
    end else if (!request_sync) begin
      command_acknowledge <= 1'b0;
    end
  end

  // Check the write data hold rule of the multicycle path
  // The properties avoid |-> because Icarus parses no implication.
  logic write_strobe;

  assign write_strobe = write_program || write_match || write_clear || write_action || write_register;

  hold_before_strobe: assert property (@(posedge clk) disable iff (!rst_n || scan_en)
    !write_strobe || ($stable(write_data) && $past($stable(write_data))));

  hold_after_strobe: assert property (@(posedge clk) disable iff (!rst_n || scan_en)
    !$past(write_strobe) || $stable(write_data));

endmodule
