--- a/tb/mau_bench_pkg.sv
+++ b/tb/mau_bench_pkg.sv
@@ -902,6 +902,159 @@
     endfunction
   endclass
 
+  // Programs of the gateway skip cases, on the directed actions and entries.
+  // Gateways read containers 4 to 7 and are true for about half of the
+  // directed values, and every table number has a gateway in some program.
+  class skip_set;
+    int ids [$];
+    directed_set directed;
+    int checked;
+
+    function new(directed_set directed);
+      this.directed = directed;
+      checked = 0;
+      ids = '{23, 56, 57, 58, 59, 60, 61, 62};
+    endfunction
+
+    function table_t range4(table_t t);
+      return gated(t, GATEWAY_RANGE, 4, 16'h0100, 16'h0fff);
+    endfunction
+
+    function table_t masked5(table_t t);
+      return gated(t, GATEWAY_MASKED, 5, 16'h0505, 16'h0f0f);
+    endfunction
+
+    function table_t range6(table_t t);
+      return gated(t, GATEWAY_RANGE, 6, 10, 20);
+    endfunction
+
+    function table_t masked7(table_t t);
+      return gated(t, GATEWAY_MASKED, 7, 16'h00f0, 16'h00f0);
+    endfunction
+
+    function program_row_t program_row(int id);
+      program_row_t p = directed.base_program(id);
+      case (id)
+        // Skips keep their level, so unit 0's owner at level 4 never runs
+        23: begin
+          p = set_table(p, 0, range4(root(0, 0)));
+          p = set_table(p, 1, range6(after(0, 0, ON_HIT, 0)));
+          p = set_table(p, 2, masked7(after(U1, 1, ON_HIT, 13)));
+          p = set_table(p, 3, after(U0, 2, ALWAYS, 12));
+        end
+        // Root with a hit and a miss dependent
+        56: begin
+          p = set_table(p, 0, range4(root(0, 0)));
+          p = set_table(p, 1, after(U0, 0, ON_HIT, 10));
+          p = set_table(p, 2, after(U1, 0, ON_MISS, 10));
+        end
+        // Chain of three whose middle runs always, and a branch on a miss
+        57: begin
+          p = set_table(p, 3, root(U0, 12));
+          p = set_table(p, 4, range6(after(0, 3, ALWAYS, 0)));
+          p = set_table(p, 5, after(U1, 4, ON_HIT, 10));
+          p = set_table(p, 6, masked7(after(0, 3, ON_MISS, 0)));
+          p = set_table(p, 7, after(0, 6, ON_HIT, 0));
+        end
+        // Skips in a row down to level 3, and a fourth level
+        58: begin
+          p = set_table(p, 1, range4(root(0, 0)));
+          p = set_table(p, 2, range6(after(0, 1, ON_HIT, 0)));
+          p = set_table(p, 5, after(U1, 1, ON_MISS, 10));
+          p = set_table(p, 6, masked7(after(U0, 2, ON_HIT, 12)));
+          p = set_table(p, 7, after(0, 6, ALWAYS, 0));
+        end
+        // A table that is not enabled is never skipped
+        59: begin
+          p = set_table(p, 0, root(U0, 10));
+          p = set_table(p, 1, range6(after(0, 0, ON_HIT, 0)));
+          p = set_table(p, 2, after(U1, 1, ON_HIT, 10));
+        end
+        // High table numbers
+        60: begin
+          p = set_table(p, 4, masked5(root(0, 0)));
+          p = set_table(p, 5, masked7(after(0, 4, ON_MISS, 0)));
+          p = set_table(p, 6, after(U0, 5, ON_HIT, 12));
+          p = set_table(p, 7, after(U1, 4, ON_HIT, 10));
+        end
+        // A skipped owner applies nothing
+        61: begin
+          p = set_table(p, 0, range4(root(U0, 12)));
+          p = set_table(p, 1, after(U1, 0, ON_HIT, 13));
+          p = set_table(p, 2, range6(after(0, 1, ON_MISS, 0)));
+          p = set_table(p, 3, masked7(after(0, 2, ALWAYS, 0)));
+        end
+        // Both units below one table
+        62: begin
+          p = set_table(p, 0, root(0, 0));
+          p = set_table(p, 3, masked7(after(0, 0, ALWAYS, 0)));
+          p = set_table(p, 6, range4(after(U1, 3, ON_MISS, 11)));
+          p = set_table(p, 7, masked5(after(U0, 3, ON_HIT, 11)));
+        end
+        default: begin
+        end
+      endcase
+      return p;
+    endfunction
+
+    function void commands(ref ring_command result [$]);
+      result.delete();
+      foreach (ids[i]) begin
+        result.push_back(program_command(ids[i], program_row(ids[i])));
+      end
+    endfunction
+
+    function string levels_text(mau_result result);
+      string text = "";
+      for (int t = 0; t < TABLES; t++) begin
+        text = {text, $sformatf("%0d", result.level[t])};
+      end
+      return text;
+    endfunction
+
+    // One hand-worked case: enable levels of tables 0 to 7 and the applying units
+    function void expect_levels(mau_memories memories, string name, int id, header_t data, logic [7:0] skip,
+                                string levels, bit applied_0, bit applied_1);
+      mau_result result = evaluate_with(memories, TABLE_ID_BITS'(id), data, skip);
+      checked++;
+      if (levels_text(result) != levels || result.applied[0] != applied_0 || result.applied[1] != applied_1) begin
+        report_error($sformatf("model skip case %s: levels %s, units %0d%0d, hand-worked %s, %0d%0d", name,
+                               levels_text(result), result.applied[0], result.applied[1], levels, applied_0,
+                               applied_1));
+      end
+    endfunction
+
+    // The plain vector misses in both units and has gateways 4, 6 and 7 false and 5 true
+    function int check_model();
+      mau_memories memories = new();
+      header_t plain;
+      header_t hit;
+      checked = 0;
+      directed.load(memories);
+      foreach (ids[i]) begin
+        memories.write_program(ids[i], program_row(ids[i]));
+      end
+      plain = directed.plain_vector();
+      hit = set_container(plain, 0, 16'h0a01);
+
+      expect_levels(memories, "false root gateway, bit clear", 56, plain, 8'h00, "10200000", 0, 1);
+      expect_levels(memories, "false root gateway, other bits set", 56, plain, 8'hfe, "10200000", 0, 1);
+      expect_levels(memories, "skipped root", 56, plain, 8'h01, "12200000", 1, 1);
+      expect_levels(memories, "table 1 not enabled after a miss", 59, plain, 8'h02, "10000000", 1, 0);
+      expect_levels(memories, "table 1 skipped after a hit", 59, hit, 8'h02, "12300000", 1, 1);
+      expect_levels(memories, "table 1 false after a hit, bit clear", 59, hit, 8'hfd, "12000000", 1, 0);
+      expect_levels(memories, "skip after a skip", 58, plain, 8'h06, "01200230", 0, 1);
+      expect_levels(memories, "skip at level 3, level 4 stays off", 58, plain, 8'h46, "01200230", 0, 1);
+      expect_levels(memories, "chain without skips", 58, plain, 8'h00, "01000200", 0, 1);
+      expect_levels(memories, "skipped owner applies nothing", 61, plain, 8'h01, "12300000", 0, 1);
+      expect_levels(memories, "false owner gateway, bit clear", 61, plain, 8'h00, "10000000", 0, 0);
+      expect_levels(memories, "skip below a root", 62, plain, 8'h08, "10020033", 1, 0);
+      expect_levels(memories, "miss below a root", 62, plain, 8'h00, "10020030", 0, 0);
+      expect_levels(memories, "three skips, level 4 stays off", 23, plain, 8'hff, "12300000", 0, 0);
+      return checked;
+    endfunction
+  endclass
+
   // Gateway and key selects swept over every container. Each container has
   // its own exact value, and each owner sits at the end of a chain of three
   // exact gateways, so one wrong bit in a select or compare shows as a unit
@@ -1134,6 +1287,15 @@
       return action_rows[unit][index];
     endfunction
 
+    virtual function logic [7:0] read_gateway_skip();
+      for (int i = depth - 1; i >= 0; i--) begin
+        if (pending[i].kind == WRITE_REGISTER && pending[i].index == int'(REGISTER_GATEWAY_SKIP)) begin
+          return pending[i].value[7:0];
+        end
+      end
+      return gateway_skip;
+    endfunction
+
     // Fold the oldest updates into the base contents
     function void commit(int count);
       for (int i = 0; i < count; i++) begin
@@ -1235,8 +1397,18 @@
     int reset_dropped;
     int writes_landed [SRAMS];
     int writes_open [SRAMS];
+    longint skip_cases [TABLES][2][2];
+    bit measure_skip;
+    longint vectors_measured;
+    longint vectors_skip_sensitive;
 
     function new();
+      for (int t = 0; t < TABLES; t++) begin
+        skip_cases[t] = '{'{0, 0}, '{0, 0}};
+      end
+      measure_skip = 0;
+      vectors_measured = 0;
+      vectors_skip_sensitive = 0;
       for (int i = 0; i < SRAMS; i++) begin
         writes_landed[i] = 0;
         writes_open[i] = 0;
@@ -1357,6 +1529,7 @@
         if (i == 0) begin
           first_result = result;
           tally(result);
+          measure(item, result);
         end
         if (result.agrees(item.out_data, item.out_table) && item.reads_agree(result)) begin
           kept.push_back(state);
@@ -1420,6 +1593,53 @@
       end
     endfunction
 
+    // Count vectors whose outcome gateway_skip at 0xff would change
+    function void measure(check_event item, mau_result result);
+      mau_result skipping;
+      if (!measure_skip) begin
+        return;
+      end
+      vectors_measured++;
+      skipping = evaluate_with(history, item.entry, item.data, 8'hff);
+      if (!skipping.agrees(result.data, result.next_table)) begin
+        vectors_skip_sensitive++;
+      end
+    endfunction
+
+    // Gateway skip cases the vectors reached
+    function void tally_skip(mau_result outcome);
+      for (int t = 0; t < TABLES; t++) begin
+        if (outcome.level[t] != 0) begin
+          skip_cases[t][outcome.gateway_skip[t]][outcome.gate[t]]++;
+        end
+        if (outcome.not_taken[t] && outcome.gateway_skip[t] && !outcome.gate[t]) begin
+          seen["skip: bit set and gateway false on a branch not taken"]++;
+        end
+        if (outcome.passed[t]) begin
+          seen["skip: dependent enabled through a skip against its condition"]++;
+        end
+        if (outcome.level[t] == 3 && outcome.passed[t]) begin
+          seen["skip: level 3 reached through a skip"]++;
+        end
+        if (outcome.skipped[t] && outcome.level[t] == 1) begin
+          seen["skip: root skipped"]++;
+        end
+      end
+      for (int t = 0; t < TABLES; t++) begin
+        int p = outcome.predecessor[t];
+        if (!outcome.skipped[t] || p < 0) begin
+          continue;
+        end
+        if (outcome.skipped[p]) begin
+          seen["skip: table skipped after its predecessor was skipped"]++;
+        end else if (outcome.outcome_hit[p]) begin
+          seen["skip: table skipped after its predecessor hit"]++;
+        end else begin
+          seen["skip: table skipped after its predecessor missed"]++;
+        end
+      end
+    endfunction
+
     // Table rules the vectors reached
     function void tally(mau_result outcome);
       if (!outcome.program_used) begin
@@ -1461,6 +1681,7 @@
       if (outcome.default_next) begin
         seen["default next table"]++;
       end
+      tally_skip(outcome);
     endfunction
 
     function void summary();
--- a/tb/mau_stage_tb.sv
+++ b/tb/mau_stage_tb.sv
@@ -2233,10 +2233,10 @@
     put(program_command(id, random_rows[id]));
   endtask
 
-  task automatic test_random();
+  // Random programs, actions and entries, and a pool of vectors for them
+  task automatic random_setup();
     ring_command commands [$];
     vector_t v;
-    bit refused;
     say($sformatf("seed %0d", seed));
     alphabet.random(rng);
     random_ids.delete();
@@ -2282,6 +2282,11 @@
       random_entry(1);
     end
     finish_writes();
+  endtask
+
+  task automatic test_random();
+    bit refused;
+    random_setup();
 
     // Traffic with writes
     say("random traffic with random writes");
@@ -2328,6 +2333,325 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // ECO revision: gateway skip
+
+  skip_set skip_data;
+
+  task automatic write_skip(logic [7:0] value);
+    put(register_command(REGISTER_GATEWAY_SKIP, value));
+  endtask
+
+  task automatic setup_skip();
+    ring_command commands [$];
+    setup_directed();
+    say("the gateway skip programs");
+    skip_data.commands(commands);
+    put_all(commands);
+    finish_writes();
+  endtask
+
+  function automatic void skip_traffic();
+    int choices [$];
+    choices = skip_data.ids;
+    choices.push_back(9);
+    choices.push_back(12);
+    choices.push_back(40);
+    directed_traffic(choices);
+  endfunction
+
+  // Every table must have been enabled with its bit set and clear and its gateway true and false
+  task automatic check_skip_cases();
+    string names [$];
+    names = '{"skip: root skipped", "skip: table skipped after its predecessor hit",
+              "skip: table skipped after its predecessor missed",
+              "skip: table skipped after its predecessor was skipped",
+              "skip: dependent enabled through a skip against its condition",
+              "skip: level 3 reached through a skip",
+              "skip: bit set and gateway false on a branch not taken"};
+    for (int t = 0; t < TABLES; t++) begin
+      $display("  table %0d enabled: bit 0 gateway 0/1 %0d/%0d, bit 1 gateway 0/1 %0d/%0d", t,
+               scoreboard.skip_cases[t][0][0], scoreboard.skip_cases[t][0][1], scoreboard.skip_cases[t][1][0],
+               scoreboard.skip_cases[t][1][1]);
+      for (int b = 0; b < 2; b++) begin
+        for (int g = 0; g < 2; g++) begin
+          if (scoreboard.skip_cases[t][b][g] == 0) begin
+            fail($sformatf("no vector enabled table %0d with its bit %0d and its gateway %0d", t, b, g));
+          end
+        end
+      end
+    end
+    foreach (names[i]) begin
+      if (!scoreboard.seen.exists(names[i])) begin
+        fail($sformatf("no vector reached the case '%s'", names[i]));
+      end
+    end
+  endtask
+
+  // Each table bit alone, all, none and mixed patterns
+  task automatic test_skip_tables();
+    logic [7:0] values [$];
+    say("model against hand-worked gateway skip cases");
+    say($sformatf("%0d hand-worked skip cases checked", skip_data.check_model()));
+    setup_skip();
+    skip_traffic();
+    idle_percent = 5;
+    values = '{8'h00, 8'hff, 8'h01, 8'h02, 8'h04, 8'h08, 8'h10, 8'h20, 8'h40, 8'h80, 8'h06, 8'h46, 8'h55, 8'haa,
+               8'h0f, 8'hf0, 8'h00};
+    foreach (values[i]) begin
+      say($sformatf("gateway_skip 0x%02h", values[i]));
+      write_skip(values[i]);
+      finish_writes();
+      traffic(400);
+    end
+    drain();
+    check_skip_cases();
+  endtask
+
+  // Register writes under traffic, back to back, behind other writes and to other addresses
+  task automatic test_skip_writes();
+    bit refused;
+    setup_skip();
+    skip_traffic();
+    idle_percent = 6;
+    traffic(200);
+    for (int round = 0; round < 24; round++) begin
+      logic [7:0] value;
+      value = 8'(rng.next());
+      case (round % 4)
+        0: begin
+          say($sformatf("round %0d: gateway_skip 0x%02h, then 0x%02h at once", round, value, ~value));
+          write_skip(value);
+          write_skip(~value);
+        end
+        1: begin
+          int id;
+          id = skip_data.ids[(round / 4) % skip_data.ids.size()];
+          say($sformatf("round %0d: gateway_skip 0x%02h and program %0d at the ring's full rate", round, value, id));
+          put_pair(register_command(REGISTER_GATEWAY_SKIP, value), program_command(id, skip_data.program_row(id)),
+                   refused);
+        end
+        2: begin
+          say($sformatf("round %0d: 0x%02h to register %0d and with noise in the unused address bits", round, value,
+                        1 + round * 10));
+          put(register_command(1 + round * 10, value));
+          address_noise = 100;
+          write_skip(value);
+          address_noise = 0;
+        end
+        default: begin
+          say($sformatf("round %0d: gateway_skip 0x%02h, confirmed", round, value));
+          write_skip(value);
+          finish_writes();
+        end
+      endcase
+      clk_cycles(rng.below(150));
+    end
+    finish_writes();
+    traffic(300);
+    drain();
+  endtask
+
+  // A core reset clears the register, and the programs must be written again
+  task automatic test_skip_reset();
+    ring_command commands [$];
+    setup_skip();
+    skip_traffic();
+    stamp_serial = 1;
+    idle_percent = 5;
+    write_skip(8'hff);
+    finish_writes();
+    traffic(300);
+    say("core reset of four cycles in mid-traffic with gateway_skip at 0xff");
+    idle_hold = 1;
+    core_reset_pulse(4);
+    resume_after_core_reset();
+    clk_cycles(100);
+    resend_after_core_reset();
+
+    say("programs written again, gateway_skip left at its reset value");
+    skip_data.commands(commands);
+    put_all(commands);
+    finish_writes();
+    scoreboard.vectors_measured = 0;
+    scoreboard.vectors_skip_sensitive = 0;
+    scoreboard.measure_skip = 1;
+    traffic(800);
+    drain();
+    scoreboard.measure_skip = 0;
+    check_skip_sensitive("after the reset");
+
+    say("gateway_skip written again after the reset");
+    write_skip(8'h5a);
+    finish_writes();
+    traffic(400);
+    drain();
+  endtask
+
+  // Vectors since the last call that gateway_skip at 0xff would change
+  task automatic check_skip_sensitive(string phase);
+    longint measured;
+    longint sensitive;
+    measured = scoreboard.vectors_measured;
+    sensitive = scoreboard.vectors_skip_sensitive;
+    say($sformatf("%s: %0d of %0d vectors would differ with gateway_skip at 0xff", phase, sensitive, measured));
+    if (sensitive < 100) begin
+      fail($sformatf("%s: fewer than 100 vectors tell the register at 0 from a set one", phase));
+    end
+    scoreboard.vectors_measured = 0;
+    scoreboard.vectors_skip_sensitive = 0;
+  endtask
+
+  // Exact gateways on the alphabet's values, so most of them are false, and
+  // units owned by dependents rather than roots
+  function automatic program_row_t skip_prone(program_row_t row);
+    for (int t = 0; t < TABLES; t++) begin
+      table_t field;
+      int select;
+      field = unpack_table(row, t);
+      select = rng.below(CONTAINERS);
+      if (field.gateway_mode == GATEWAY_OFF && rng.chance(70)) begin
+        field = gated(field, GATEWAY_MASKED, select, alphabet.pick(select, rng), 16'hffff);
+      end
+      if (!field.has_predecessor) begin
+        field.unit = UNIT_NONE;
+      end else if (rng.chance(50)) begin
+        field.condition = CONDITION_HIT;
+      end
+      row = set_table(row, t, field);
+    end
+    return row;
+  endfunction
+
+  task automatic skip_prone_write(int id);
+    random_rows[id] = skip_prone(random_rows[id]);
+    put(program_command(id, random_rows[id]));
+  endtask
+
+  // With the register at 0 every vector must leave as in the base revision
+  task automatic test_skip_zero();
+    say("gateway_skip at 0 from reset, on the skip programs");
+    setup_skip();
+    skip_traffic();
+    idle_percent = 5;
+    scoreboard.vectors_measured = 0;
+    scoreboard.vectors_skip_sensitive = 0;
+    scoreboard.measure_skip = 1;
+    traffic(2000);
+    say("gateway_skip written 0 under traffic");
+    write_skip(8'h00);
+    finish_writes();
+    traffic(1000);
+    drain();
+    check_skip_sensitive("skip programs");
+
+    say("gateway_skip at 0 on random programs with mostly false gateways, and random writes");
+    random_setup();
+    foreach (random_ids[i]) begin
+      skip_prone_write(random_ids[i]);
+    end
+    finish_writes();
+    use_alphabet = 0;
+    mutate_percent = 15;
+    traffic_on = 1;
+    for (int step = 0; step < 30; step++) begin
+      if (step % 3 == 0) begin
+        skip_prone_write(renew_program());
+      end else begin
+        random_entry(1);
+      end
+      put(register_command(1 + rng.below(255), 8'(rng.next())));
+      clk_cycles(rng.below(120));
+    end
+    finish_writes();
+    traffic(1000);
+    drain();
+    scoreboard.measure_skip = 0;
+    check_skip_sensitive("random programs");
+  endtask
+
+  // Latency and both rates with the register set and written in the update phase
+  task automatic test_skip_rates();
+    longint count_start;
+    longint input_edge;
+    longint output_edge;
+    int window;
+    bit streaming;
+    window = 1600;
+    setup_skip();
+    skip_traffic();
+    write_skip(8'h6e);
+    finish_writes();
+
+    say("latency of a vector whose tables are skipped");
+    clk_cycles(30);
+    inject_vector = vector_t'({6'd58, directed_data.plain_vector()});
+    between_edges();
+    inject = 1;
+    input_edge = clk_edge + 1;
+    output_edge = -1;
+    for (int i = 0; i < 40 && output_edge < 0; i++) begin
+      @(negedge clk);
+      if (hdr_out_valid === 1'b1) begin
+        output_edge = clk_edge + 1;
+      end
+    end
+    say($sformatf("latency %0d cycles", output_edge - input_edge));
+    if (output_edge - input_edge != LATENCY) begin
+      fail($sformatf("latency %0d cycles with gateway_skip set, expected %0d", output_edge - input_edge, LATENCY));
+    end
+
+    say("full-rate traffic with gateway_skip 0x6e");
+    idle_percent = 0;
+    idle_period = 0;
+    traffic(2 * LATENCY);
+    between_edges();
+    count_start = valid_outputs;
+    clk_cycles(window);
+    between_edges();
+    say($sformatf("%0.4f vectors per cycle", real'(valid_outputs - count_start) / window));
+    if (valid_outputs - count_start != window) begin
+      fail($sformatf("%0d valid outputs in %0d cycles at full rate", valid_outputs - count_start, window));
+    end
+
+    say("update phase, one idle slot in every 16 cycles, gateway_skip written in it");
+    idle_period = 16;
+    streaming = 1;
+    fork
+      begin
+        int round;
+        round = 0;
+        while (streaming) begin
+          write_skip(8'(8'h6e ^ (round * 8'h25)));
+          round++;
+        end
+      end
+      begin
+        clk_cycles(64);
+        between_edges();
+        count_start = valid_outputs;
+        clk_cycles(window);
+        between_edges();
+        say($sformatf("%0.4f vectors per cycle", real'(valid_outputs - count_start) / window));
+        if ((valid_outputs - count_start) * 16 != window * 15) begin
+          fail($sformatf("%0d valid outputs in %0d update cycles", valid_outputs - count_start, window));
+        end
+        streaming = 0;
+      end
+    join
+    finish_writes();
+    idle_period = 0;
+    drain();
+  endtask
+
+  task automatic test_gateway_skip();
+    test_skip_tables();
+    test_skip_writes();
+    test_skip_reset();
+    test_skip_zero();
+    test_skip_rates();
+  endtask
+
+  //--------------------------------------------------------------------------
   // Run
 
   initial begin
@@ -2422,6 +2746,7 @@
     directed_data = new();
     alphabet = new();
     random_data = new(rng, alphabet);
+    skip_data = new(directed_data);
     driven = new(0, 0, '0, ROLE_IDLE, null);
 
     // Both resets from the start, inputs quiet
@@ -2485,6 +2810,12 @@
       "ring_reset": test_ring_reset();
       "workload": test_workload();
       "random": test_random();
+      "skip_tables": test_skip_tables();
+      "skip_writes": test_skip_writes();
+      "skip_reset": test_skip_reset();
+      "skip_zero": test_skip_zero();
+      "skip_rates": test_skip_rates();
+      "gateway_skip": test_gateway_skip();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
