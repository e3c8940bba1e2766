// Stage testbench
`timescale 1ns/1ps

module mau_stage_tb;
  import mau_pkg::*;
  import mau_model_pkg::*;
  import mau_bench_pkg::*;

  localparam int LATENCY = 11;
  localparam realtime RING_PERIOD = 8.0ns;
  localparam realtime RING_PHASE = 0.37ns;
  localparam realtime FLUSH_WINDOW = 3 * RING_PERIOD;

  typedef enum int {
    ROLE_IDLE,
    ROLE_HEADER,
    ROLE_DATA,
    ROLE_STATUS,
    ROLE_STRAY
  } word_role_t;

  // One ring cycle as the controller drives it
  class ring_word;
    bit valid;
    bit first;
    logic [RING_BITS-1:0] data;
    word_role_t role;
    ring_command command;

    function new(bit valid, bit first, logic [RING_BITS-1:0] data, word_role_t role, ring_command command);
      this.valid = valid;
      this.first = first;
      this.data = data;
      this.role = role;
      this.command = command;
    endfunction
  endclass

  typedef enum int {
    REQUEST_SEND,
    REQUEST_PAIR,
    REQUEST_PASSING,
    REQUEST_ONCE
  } request_kind_t;

  // Work handed to the controller process
  class controller_request;
    request_kind_t kind;
    ring_command first;
    ring_command second;
    ring_command attempt;
    bit second_refused;
    bit done;

    function new(request_kind_t kind, ring_command first, ring_command second);
      this.kind = kind;
      this.first = first;
      this.second = second;
      attempt = null;
      second_refused = 0;
      done = 0;
    endfunction
  endclass

  // Run options
  string test_name;
  int seed;
  real period_ns;

  // Clocks and resets
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  // Stage ports
  logic [SCAN_CHAINS-1:0] scan_out;
  logic hdr_in_valid;
  logic [TABLE_ID_BITS-1:0] hdr_in_table;
  header_t hdr_in_data;
  logic hdr_out_valid;
  logic [TABLE_ID_BITS-1:0] hdr_out_table;
  header_t hdr_out_data;
  logic ring_in_valid;
  logic ring_in_first;
  logic [RING_BITS-1:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_first;
  logic [RING_BITS-1:0] ring_out_data;

  mau_stage dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ({SCAN_CHAINS{1'b0}}),
    .scan_out      (scan_out),
    .hdr_in_valid  (hdr_in_valid),
    .hdr_in_table  (hdr_in_table),
    .hdr_in_data   (hdr_in_data),
    .hdr_out_valid (hdr_out_valid),
    .hdr_out_table (hdr_out_table),
    .hdr_out_data  (hdr_out_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_first (ring_in_first),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_data (ring_out_data)
  );

  random_source rng;
  mau_checker scoreboard;
  directed_set directed_data;
  vector_alphabet alphabet;
  random_set random_data;

  // Header side state
  longint clk_edge;
  check_event in_flight [$];
  bit header_checks;
  logic [1:0] core_sync;
  bit core_in_reset;
  realtime core_reset_start;
  realtime core_reset_end;
  realtime core_release_time;
  longint core_release_edge;
  longint core_accept_edge;
  bit first_access_out;
  longint idle_slots;
  int watch_entry;
  int watch_unchanged;
  int watch_changed;
  bit table_zero_expected;
  bit hold_known;
  longint reset_start_edge;
  check_event read_line [$];
  longint sram_reads [SRAMS];
  longint sram_writes [SRAMS];
  logic [TABLE_ID_BITS-1:0] last_out_table;
  header_t last_out_data;
  longint valid_outputs;

  // Parser state
  bit traffic_on;
  int idle_percent;
  int idle_period;
  bit idle_hold;
  bit idle_once;
  longint idle_once_edge;
  bit writes_pending;
  int valid_run;
  longint parser_cycle;
  bit stamp_serial;
  longint vector_serial;
  bit use_alphabet;
  int mutate_percent;
  vector_t directed [$];
  vector_t pool [$];
  int entry_choices [$];
  bit inject;
  vector_t inject_vector;

  // Ring side state
  longint ring_edge;
  ring_word ring_queue [$];
  ring_word driven;
  bit ring_checks;
  logic [1:0] ring_sync;
  bit ring_in_reset;
  realtime ring_release_time;
  longint ring_accept_edge;
  bit frame_open;
  bit frame_eligible;
  int frame_remaining;
  logic [3:0] frame_target;
  ring_command frame_command;
  bit expect_valid;
  bit expect_first;
  logic [RING_BITS-1:0] expect_data;
  bit expect_status;
  bit expect_may_take;
  ring_command expect_command;
  bit ring_hold_known;
  logic [RING_BITS-1:0] last_ring_out;
  int handed_total;

  // Controller state
  controller_request requests [$];
  bit stage_quiet;
  int ring_gap_percent;
  int post_write_pause;
  int commands_taken;
  int commands_refused;
  int address_noise;
  ring_command unconfirmed [$];
  bit core_reset_pending;

  // Progress
  function automatic void say(string text);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, text);
  endfunction

  function automatic void fail(string text);
    report_error($sformatf("[%0.1f ns] %s", $realtime, text));
  endfunction

  //--------------------------------------------------------------------------
  // Clocks

  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    fork
      forever begin
        #(period_ns * 0.5);
        clk = ~clk;
      end
      begin
        #(RING_PHASE);
        forever begin
          ring_clk = ~ring_clk;
          #(RING_PERIOD / 2);
        end
      end
    join_none
  end

  //--------------------------------------------------------------------------
  // Header input, taken where the stage samples it

  // Lost vectors stay on the read line, since they read in the cycle before the reset acts
  function automatic void advance_line(check_event item);
    void'(in_flight.pop_front());
    in_flight.push_back(item);
    void'(read_line.pop_front());
    read_line.push_back(item);
  endfunction

  // The core is in reset at an edge when rst_n was sampled low two edges
  // before, as the two-flop synchronizer delays assertion and release alike
  always @(posedge clk) begin
    check_event item;
    bit in_reset;
    clk_edge++;
    in_reset = !core_sync[1];
    core_sync = {core_sync[0], rst_n};
    if (in_reset) begin
      // Vectors in flight are lost, but idle slots they passed still count for writes
      if (!core_in_reset) begin
        core_in_reset = 1;
        core_reset_start = $realtime;
        reset_start_edge = clk_edge;
        hold_known = 0;
        table_zero_expected = 1;
        first_access_out = 0;
        foreach (in_flight[i]) begin
          if (in_flight[i] != null) begin
            in_flight[i].lost = 1;
            in_flight[i] = null;
          end
        end
        item = new(EVENT_RESET, clk_edge);
        scoreboard.add(item);
      end
      advance_line(null);
    end else begin
      if (core_in_reset) begin
        core_in_reset = 0;
        core_reset_end = $realtime;
        core_accept_edge = clk_edge;
      end
      item = new(hdr_in_valid ? EVENT_VECTOR : EVENT_IDLE, clk_edge);
      item.entry = hdr_in_table;
      item.data = hdr_in_data;
      if (!hdr_in_valid) begin
        idle_slots++;
      end
      scoreboard.add(item);
      advance_line(item);
    end
  end

  //--------------------------------------------------------------------------
  // Header output, as the next stage samples it

  function automatic void check_header_output();
    check_event expected = in_flight[0];
    bit valid_expected = 0;
    if (expected != null) begin
      valid_expected = (expected.kind == EVENT_VECTOR) && !expected.lost;
    end
    if (!header_checks) begin
      return;
    end
    if (hdr_out_valid !== valid_expected) begin
      fail($sformatf("hdr_out_valid %b at edge %0d, expected %b", hdr_out_valid, clk_edge + 1, valid_expected));
      if (valid_expected) begin
        expected.lost = 1;
      end
      return;
    end
    if (valid_expected) begin
      expected.out_table = hdr_out_table;
      expected.out_data = hdr_out_data;
      expected.captured = 1;
      if (expected.edge_number == core_accept_edge) begin
        first_access_out = 1;
      end
      if (int'(expected.entry) == watch_entry) begin
        if (hdr_out_table === expected.entry && hdr_out_data === expected.data) begin
          watch_unchanged++;
        end else begin
          watch_changed++;
        end
      end
      last_out_table = hdr_out_table;
      last_out_data = hdr_out_data;
      hold_known = 1;
      table_zero_expected = 0;
      valid_outputs++;
    end else if (table_zero_expected && hdr_out_table !== '0) begin
      fail($sformatf("hdr_out_table %0d after core reset, expected 0", hdr_out_table));
    end else if (hold_known && (hdr_out_table !== last_out_table || hdr_out_data !== last_out_data)) begin
      fail($sformatf("hdr_out_table %0d or hdr_out_data changed while hdr_out_valid was low (last table %0d, data %s)",
                     hdr_out_table, last_out_table, hdr_out_data === last_out_data ? "held" : "changed"));
    end
  endfunction

  //--------------------------------------------------------------------------
  // SRAM chip enables, sampled at the edge that ends the SRAM's stage

  // Item in the stage that an SRAM reads in, S1 for the program and S3 and S5 for the units
  function automatic check_event reader(int sram);
    int stage = (sram_unit(sram) < 0) ? 1 : (sram < SRAM_ACTION) ? 3 : 5;
    return read_line[read_line.size() - 1 - stage];
  endfunction

  function automatic void check_sram_enables();
    check_event item;
    logic enable;
    logic write;
    bit in_reset;
    if (!header_checks || !sram_checks) begin
      return;
    end
    in_reset = core_in_reset && clk_edge > reset_start_edge;
    for (int i = 0; i < SRAMS; i++) begin
      enable = sram_enable[i];
      write = sram_write[i];
      item = reader(i);
      if (sram_edges[i] != clk_edge) begin
        fail($sformatf("bench: monitor of %s saw %0d clock edges, the bench %0d", sram_name(i), sram_edges[i],
                       clk_edge));
        sram_edges[i] = clk_edge;
        continue;
      end
      if (item != null && item.kind == EVENT_VECTOR) begin
        // The unit reads are judged with the vector's output, under the same write state
        if (write !== 1'b0) begin
          fail($sformatf("%s write enable %b at edge %0d while the vector of edge %0d reads it", sram_name(i), write,
                         clk_edge, item.edge_number));
        end else if (sram_unit(i) < 0 && enable !== 1'b1) begin
          fail($sformatf("%s chip enable %b at edge %0d, expected 1 for the vector of edge %0d", sram_name(i), enable,
                         clk_edge, item.edge_number));
        end else if (!item.lost) begin
          item.read_enable[i] = enable;
          item.read_seen[i] = 1;
        end
        sram_reads[i] += (enable === 1'b1);
      end else if (enable !== write) begin
        fail($sformatf("%s chip enable %b, write enable %b at edge %0d, with no vector in its stage", sram_name(i),
                       enable, write, clk_edge));
      end else if (write === 1'b1) begin
        if (in_reset) begin
          fail($sformatf("%s written at edge %0d in a core reset", sram_name(i), clk_edge));
        end
        sram_writes[i]++;
      end
    end
  endfunction

  // Write cycles of each SRAM against the writes that the scoreboard has placed
  task automatic check_sram_writes();
    int low;
    int high;
    if (!sram_checks) begin
      return;
    end
    say("SRAM enabled cycles");
    for (int i = 0; i < SRAMS; i++) begin
      low = scoreboard.writes_landed[i];
      high = low + scoreboard.writes_open[i] + scoreboard.writes_pending(i);
      $display("  %s: %0d read cycles, %0d write cycles of %0d to %0d placed", sram_name(i), sram_reads[i],
               sram_writes[i], low, high);
      if (sram_writes[i] < low || sram_writes[i] > high) begin
        fail($sformatf("%s written in %0d cycles, expected %0d to %0d", sram_name(i), sram_writes[i], low, high));
      end
    end
  endtask

  // Every SRAM must have its own monitor, or no enable is checked
  task automatic check_sram_monitors();
    if (!sram_checks) begin
      say("SRAM chip enables not checked, since the run has no +sram_enables");
      return;
    end
    for (int i = 0; i < SRAMS; i++) begin
      if (sram_monitors[i] != 1) begin
        fail($sformatf("bench: %0d chip enable monitors found for %s", sram_monitors[i], sram_name(i)));
      end
    end
    if (sram_strays != 0) begin
      fail($sformatf("bench: %0d chip enable monitors in no known SRAM", sram_strays));
    end
  endtask

  //--------------------------------------------------------------------------
  // Parser

  function automatic vector_t make_vector();
    vector_t v;
    if (directed.size() > 0) begin
      v = directed.pop_front();
    end else if (use_alphabet) begin
      v.entry = TABLE_ID_BITS'(entry_choices[rng.below(entry_choices.size())]);
      v.data = alphabet.vector(rng);
    end else begin
      v = pool[rng.below(pool.size())];
      if (rng.chance(mutate_percent)) begin
        int c;
        c = rng.below(CONTAINERS);
        v.data = set_container(v.data, c, rng.chance(70) ? alphabet.pick(c, rng) : rng.value16());
      end
    end
    if (stamp_serial) begin
      vector_serial++;
      v.data = set_container(v.data, CONTAINERS - 1, 16'(vector_serial));
    end
    return v;
  endfunction

  function automatic void drive_header();
    bit idle;
    vector_t v;
    parser_cycle++;
    if (inject) begin
      idle = 0;
    end else if (idle_once) begin
      idle = 1;
      idle_once = 0;
      idle_once_edge = clk_edge + 1;
    end else if (!traffic_on) begin
      idle = 1;
    end else if (idle_hold) begin
      idle = 0;
    end else if (idle_period > 0) begin
      idle = (parser_cycle % idle_period) == 0;
    end else begin
      idle = rng.chance(idle_percent);
      if (writes_pending && valid_run >= 15) begin
        idle = 1;
      end
    end
    if (idle) begin
      hdr_in_valid = 1'b0;
      hdr_in_table = TABLE_ID_BITS'(rng.below(64));
      for (int c = 0; c < CONTAINERS; c++) begin
        hdr_in_data[c*CONTAINER_BITS +: CONTAINER_BITS] = rng.value16();
      end
      valid_run = 0;
    end else begin
      v = inject ? inject_vector : make_vector();
      inject = 0;
      hdr_in_valid = 1'b1;
      hdr_in_table = v.entry;
      hdr_in_data = v.data;
      valid_run++;
    end
  endfunction

  always @(negedge clk) begin
    check_sram_enables();
    check_header_output();
    scoreboard.process();
    drive_header();
  end

  //--------------------------------------------------------------------------
  // Ring monitor, with a model of the node's framing

  function automatic void resolve(ring_command command, bit taken);
    if (command == null) begin
      return;
    end
    if (command.resolved) begin
      return;
    end
    command.resolved = 1;
    command.taken = taken;
  endfunction

  function automatic void close_frame();
    if (frame_open) begin
      resolve(frame_command, 0);
    end
    frame_open = 0;
    frame_command = null;
  endfunction

  function automatic void drop_word(ring_word word);
    if (word.valid && word.role == ROLE_STATUS) begin
      resolve(word.command, 0);
    end
  endfunction

  function automatic int write_count(logic [3:0] target);
    if (target == TARGET_CLEAR) begin
      return MATCH_ROWS;
    end
    return (is_write(target) && target != TARGET_NOOP) ? 1 : 0;
  endfunction

  function automatic void accept_word(ring_word word);
    check_event item;
    expect_valid = 1;
    expect_first = word.first;
    expect_data = word.data;
    if (word.first) begin
      close_frame();
      frame_open = 1;
      frame_command = word.command;
      frame_target = word.data[24:21];
      frame_remaining = data_words(frame_target);
      frame_eligible = (word.data[31:25] == 0) && (frame_target <= TARGET_CLEAR);
      expect_data[31:25] = word.data[31:25] - 1'b1;
      if (frame_command != null) begin
        frame_command.header_edge = ring_edge;
      end
      if (frame_eligible && frame_command != null) begin
        item = new(EVENT_BOUND, clk_edge);
        item.command = frame_command;
        item.required = handed_total;
        scoreboard.add(item);
      end
    end else if (frame_open && frame_remaining > 0) begin
      frame_remaining--;
    end else if (frame_open) begin
      expect_status = 1;
      expect_may_take = frame_eligible;
      expect_command = frame_command;
      if (frame_command != null) begin
        frame_command.status_edge = ring_edge;
        frame_command.status_time = $realtime;
        frame_command.status_idle = idle_slots;
        if (frame_eligible && write_count(frame_target) > 0) begin
          item = new(EVENT_HANDOVER, clk_edge);
          item.command = frame_command;
          scoreboard.add(item);
        end
      end
      frame_open = 0;
      frame_command = null;
    end else begin
      expect_status = 1;
      expect_command = (word.role == ROLE_STATUS) ? word.command : null;
    end
  endfunction

  // The ring reset goes through the same two-flop delay as the core's
  always @(posedge ring_clk) begin
    ring_word word;
    bit in_reset;
    word = driven;
    ring_edge++;
    expect_valid = 0;
    expect_first = 0;
    expect_status = 0;
    expect_may_take = 0;
    expect_command = null;
    in_reset = !ring_sync[1];
    ring_sync = {ring_sync[0], ring_rst_n};
    if (in_reset) begin
      ring_in_reset = 1;
      drop_word(word);
      close_frame();
    end else begin
      if (ring_in_reset) begin
        ring_in_reset = 0;
        ring_accept_edge = ring_edge;
      end
      if (word.valid) begin
        accept_word(word);
      end
    end
  end


  function automatic logic [RING_BITS-1:0] word_before_hop();
    logic [RING_BITS-1:0] word = expect_data;
    if (expect_first) begin
      word[31:25] = word[31:25] + 1'b1;
    end
    return word;
  endfunction

  function automatic void check_ring_output();
    bit taken;
    if (!ring_checks) begin
      resolve(expect_command, 0);
      return;
    end
    if (!expect_valid) begin
      if (ring_out_valid !== 1'b0 || ring_out_first !== 1'b0) begin
        fail($sformatf("ring_out_valid %b, ring_out_first %b at ring edge %0d, expected 0", ring_out_valid,
                       ring_out_first, ring_edge + 1));
      end else if (ring_hold_known && ring_out_data !== last_ring_out) begin
        fail("ring_out_data changed while ring_out_valid was low");
      end
      return;
    end
    taken = 0;
    if (ring_out_valid !== 1'b1 || ring_out_first !== expect_first) begin
      fail($sformatf("ring_out_valid %b, ring_out_first %b at ring edge %0d, expected 1, %b", ring_out_valid,
                     ring_out_first, ring_edge + 1, expect_first));
    end else if (expect_status) begin
      if (ring_out_data[31:1] !== expect_data[31:1]) begin
        fail($sformatf("status word 0x%08h forwarded as 0x%08h", expect_data, ring_out_data));
      end else if (ring_out_data[0] !== expect_data[0]) begin
        if (expect_may_take && ring_out_data[0] === 1'b1) begin
          taken = 1;
        end else begin
          string owner = "";
          if (expect_command != null) begin
            owner = {" for ", expect_command.describe()};
          end
          fail($sformatf("taken bit of status word 0x%08h changed to %b%s", expect_data, ring_out_data[0],
                         owner));
        end
      end
    end else if (ring_out_data !== expect_data) begin
      fail($sformatf("ring word 0x%08h forwarded as 0x%08h (first %b)", word_before_hop(), ring_out_data,
                     expect_first));
    end
    last_ring_out = ring_out_data;
    ring_hold_known = 1;
    if (expect_command != null) begin
      if (!expect_command.resolved) begin
        resolve(expect_command, taken);
        if (taken) begin
          commands_taken++;
          note_taken(expect_command);
        end
      end
    end
  endfunction

  // A command taken before the node sees the core's flush is discarded.
  // The node sees it within three ring cycles of the core's reset, and
  // takes nothing more until the flush ends, after the reset. A command
  // taken less than three cycles before the core's reset begins is
  // discarded too, since its request still has to pass the core's
  // synchronizer and the two-cycle wait before it can claim a slot.
  function automatic void note_taken(ring_command command);
    realtime since;
    since = command.status_time - core_reset_start;
    if (since > -3 * period_ns && since <= FLUSH_WINDOW) begin
      command.discarded = 1;
      if (since > 0) begin
        say($sformatf("%s taken %0.1f ns into a core reset, so it is discarded", command.describe(), since));
      end else begin
        say($sformatf("%s taken %0.1f ns before a core reset, so it is discarded", command.describe(), -since));
      end
    end else if (since > FLUSH_WINDOW && (core_in_reset || command.status_time < core_reset_end)) begin
      fail($sformatf("%s taken %0.1f ns into a core reset, after the node must see the flush", command.describe(),
                     since));
    end
    if (!command.discarded) begin
      handed_total += write_count(command.target);
    end
    if (command.target == TARGET_NOOP && !core_reset_pending) begin
      unconfirmed.delete();
    end
  endfunction

  function automatic void drive_ring();
    if (ring_queue.size() > 0) begin
      driven = ring_queue.pop_front();
    end else begin
      driven = new(0, 0, 32'(rng.next()), ROLE_IDLE, null);
    end
    ring_in_valid = driven.valid;
    ring_in_first = driven.first;
    ring_in_data = driven.data;
  endfunction

  always @(negedge ring_clk) begin
    check_ring_output();
    drive_ring();
  end

  //--------------------------------------------------------------------------
  // Controller

  function automatic void queue_word(bit first, logic [RING_BITS-1:0] data, word_role_t role,
                                     ring_command command);
    ring_word word;
    for (int gap = 0; gap < 3 && rng.chance(ring_gap_percent); gap++) begin
      word = new(0, 0, 32'(rng.next()), ROLE_IDLE, null);
      ring_queue.push_back(word);
    end
    word = new(1, first, data, role, command);
    ring_queue.push_back(word);
  endfunction

  function automatic void queue_command(ring_command command);
    queue_word(1, command.header(), ROLE_HEADER, command);
    for (int k = 0; k < data_words(command.target); k++) begin
      queue_word(0, command.data(k), ROLE_DATA, command);
    end
    queue_word(0, command.status, ROLE_STATUS, command);
  endfunction

  task automatic wait_resolved(ring_command command);
    while (!command.resolved) begin
      @(negedge ring_clk);
    end
  endtask

  task automatic ring_cycles(int count);
    repeat (count) begin
      @(negedge ring_clk);
    end
  endtask

  task automatic clk_cycles(int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  // Resume a quarter period after a rising edge, clear of both sampling points
  task automatic between_edges();
    @(posedge clk);
    #(period_ns * 0.25);
  endtask

  // No reset in the last few ring cycles, as the node sees it
  function automatic bit resets_settled();
    return rst_n && ring_rst_n && ($realtime - core_release_time > 80ns)
           && ($realtime - ring_release_time > 80ns);
  endfunction

  // Unused address bits carry noise when asked
  function automatic void add_noise(ring_command command);
    logic [20:0] noise = 21'(rng.next());
    case (command.target)
      TARGET_PROGRAM: command.address[20:6] = noise[20:6];
      TARGET_MATCH: command.address[20:11] = noise[20:11];
      TARGET_ACTION: command.address[20:7] = noise[20:7];
      TARGET_REGISTER: command.address[20:8] = noise[20:8];
      default: command.address = noise;
    endcase
  endfunction

  // Log each write to this stage until a no-op confirms it
  function automatic void note_sent(ring_command template);
    if (template.hop != 0 || !is_write(template.target)) begin
      return;
    end
    foreach (unconfirmed[i]) begin
      if (unconfirmed[i] == template) begin
        return;
      end
    end
    unconfirmed.push_back(template);
  endfunction

  // Send until taken, one command in flight
  task automatic send(ring_command template, output ring_command attempt);
    bit must_take;
    realtime started;
    note_sent(template);
    must_take = stage_quiet && resets_settled();
    started = $realtime;
    if (write_count(template.target) > 0) begin
      writes_pending = 1;
    end
    forever begin
      attempt = template.copy();
      if (rng.chance(address_noise)) begin
        add_noise(attempt);
      end
      queue_command(attempt);
      wait_resolved(attempt);
      if (attempt.taken) begin
        break;
      end
      commands_refused++;
      if (must_take && resets_settled()) begin
        fail($sformatf("%s refused although no earlier command was pending", attempt.describe()));
      end
      must_take = 0;
      if ($realtime - started > 60us) begin
        fail($sformatf("%s never taken", attempt.describe()));
        break;
      end
      ring_cycles(1 + rng.below(3));
    end
    if (attempt.taken) begin
      stage_quiet = (template.target == TARGET_NOOP);
      if (template.target == TARGET_NOOP) begin
        writes_pending = 0;
      end else begin
        ring_cycles(post_write_pause);
      end
    end
  endtask

  // Two commands at the ring's full rate, the refused one sent again
  task automatic send_pair(controller_request request);
    ring_command first_attempt;
    ring_command second_attempt;
    ring_command ignored;
    bit must_take;
    note_sent(request.first);
    note_sent(request.second);
    first_attempt = request.first.copy();
    second_attempt = request.second.copy();
    must_take = stage_quiet && resets_settled();
    writes_pending = 1;
    queue_command(first_attempt);
    queue_command(second_attempt);
    wait_resolved(first_attempt);
    wait_resolved(second_attempt);
    request.second_refused = !second_attempt.taken;
    stage_quiet = 0;
    if (!first_attempt.taken) begin
      if (must_take) begin
        fail($sformatf("%s refused although no earlier command was pending", first_attempt.describe()));
      end
      if (second_attempt.taken) begin
        fail("bench: the second of a pair was taken after the first was refused");
      end
      send(request.first, ignored);
      send(request.second, ignored);
    end else if (!second_attempt.taken) begin
      commands_refused++;
      send(request.second, ignored);
    end
  endtask

  // A write, then at once a command for a later stage that passes while the write is held
  task automatic send_passing(controller_request request);
    ring_command write_attempt;
    ring_command passing;
    bit must_take;
    note_sent(request.first);
    write_attempt = request.first.copy();
    passing = request.second.copy();
    must_take = stage_quiet && resets_settled();
    writes_pending = 1;
    queue_command(write_attempt);
    queue_command(passing);
    wait_resolved(write_attempt);
    wait_resolved(passing);
    stage_quiet = 0;
    if (!write_attempt.taken) begin
      if (must_take) begin
        fail($sformatf("%s refused although no earlier command was pending", write_attempt.describe()));
      end
      send(request.first, request.attempt);
    end
  endtask

  initial begin : controller
    controller_request request;
    forever begin
      @(negedge ring_clk);
      while (requests.size() > 0) begin
        request = requests.pop_front();
        case (request.kind)
          REQUEST_SEND: send(request.first, request.attempt);
          REQUEST_PAIR: send_pair(request);
          REQUEST_PASSING: send_passing(request);
          default: begin
            note_sent(request.first);
            request.attempt = request.first.copy();
            queue_command(request.attempt);
            wait_resolved(request.attempt);
          end
        endcase
        request.done = 1;
      end
    end
  end

  task automatic submit(controller_request request);
    requests.push_back(request);
    while (!request.done) begin
      @(negedge ring_clk);
    end
  endtask

  task automatic put(ring_command command);
    controller_request request;
    request = new(REQUEST_SEND, command, null);
    submit(request);
  endtask

  // Until taken, and the attempt that was
  task automatic put_attempt(ring_command command, output ring_command attempt);
    controller_request request;
    request = new(REQUEST_SEND, command, null);
    submit(request);
    attempt = request.attempt;
  endtask

  // Once, whatever comes back
  task automatic transmit(ring_command command, output ring_command attempt);
    controller_request request;
    request = new(REQUEST_ONCE, command, null);
    submit(request);
    attempt = request.attempt;
  endtask

  task automatic put_pair(ring_command first, ring_command second, output bit second_refused);
    controller_request request;
    request = new(REQUEST_PAIR, first, second);
    submit(request);
    second_refused = request.second_refused;
  endtask

  task automatic put_passing(ring_command write, ring_command passing);
    controller_request request;
    request = new(REQUEST_PASSING, write, passing);
    submit(request);
  endtask

  // A no-op that returns taken shows every earlier write is done
  task automatic finish_writes();
    put(noop_command());
  endtask

  task automatic put_all(ring_command commands [$]);
    foreach (commands[i]) begin
      put(commands[i]);
    end
  endtask

  // Resend every write sent since the last no-op taken before the core reset
  task automatic resend_after_core_reset();
    ring_command commands [$];
    commands = unconfirmed;
    unconfirmed.delete();
    core_reset_pending = 0;
    say($sformatf("controller resends the %0d writes not confirmed before the core reset", commands.size()));
    put_all(commands);
  endtask

  // A no-op after a core reset must not wait on a discarded command
  task automatic noop_within(realtime limit);
    finish_writes();
    if ($realtime - core_release_time > limit) begin
      fail($sformatf("no-op returned taken %0.1f ns after the core reset ended, bound %0.1f ns",
                     $realtime - core_release_time, limit));
    end else begin
      say($sformatf("no-op taken %0.1f ns after the core reset ended", $realtime - core_release_time));
    end
  endtask

  //--------------------------------------------------------------------------
  // Scenario helpers

  task automatic traffic(int cycles);
    traffic_on = 1;
    clk_cycles(cycles);
  endtask

  task automatic drain();
    realtime started;
    started = $realtime;
    traffic_on = 0;
    clk_cycles(LATENCY + 4);
    scoreboard.process();
    while (!scoreboard.idle() && $realtime - started < 20us) begin
      clk_cycles(16);
      scoreboard.process();
    end
    if (!scoreboard.idle()) begin
      fail($sformatf("scoreboard stuck with %0d events left", scoreboard.events.size()));
    end
  endtask

  // Ring reset of whole cycles at a random phase of ring_clk
  task automatic ring_reset(int cycles);
    @(posedge ring_clk);
    #(RING_PERIOD * (0.05 + 0.9 * real'(rng.below(1000)) / 1000.0));
    ring_rst_n = 1'b0;
    #(RING_PERIOD * cycles);
    ring_rst_n = 1'b1;
    ring_release_time = $realtime;
  endtask

  task automatic assert_core_reset();
    rst_n = 1'b0;
    core_reset_pending = 1;
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    core_release_time = $realtime;
    core_release_edge = clk_edge + 1;
  endtask

  // Core reset of whole cycles at a random phase of clk
  task automatic core_reset_pulse(int cycles);
    @(posedge clk);
    #(period_ns * (0.05 + 0.9 * real'(rng.below(1000)) / 1000.0));
    assert_core_reset();
    #(period_ns * cycles);
    release_core_reset();
  endtask

  // The first vector accepted after release is the one sampled two edges after it
  task automatic check_first_access();
    while (clk_edge < core_release_edge + LATENCY + 4) begin
      @(negedge clk);
    end
    if (core_accept_edge != core_release_edge + 2) begin
      fail($sformatf("bench: first accepted edge %0d, release sampled at %0d", core_accept_edge, core_release_edge));
    end
    if (!first_access_out) begin
      fail($sformatf("the vector at the first accepted edge %0d after the core reset did not leave the stage",
                     core_accept_edge));
    end
  endtask

  task automatic setup_directed();
    ring_command commands [$];
    say("clear, then the directed programs, actions and match entries");
    directed_data.setup_commands(commands);
    put_all(commands);
    finish_writes();
    say($sformatf("setup done, %0d commands taken, %0d refused and sent again", commands_taken,
                  commands_refused));
  endtask

  function automatic void directed_traffic(int choices [$]);
    alphabet.directed();
    use_alphabet = 1;
    entry_choices = choices;
  endfunction

  //--------------------------------------------------------------------------
  // Table semantics

  task automatic test_tables();
    int choices [$];
    int cases;
    say("model against hand-worked cases");
    cases = directed_data.check_model(directed);
    say($sformatf("%0d hand-worked cases checked", cases));
    setup_directed();
    choices = directed_data.ids;
    choices.push_back(0);
    choices.push_back(40);
    choices.push_back(63);
    directed_traffic(choices);
    idle_percent = 5;
    say("random vectors over every directed entry");
    traffic(8000);
    drain();
  endtask

  //--------------------------------------------------------------------------
  // Gateway and key selects over every container, and every opcode in every slot

  task automatic test_selects();
    select_sweep sweep;
    ring_command commands [$];
    entry_t entries [$];
    sweep = new();
    say("clear and action rows with every opcode in every slot");
    commands.push_back(clear_command());
    for (int u = 0; u < UNITS; u++) begin
      for (int index = 1; index <= 10; index++) begin
        commands.push_back(action_command(u, index, sweep.action_row(u, index)));
      end
    end
    put_all(commands);
    sweep.fill(alphabet);
    use_alphabet = 1;
    entry_choices = sweep.ids;
    idle_percent = 3;
    for (int phase = 0; phase < 2; phase++) begin
      say($sformatf("phase %0d: sweep programs and their entries", phase));
      commands.delete();
      foreach (sweep.ids[e]) begin
        commands.push_back(program_command(sweep.ids[e], sweep.program_row(phase, e)));
      end
      sweep.entries(phase, entries);
      foreach (entries[i]) begin
        commands.push_back(entry_command(entries[i], 1));
      end
      put_all(commands);
      finish_writes();
      say($sformatf("phase %0d: traffic", phase));
      traffic(3500);
      traffic_on = 0;
    end
    drain();
  endtask

  //--------------------------------------------------------------------------
  // A live program entry moves a table between units

  task automatic test_program_swap();
    setup_directed();
    say("unit 1 entries for unit 0 keys, and program 30");
    for (int i = 0; i < 6; i++) begin
      put(entry_command(make_entry(1, i % 4, directed_data.unit_key(0, i), 9 - i, 16'h5100 + i, 16'h5200 + i), 1));
    end
    put(program_command(30, directed_data.swap_program(0)));
    finish_writes();
    directed_traffic('{30, 30, 30, 30, 30, 1, 17});
    idle_percent = 3;
    traffic(300);
    for (int round = 0; round < 10; round++) begin
      say($sformatf("rewrite program 30 under traffic, table 1 to unit %0d", (round + 1) % 2));
      put(program_command(30, directed_data.swap_program(round % 2 == 0)));
      if (round % 3 != 2) begin
        finish_writes();
      end
      clk_cycles(100 + rng.below(200));
    end
    finish_writes();
    traffic(300);
    drain();
  endtask

  //--------------------------------------------------------------------------
  // Every target written while vectors flow

  task automatic test_ring_writes();
    entry_t first_tag;
    entry_t second_tag;
    ring_command attempt;
    ring_command command;
    ring_command commands [$];
    setup_directed();
    directed_traffic('{1, 3, 8, 9, 17, 18, 20, 24, 1, 1});
    alphabet.values[0].push_back(16'h0af0);
    alphabet.values[0].push_back(16'hf50f);
    alphabet.values[0].push_back(16'hffff);
    idle_percent = 4;
    traffic(200);

    // Replace then delete an entry in one row. The tags 0x0af0 and 0xf50f
    // share a row in every way, and their OR would read as 0xffff.
    say("replace a match entry in its row, then delete it");
    first_tag = make_entry(0, 2, {32'h0, 16'h00b0, 16'h0af0}, 5, 16'h00f0, 16'h00f1);
    second_tag = make_entry(0, 2, {32'h0, 16'h00b0, 16'hf50f}, 2, 16'h000f, 16'h001f);
    if (hash(first_tag.key, 2) != hash(second_tag.key, 2)) begin
      fail("bench: replacement tags do not share a row");
    end
    put(entry_command(first_tag, 1));
    finish_writes();
    clk_cycles(150);
    put(entry_command(second_tag, 1));
    finish_writes();
    clk_cycles(150);
    put(entry_command(second_tag, 0));
    clk_cycles(150);

    // Action, program and register targets
    say("rewrite an action row, a program entry and the registers");
    put(action_command(0, 3, set_next(set_slot(directed_data.action_row(0, 3), 19, OP_ADD, 0), 7, 1)));
    put(program_command(9, set_default_next(set_table(directed_data.program_row(9), 0,
        gated(root(U0, 12), GATEWAY_MASKED, 4, 16'h0100, 16'h0f00)), 59)));
    put(register_command(REGISTER_GATEWAY_SKIP, 8'hff));
    put(register_command(77, 8'h3c));
    finish_writes();
    clk_cycles(200);

    // Unused address bits and gaps between words
    say("noise in unused address bits and gaps between words");
    address_noise = 100;
    ring_gap_percent = 40;
    put(action_command(0, 3, directed_data.action_row(0, 3)));
    put(program_command(9, directed_data.program_row(9)));
    put(entry_command(first_tag, 1));
    put(register_command(REGISTER_GATEWAY_SKIP, 8'h00));
    finish_writes();
    address_noise = 0;
    ring_gap_percent = 0;
    clk_cycles(200);

    // Commands for later stages
    say("commands for later stages pass with hop lowered");
    command = program_command(9, '1);
    command.hop = 1;
    transmit(command, attempt);
    command = entry_command(second_tag, 1);
    command.hop = 5;
    command.status[0] = 1'b1;
    transmit(command, attempt);
    command = noop_command();
    command.hop = 127;
    transmit(command, attempt);
    command = clear_command();
    command.hop = 64;
    transmit(command, attempt);

    // Reserved targets
    say("reserved targets are never taken");
    for (int target = 6; target < 16; target += 3) begin
      transmit(raw_command($sformatf("reserved target %0d", target), 4'(target), 0), attempt);
    end

    // Abandoned command and stray words
    say("an abandoned command and stray words are not taken");
    attempt = entry_command(second_tag, 1).copy();
    queue_word(1, attempt.header(), ROLE_HEADER, attempt);
    queue_word(0, attempt.data(0), ROLE_DATA, attempt);
    queue_word(0, attempt.data(1), ROLE_DATA, attempt);
    finish_writes();
    if (attempt.taken) begin
      fail("abandoned command taken");
    end
    for (int i = 0; i < 3; i++) begin
      queue_word(0, 32'(rng.next()) & ~32'h1, ROLE_STRAY, null);
    end
    finish_writes();
    clk_cycles(100);

    // Clear under traffic, then entries again
    say("clear under traffic");
    idle_percent = 20;
    put(clear_command());
    finish_writes();
    idle_percent = 4;
    clk_cycles(200);
    say("entries written again after the clear");
    foreach (directed_data.entries[i]) begin
      if (i % 2 == 0) begin
        commands.push_back(entry_command(directed_data.entries[i], 1));
      end
    end
    commands.push_back(entry_command(second_tag, 1));
    put_all(commands);
    finish_writes();
    traffic(400);
    drain();
  endtask

  //--------------------------------------------------------------------------
  // Pairs of commands at the ring's full rate

  task automatic test_back_to_back();
    bit refused;
    int refusals;
    entry_t entry;
    entry_t fresh;
    ring_command passing;
    refusals = 0;
    setup_directed();
    directed_traffic('{1, 17, 20, 1, 8});
    alphabet.values[0].push_back(16'h0a0a);
    alphabet.values[0].push_back(16'h0a0b);
    idle_percent = 4;
    traffic(200);
    entry = directed_data.entries[4];
    for (int round = 0; round < 6; round++) begin
      idle_percent = (round % 2 == 0) ? 4 : 40;

      // Delete then write the same entry
      say($sformatf("round %0d: delete then write one match entry", round));
      put_pair(entry_command(entry, 0), entry_command(entry, 1), refused);
      refusals += refused;
      finish_writes();
      clk_cycles(60);

      // Write an action, then the entry that uses it
      say($sformatf("round %0d: an action, then the entry that uses it", round));
      fresh = make_entry(0, round % 4, directed_data.unit_key(0, 10 + round % 2), 15, 16'h0f00 + round,
                         16'h0f10 + round);
      put_pair(action_command(0, 15, set_next(set_slot(directed_data.action_row(0, 1 + round), 23, OP_SET, 24),
                                              round, 1)),
               entry_command(fresh, 1), refused);
      refusals += refused;
      finish_writes();
      clk_cycles(60);

      // A program, then an action
      say($sformatf("round %0d: a program, then an action", round));
      put_pair(program_command(1, set_default_next(directed_data.program_row(1), 44 + round)),
               action_command(1, 10, set_slot(directed_data.action_row(1, 10), 14, OP_XOR, 16 + round)), refused);
      refusals += refused;
      finish_writes();
      clk_cycles(60);

      // Commands for later stages pass while a write is held
      say($sformatf("round %0d: commands for later stages pass a held write", round));
      passing = (round % 2 == 0) ? program_command(17, '1) : entry_command(fresh, 0);
      passing.hop = HOP_BITS'(1 + round);
      put_passing(action_command(0, 15, set_slot(directed_data.action_row(0, 1 + round), 22, OP_OR, 24)), passing);
      passing = action_command(1, 10, '1);
      passing.hop = 2;
      put_passing(entry_command(make_entry(0, round % 4, directed_data.unit_key(0, 10 + (round + 1) % 2), 15 - round,
                                           16'h0e00 + round, 16'h0e10 + round), 1), passing);
      finish_writes();
      clk_cycles(60);
    end
    say($sformatf("%0d second commands refused and sent again", refusals));
    traffic(200);
    drain();
  endtask

  //--------------------------------------------------------------------------
  // Core reset alone in mid-traffic

  task automatic reprogram_some();
    foreach (directed_data.ids[i]) begin
      if (directed_data.ids[i] <= 8 || directed_data.ids[i] == 17 || directed_data.ids[i] == 20) begin
        put(program_command(directed_data.ids[i], directed_data.program_row(directed_data.ids[i])));
      end
    end
    finish_writes();
  endtask

  // Let idle slots through again and check the first vector after release
  task automatic resume_after_core_reset();
    clk_cycles(4);
    idle_hold = 0;
    check_first_access();
    say($sformatf("at the reset %0d writes were discarded and %0d may or may not have landed",
                  scoreboard.reset_dropped, scoreboard.reset_unknown));
  endtask

  function automatic key_t value_key(int unit, logic [15:0] value);
    return (unit == 0) ? {32'h0, 16'h00b0, value} : {32'h0, 16'h00d0, value};
  endfunction

  // Probe vectors on both units, queued ahead of the generated traffic
  function automatic void probe_keys(int entry, key_t unit0_key, key_t unit1_key, int count);
    vector_t v;
    v.entry = TABLE_ID_BITS'(entry);
    v.data = directed_data.plain_vector();
    for (int part = 0; part < 2; part++) begin
      v.data = set_container(v.data, part, unit0_key[16*part +: 16]);
      v.data = set_container(v.data, 2 + part, unit1_key[16*part +: 16]);
    end
    repeat (count) begin
      directed.push_back(v);
    end
  endfunction

  function automatic void probe(int entry, logic [15:0] unit0_value, logic [15:0] unit1_value, int count);
    probe_keys(entry, value_key(0, unit0_value), value_key(1, unit1_value), count);
  endfunction

  function automatic bit row_used(int unit, int way, int row);
    foreach (directed_data.entries[i]) begin
      if (directed_data.entries[i].unit == unit && directed_data.entries[i].way == way
          && int'(hash(directed_data.entries[i].key, way)) == row) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Key value for a row of a way, or with row -1 for any unused row but 0
  function automatic logic [15:0] value_in_row(int unit, int way, int row, int start);
    for (int value = start; value < 65536; value++) begin
      int landed;
      landed = int'(hash(value_key(unit, 16'(value)), way));
      if ((row >= 0 && landed == row) || (row < 0 && landed != 0 && !row_used(unit, way, landed))) begin
        return 16'(value);
      end
    end
    fail("bench: no key value for the row");
    return 16'(start);
  endfunction

  function automatic void pin_writes(int required, string reason);
    check_event item;
    item = new(EVENT_PIN, clk_edge);
    item.required = required;
    item.reason = reason;
    scoreboard.add(item);
  endfunction

  // Four-cycle reset with vectors in every cycle around it
  task automatic reset_mid_traffic();
    say("core reset of four cycles in mid-traffic, vectors in the first cycles after it");
    idle_hold = 1;
    core_reset_pulse(4);
    resume_after_core_reset();
    clk_cycles(100);
    resend_after_core_reset();
    say("programs written again");
    reprogram_some();
    clk_cycles(200);
  endtask

  // A status word that reaches the node just after the core's reset begins,
  // before the node can see the flush
  task automatic discard_at_reset_start();
    ring_command attempt;
    say("match write whose status word reaches the node 1 ns after a core reset begins");
    idle_hold = 1;
    clk_cycles(20);
    attempt = entry_command(make_entry(1, 0, directed_data.unit_key(1, 13), 3, 16'h3131, 16'h1313), 1).copy();
    note_sent(attempt);
    stage_quiet = 0;
    queue_command(attempt);
    while (ring_queue.size() > 0) begin
      @(negedge clk);
    end
    assert_core_reset();
    #(period_ns * 4);
    release_core_reset();
    wait_resolved(attempt);
    if (attempt.taken && !attempt.discarded) begin
      fail($sformatf("bench: %s taken %0.1f ns after the core reset began", attempt.describe(),
                     attempt.status_time - core_reset_start));
    end
    if (attempt.taken) begin
      say($sformatf("status word %0.1f ns after the reset began, taken", attempt.status_time - core_reset_start));
    end else begin
      say($sformatf("status word %0.1f ns after the reset began, not taken", attempt.status_time - core_reset_start));
    end
    resume_after_core_reset();
    noop_within(1us);
    reprogram_some();
    say("the match write is not visible until the controller sends it again");
    probe(17, 16'h0a01, 16'h0c0d, 20);
    traffic(200);
    resend_after_core_reset();
    finish_writes();
    probe(17, 16'h0a01, 16'h0c0d, 20);
    traffic(200);
  endtask

  // A program write held back from every idle slot, then a short reset
  task automatic discard_program();
    ring_command attempt;
    program_row_t row;
    say("program 44 taken while no idle slot is free, then a core reset of four cycles");
    row = set_default_next(directed_data.program_row(1), 9);
    idle_hold = 1;
    clk_cycles(20);
    transmit(program_command(44, row), attempt);
    if (!attempt.taken) begin
      fail($sformatf("%s with the stage quiet was not taken", attempt.describe()));
    end
    stage_quiet = 0;
    clk_cycles(10 + rng.below(40));
    core_reset_pulse(4);
    resume_after_core_reset();

    say("entry 44 passes vectors unchanged, since its program write was discarded");
    watch_entry = 44;
    watch_unchanged = 0;
    watch_changed = 0;
    repeat (20) begin
      directed.push_back(vector_t'({6'd44, directed_data.plain_vector()}));
    end
    noop_within(1us);
    clk_cycles(200);
    if (watch_unchanged < 20 || watch_changed != 0) begin
      fail($sformatf("entry 44 after the reset: %0d vectors unchanged, %0d rewritten", watch_unchanged,
                     watch_changed));
    end
    reprogram_some();

    say("program 44 lands when the controller sends it again");
    resend_after_core_reset();
    finish_writes();
    watch_unchanged = 0;
    watch_changed = 0;
    repeat (20) begin
      directed.push_back(vector_t'({6'd44, directed_data.plain_vector()}));
    end
    clk_cycles(200);
    if (watch_changed < 20 || watch_unchanged != 0) begin
      fail($sformatf("entry 44 after its program was sent again: %0d vectors unchanged, %0d rewritten",
                     watch_unchanged, watch_changed));
    end
    watch_entry = -1;
  endtask

  // A clear cut short by a core reset leaves the rows it has not reached
  task automatic discard_clear();
    ring_command attempt;
    ring_command commands [$];
    longint first_idle;
    int rows;
    int handed_before;
    int kept;
    say("clear taken, then a core reset of four cycles after about 64 of its 256 rows");
    idle_hold = 1;
    clk_cycles(20);
    handed_before = handed_total;
    transmit(clear_command(), attempt);
    if (!attempt.taken) begin
      fail($sformatf("%s with the stage quiet was not taken", attempt.describe()));
    end
    stage_quiet = 0;

    // The request is in the core well before the first idle slot, so each
    // idle slot from then on writes one row
    clk_cycles(30);
    first_idle = idle_slots;
    idle_period = 16;
    idle_hold = 0;
    while (idle_slots - first_idle < 60 + rng.below(10)) begin
      @(negedge clk);
    end
    idle_hold = 1;
    clk_cycles(3);
    rows = int'(idle_slots - first_idle);
    pin_writes(handed_before + rows, $sformatf("the clear claims each of the %0d idle slots after its request", rows));
    idle_period = 0;
    clk_cycles(2 + rng.below(20));
    core_reset_pulse(4);
    resume_after_core_reset();

    kept = 0;
    foreach (directed_data.entries[i]) begin
      kept += int'(hash(directed_data.entries[i].key, directed_data.entries[i].way)) >= rows;
    end
    say($sformatf("the clear does not resume: rows 0 to %0d are clear, %0d directed entries above them stay",
                  rows - 1, kept));
    noop_within(1us);
    reprogram_some();
    traffic(2000);

    say("the clear and the entries written again");
    resend_after_core_reset();
    foreach (directed_data.entries[i]) begin
      commands.push_back(entry_command(directed_data.entries[i], 1));
    end
    put_all(commands);
    finish_writes();
    clk_cycles(200);
  endtask

  // A write taken before a long reset, and a command sent in the reset
  task automatic discard_in_long_reset();
    ring_command attempt;
    ring_command during_reset;
    realtime reset_end;
    say("match write taken while no idle slot is free, then a core reset of 96 cycles with a command sent in it");
    idle_hold = 1;
    clk_cycles(20);
    transmit(entry_command(make_entry(0, 1, directed_data.unit_key(0, 12), 4, 16'h4242, 16'h2424), 1), attempt);
    if (!attempt.taken) begin
      fail($sformatf("%s with the stage quiet was not taken", attempt.describe()));
    end
    stage_quiet = 0;
    clk_cycles(rng.below(30));
    @(posedge clk);
    #(period_ns * 0.6);
    assert_core_reset();
    fork
      begin
        #(period_ns * 96);
        release_core_reset();
        reset_end = $realtime;
      end
      begin
        clk_cycles(8);
        idle_hold = 0;
        clk_cycles(80);
        idle_hold = 1;
      end
      begin
        clk_cycles(32);
        transmit(register_command(REGISTER_GATEWAY_SKIP, 8'h5a), during_reset);
      end
    join
    resume_after_core_reset();
    if (during_reset.status_time > reset_end) begin
      fail("bench: the command sent during the core reset ended after it");
    end
    if (during_reset.taken) begin
      fail($sformatf("%s taken during the core reset", during_reset.describe()));
    end

    say("entries pass unchanged until their programs are written again");
    traffic(200);
    noop_within(1us);
    reprogram_some();
    say("the discarded match write is not visible");
    probe(17, 16'h0a0c, 16'h0c0c, 20);
    traffic(200);
    say("the match write lands when the controller sends it again");
    resend_after_core_reset();
    finish_writes();
    probe(17, 16'h0a0c, 16'h0c0c, 20);
    traffic(200);
  endtask

  // Row 0 of every way holds an entry, so a write that went to a reset
  // address would show
  key_t row_zero_key [UNITS][WAYS];

  task automatic fill_row_zero();
    ring_command commands [$];
    say("entries in row 0 of every way");
    for (int u = 0; u < UNITS; u++) begin
      for (int w = 0; w < WAYS; w++) begin
        foreach (directed_data.entries[i]) begin
          if (directed_data.entries[i].unit == u && directed_data.entries[i].way == w
              && hash(directed_data.entries[i].key, w) == 0) begin
            row_zero_key[u][w] = directed_data.entries[i].key;
          end
        end
        if (!row_used(u, w, 0)) begin
          row_zero_key[u][w] = value_key(u, value_in_row(u, w, 0, 16'h2000));
          commands.push_back(entry_command(make_entry(u, w, row_zero_key[u][w], 1 + w + 2 * u,
                                                      16'h0e00 + 16'(16 * u + w), 16'h0f00 + 16'(16 * u + w)), 1));
        end
      end
    end
    put_all(commands);
    finish_writes();
  endtask

  function automatic void probe_row_zero(int count);
    for (int w = 0; w < WAYS; w++) begin
      probe_keys(17, row_zero_key[0][w], row_zero_key[1][w], count);
    end
  endfunction

  // Reset placed just before a rising edge: the one that writes the match
  // row, or two edges earlier, so that the core's reset begins at the write
  task automatic reset_near_strobe(bit early, int way);
    ring_command attempt;
    logic [15:0] value;
    entry_t target;
    longint slot_edge;
    value = value_in_row(0, way, -1, 16'h3000 + 16'(way * 16'h100));
    target = make_entry(0, way, value_key(0, value), 5, 16'h5150 + 16'(way), 16'h1510 + 16'(way));
    if (early) begin
      say($sformatf("core reset 0.1 ns before the edge after the idle slot that a write to way %0d row %0d claims",
                    way, hash(target.key, way)));
    end else begin
      say($sformatf("core reset 0.3 ns before the edge that writes way %0d row %0d", way, hash(target.key, way)));
    end
    idle_hold = 1;
    clk_cycles(20);
    transmit(entry_command(target, 1), attempt);
    if (!attempt.taken) begin
      fail($sformatf("%s with the stage quiet was not taken", attempt.describe()));
    end
    stage_quiet = 0;

    // One idle slot, long after the request reached the core
    clk_cycles(30);
    between_edges();
    idle_once = 1;
    @(negedge clk);
    #(period_ns * 0.1);
    slot_edge = idle_once_edge;
    if (idle_once) begin
      fail("bench: the single idle slot was not driven");
    end
    if (early) begin
      wait (clk_edge == slot_edge);
      #(period_ns - 0.1);
    end else begin
      wait (clk_edge == slot_edge + 2);
      pin_writes(handed_total, "the match write lands before the core reset begins");
      #(period_ns - 0.3);
    end
    assert_core_reset();
    #(period_ns * 4);
    release_core_reset();
    resume_after_core_reset();
    say($sformatf("idle slot at edge %0d, reset first sampled at edge %0d", slot_edge, core_release_edge - 4));
    if (core_release_edge - 4 != slot_edge + (early ? 1 : 3)) begin
      fail("bench: core reset not placed at the intended edge");
    end
    noop_within(1us);

    // A write that may or may not have landed is sent again before lookups read its row
    if (early) begin
      resend_after_core_reset();
      finish_writes();
    end
    reprogram_some();
    say("row 0 of every way keeps its entry, and the written row holds the new one");
    probe_row_zero(5);
    probe(17, value, 16'h0c01, 10);
    traffic(300);
    if (!early) begin
      resend_after_core_reset();
      finish_writes();
    end
  endtask

  task automatic test_core_reset();
    setup_directed();
    directed_traffic('{1, 3, 8, 17, 20, 40, 44});
    stamp_serial = 1;
    idle_percent = 5;
    traffic(300);
    reset_mid_traffic();
    discard_at_reset_start();
    discard_program();
    discard_clear();
    discard_in_long_reset();
    fill_row_zero();
    reset_near_strobe(0, 2);
    reset_near_strobe(1, 1);
    traffic(400);
    drain();
  endtask

  //--------------------------------------------------------------------------
  // Two core resets in quick succession

  localparam int PAIR_PROGRAM_ENTRY = 44;
  localparam int PAIR_CLEAR_ENTRY = 52;

  // Timing of one pair, in ns and clk cycles
  typedef struct {
    real gap;
    int first_hold;
    int second_hold;
    real offset;
  } reset_pair_t;

  int pair_number;
  int pair_commands_taken;
  int pair_commands_refused;

  // Draw a gap and the status word's place after the second fall from
  // the given ranges, and hold lengths of 4 to 9 cycles
  function automatic reset_pair_t draw_pair(real gap_low, real gap_high, real offset_low, real offset_high);
    reset_pair_t pair;
    gap_low = (gap_low < RING_PERIOD + 0.2) ? RING_PERIOD + 0.2 : gap_low;
    gap_high = (gap_high > 20 * RING_PERIOD - 0.2) ? 20 * RING_PERIOD - 0.2 : gap_high;
    pair.gap = gap_low + (gap_high - gap_low) * real'(rng.below(1000)) / 1000.0;
    pair.offset = offset_low + (offset_high - offset_low) * real'(rng.below(1000)) / 1000.0;
    pair.first_hold = 4 + rng.below(6);
    pair.second_hold = 4 + rng.below(6);

    // Keep rst_n high for at least one cycle between the two resets
    while ((pair.first_hold + 1) * period_ns > pair.gap) begin
      pair.first_hold--;
    end
    return pair;
  endfunction

  function automatic string pair_text(reset_pair_t pair);
    return $sformatf("falls %0.1f ns apart, held %0d and %0d cycles", pair.gap, pair.first_hold, pair.second_hold);
  endfunction

  // Move an rst_n edge earlier when it lies within 5% of a period of a rising clk edge
  function automatic real clear_of_clk(real moment);
    real phase;
    phase = (moment - 0.5 * period_ns) / period_ns;
    phase = phase - $floor(phase);
    if (phase < 0.05 || phase > 0.95) begin
      return moment - 0.1 * period_ns;
    end
    return moment;
  endfunction

  // Queue a command with its status word set to reach the node a chosen
  // time after the second rst_n fall, and drive both core resets
  task automatic command_across_reset_pair(ring_command attempt, ref reset_pair_t pair);
    ring_word word;
    real status_time;
    real first_fall;
    real second_fall;
    int words;
    while (ring_queue.size() > 0) begin
      @(negedge ring_clk);
    end
    idle_hold = 1;

    // Place the first fall after the header, so the node takes the header
    @(posedge ring_clk);
    words = data_words(attempt.target) + 1;
    while (words * RING_PERIOD < pair.offset + pair.gap + 2.0) begin
      words++;
    end
    queue_word(1, attempt.header(), ROLE_HEADER, attempt);
    for (int k = 0; k < data_words(attempt.target); k++) begin
      queue_word(0, attempt.data(k), ROLE_DATA, attempt);
    end
    repeat (words - 1 - data_words(attempt.target)) begin
      word = new(0, 0, 32'(rng.next()), ROLE_IDLE, null);
      ring_queue.push_back(word);
    end
    queue_word(0, attempt.status, ROLE_STATUS, attempt);
    status_time = $realtime + RING_PERIOD * (words + 1);
    second_fall = clear_of_clk(status_time - pair.offset);
    first_fall = clear_of_clk(second_fall - pair.gap);
    pair.offset = status_time - second_fall;
    pair.gap = second_fall - first_fall;

    // Drive the two resets
    #(first_fall - $realtime);
    assert_core_reset();
    #(pair.first_hold * period_ns);
    release_core_reset();
    #(second_fall - $realtime);
    assert_core_reset();
    #(pair.second_hold * period_ns);
    release_core_reset();
    wait_resolved(attempt);

    // Check the status word's place
    if (attempt.status_time - second_fall <= 0 || attempt.status_time - second_fall > FLUSH_WINDOW) begin
      fail($sformatf("bench: status word %0.1f ns after the second rst_n fall", attempt.status_time - second_fall));
    end
    if (attempt.taken) begin
      pair_commands_taken++;
    end else begin
      pair_commands_refused++;
    end
    say($sformatf("%s: rst_n %s, status word %0.1f ns after the second fall, %s", attempt.name, pair_text(pair),
                  attempt.status_time - second_fall, taken_text(attempt)));
  endtask

  function automatic string taken_text(ring_command attempt);
    return attempt.taken ? "taken" : "not taken";
  endfunction

  function automatic void watch(int entry);
    watch_entry = entry;
    watch_unchanged = 0;
    watch_changed = 0;
  endfunction

  // Probe vectors on one entry, until they have left the stage
  task automatic probe_entry(int entry, int count);
    repeat (count) begin
      directed.push_back(vector_t'({TABLE_ID_BITS'(entry), directed_data.plain_vector()}));
    end
    while (directed.size() > 0) begin
      @(negedge clk);
    end
    clk_cycles(LATENCY + 2);
  endtask

  // A program whose status word follows the second reset is never written
  task automatic program_across_reset_pair(reset_pair_t pair);
    ring_command template;
    ring_command attempt;
    pair_number++;
    say($sformatf("pair %0d: program %0d across two core resets", pair_number, PAIR_PROGRAM_ENTRY));
    template = program_command(PAIR_PROGRAM_ENTRY, directed_data.program_row(1));
    note_sent(template);
    attempt = template.copy();
    stage_quiet = 0;
    writes_pending = 1;

    // Watch the entry from the first reset on, when its program-valid flop clears
    fork
      command_across_reset_pair(attempt, pair);
      begin
        @(posedge core_in_reset);
        watch(PAIR_PROGRAM_ENTRY);
      end
    join
    resume_after_core_reset();
    noop_within(1us);

    // Report a landed write at once, before the vector errors end the run
    if (watch_changed == 0) begin
      probe_entry(PAIR_PROGRAM_ENTRY, 12);
    end
    if (watch_unchanged < 12 || watch_changed != 0) begin
      fail($sformatf("entry %0d after two core resets (%s, status word %0.1f ns after the second fall, %s): %0d vectors unchanged, %0d rewritten",
                     PAIR_PROGRAM_ENTRY, pair_text(pair), pair.offset, taken_text(attempt),
                     watch_unchanged, watch_changed));
    end
    watch_entry = -1;
    resend_after_core_reset();
    finish_writes();
  endtask

  // A clear whose status word follows the second reset, then a program and
  // a no-op, each sent until taken. The program is live once the no-op is.
  task automatic clear_across_reset_pair(reset_pair_t pair);
    ring_command clear;
    ring_command attempt;
    pair_number++;
    say($sformatf("pair %0d: clear across two core resets, then program %0d and a no-op", pair_number,
                  PAIR_CLEAR_ENTRY));
    clear = clear_command();
    note_sent(clear);
    attempt = clear.copy();
    stage_quiet = 0;
    writes_pending = 1;
    command_across_reset_pair(attempt, pair);
    resume_after_core_reset();
    if (!attempt.taken) begin
      put(clear);
    end
    put(program_command(PAIR_CLEAR_ENTRY, directed_data.program_row(2)));
    finish_writes();

    // Vectors in flight may have entered before the program landed. Check
    // soon after, before the vector errors end the run.
    clk_cycles(LATENCY + 2);
    watch(PAIR_CLEAR_ENTRY);
    probe_entry(PAIR_CLEAR_ENTRY, 8);
    if (watch_changed < 8 || watch_unchanged != 0) begin
      fail($sformatf("entry %0d after its program and a no-op returned taken (%s, clear %s %0.1f ns after the second fall): %0d vectors unchanged, %0d rewritten",
                     PAIR_CLEAR_ENTRY, pair_text(pair), taken_text(attempt), pair.offset,
                     watch_unchanged, watch_changed));
    end
    watch_entry = -1;
    resend_after_core_reset();
    finish_writes();
  endtask

  task automatic test_core_reset_pairs();
    ring_command commands [$];
    reset_pair_t pair;
    pair_number = 0;
    pair_commands_taken = 0;
    pair_commands_refused = 0;

    // Match rows clear, so every lookup misses and applies the miss action
    say("clear, the two miss actions, and programs 44 and 52");
    commands.push_back(clear_command());
    commands.push_back(action_command(0, 10, directed_data.action_row(0, 10)));
    commands.push_back(action_command(1, 10, directed_data.action_row(1, 10)));
    commands.push_back(program_command(PAIR_PROGRAM_ENTRY, directed_data.program_row(1)));
    commands.push_back(program_command(PAIR_CLEAR_ENTRY, directed_data.program_row(2)));
    put_all(commands);
    finish_writes();
    directed_traffic('{PAIR_PROGRAM_ENTRY, PAIR_CLEAR_ENTRY, 1});
    idle_percent = 50;
    traffic(200);

    // Sweep the gap over 1 to 20 ring cycles, the status word anywhere in its window
    for (int cycles = 1; cycles <= 20; cycles++) begin
      for (int kind = 0; kind < 2; kind++) begin
        pair = draw_pair(RING_PERIOD * (cycles - 0.5), RING_PERIOD * (cycles + 0.5), 0.3, FLUSH_WINDOW - 0.3);
        if (kind == 0) begin
          program_across_reset_pair(pair);
        end else begin
          clear_across_reset_pair(pair);
        end
      end
    end

    // Sweep 3 to 6 ring cycles in 2 ns steps, where the first flush's echo
    // may still stand as the second reset begins, with the status word
    // where the node may not yet see the second flush
    for (int step = 0; step < 12; step++) begin
      for (int kind = 0; kind < 2; kind++) begin
        pair = draw_pair(3 * RING_PERIOD + 2.0 * step, 3 * RING_PERIOD + 2.0 * (step + 1), 6.0, 20.0);
        if (kind == 0) begin
          program_across_reset_pair(pair);
        end else begin
          clear_across_reset_pair(pair);
        end
      end
    end
    say($sformatf("%0d status words after the second reset returned taken and were discarded, %0d did not",
                  pair_commands_taken, pair_commands_refused));
    traffic(200);
    drain();
  endtask

  //--------------------------------------------------------------------------
  // Ring reset alone in mid-command

  // A command taken after a ring reset must wait for the clear before it
  function automatic void check_after_clear(ring_command attempt, ring_command clear, string what);
    longint slots;
    slots = attempt.status_idle - clear.status_idle;
    if (!attempt.taken) begin
      say($sformatf("%s refused, %0d idle slots after the clear", what, slots));
    end else if (slots < MATCH_ROWS) begin
      fail($sformatf("%s taken %0d idle slots after the clear, which needs %0d", what, slots, MATCH_ROWS));
    end else begin
      say($sformatf("%s taken %0d idle slots after the clear", what, slots));
    end
  endfunction

  task automatic clear_across_ring_reset();
    ring_command clear;
    ring_command attempt;
    int refused_before;
    entry_t fresh;
    say("clear at one idle slot in 16, then a ring reset about 1 us into it");
    idle_period = 16;
    put_attempt(clear_command(), clear);
    while ($realtime - clear.status_time < 1us) begin
      @(negedge clk);
    end
    ring_reset(5);

    say("a no-op sent at once after ring release");
    ring_cycles(2);
    transmit(noop_command(), attempt);
    check_after_clear(attempt, clear, "no-op");
    if (attempt.taken) begin
      stage_quiet = 1;
    end

    say("a match write sent after release, and again until taken");
    fresh = make_entry(1, 2, directed_data.unit_key(1, 4), 6, 16'h6161, 16'h1616);
    refused_before = commands_refused;
    put_attempt(entry_command(fresh, 1), attempt);
    check_after_clear(attempt, clear, "match write");
    say($sformatf("match write refused %0d times", commands_refused - refused_before));
    put_attempt(noop_command(), attempt);
    check_after_clear(attempt, clear, "no-op behind it");
    idle_period = 0;

    say("lookups: every earlier entry cleared, the new one in place");
    probe(17, 16'h0a02, 16'h0c04, 20);
    probe(20, 16'h0a07, 16'h0c04, 20);
    traffic(300);
  endtask

  task automatic test_ring_reset();
    ring_command partial;
    ring_command first_after;
    ring_command handed;
    ring_word stray;
    setup_directed();
    directed_traffic('{1, 7, 17, 20, 9});
    idle_percent = 5;
    traffic(200);

    // Reset in the middle of a program command
    say("ring reset in the middle of a 16-word program command");
    writes_pending = 1;
    partial = program_command(7, set_default_next(directed_data.program_row(7), 61)).copy();
    queue_command(partial);
    ring_cycles(9);
    ring_reset(5);
    wait_resolved(partial);
    if (partial.taken) begin
      fail("program command cut by a ring reset returned taken");
    end
    say("resend, and the commands after it");
    put(program_command(7, set_default_next(directed_data.program_row(7), 61)));
    put(action_command(0, 2, set_slot(directed_data.action_row(0, 2), 23, OP_ADD, 25)));
    finish_writes();
    clk_cycles(200);

    // A stray word on the last edge in reset, a header on the first accepted one
    say("ring reset, then a header at the first accepted edge");
    ring_reset(4);
    @(posedge ring_clk);
    first_after = program_command(8, set_default_next(directed_data.program_row(8), 62)).copy();
    stray = new(1, 0, 32'(rng.next()) & ~32'h1, ROLE_STRAY, null);
    ring_queue.push_back(stray);
    queue_command(first_after);
    wait_resolved(first_after);
    if (first_after.header_edge != ring_accept_edge) begin
      fail("bench: header not at the first accepted ring edge");
    end
    if (!first_after.taken) begin
      fail($sformatf("%s at the first accepted ring edge after reset was not taken", first_after.describe()));
    end
    stage_quiet = 0;
    finish_writes();
    clk_cycles(200);

    // A command already handed to the core completes through a ring reset
    say("match write handed over, then a ring reset");
    handed = entry_command(directed_data.entries[2], 0).copy();
    writes_pending = 1;
    queue_command(handed);
    wait_resolved(handed);
    if (!handed.taken) begin
      fail("match write before the ring reset was not taken");
    end
    ring_reset(6);
    stage_quiet = 0;
    finish_writes();
    put(entry_command(directed_data.entries[2], 1));
    finish_writes();
    clk_cycles(200);

    clear_across_ring_reset();
    drain();
  endtask

  //--------------------------------------------------------------------------
  // Sustained workload

  task automatic test_workload();
    longint count_start;
    longint input_edge;
    longint output_edge;
    realtime window_start;
    bit streaming;
    int stream_writes;
    int window;
    int update_window;
    window = 6400;
    update_window = 4800;
    setup_directed();
    directed_traffic('{3, 7, 8, 9, 11, 12, 17, 20, 21, 22});

    // Latency of one vector through an empty pipeline
    clk_cycles(30);
    inject_vector = vector_t'({6'd8, set_container(directed_data.plain_vector(), 0, 16'h0a01)});
    between_edges();
    inject = 1;
    input_edge = clk_edge + 1;
    output_edge = -1;
    for (int i = 0; i < 40 && output_edge < 0; i++) begin
      @(negedge clk);
      if (hdr_out_valid === 1'b1) begin
        output_edge = clk_edge + 1;
      end
    end
    if (output_edge < 0) begin
      fail("no output for the latency vector");
    end
    $display("FIGURE latency_cycles %0d", output_edge - input_edge);
    if (output_edge - input_edge != LATENCY) begin
      fail($sformatf("latency %0d cycles, expected %0d", output_edge - input_edge, LATENCY));
    end

    // Full rate with no writes pending
    say("full-rate traffic, no writes pending");
    idle_percent = 0;
    idle_period = 0;
    traffic(2 * LATENCY);
    window_start = $realtime;
    between_edges();
    count_start = valid_outputs;
    clk_cycles(window);
    between_edges();
    $display("FIGURE vectors_per_cycle %0.4f", real'(valid_outputs - count_start) / window);
    if (valid_outputs - count_start != window) begin
      fail($sformatf("%0d valid outputs in %0d cycles at full rate", valid_outputs - count_start, window));
    end

    // Update phase, one idle slot in every 16 cycles
    say("update phase, one idle slot in every 16 cycles");
    idle_period = 16;
    streaming = 1;
    stream_writes = 0;
    fork
      begin
        int round;
        round = 0;
        while (streaming) begin
          if (round % 3 == 2) begin
            put(action_command(round % 2, 1 + round % 9,
                               set_slot(directed_data.action_row(round % 2, 1 + round % 9), 23, OP_ADD,
                                        24 + 2 * (round % 2))));
          end else begin
            put(entry_command(make_entry(round % 2, (round / 2) % 4, directed_data.unit_key(round % 2, round % 10),
                                         1 + round % 9, round, 16'h7700 + round), 1));
          end
          stream_writes++;
          round++;
        end
      end
      begin
        clk_cycles(64);
        between_edges();
        count_start = valid_outputs;
        clk_cycles(update_window);
        between_edges();
        $display("FIGURE update_vectors_per_cycle %0.4f", real'(valid_outputs - count_start) / update_window);
        if ((valid_outputs - count_start) * 16 != update_window * 15) begin
          fail($sformatf("%0d valid outputs in %0d update cycles", valid_outputs - count_start, update_window));
        end
        streaming = 0;
      end
    join
    say($sformatf("%0d writes landed during the update phase", stream_writes));
    if (stream_writes < 20) begin
      fail("too few writes landed during the update phase");
    end
    finish_writes();
    idle_period = 0;
    $display("FIGURE workload_start_ns %0d", longint'(window_start / 1ns));
    $display("FIGURE workload_end_ns %0d", longint'($realtime / 1ns));
    drain();
  endtask

  //--------------------------------------------------------------------------
  // Random programs and traffic

  int random_ids [$];
  program_row_t random_rows [PROGRAM_ROWS];

  task automatic random_entry(bit valid);
    vector_t v;
    int unit;
    int way;
    key_t key;
    v = pool[rng.below(pool.size())];
    unit = rng.below(UNITS);
    way = rng.below(WAYS);
    key = make_key(v.data, random_rows[v.entry], unit);
    put(match_command(unit, way, int'(hash(key, way)),
                      make_match(key, valid, rng.below(16), rng.value16(), rng.value16())));
  endtask

  // New tables for an entry, mostly on the old keys so its match entries stay useful
  function automatic int renew_program();
    int id = random_ids[rng.below(random_ids.size())];
    program_row_t row = random_data.program_row();
    if (rng.chance(70)) begin
      row[PF_KEY_SELECT_0 +: 2*KEY_PARTS*5] = random_rows[id][PF_KEY_SELECT_0 +: 2*KEY_PARTS*5];
    end
    random_rows[id] = row;
    return id;
  endfunction

  task automatic random_program_write();
    int id;
    id = renew_program();
    put(program_command(id, random_rows[id]));
  endtask

  task automatic test_random();
    ring_command commands [$];
    vector_t v;
    bit refused;
    say($sformatf("seed %0d", seed));
    alphabet.random(rng);
    random_ids.delete();
    while (random_ids.size() < 6) begin
      int id;
      bit used;
      id = 1 + rng.below(62);
      used = 0;
      foreach (random_ids[i]) begin
        used |= (random_ids[i] == id);
      end
      if (!used) begin
        random_ids.push_back(id);
      end
    end

    // Initial contents
    say("clear, random programs, actions and entries");
    commands.push_back(clear_command());
    foreach (random_ids[i]) begin
      random_rows[random_ids[i]] = random_data.program_row();
      commands.push_back(program_command(random_ids[i], random_rows[random_ids[i]]));
    end
    for (int u = 0; u < UNITS; u++) begin
      for (int index = 0; index < 16; index++) begin
        commands.push_back(action_command(u, index, random_data.action_row()));
      end
    end
    put_all(commands);
    pool.delete();
    repeat (12) begin
      v.data = alphabet.vector(rng);
      foreach (random_ids[j]) begin
        v.entry = TABLE_ID_BITS'(random_ids[j]);
        pool.push_back(v);
      end
    end
    v.entry = 0;
    pool.push_back(v);
    v.entry = 63;
    pool.push_back(v);
    repeat (100) begin
      random_entry(1);
    end
    finish_writes();

    // Traffic with writes
    say("random traffic with random writes");
    use_alphabet = 0;
    mutate_percent = 15;
    idle_percent = 5;
    traffic_on = 1;
    for (int step = 0; step < 50; step++) begin
      int pick;
      pick = rng.below(100);
      ring_gap_percent = rng.chance(30) ? rng.below(40) : 0;
      address_noise = rng.chance(20) ? 100 : 0;
      idle_percent = rng.below(12);
      if (pick < 35) begin
        random_entry(1);
      end else if (pick < 47) begin
        random_entry(0);
      end else if (pick < 65) begin
        put(action_command(rng.below(UNITS), rng.below(16), random_data.action_row()));
      end else if (pick < 78) begin
        random_program_write();
      end else if (pick < 84) begin
        put(register_command(rng.below(256), 8'(rng.below(256))));
      end else if (pick < 86) begin
        put(clear_command());
        repeat (40) begin
          random_entry(1);
        end
      end else if (pick < 94) begin
        int id;
        id = renew_program();
        put_pair(action_command(rng.below(UNITS), rng.below(16), random_data.action_row()),
                 program_command(id, random_rows[id]), refused);
      end else begin
        finish_writes();
      end
      clk_cycles(rng.below(120));
    end
    address_noise = 0;
    ring_gap_percent = 0;
    finish_writes();
    traffic(500);
    drain();
  endtask

  //--------------------------------------------------------------------------
  // Run

  initial begin
    realtime limit;
    clk_edge = 0;
    ring_edge = 0;
    in_flight.delete();
    repeat (LATENCY) begin
      in_flight.push_back(null);
    end
    read_line.delete();
    repeat (6) begin
      read_line.push_back(null);
    end
    reset_start_edge = 0;
    for (int i = 0; i < SRAMS; i++) begin
      sram_reads[i] = 0;
      sram_writes[i] = 0;
    end
    header_checks = 0;
    core_sync = 2'b00;
    core_in_reset = 0;
    core_reset_start = -1us;
    core_reset_end = 0;
    core_release_time = 0;
    core_release_edge = -100;
    core_accept_edge = -1;
    first_access_out = 0;
    idle_slots = 0;
    watch_entry = -1;
    watch_unchanged = 0;
    watch_changed = 0;
    table_zero_expected = 0;
    hold_known = 0;
    last_out_table = '0;
    last_out_data = '0;
    valid_outputs = 0;
    traffic_on = 0;
    idle_percent = 0;
    idle_period = 0;
    idle_hold = 0;
    idle_once = 0;
    idle_once_edge = 0;
    writes_pending = 0;
    valid_run = 0;
    parser_cycle = 0;
    stamp_serial = 0;
    vector_serial = 0;
    use_alphabet = 0;
    mutate_percent = 0;
    inject = 0;
    inject_vector = '0;
    ring_queue.delete();
    ring_checks = 0;
    ring_sync = 2'b00;
    ring_in_reset = 0;
    ring_release_time = 0;
    ring_accept_edge = 0;
    frame_open = 0;
    frame_eligible = 0;
    frame_remaining = 0;
    frame_target = '0;
    frame_command = null;
    expect_valid = 0;
    expect_first = 0;
    expect_data = '0;
    expect_status = 0;
    expect_may_take = 0;
    expect_command = null;
    ring_hold_known = 0;
    last_ring_out = '0;
    handed_total = 0;
    requests.delete();
    stage_quiet = 1;
    ring_gap_percent = 0;
    post_write_pause = 6;
    commands_taken = 0;
    commands_refused = 0;
    address_noise = 0;
    unconfirmed.delete();
    core_reset_pending = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "tables";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    sram_checks = $test$plusargs("sram_enables");
    rng = new(seed);
    scoreboard = new();
    directed_data = new();
    alphabet = new();
    random_data = new(rng, alphabet);
    driven = new(0, 0, '0, ROLE_IDLE, null);

    // Both resets from the start, inputs quiet
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    hdr_in_valid = 1'b0;
    hdr_in_table = '0;
    hdr_in_data = '0;
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data = '0;

    // Watchdog and error limit
    limit = 400us;
    fork
      begin
        #(limit);
        $display("ERROR: watchdog expired after %0t", limit);
        $display("BENCH FAIL");
        verdict_given = 1;
        $finish;
      end
      begin
        forever begin
          @(negedge clk);
          if (error_count >= 20) begin
            $display("BENCH FAIL");
            verdict_given = 1;
            $finish;
          end
        end
      end
    join_none

    say("reset");
    ring_cycles(4);
    check_sram_monitors();
    header_checks = 1;
    ring_checks = 1;
    clk_cycles(8);
    rst_n = 1'b1;
    core_release_time = $realtime;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_release_time = $realtime;
    ring_cycles(12);

    case (test_name)
      "tables": test_tables();
      "selects": test_selects();
      "program_swap": test_program_swap();
      "ring_writes": test_ring_writes();
      "back_to_back": test_back_to_back();
      "core_reset": begin
        test_core_reset();
        if ($test$plusargs("pairs")) begin
          test_core_reset_pairs();
        end
      end
      "core_reset_pairs": test_core_reset_pairs();
      "ring_reset": test_ring_reset();
      "workload": test_workload();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    say($sformatf("%0d vectors checked (%0d rewritten, %0d narrowed the write order), %0d commands taken, %0d refused and sent again",
                  scoreboard.vectors_checked, scoreboard.vectors_changed, scoreboard.vectors_deciding, commands_taken,
                  commands_refused));
    scoreboard.summary();
    check_sram_writes();
    if (scoreboard.vectors_checked == 0) begin
      fail("no vector was checked");
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    verdict_given = 1;
    $finish;
  end

endmodule
