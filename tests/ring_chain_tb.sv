// Two stages on one ring
`timescale 1ns/1ps

module ring_chain_tb;
  import mau_pkg::*;
  import mau_model_pkg::*;
  import mau_bench_pkg::*;

  localparam int STAGES = 2;
  localparam int LATENCY = 11;
  localparam realtime CLK_PERIOD = 1.0ns;
  localparam realtime RING_PERIOD = 8.0ns;

  // One vector on its way through a stage
  class chain_vector;
    bit valid;
    bit checked;
    logic [TABLE_ID_BITS-1:0] entry;
    header_t data;
    mau_result expected;

    function new(bit valid);
      this.valid = valid;
      checked = 0;
      entry = '0;
      data = '0;
      expected = null;
    endfunction
  endclass

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  // Header ports of each stage
  logic                     hdr_in_valid [STAGES];
  logic [TABLE_ID_BITS-1:0] hdr_in_table [STAGES];
  header_t                  hdr_in_data [STAGES];
  logic                     hdr_out_valid [STAGES];
  logic [TABLE_ID_BITS-1:0] hdr_out_table [STAGES];
  header_t                  hdr_out_data [STAGES];

  // Ring taps: 0 from the controller, 1 between the stages, 2 back to the controller
  logic                 ring_valid [STAGES+1];
  logic                 ring_first [STAGES+1];
  logic [RING_BITS-1:0] ring_data [STAGES+1];

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic [SCAN_CHAINS-1:0] scan_out;

    mau_stage u_stage (
      .clk           (clk),
      .rst_n         (rst_n),
      .ring_clk      (ring_clk),
      .ring_rst_n    (ring_rst_n),
      .test_mode     (1'b0),
      .scan_en       (1'b0),
      .scan_in       ({SCAN_CHAINS{1'b0}}),
      .scan_out      (scan_out),
      .hdr_in_valid  (hdr_in_valid[s]),
      .hdr_in_table  (hdr_in_table[s]),
      .hdr_in_data   (hdr_in_data[s]),
      .hdr_out_valid (hdr_out_valid[s]),
      .hdr_out_table (hdr_out_table[s]),
      .hdr_out_data  (hdr_out_data[s]),
      .ring_in_valid (ring_valid[s]),
      .ring_in_first (ring_first[s]),
      .ring_in_data  (ring_data[s]),
      .ring_out_valid(ring_valid[s+1]),
      .ring_out_first(ring_first[s+1]),
      .ring_out_data (ring_data[s+1])
    );
  end

  random_source rng;
  mau_memories model [STAGES];
  ring_command pending [STAGES][$];
  bit quiet [STAGES];
  chain_vector in_flight [STAGES][$];
  bit traffic_on;
  bit header_checks;
  int vectors_checked [STAGES];
  int vectors_changed [STAGES];

  // Tap monitors
  ring_command current;
  int words_seen [STAGES+1];
  logic [RING_BITS-1:0] status_seen [STAGES+1];
  bit status_done [STAGES+1];

  function automatic void say(string text);
    $display("[%0.1f ns] ring-chain: %s", $realtime, text);
  endfunction

  function automatic void fail(string text);
    report_error($sformatf("[%0.1f ns] %s", $realtime, text));
  endfunction

  //--------------------------------------------------------------------------
  // Clocks

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD / 2);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(0.37ns);
    forever begin
      ring_clk = ~ring_clk;
      #(RING_PERIOD / 2);
    end
  end

  //--------------------------------------------------------------------------
  // Header traffic of each stage. Contents are checked only while no write
  // to that stage is outstanding, and the valid pattern in every cycle.

  function automatic chain_vector make_vector(int s);
    chain_vector v;
    bit valid;
    logic [15:0] keys [4] = '{16'h1111, 16'h2222, 16'h3333, 16'h4444};
    int entries [4] = '{1, 2, 3, 9};

    // Negate into a variable first. Passed straight to a bit argument, a
    // negated function result reaches it unmasked in Verilator 5.046.
    valid = !rng.chance(25);
    v = new(valid);
    v.entry = TABLE_ID_BITS'(entries[rng.below(4)]);
    for (int c = 0; c < CONTAINERS; c++) begin
      v.data = set_container(v.data, c, rng.value16());
    end
    v.data = set_container(v.data, 0, keys[rng.below(4)]);
    v.data = set_container(v.data, 1, rng.chance(85) ? 16'h00b0 : 16'h00b1);
    if (v.valid && quiet[s]) begin
      v.checked = 1;
      v.expected = evaluate(model[s], v.entry, v.data);
      if (v.expected.unknown) begin
        fail($sformatf("test: stage %0d vector reads an unwritten %s", s, v.expected.unknown_reason));
        v.checked = 0;
      end
    end
    return v;
  endfunction

  // Check what left, then drive the next vector. The vector sampled at one
  // edge is on the outputs from ten edges later.
  always @(negedge clk) begin
    for (int s = 0; s < STAGES; s++) begin
      chain_vector v;
      if (header_checks && in_flight[s].size() == LATENCY) begin
        v = in_flight[s][0];
        if (hdr_out_valid[s] !== v.valid) begin
          fail($sformatf("stage %0d hdr_out_valid %b, expected %b", s, hdr_out_valid[s], v.valid));
        end else if (v.checked) begin
          vectors_checked[s]++;
          if (hdr_out_table[s] !== v.entry || hdr_out_data[s] !== v.data) begin
            vectors_changed[s]++;
          end
          if (!v.expected.agrees(hdr_out_data[s], hdr_out_table[s])) begin
            fail($sformatf("stage %0d, entry %0d with key 0x%04h: next table %0d, expected %0d", s, v.entry,
                           container(v.data, 0), hdr_out_table[s], v.expected.next_table));
          end
        end
      end
      if (traffic_on) begin
        v = make_vector(s);
      end else begin
        v = new(0);
      end
      hdr_in_valid[s] = v.valid;
      hdr_in_table[s] = v.entry;
      hdr_in_data[s] = v.data;
      in_flight[s].push_back(v);
    end
  end

  always @(posedge clk) begin
    for (int s = 0; s < STAGES; s++) begin
      while (in_flight[s].size() > LATENCY) begin
        void'(in_flight[s].pop_front());
      end
    end
  end

  //--------------------------------------------------------------------------
  // Tap monitors after each stage. Hop falls by one per stage, data words
  // pass unchanged, and only the taken bit of the status word may change.

  always @(negedge ring_clk) begin
    for (int tap = 1; tap <= STAGES; tap++) begin
      logic [HOP_BITS-1:0] hop;
      logic [RING_BITS-1:0] header;
      if (ring_valid[tap] !== 1'b1) begin
        continue;
      end
      if (current == null) begin
        fail($sformatf("word 0x%08h after stage %0d with no command sent", ring_data[tap], tap - 1));
        continue;
      end
      if (ring_first[tap]) begin
        hop = current.hop - HOP_BITS'(tap);
        header = current.header();
        header[RING_BITS-1 -: HOP_BITS] = hop;
        if (ring_data[tap] !== header) begin
          fail($sformatf("%s: header after stage %0d has hop %0d, expected %0d", current.describe(), tap - 1,
                         ring_data[tap][RING_BITS-1 -: HOP_BITS], hop));
        end
        words_seen[tap] = 0;
      end else if (words_seen[tap] < data_words(current.target)) begin
        if (ring_data[tap] !== current.data(words_seen[tap])) begin
          fail($sformatf("%s: data word %0d changed after stage %0d", current.describe(), words_seen[tap], tap - 1));
        end
        words_seen[tap]++;
      end else begin
        if (ring_data[tap][RING_BITS-1:1] !== current.status[RING_BITS-1:1]) begin
          fail($sformatf("%s: status word changed after stage %0d", current.describe(), tap - 1));
        end
        status_seen[tap] = ring_data[tap];
        status_done[tap] = 1;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Controller, one command on the ring at a time

  task automatic drive_word(bit first, logic [RING_BITS-1:0] data);
    @(negedge ring_clk);
    ring_valid[0] = 1'b1;
    ring_first[0] = first;
    ring_data[0] = data;
  endtask

  // Send once, and return the taken bit after each stage
  task automatic transmit(ring_command command, output bit taken_first, output bit taken_last);
    int waited;
    current = command;
    for (int tap = 0; tap <= STAGES; tap++) begin
      status_done[tap] = 0;
      words_seen[tap] = 0;
    end
    drive_word(1, command.header());
    for (int k = 0; k < data_words(command.target); k++) begin
      drive_word(0, command.data(k));
    end
    drive_word(0, command.status);
    @(negedge ring_clk);
    ring_valid[0] = 1'b0;
    ring_first[0] = 1'b0;
    waited = 0;
    while (!status_done[STAGES] && waited < 50) begin
      @(negedge ring_clk);
      waited++;
    end
    @(negedge ring_clk);
    current = null;
    if (!status_done[1] || !status_done[STAGES]) begin
      fail($sformatf("%s: status word did not come round", command.describe()));
    end
    taken_first = status_seen[1][0];
    taken_last = status_seen[STAGES][0];
  endtask

  // Send to one stage until taken. A stage with nothing outstanding must
  // take at once, and no other stage may mark the command taken.
  task automatic put(int stage, ring_command template, bit expect_refusal = 0);
    ring_command attempt;
    bit taken_first;
    bit taken_last;
    bit taken;
    bit must_take;
    int tries;
    must_take = quiet[stage] && !expect_refusal;
    if (template.target != TARGET_NOOP) begin
      quiet[stage] = 0;
    end
    for (tries = 0; tries < 400; tries++) begin
      attempt = template.copy();
      attempt.hop = HOP_BITS'(stage);
      transmit(attempt, taken_first, taken_last);
      if (stage == 0) begin
        taken = taken_first;
        if (taken_last != taken_first) begin
          fail($sformatf("%s: stage 1 set the taken bit of a command for stage 0", attempt.describe()));
        end
      end else begin
        taken = taken_last;
        if (taken_first) begin
          fail($sformatf("%s: stage 0 took a command for stage 1", attempt.describe()));
        end
      end
      if (expect_refusal) begin
        if (taken) begin
          fail($sformatf("%s taken while stage %0d was busy", attempt.describe(), stage));
        end else if (stage + 1 < STAGES) begin
          say($sformatf("%s refused by busy stage %0d and not taken by stage %0d", attempt.describe(), stage,
                        stage + 1));
        end else begin
          say($sformatf("%s refused by busy stage %0d", attempt.describe(), stage));
        end
        expect_refusal = 0;
      end else if (must_take && !taken) begin
        fail($sformatf("%s refused although stage %0d had nothing outstanding", attempt.describe(), stage));
      end
      must_take = 0;
      if (taken) begin
        break;
      end
      repeat (4) begin
        @(negedge ring_clk);
      end
    end
    if (!taken) begin
      fail($sformatf("%s never taken", template.describe()));
      return;
    end
    if (template.target == TARGET_NOOP) begin
      confirm(stage);
    end else begin
      pending[stage].push_back(attempt);
    end
  endtask

  // A taken no-op shows that every earlier write to the stage is done
  function automatic void confirm(int stage);
    mau_write updates [$];
    foreach (pending[stage][i]) begin
      pending[stage][i].writes(updates);
      foreach (updates[j]) begin
        updates[j].apply(model[stage]);
      end
    end
    pending[stage].delete();
    quiet[stage] = 1;
  endfunction

  // A command for a stage beyond the chain passes both
  task automatic pass_beyond(ring_command template);
    ring_command attempt;
    bit taken_first;
    bit taken_last;
    attempt = template.copy();
    attempt.hop = HOP_BITS'(STAGES);
    transmit(attempt, taken_first, taken_last);
    if (taken_first || taken_last) begin
      fail($sformatf("%s taken by a stage before its target", attempt.describe()));
    end
  endtask

  //--------------------------------------------------------------------------
  // Tables. Entry 1 runs unit 0 on containers 0 and 1, with a different
  // miss action on each stage, entry 2 has only a default next table.

  function automatic program_row_t entry_program(int miss_action, int next_table, bit with_table);
    program_row_t p = '0;
    p = set_key_select(p, 0, 0, 0);
    p = set_key_select(p, 0, 1, 1);
    p = set_key_select(p, 0, 2, 24);
    p = set_key_select(p, 0, 3, 31);
    for (int part = 0; part < KEY_PARTS; part++) begin
      p = set_key_select(p, 1, part, 28);
    end
    if (with_table) begin
      p = set_table(p, 0, root(U0, miss_action));
    end
    return set_default_next(p, next_table);
  endfunction

  function automatic action_row_t hit_action(int slot);
    action_row_t a = '0;
    a = set_slot(a, slot, OP_SET, 24);
    a = set_slot(a, slot + 1, OP_ADD, 25);
    return set_next(a, 10 + slot, 1);
  endfunction

  function automatic action_row_t miss_action(int slot, int source);
    action_row_t a = '0;
    a = set_slot(a, slot, OP_SET, source);
    return set_next(a, 20 + slot, 1);
  endfunction

  function automatic entry_t key_entry(int way, logic [15:0] value, int immediate);
    return make_entry(0, way, {32'h0, 16'h00b0, value}, 1, immediate, immediate + 1);
  endfunction

  //--------------------------------------------------------------------------
  // Run

  initial begin
    bit taken_first;
    bit taken_last;
    rng = new(7);
    for (int s = 0; s < STAGES; s++) begin
      model[s] = new();
      quiet[s] = 1;
      vectors_checked[s] = 0;
      vectors_changed[s] = 0;
      hdr_in_valid[s] = 1'b0;
      hdr_in_table[s] = '0;
      hdr_in_data[s] = '0;
    end
    ring_valid[0] = 1'b0;
    ring_first[0] = 1'b0;
    ring_data[0] = '0;
    current = null;
    traffic_on = 0;
    header_checks = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // Watchdog and error limit
    fork
      begin
        #(200us);
        $display("ERROR: watchdog expired");
        $display("ring-chain: FAIL");
        verdict_given = 1;
        $finish;
      end
      begin
        forever begin
          @(negedge clk);
          if (error_count >= 20) begin
            $display("ring-chain: FAIL");
            verdict_given = 1;
            $finish;
          end
        end
      end
    join_none

    say("reset both stages");
    #(80ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(100ns);
    @(negedge clk);
    traffic_on = 1;
    header_checks = 1;

    // Every match row is random after power-up
    say("clear each stage, stage 1 first");
    put(1, clear_command());
    put(1, noop_command());
    put(0, clear_command());
    put(0, noop_command());

    // Stage 1 first, so that a copy taken by stage 1 would overwrite its own
    say("actions and entry 1 for each stage, stage 1 first");
    put(1, action_command(0, 1, hit_action(12)));
    put(1, action_command(0, 2, miss_action(14, 5)));
    put(1, program_command(1, entry_program(2, 41, 1)));
    put(1, noop_command());
    put(0, action_command(0, 1, hit_action(8)));
    put(0, action_command(0, 2, miss_action(10, 4)));
    put(0, program_command(1, entry_program(2, 40, 1)));
    put(0, noop_command());
    repeat (200) begin
      @(negedge clk);
    end

    say("entry 2 on stage 1 only, a match entry on each stage");
    put(1, program_command(2, entry_program(0, 20, 0)));
    put(1, entry_command(key_entry(1, 16'h2222, 16'h0222), 1));
    put(1, noop_command());
    put(0, entry_command(key_entry(0, 16'h1111, 16'h0111), 1));
    put(0, noop_command());
    repeat (300) begin
      @(negedge clk);
    end

    say("commands for a stage beyond the chain pass both");
    pass_beyond(program_command(3, entry_program(2, 50, 1)));
    pass_beyond(entry_command(key_entry(2, 16'h4444, 16'h0444), 1));
    pass_beyond(noop_command());
    repeat (200) begin
      @(negedge clk);
    end

    say("stage 0 busy with a clear refuses a match write, and stage 1 does not take it");
    put(0, clear_command());
    put(0, entry_command(key_entry(2, 16'h3333, 16'h0333), 1), 1);
    put(0, noop_command());
    repeat (300) begin
      @(negedge clk);
    end

    say("stage 1 busy with a clear refuses a match write");
    put(1, clear_command());
    put(1, entry_command(key_entry(3, 16'h4444, 16'h0444), 1), 1);
    put(1, noop_command());
    repeat (300) begin
      @(negedge clk);
    end

    traffic_on = 0;
    repeat (LATENCY + 4) begin
      @(negedge clk);
    end
    for (int s = 0; s < STAGES; s++) begin
      say($sformatf("stage %0d: %0d vectors checked, %0d rewritten", s, vectors_checked[s], vectors_changed[s]));
      if (vectors_changed[s] == 0) begin
        fail($sformatf("no vector on stage %0d was rewritten", s));
      end
    end
    if (error_count == 0) begin
      $display("ring-chain: PASS");
    end else begin
      $display("ring-chain: FAIL");
    end
    verdict_given = 1;
    $finish;
  end

endmodule
