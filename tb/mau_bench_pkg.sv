// Stage testbench classes
package mau_bench_pkg;
  import mau_pkg::*;
  import mau_model_pkg::*;

  int error_count = 0;
  bit verdict_given = 0;

  // Nothing is printed once the verdict is out, since the time step runs on
  function automatic void report_error(string message);
    error_count++;
    if (!verdict_given) begin
      $display("ERROR: %s", message);
    end
  endfunction

  // SRAM chip enables, as the monitor bound into each macro last sampled them.
  // The sign-off bench may not reach inside the stage, so only a build with
  // the monitors checks them, when run with +sram_enables.
  bit sram_checks = 0;
  int sram_monitors [SRAMS] = '{default: 0};
  int sram_strays = 0;
  logic sram_enable [SRAMS];
  logic sram_write [SRAMS];
  longint sram_edges [SRAMS];

  function automatic bit path_has(string path, string name);
    for (int i = 0; i + name.len() <= path.len(); i++) begin
      if (path.substr(i, i + name.len() - 1) == name) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Find the SRAM of a monitor by the instance name in its path
  function automatic int sram_register(string path);
    for (int i = 0; i < SRAMS; i++) begin
      if (path_has(path, sram_name(i))) begin
        sram_monitors[i]++;
        sram_edges[i] = 0;
        return i;
      end
    end
    sram_strays++;
    return -1;
  endfunction

  function automatic void sram_sample(int index, logic enable, logic write);
    if (index < 0) begin
      return;
    end
    sram_enable[index] = enable;
    sram_write[index] = write;
    sram_edges[index]++;
  endfunction

  // Reproducible random numbers, independent of the simulator's own
  class random_source;
    bit [63:0] state;

    function new(longint seed);
      state = 64'(seed) ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) begin
        state = 1;
      end
      repeat (8) begin
        void'(next());
      end
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      bit [63:0] value = next();
      return int'(value % 64'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [15:0] value16();
      bit [63:0] value = next();
      return value[31:16];
    endfunction
  endclass

  // Data word count of each target
  function automatic int data_words(logic [3:0] target);
    case (target)
      TARGET_PROGRAM: return PROGRAM_BITS / RING_BITS;
      TARGET_MATCH: return MATCH_BITS / RING_BITS;
      TARGET_ACTION: return ACTION_BITS / RING_BITS;
      TARGET_REGISTER: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic bit is_write(logic [3:0] target);
    return target >= TARGET_PROGRAM && target <= TARGET_CLEAR;
  endfunction

  // One transmission of a ring command
  class ring_command;
    static int next_serial = 1;
    int serial;
    string name;
    logic [HOP_BITS-1:0] hop;
    logic [3:0] target;
    logic [20:0] address;
    logic [PROGRAM_BITS-1:0] payload;
    logic [RING_BITS-1:0] status;
    bit resolved;
    bit taken;
    bit discarded;
    int write_count;
    longint header_edge;
    longint status_edge;
    realtime status_time;
    longint status_idle;

    function new(string name, logic [3:0] target, logic [20:0] address, logic [PROGRAM_BITS-1:0] payload);
      this.name = name;
      this.hop = '0;
      this.target = target;
      this.address = address;
      this.payload = payload;
      serial = 0;
      status = '0;
      resolved = 0;
      taken = 0;
      discarded = 0;
      write_count = 0;
      header_edge = -1;
      status_edge = -1;
      status_time = 0;
      status_idle = 0;
    endfunction

    // Fresh copy for a resend
    function ring_command copy();
      ring_command result = new(name, target, address, payload);
      result.hop = hop;
      result.serial = next_serial++;
      result.status = {15'h5a5a, 16'(result.serial), 1'b0};
      return result;
    endfunction

    function logic [RING_BITS-1:0] header();
      return {hop, target, address};
    endfunction

    function logic [RING_BITS-1:0] data(int k);
      return payload[k*RING_BITS +: RING_BITS];
    endfunction

    function string describe();
      return $sformatf("%s (command %0d, target %0d, hop %0d, address 0x%0h)", name, serial, target, hop,
                       address);
    endfunction

    // Memory updates of the command, one per idle slot
    function void writes(ref mau_write result [$]);
      mau_write update;
      result.delete();
      case (target)
        TARGET_PROGRAM: begin
          update = new(WRITE_PROGRAM, 0, 0, int'(address[5:0]), payload);
          result.push_back(update);
        end
        TARGET_MATCH: begin
          update = new(WRITE_MATCH, int'(address[10]), int'(address[9:8]), int'(address[7:0]), payload);
          result.push_back(update);
        end
        TARGET_ACTION: begin
          update = new(WRITE_ACTION, int'(address[6]), 0, int'(address[5:0]), payload);
          result.push_back(update);
        end
        TARGET_REGISTER: begin
          update = new(WRITE_REGISTER, 0, 0, int'(address[7:0]), payload);
          result.push_back(update);
        end
        TARGET_CLEAR: begin
          for (int r = 0; r < MATCH_ROWS; r++) begin
            update = new(WRITE_CLEAR_ROW, 0, 0, r, '0);
            result.push_back(update);
          end
        end
        default: begin
        end
      endcase
    endfunction
  endclass

  // Command builders
  function automatic ring_command noop_command();
    ring_command command = new("no-op", TARGET_NOOP, '0, '0);
    return command;
  endfunction

  function automatic ring_command clear_command();
    ring_command command = new("clear", TARGET_CLEAR, '0, '0);
    return command;
  endfunction

  function automatic ring_command program_command(int id, program_row_t row);
    ring_command command = new($sformatf("program %0d", id), TARGET_PROGRAM, 21'(id), row);
    return command;
  endfunction

  function automatic ring_command match_command(int unit, int way, int row, match_row_t value);
    ring_command command = new($sformatf("match unit %0d way %0d row %0d", unit, way, row), TARGET_MATCH,
                               21'({unit[0], way[1:0], row[7:0]}), PROGRAM_BITS'(value));
    return command;
  endfunction

  function automatic ring_command action_command(int unit, int index, action_row_t value);
    ring_command command = new($sformatf("action unit %0d row %0d", unit, index), TARGET_ACTION,
                               21'({unit[0], index[5:0]}), PROGRAM_BITS'(value));
    return command;
  endfunction

  function automatic ring_command register_command(int address, logic [7:0] value);
    ring_command command = new($sformatf("register %0d", address), TARGET_REGISTER, 21'(address),
                               PROGRAM_BITS'(value));
    return command;
  endfunction

  function automatic ring_command raw_command(string name, logic [3:0] target, int hop);
    ring_command command = new(name, target, '0, '0);
    command.hop = HOP_BITS'(hop);
    return command;
  endfunction

  // Vector of the traffic generator
  typedef struct packed {
    logic [TABLE_ID_BITS-1:0] entry;
    header_t data;
  } vector_t;

  typedef logic [15:0] value_list_t [$];

  // Values each container takes in generated vectors
  class vector_alphabet;
    value_list_t values [CONTAINERS];

    function void clear();
      value_list_t empty;
      for (int c = 0; c < CONTAINERS; c++) begin
        values[c] = empty;
      end
    endfunction

    function logic [15:0] pick(int c, random_source rng);
      if (values[c].size() == 0) begin
        return rng.value16();
      end
      return values[c][rng.below(values[c].size())];
    endfunction

    function header_t vector(random_source rng);
      header_t data;
      for (int c = 0; c < CONTAINERS; c++) begin
        data[c*CONTAINER_BITS +: CONTAINER_BITS] = pick(c, rng);
      end
      return data;
    endfunction

    // Keys and gateway edges of the directed entries
    function void directed();
      clear();
      for (int i = 0; i < 10; i++) begin
        values[0].push_back(16'h0a00 + 16'(i));
        values[2].push_back(16'h0c00 + 16'(i));
      end
      values[0].push_back(16'h0aff);
      values[2].push_back(16'h0cff);
      for (int i = 0; i < 9; i++) begin
        values[1].push_back(16'h00b0);
        values[3].push_back(16'h00d0);
      end
      values[1].push_back(16'h00b1);
      values[3].push_back(16'h00d1);
      values[4] = '{16'h0000, 16'h00ff, 16'h0100, 16'h0150, 16'h01ff, 16'h0200, 16'h0fff, 16'h1000, 16'hffff};
      values[5] = '{16'h0505, 16'h1505, 16'h0504, 16'hf5f5, 16'h05ff, 16'h0000, 16'h0515};
      values[6] = '{16'd0, 16'd9, 16'd10, 16'd15, 16'd20, 16'd21};
      values[7] = '{16'h00f0, 16'h0ff0, 16'h0070, 16'hffff, 16'h0000};
      for (int c = 8; c < CONTAINERS; c++) begin
        values[c] = '{16'h0000, 16'h0001, 16'h0005, 16'h0010, 16'h0020, 16'h7fff, 16'h8000, 16'hfff0,
                      16'hfffe, 16'hffff, 16'h1234, 16'hf0f0, 16'h3c3c, 16'h0f00, 16'h00f0};
      end
      values[19].delete();
      for (int i = 0; i < 12; i++) begin
        values[19].push_back(16'h5a3c);
      end
      for (int b = 0; b < CONTAINER_BITS; b++) begin
        values[19].push_back(16'h5a3c ^ (16'h1 << b));
      end
    endfunction

    // A few values per container, so keys repeat
    function void random(random_source rng);
      clear();
      for (int c = 0; c < CONTAINERS; c++) begin
        value_list_t list;
        list.delete();
        for (int i = 0; i < 4; i++) begin
          list.push_back(rng.chance(30) ? 16'(rng.below(4)) : rng.value16());
        end
        values[c] = list;
      end
    endfunction
  endclass

  // One match entry by its key
  typedef struct {
    int unit;
    int way;
    key_t key;
    int action;
    int immediate_0;
    int immediate_1;
  } entry_t;

  function automatic entry_t make_entry(int unit, int way, key_t key, int action, int immediate_0,
                                        int immediate_1);
    entry_t e;
    e.unit = unit;
    e.way = way;
    e.key = key;
    e.action = action;
    e.immediate_0 = immediate_0;
    e.immediate_1 = immediate_1;
    return e;
  endfunction

  function automatic ring_command entry_command(entry_t e, bit valid);
    return match_command(e.unit, e.way, int'(hash(e.key, e.way)),
                         make_match(e.key, valid, e.action, e.immediate_0, e.immediate_1));
  endfunction

  localparam int U0 = 1;
  localparam int U1 = 2;
  localparam int ON_HIT = 0;
  localparam int ON_MISS = 1;
  localparam int ALWAYS = 2;

  function automatic table_t root(int unit, int miss_action);
    return make_table(1, unit, 0, 0, 0, 0, 0, 0, 0, miss_action);
  endfunction

  function automatic table_t after(int unit, int predecessor, int condition, int miss_action);
    return make_table(1, unit, 1, predecessor, condition, 0, 0, 0, 0, miss_action);
  endfunction

  function automatic table_t gated(table_t t, int mode, int select, int operand_a, int operand_b);
    table_t result = t;
    result.gateway_mode = 2'(mode);
    result.gateway_select = 5'(select);
    result.operand_a = 16'(operand_a);
    result.operand_b = 16'(operand_b);
    return result;
  endfunction

  // Programs, actions and entries of the directed cases. Unit 0 keys on
  // containers 0 and 1, unit 1 on 2 and 3, gateways read 4 to 7, and
  // actions write 8 to 23.
  class directed_set;
    int ids [$];
    entry_t entries [$];

    function new();
      ids = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 24, 25, 26, 27, 28, 29,
              48, 49, 50, 51, 52, 53, 54, 55};
      for (int i = 0; i < 6; i++) begin
        add(make_entry(0, i % 4, unit_key(0, i), i + 1, 16'h0100 + i, 16'h0200 + i));
        add(make_entry(1, (i + 1) % 4, unit_key(1, i), i + 1, 16'h0300 + i, 16'h0400 + i));
      end
      add(make_entry(0, 2, unit_key(0, 6), 9, 16'h1234, 16'hffff));
      add(make_entry(0, 1, unit_key(0, 7), 7, 16'h0701, 16'h0711));
      add(make_entry(0, 2, unit_key(0, 7), 8, 16'h0702, 16'h0712));
      add(make_entry(0, 3, unit_key(0, 7), 9, 16'h0703, 16'h0713));
      add(make_entry(0, 0, unit_key(0, 8), 8, 16'h0800, 16'h0810));
      add(make_entry(0, 3, unit_key(0, 8), 9, 16'h0803, 16'h0813));
      add(make_entry(0, 1, unit_key(0, 9), 11, 16'h1234, 16'hffff));
      add(make_entry(1, 2, unit_key(1, 7), 7, 16'h1702, 16'h1712));
      add(make_entry(1, 3, unit_key(1, 7), 8, 16'h1703, 16'h1713));
      add(make_entry(1, 0, unit_key(1, 9), 11, 16'h8001, 16'h7fff));
      add(make_entry(1, 3, '0, 5, 16'haaaa, 16'h5555));
    endfunction

    function void add(entry_t e);
      foreach (entries[i]) begin
        if (entries[i].unit == e.unit && entries[i].way == e.way
            && hash(entries[i].key, e.way) == hash(e.key, e.way)) begin
          report_error($sformatf("bench: directed entries collide in unit %0d way %0d", e.unit, e.way));
        end
      end
      entries.push_back(e);
    endfunction

    function key_t unit_key(int unit, int i);
      if (unit == 0) begin
        return {16'h0000, 16'h0000, 16'h00b0, 16'(16'h0a00 + i)};
      end
      return {16'h0000, 16'h0000, 16'h00d0, 16'(16'h0c00 + i)};
    endfunction

    function program_row_t base_program(int id);
      program_row_t p = '0;
      p = set_key_select(p, 0, 0, 0);
      p = set_key_select(p, 0, 1, 1);
      p = set_key_select(p, 0, 2, 24);
      p = set_key_select(p, 0, 3, 31);
      p = set_key_select(p, 1, 0, 2);
      p = set_key_select(p, 1, 1, 3);
      p = set_key_select(p, 1, 2, 28);
      p = set_key_select(p, 1, 3, 30);
      p = set_default_next(p, 32 + id);
      return p;
    endfunction

    function program_row_t program_row(int id);
      program_row_t p = base_program(id);
      case (id)
        1: p = set_table(p, 0, root(U0, 10));
        2: p = set_table(p, 5, root(U1, 10));
        3: begin
          p = set_table(p, 1, root(U0, 12));
          p = set_table(p, 4, root(U1, 12));
        end
        4: begin
          p = set_table(p, 2, root(U1, 12));
          p = set_table(p, 6, root(U0, 12));
        end
        5: begin
          p = set_table(p, 1, root(U0, 12));
          p = set_table(p, 3, root(U1, 13));
        end
        6: begin
          p = set_table(p, 0, root(U0, 14));
          p = set_table(p, 1, root(U1, 14));
        end
        7: begin
          p = set_table(p, 0, root(0, 0));
          p = set_table(p, 1, after(0, 0, ON_HIT, 0));
          p = set_table(p, 2, after(U0, 1, ALWAYS, 10));
          p = set_table(p, 3, after(U1, 2, 3, 10));
        end
        8: begin
          p = set_table(p, 0, root(0, 0));
          p = set_table(p, 1, after(U0, 0, ALWAYS, 10));
          p = set_table(p, 2, after(U1, 1, ON_HIT, 10));
        end
        9: begin
          p = set_table(p, 0, gated(root(U0, 10), GATEWAY_RANGE, 4, 16'h0100, 16'h01ff));
          p = set_table(p, 1, after(U1, 0, ON_MISS, 10));
        end
        10: begin
          p = set_table(p, 0, gated(root(U0, 10), GATEWAY_MASKED, 5, 16'h0505, 16'h0f0f));
          p = set_table(p, 2, after(U1, 0, ON_HIT, 10));
        end
        11: begin
          p = set_table(p, 0, gated(root(U0, 10), GATEWAY_RANGE, 6, 10, 20));
          p = set_table(p, 1, after(0, 0, 3, 0));
          p = set_table(p, 4, after(U1, 1, ALWAYS, 10));
        end
        12: begin
          p = set_table(p, 0, gated(root(0, 0), GATEWAY_MASKED, 7, 16'h00f0, 16'h00f0));
          p = set_table(p, 1, after(U0, 0, ON_HIT, 10));
          p = set_table(p, 2, after(U1, 0, ON_MISS, 10));
        end
        13: begin
          p = set_table(p, 0, gated(root(U0, 10), 3, 4, 5, 1));
          p = set_table(p, 1, gated(root(U1, 10), GATEWAY_RANGE, 26, 0, 0));
        end
        14: begin
          p = set_table(p, 0, gated(root(U0, 10), GATEWAY_RANGE, 24, 1, 5));
          p = set_table(p, 1, gated(root(U1, 10), GATEWAY_MASKED, 30, 1, 1));
        end
        15: begin
          p = set_table(p, 0, make_table(0, U0, 0, 0, 0, 0, 0, 0, 0, 12));
          p = set_table(p, 1, root(U0, 10));
          p = set_table(p, 2, root(U0, 12));
          p = set_table(p, 3, after(U1, 2, ALWAYS, 10));
          p = set_table(p, 4, after(0, 1, ON_HIT, 0));
        end
        16: begin
          p = set_table(p, 0, root(0, 0));
          p = set_table(p, 2, after(U0, 2, ALWAYS, 10));
          p = set_table(p, 3, after(U1, 6, ALWAYS, 10));
          p = set_table(p, 6, root(0, 0));
        end
        17: begin
          p = set_table(p, 0, root(U0, 10));
          p = set_table(p, 1, root(U1, 10));
        end
        18: p = set_table(p, 0, root(U0, 11));
        19: p = set_table(p, 3, root(U1, 11));
        20: begin
          p = set_table(p, 0, root(U0, 11));
          p = set_table(p, 1, root(U1, 11));
        end
        21: begin
          p = set_table(p, 0, gated(root(U0, 10), GATEWAY_RANGE, 4, 0, 16'h0fff));
          p = set_table(p, 1, gated(after(0, 0, ON_MISS, 0), GATEWAY_MASKED, 5, 16'h0505, 16'h00ff));
          p = set_table(p, 2, after(U1, 1, ON_MISS, 10));
        end
        22: begin
          p = set_table(p, 0, gated(root(3, 0), GATEWAY_RANGE, 6, 10, 20));
          p = set_table(p, 1, after(U0, 0, ON_HIT, 10));
          p = set_table(p, 2, after(U1, 0, ON_MISS, 10));
        end
        24: begin
          p = set_table(p, 0, root(U1, 10));
          p = set_key_select(p, 1, 0, 24);
          p = set_key_select(p, 1, 1, 25);
          p = set_key_select(p, 1, 2, 27);
          p = set_key_select(p, 1, 3, 31);
        end
        25: begin
          p = set_table(p, 0, root(U0, 10));
          p = set_table(p, 3, root(0, 0));
          p = set_table(p, 7, after(U1, 3, ALWAYS, 10));
        end
        26: begin
          p = set_table(p, 1, root(0, 0));
          p = set_table(p, 5, after(0, 1, ALWAYS, 0));
          p = set_table(p, 7, after(U1, 5, ALWAYS, 10));
        end
        27: begin
          p = set_table(p, 2, root(0, 0));
          p = set_table(p, 4, root(U1, 10));
          p = set_table(p, 6, after(U0, 2, ALWAYS, 10));
        end
        28: begin
          p = set_table(p, 0, root(0, 0));
          p = set_table(p, 4, after(0, 0, ALWAYS, 0));
          p = set_table(p, 6, after(U0, 4, ALWAYS, 10));
        end
        29: begin
          p = set_table(p, 0, root(0, 0));
          p = set_table(p, 1, after(0, 0, ALWAYS, 0));
          p = set_table(p, 2, root(0, 0));
          p = set_table(p, 3, after(U0, 1, ALWAYS, 10));
          p = set_table(p, 5, after(U1, 2, ALWAYS, 10));
        end
        48, 49, 50, 51, 52, 53, 54, 55: p = gateway_program(id);
        default: begin
        end
      endcase
      return p;
    endfunction

    // Exact gateways on every table number. Container 19 carries EXACT or a
    // value one bit away from it, so a wrong bit anywhere in the compare
    // changes whether the owner applies.
    localparam logic [15:0] EXACT = 16'h5a3c;

    function program_row_t gateway_program(int id);
      program_row_t p = base_program(id);
      int k = id - 48;
      int tables_a [8] = '{0, 1, 5, 3, 6, 7, 4, 2};
      int tables_b [8] = '{7, 6, 2, 4, 1, 0, 3, 5};
      int mode = (k < 4) ? GATEWAY_MASKED : GATEWAY_RANGE;
      int key_container = (tables_a[k] % 2 == 0) ? 1 : 3;
      int key_value = (key_container == 1) ? 16'h00b0 : 16'h00d0;
      table_t near = gated(root(U0, 10), mode, key_container, key_value, mode == GATEWAY_MASKED ? 16'hffff : key_value);
      table_t far = gated(root(U1, 10), mode, 19, EXACT, mode == GATEWAY_MASKED ? 16'hffff : EXACT);
      if (k == 2 || k == 6) begin
        near.unit = 2'(U1);
        far.unit = 2'(U0);
      end
      p = set_table(p, tables_a[k], near);
      p = set_table(p, tables_b[k], far);
      return p;
    endfunction

    // Program 30 before and after table 1 moves from unit 0 to unit 1. The
    // table sits in program SRAM 0 and the key selects in SRAM 1, so a
    // half-written entry gives a third behaviour.
    function program_row_t swap_program(bit moved);
      program_row_t p = base_program(30);
      if (!moved) begin
        p = set_table(p, 1, gated(root(U0, 10), GATEWAY_RANGE, 4, 0, 16'h0fff));
        p = set_table(p, 5, root(U1, 14));
        p = set_default_next(p, 34);
      end else begin
        p = set_table(p, 1, gated(root(U1, 10), GATEWAY_RANGE, 4, 0, 16'h0fff));
        for (int part = 0; part < KEY_PARTS; part++) begin
          p = set_key_select(p, 0, part, key_select(base_program(30), 1, part));
          p = set_key_select(p, 1, part, key_select(base_program(30), 0, part));
        end
        p = set_default_next(p, 35);
      end
      return p;
    endfunction

    function action_row_t action_row(int unit, int index);
      action_row_t a = '0;
      if (index >= 1 && index <= 9) begin
        if (unit == 0) begin
          a = set_slot(a, 8 + index, OP_SET, 24);
          a = set_slot(a, 20, OP_ADD, 25);
          a = set_slot(a, 21, OP_XOR, 16);
          a = set_next(a, 10 + index, index % 2);
        end else begin
          a = set_slot(a, 11 + index, OP_SET, 26);
          a = set_slot(a, 22, OP_SUB, 27);
          a = set_slot(a, 21, OP_OR, 18);
          a = set_next(a, 20 + index, 1 - index % 2);
        end
        return a;
      end
      case (index)
        10: begin
          if (unit == 0) begin
            a = set_slot(a, 8, OP_SET, 24);
            a = set_slot(a, 9, OP_SET, 25);
            a = set_slot(a, 22, OP_SET, 17);
            a = set_next(a, 40, 1);
          end else begin
            a = set_slot(a, 12, OP_SET, 26);
            a = set_slot(a, 13, OP_SET, 24);
            a = set_slot(a, 22, OP_SET, 19);
          end
        end
        11: begin
          for (int s = 8; s < 16; s++) begin
            if (unit == 0) begin
              a = set_slot(a, s, 3'(s - 8), s == 15 ? 16 : s + 8);
            end else begin
              a = set_slot(a, s, 3'(15 - s), 31 - s);
            end
          end
          if (unit == 0) begin
            a = set_slot(a, 16, OP_SET, 24);
            a = set_slot(a, 17, OP_SET, 25);
            a = set_slot(a, 18, OP_SET, 26);
            a = set_slot(a, 19, OP_SET, 27);
            a = set_slot(a, 20, OP_ADD, 28);
            a = set_slot(a, 21, OP_SET, 29);
            a = set_slot(a, 22, OP_OR, 30);
            a = set_slot(a, 23, OP_MAX, 31);
          end else begin
            a = set_slot(a, 16, OP_MAX, 27);
            a = set_slot(a, 17, OP_SUB, 26);
            a = set_slot(a, 18, OP_ADD, 25);
            a = set_slot(a, 19, OP_XOR, 24);
            a = set_slot(a, 20, OP_SET, 31);
            a = set_slot(a, 21, OP_AND, 28);
            a = set_slot(a, 22, OP_SET, 30);
            a = set_next(a, 60, 1);
          end
        end
        12, 13: begin
          if (unit == 0) begin
            a = set_slot(a, 8, OP_SET, 4);
            a = set_slot(a, 9, OP_SET, 5);
            a = set_slot(a, 11, OP_SET, 6);
            a = set_next(a, 50, index == 12);
          end else begin
            a = set_slot(a, 8, OP_SET, 7);
            a = set_slot(a, 10, OP_SET, 16);
            a = set_slot(a, 11, OP_SET, 17);
            a = set_next(a, 51, index == 12);
          end
        end
        14: begin
          a = set_slot(a, unit == 0 ? 8 : 9, OP_SET, unit == 0 ? 28 : 29);
        end
        default: begin
        end
      endcase
      return a;
    endfunction

    // Every directed command in the order the bench sends them
    function void setup_commands(ref ring_command commands [$]);
      commands.delete();
      commands.push_back(clear_command());
      foreach (ids[i]) begin
        commands.push_back(program_command(ids[i], program_row(ids[i])));
      end
      for (int u = 0; u < UNITS; u++) begin
        for (int index = 1; index <= 14; index++) begin
          commands.push_back(action_command(u, index, action_row(u, index)));
        end
      end
      foreach (entries[i]) begin
        commands.push_back(entry_command(entries[i], 1));
      end
    endfunction

    function void load(mau_memories memories);
      for (int r = 0; r < MATCH_ROWS; r++) begin
        memories.clear_row(r);
      end
      foreach (ids[i]) begin
        memories.write_program(ids[i], program_row(ids[i]));
      end
      for (int u = 0; u < UNITS; u++) begin
        for (int index = 1; index <= 14; index++) begin
          memories.write_action(u, index, action_row(u, index));
        end
      end
      foreach (entries[i]) begin
        memories.write_match(entries[i].unit, entries[i].way, int'(hash(entries[i].key, entries[i].way)),
                             make_match(entries[i].key, 1, entries[i].action, entries[i].immediate_0,
                                        entries[i].immediate_1));
      end
    endfunction

    function header_t plain_vector();
      header_t data = '0;
      data = set_container(data, 0, 16'h0aff);
      data = set_container(data, 1, 16'h00b0);
      data = set_container(data, 2, 16'h0cff);
      data = set_container(data, 3, 16'h00d0);
      for (int c = 4; c < CONTAINERS; c++) begin
        data = set_container(data, c, 16'(16'h1100 * (c % 8) + c));
      end
      return data;
    endfunction

    function void expect_case(mau_memories memories, string name, int entry, header_t data, header_t expected,
                              int next_table, ref vector_t vectors [$]);
      mau_result result = evaluate(memories, TABLE_ID_BITS'(entry), data);
      if (result.unknown) begin
        report_error($sformatf("model case %s reads an unwritten %s", name, result.unknown_reason));
      end
      if (!result.agrees(expected, TABLE_ID_BITS'(next_table))) begin
        report_error($sformatf("model case %s differs from the hand-worked result: next table %0d, hand %0d", name,
                               result.next_table, next_table));
        for (int c = 0; c < CONTAINERS; c++) begin
          if (container(result.data, c) !== container(expected, c)) begin
            $display("  c%0d model 0x%04h, hand 0x%04h", c, container(result.data, c), container(expected, c));
          end
        end
      end
      vectors.push_back(vector_t'({TABLE_ID_BITS'(entry), data}));
    endfunction

    // Hand-worked outcomes; each vector is also queued for the stage
    function int check_model(ref vector_t vectors [$]);
      mau_memories memories = new();
      mau_result result;
      header_t data;
      header_t expected;
      int cases = 0;
      load(memories);

      // Hash of one key, worked byte by byte
      if (hash(unit_key(0, 2), 0) != 8'd212 || hash(unit_key(0, 2), 1) != 8'd126
          || hash(unit_key(0, 2), 2) != 8'd129 || hash(unit_key(0, 2), 3) != 8'd43) begin
        report_error("model hash of key 0x00b00a02 differs from the hand-worked rows 212, 126, 129, 43");
      end

      // Entry 1, hit on unit 0 entry 2
      data = set_container(plain_vector(), 0, 16'h0a02);
      expected = set_container(data, 11, 16'h0102);
      expected = set_container(expected, 20, container(data, 20) + 16'h0202);
      expected = set_container(expected, 21, container(data, 21) ^ container(data, 16));
      expect_case(memories, "hit", 1, data, expected, 13, vectors);
      cases++;

      // Entry 1, miss gives the miss action with zero immediates
      data = plain_vector();
      expected = set_container(data, 8, 16'h0000);
      expected = set_container(expected, 9, 16'h0000);
      expected = set_container(expected, 22, container(data, 17));
      expect_case(memories, "miss", 1, data, expected, 40, vectors);
      cases++;

      // Entry 3, both units miss, unit 1 owns the higher table
      expected = set_container(data, 8, container(data, 7));
      expected = set_container(expected, 9, container(data, 5));
      expected = set_container(expected, 10, container(data, 16));
      expected = set_container(expected, 11, container(data, 17));
      expect_case(memories, "slot conflict, unit 1 higher", 3, data, expected, 51, vectors);
      cases++;

      // Entry 4, unit 0 owns the higher table
      expected = set_container(data, 8, container(data, 4));
      expected = set_container(expected, 9, container(data, 5));
      expected = set_container(expected, 10, container(data, 16));
      expected = set_container(expected, 11, container(data, 6));
      expect_case(memories, "slot conflict, unit 0 higher", 4, data, expected, 50, vectors);
      cases++;

      // Entry 5, only the lower table gives a next table
      expected = set_container(data, 8, container(data, 7));
      expected = set_container(expected, 9, container(data, 5));
      expected = set_container(expected, 10, container(data, 16));
      expected = set_container(expected, 11, container(data, 17));
      expect_case(memories, "next table from the lower table", 5, data, expected, 50, vectors);
      cases++;

      // Entry 6, no next table given
      expected = set_container(data, 8, 16'h0000);
      expected = set_container(expected, 9, 16'h0000);
      expect_case(memories, "default next table", 6, data, expected, 38, vectors);
      cases++;

      // Entry 7, level 3 applies and level 4 does not
      data = set_container(plain_vector(), 0, 16'h0a02);
      data = set_container(data, 2, 16'h0c02);
      expected = set_container(data, 11, 16'h0102);
      expected = set_container(expected, 20, container(data, 20) + 16'h0202);
      expected = set_container(expected, 21, container(data, 21) ^ container(data, 16));
      expect_case(memories, "chain of three, fourth level off", 7, data, expected, 13, vectors);
      cases++;

      // Entry 8, chain to unit 1 at level 3 after a hit
      data = set_container(plain_vector(), 0, 16'h0a01);
      data = set_container(data, 2, 16'h0c02);
      expected = set_container(data, 10, 16'h0101);
      expected = set_container(expected, 20, container(data, 20) + 16'h0201);
      expected = set_container(expected, 14, 16'h0302);
      expected = set_container(expected, 22, container(data, 22) - 16'h0402);
      expected = set_container(expected, 21, container(data, 21) | container(data, 18));
      expect_case(memories, "chain to level 3 on hit", 8, data, expected, 40, vectors);
      cases++;

      // Entry 9, false range gateway counts a miss
      data = set_container(plain_vector(), 4, 16'h0200);
      data = set_container(data, 2, 16'h0c00);
      expected = set_container(data, 12, 16'h0300);
      expected = set_container(expected, 22, container(data, 22) - 16'h0400);
      expected = set_container(expected, 21, container(data, 21) | container(data, 18));
      expect_case(memories, "false gateway runs the miss successor", 9, data, expected, 41, vectors);
      cases++;

      // Entry 18, every opcode with wrap-around
      data = plain_vector();
      data = set_container(data, 10, 16'hfff0);
      data = set_container(data, 18, 16'h0020);
      data = set_container(data, 11, 16'h0005);
      data = set_container(data, 19, 16'h0010);
      data = set_container(data, 15, 16'h8000);
      data = set_container(data, 16, 16'h7fff);
      data = set_container(data, 12, 16'hf0f0);
      data = set_container(data, 20, 16'h3c3c);
      data = set_container(data, 13, 16'h0f00);
      data = set_container(data, 21, 16'h00f0);
      data = set_container(data, 14, 16'hffff);
      data = set_container(data, 22, 16'h1234);
      expected = set_container(data, 9, container(data, 17));
      expected = set_container(expected, 10, 16'h0010);
      expected = set_container(expected, 11, 16'hfff5);
      expected = set_container(expected, 12, 16'h3030);
      expected = set_container(expected, 13, 16'h0ff0);
      expected = set_container(expected, 14, 16'hedcb);
      expected = set_container(expected, 15, 16'h8000);
      expected = set_container(expected, 16, 16'h0000);
      expected = set_container(expected, 17, 16'h0000);
      expected = set_container(expected, 21, 16'h0000);
      result = evaluate(memories, 18, data);
      expected = set_container(expected, 18, container(result.data, 18));
      expected = set_container(expected, 19, container(result.data, 19));
      if (result.defined[18] || result.defined[19] || !result.defined[17]) begin
        report_error("model case opcodes: immediates of a unit that applies nothing must be left open");
      end
      expect_case(memories, "every opcode", 18, data, expected, 50, vectors);
      cases++;

      // Entry 17, three ways hit and the lowest wins. Unit 1 misses, and its
      // miss action copies the immediate of unit 0's hit.
      data = set_container(plain_vector(), 0, 16'h0a07);
      expected = set_container(data, 15, 16'h0701);
      expected = set_container(expected, 20, container(data, 20) + 16'h0711);
      expected = set_container(expected, 21, container(data, 21) ^ container(data, 16));
      expected = set_container(expected, 12, 16'h0000);
      expected = set_container(expected, 13, 16'h0701);
      expected = set_container(expected, 22, container(data, 19));
      expect_case(memories, "lowest hitting way", 17, data, expected, 17, vectors);
      cases++;

      // Entry 15, unit named twice
      data = set_container(plain_vector(), 0, 16'h0a00);
      data = set_container(data, 2, 16'h0c00);
      expected = set_container(data, 9, 16'h0100);
      expected = set_container(expected, 20, container(data, 20) + 16'h0200);
      expected = set_container(expected, 21, container(data, 21) ^ container(data, 16));
      expect_case(memories, "unit named by two tables", 15, data, expected, 11, vectors);
      cases++;

      // Entry 16, predecessors not lower than the table
      expect_case(memories, "predecessor not lower", 16, data, data, 48, vectors);
      cases++;

      // Unwritten entry
      expect_case(memories, "unprogrammed entry", 40, data, data, 40, vectors);
      cases++;
      return cases;
    endfunction
  endclass

  // Gateway and key selects swept over every container. Each container has
  // its own exact value, and each owner sits at the end of a chain of three
  // exact gateways, so one wrong bit in a select or compare shows as a unit
  // that no longer applies or no longer hits.
  class select_sweep;
    int ids [$];

    function new();
      ids = '{23, 31, 32, 33, 34, 35, 36, 37, 38, 39, 41, 42, 43, 44, 45, 46, 47, 56, 57, 58, 59, 60, 61, 62};
    endfunction

    function logic [15:0] exact(int c);
      return 16'h5a3c ^ 16'(c * 16'h0b17);
    endfunction

    function void fill(vector_alphabet alphabet);
      alphabet.clear();
      for (int c = 0; c < CONTAINERS; c++) begin
        value_list_t list;
        list.delete();
        for (int i = 0; i < 90; i++) begin
          list.push_back(exact(c));
        end
        for (int b = 0; b < CONTAINER_BITS; b++) begin
          list.push_back(exact(c) ^ (16'h1 << b));
        end
        alphabet.values[c] = list;
      end
    endfunction

    function int gateway_container(int e, int j);
      return (e + 4 * j) % CONTAINERS;
    endfunction

    function int key_container(int phase, int e, int unit, int part);
      return (e + 6 * part + 3 * unit + phase) % CONTAINERS;
    endfunction

    function table_t exact_gate(table_t t, int e, int c);
      if (e % 2 == 0) begin
        return gated(t, GATEWAY_MASKED, c, exact(c), 16'hffff);
      end
      return gated(t, GATEWAY_RANGE, c, exact(c), exact(c));
    endfunction

    // Phase 0 chains tables 0, 1, 2 and 3, 5, 7; phase 1 chains 0, 4, 6 and 1, 3, 5
    function program_row_t program_row(int phase, int e);
      program_row_t p = '0;
      int chain [2][3];
      if (phase == 0) begin
        chain = '{'{0, 1, 2}, '{3, 5, 7}};
      end else begin
        chain = '{'{0, 4, 6}, '{1, 3, 5}};
      end
      for (int u = 0; u < UNITS; u++) begin
        for (int level = 0; level < 3; level++) begin
          table_t t;
          int j = 3 * u + level;
          if (level == 0) begin
            t = root(0, 0);
          end else begin
            t = after(level == 2 ? u + 1 : 0, chain[u][level - 1], ON_HIT, 10);
          end
          p = set_table(p, chain[u][level], exact_gate(t, e, gateway_container(e + 7 * phase, j)));
        end
        for (int part = 0; part < KEY_PARTS; part++) begin
          p = set_key_select(p, u, part, key_container(phase, e, u, part));
        end
      end
      p = set_default_next(p, e);
      return p;
    endfunction

    // Over rows 1 to 7 every slot takes every opcode, from varied sources
    function action_row_t action_row(int unit, int index);
      action_row_t a = '0;
      for (int slot = 0; slot < ACTION_SLOTS; slot++) begin
        a = set_slot(a, slot, 3'((slot + index + 3 * unit) % 7 + 1), (5 * slot + 3 * index + unit) % 32);
      end
      return set_next(a, 8 * unit + index, index % 3 != 0);
    endfunction

    // Entries that hit when every key container holds its exact value
    function void entries(int phase, ref entry_t result [$]);
      result.delete();
      for (int e = 0; e < ids.size(); e++) begin
        for (int u = 0; u < UNITS; u++) begin
          key_t key;
          entry_t candidate;
          bit placed;
          for (int part = 0; part < KEY_PARTS; part++) begin
            key[part*CONTAINER_BITS +: CONTAINER_BITS] = exact(key_container(phase, e, u, part));
          end
          placed = 0;
          for (int step = 0; step < WAYS && !placed; step++) begin
            bit free;
            candidate = make_entry(u, (e + step) % WAYS, key, 1 + (e + u) % 9, 16'(e * 16'h0101),
                                   16'(16'hf00f ^ e));
            free = 1;
            foreach (result[i]) begin
              if (result[i].unit == u && result[i].way == candidate.way
                  && hash(result[i].key, candidate.way) == hash(key, candidate.way)) begin
                free = 0;
              end
            end
            if (free) begin
              result.push_back(candidate);
              placed = 1;
            end
          end
        end
      end
    endfunction
  endclass

  // Random programs over a small alphabet, so lookups hit
  class random_set;
    random_source rng;
    vector_alphabet alphabet;

    function new(random_source rng, vector_alphabet alphabet);
      this.rng = rng;
      this.alphabet = alphabet;
    endfunction

    function program_row_t program_row();
      program_row_t p = '0;
      for (int t = 0; t < TABLES; t++) begin
        table_t f;
        int select;
        logic [15:0] low;
        logic [15:0] high;
        select = rng.chance(10) ? 24 + rng.below(8) : rng.below(CONTAINERS);
        low = alphabet.pick(select < CONTAINERS ? select : 8, rng);
        high = rng.chance(40) ? low : alphabet.pick(select < CONTAINERS ? select : 8, rng);
        f.present = rng.chance(75);
        f.unit = 2'(rng.below(4));
        f.has_predecessor = (t > 0) && rng.chance(65);
        f.predecessor = 3'd0;
        if (f.has_predecessor) begin
          f.predecessor = 3'(rng.chance(6) ? rng.below(8) : rng.below(t));
        end
        f.condition = 2'(rng.below(4));
        f.gateway_mode = rng.chance(50) ? GATEWAY_OFF : 2'(rng.below(4));
        f.gateway_select = 5'(select);
        f.operand_a = (low < high) ? low : high;
        f.operand_b = (low < high) ? high : low;
        if (f.gateway_mode == GATEWAY_MASKED) begin
          f.operand_a = low;
          f.operand_b = rng.chance(50) ? 16'hffff : rng.value16();
        end
        f.miss_action = 6'(rng.below(16));
        p = set_table(p, t, f);
      end
      for (int u = 0; u < UNITS; u++) begin
        for (int part = 0; part < KEY_PARTS; part++) begin
          p = set_key_select(p, u, part, rng.chance(15) ? 24 + rng.below(8) : rng.below(CONTAINERS));
        end
      end
      p = set_default_next(p, rng.below(64));
      return p;
    endfunction

    function action_row_t action_row();
      action_row_t a = '0;
      for (int s = 0; s < ACTION_SLOTS; s++) begin
        if (rng.chance(40)) begin
          a = set_slot(a, s, 3'(1 + rng.below(7)), rng.below(32));
        end
      end
      a = set_next(a, rng.below(64), rng.chance(50));
      return a;
    endfunction
  endclass

  // Contents as the core may hold them while writes land
  class mau_history extends mau_memories;
    mau_write pending [$];
    int depth;

    function new();
      super.new();
      depth = 0;
    endfunction

    virtual function bit read_program_valid(int id);
      for (int i = depth - 1; i >= 0; i--) begin
        if (pending[i].kind == WRITE_PROGRAM && pending[i].index == id) begin
          return 1;
        end
      end
      return program_valid[id];
    endfunction

    virtual function program_row_t read_program(int id, output bit known);
      for (int i = depth - 1; i >= 0; i--) begin
        if (pending[i].kind == WRITE_PROGRAM && pending[i].index == id) begin
          known = 1;
          return pending[i].value;
        end
      end
      known = program_written[id];
      return program_rows[id];
    endfunction

    virtual function match_row_t read_match(int unit, int way, int row, output bit known);
      for (int i = depth - 1; i >= 0; i--) begin
        if (pending[i].kind == WRITE_CLEAR_ROW && pending[i].index == row) begin
          known = 1;
          return '0;
        end
        if (pending[i].kind == WRITE_MATCH && pending[i].unit == unit && pending[i].way == way
            && pending[i].index == row) begin
          known = 1;
          return pending[i].value[MATCH_BITS-1:0];
        end
      end
      known = match_written[unit][way][row];
      return match_rows[unit][way][row];
    endfunction

    virtual function action_row_t read_action(int unit, int index, output bit known);
      for (int i = depth - 1; i >= 0; i--) begin
        if (pending[i].kind == WRITE_ACTION && pending[i].unit == unit && pending[i].index == index) begin
          known = 1;
          return pending[i].value[ACTION_BITS-1:0];
        end
      end
      known = action_written[unit][index];
      return action_rows[unit][index];
    endfunction

    // Fold the oldest updates into the base contents
    function void commit(int count);
      for (int i = 0; i < count; i++) begin
        pending[0].apply(this);
        void'(pending.pop_front());
      end
    endfunction

    // Mark what a write may or may not have changed as unknown
    function void forget(mau_write update);
      case (update.kind)
        WRITE_PROGRAM: program_written[update.index] = 0;
        WRITE_MATCH: match_written[update.unit][update.way][update.index] = 0;
        WRITE_ACTION: action_written[update.unit][update.index] = 0;
        WRITE_CLEAR_ROW: begin
          for (int u = 0; u < UNITS; u++) begin
            for (int w = 0; w < WAYS; w++) begin
              match_written[u][w][update.index] = 0;
            end
          end
        end
        default: begin
        end
      endcase
    endfunction
  endclass

  typedef enum int {
    EVENT_VECTOR,
    EVENT_IDLE,
    EVENT_HANDOVER,
    EVENT_BOUND,
    EVENT_PIN,
    EVENT_RESET
  } event_kind_t;

  // Input cycles and ring events, in the order the stage saw them
  class check_event;
    event_kind_t kind;
    longint edge_number;
    logic [TABLE_ID_BITS-1:0] entry;
    header_t data;
    bit captured;
    bit lost;
    logic [TABLE_ID_BITS-1:0] out_table;
    header_t out_data;
    ring_command command;
    int required;
    string reason;
    logic read_enable [SRAMS];
    bit read_seen [SRAMS];

    function new(event_kind_t kind, longint edge_number);
      this.kind = kind;
      this.edge_number = edge_number;
      entry = '0;
      data = '0;
      captured = 0;
      lost = 0;
      out_table = '0;
      out_data = '0;
      command = null;
      required = 0;
      reason = "";
      for (int i = 0; i < SRAMS; i++) begin
        read_enable[i] = 1'bx;
        read_seen[i] = 0;
      end
    endfunction

    // Observed unit reads against the model's
    function bit reads_agree(mau_result expected);
      if (!sram_checks) begin
        return 1;
      end
      for (int i = SRAM_MATCH; i < SRAMS; i++) begin
        if (!read_seen[i] || read_enable[i] !== logic'(expected.reads(i))) begin
          return 0;
        end
      end
      return 1;
    endfunction
  endclass

  // Every vector must match one state of the write sequence. The state index
  // may rise by at most one per idle slot, and only to writes already handed
  // to the core, so each write switches at one idle slot for all vectors.
  class mau_checker;
    mau_history history;
    check_event events [$];
    int feasible [$];
    int base_index;
    longint vectors_checked;
    longint vectors_changed;
    longint vectors_deciding;
    longint seen [string];
    int reported;
    int reset_unknown;
    int reset_dropped;
    int writes_landed [SRAMS];
    int writes_open [SRAMS];

    function new();
      for (int i = 0; i < SRAMS; i++) begin
        writes_landed[i] = 0;
        writes_open[i] = 0;
      end
      history = new();
      base_index = 0;
      feasible.push_back(0);
      vectors_checked = 0;
      vectors_changed = 0;
      vectors_deciding = 0;
      reported = 0;
      reset_unknown = 0;
      reset_dropped = 0;
    endfunction

    // Fold the oldest writes into the contents, counting them per SRAM
    function void commit(int count);
      for (int w = 0; w < count; w++) begin
        count_write(history.pending[w], writes_landed);
      end
      history.commit(count);
    endfunction

    function void count_write(mau_write update, ref int counts [SRAMS]);
      for (int i = 0; i < SRAMS; i++) begin
        counts[i] += int'(update.writes_sram(i));
      end
    endfunction

    // Writes still in the queue may or may not have been made
    function int writes_pending(int sram);
      int count = 0;
      foreach (history.pending[w]) begin
        count += int'(history.pending[w].writes_sram(sram));
      end
      return count;
    endfunction

    function int last_state();
      return base_index + history.pending.size();
    endfunction

    function void add(check_event item);
      events.push_back(item);
    endfunction

    function bit idle();
      return events.size() == 0;
    endfunction

    function string states_text();
      string text = "";
      foreach (feasible[i]) begin
        text = {text, (i == 0) ? "" : " ", $sformatf("%0d", feasible[i])};
      end
      return text;
    endfunction

    function void restrict_from(int first, string reason);
      int kept [$];
      foreach (feasible[i]) begin
        if (feasible[i] >= first) begin
          kept.push_back(feasible[i]);
        end
      end
      if (kept.size() == 0) begin
        report_error($sformatf("%s, but write %0d is not yet visible to the vectors around it (states %s)",
                               reason, first, states_text()));
        kept.push_back(first <= last_state() ? first : last_state());
      end
      feasible = kept;
    endfunction

    // Difference between the stage's and the model's vector
    function string difference(mau_result expected, check_event item);
      string text = $sformatf("next table %0d, expected %0d;", item.out_table, expected.next_table);
      for (int i = SRAM_MATCH; i < SRAMS && sram_checks; i++) begin
        if (!item.read_seen[i]) begin
          text = {text, $sformatf(" %s enable not sampled;", sram_name(i))};
        end else if (item.read_enable[i] !== logic'(expected.reads(i))) begin
          text = {text, $sformatf(" %s enable %b, expected %0d;", sram_name(i), item.read_enable[i], expected.reads(i))};
        end
      end
      for (int c = 0; c < CONTAINERS; c++) begin
        if (expected.defined[c] && container(item.out_data, c) !== container(expected.data, c)) begin
          text = {text, $sformatf(" c%0d 0x%04h, expected 0x%04h;", c, container(item.out_data, c),
                                  container(expected.data, c))};
        end
      end
      return text;
    endfunction

    function void check_vector(check_event item);
      int kept [$];
      mau_result result;
      mau_result first_result;
      int previous;
      int state;
      bit fresh;

      result = null;
      first_result = null;
      previous = 0;
      for (int i = 0; i < feasible.size(); i++) begin
        state = feasible[i];
        fresh = (i == 0);
        for (int w = previous; w < state && !fresh; w++) begin
          fresh = history.pending[w - base_index].touches(result);
        end
        if (fresh) begin
          history.depth = state - base_index;
          result = evaluate(history, item.entry, item.data);
          if (result.unknown) begin
            report_error($sformatf("bench: vector at edge %0d reads an unwritten %s", item.edge_number,
                                   result.unknown_reason));
          end
        end
        if (i == 0) begin
          first_result = result;
          tally(result);
        end
        if (result.agrees(item.out_data, item.out_table) && item.reads_agree(result)) begin
          kept.push_back(state);
        end
        previous = state;
      end
      history.depth = 0;
      vectors_checked++;
      if (kept.size() > 0 && kept.size() < feasible.size()) begin
        vectors_deciding++;
      end
      if (item.out_data !== item.data || item.out_table !== item.entry) begin
        vectors_changed++;
      end
      if (kept.size() == 0) begin
        report_error($sformatf("vector at edge %0d, entry %0d: %s (write states %s)", item.edge_number, item.entry,
                               difference(first_result, item), states_text()));
        if (reported < 3) begin
          $display("  input  %h", item.data);
          $display("  output %h", item.out_data);
          $display("  model  %h", first_result.data);
          $display("  levels %0d %0d %0d %0d %0d %0d %0d %0d", first_result.level[0], first_result.level[1],
                   first_result.level[2], first_result.level[3], first_result.level[4], first_result.level[5],
                   first_result.level[6], first_result.level[7]);
          for (int u = 0; u < UNITS; u++) begin
            $display("  unit %0d: owner %0d, hit %0d, applied %0d, action %0d", u, first_result.owner[u],
                     first_result.hit[u], first_result.applied[u], first_result.action_index[u]);
          end
        end
        reported++;
        kept = feasible;
      end
      feasible = kept;
    endfunction

    // Settle the write order at a core reset. Writes that every feasible
    // state holds are kept, writes that only some hold may or may not have
    // landed and their rows become unknown, and the rest are dropped, since
    // a core reset discards a command that was not yet written. The state
    // count still advances past all of them to stay in step with the
    // handed writes.
    function void settle_reset();
      int low = feasible[0];
      int high = feasible[feasible.size() - 1];
      mau_write undecided [$];
      commit(low - base_index);
      base_index = low;
      reset_unknown = high - low;
      reset_dropped = history.pending.size() - reset_unknown;
      for (int i = 0; i < reset_unknown; i++) begin
        undecided.push_back(history.pending[i]);
        count_write(history.pending[i], writes_open);
      end
      base_index += history.pending.size();
      history.pending.delete();
      feasible.delete();
      feasible.push_back(base_index);
      history.reset_core();
      foreach (undecided[i]) begin
        history.forget(undecided[i]);
      end
    endfunction

    // Table rules the vectors reached
    function void tally(mau_result outcome);
      if (!outcome.program_used) begin
        seen["unprogrammed entry"]++;
        return;
      end
      for (int t = 0; t < TABLES; t++) begin
        if (outcome.level[t] == 3) begin
          seen["table at level 3"]++;
          break;
        end
      end
      if (outcome.level_cut) begin
        seen["level 4 cut"]++;
      end
      if (outcome.gateway_closed) begin
        seen["enabled table with false gateway"]++;
      end
      if (outcome.applied[0] && outcome.applied[1]) begin
        seen["both units applied"]++;
      end
      if (outcome.conflicts > 0) begin
        seen["slot conflict"]++;
      end
      for (int u = 0; u < UNITS; u++) begin
        if (outcome.applied[u] && outcome.hit[u]) begin
          seen["hit applied"]++;
        end
        if (outcome.applied[u] && !outcome.hit[u]) begin
          seen["miss action applied"]++;
        end
        if (outcome.applied[u] && outcome.ways_hit[u] > 1) begin
          seen["several ways hit"]++;
        end
        if (outcome.reads(action_sram(u)) && !outcome.applied[u]) begin
          seen["unit read, no action applied"]++;
        end
      end
      if (outcome.default_next) begin
        seen["default next table"]++;
      end
    endfunction

    function void summary();
      foreach (seen[name]) begin
        $display("  %0d vectors: %s", seen[name], name);
      end
    endfunction

    // Work through every event whose outcome is known
    function void process();
      check_event item;
      int grown [$];
      mau_write updates [$];
      while (events.size() > 0) begin
        item = events[0];
        case (item.kind)
          EVENT_IDLE: begin
            grown.delete();
            foreach (feasible[i]) begin
              if (grown.size() == 0) begin
                grown.push_back(feasible[i]);
              end else if (grown[grown.size()-1] != feasible[i]) begin
                grown.push_back(feasible[i]);
              end
              if (feasible[i] < last_state()) begin
                grown.push_back(feasible[i] + 1);
              end
            end
            feasible = grown;
          end
          EVENT_VECTOR: begin
            if (!item.lost) begin
              if (!item.captured) begin
                return;
              end
              check_vector(item);
            end
          end
          EVENT_HANDOVER: begin
            if (!item.command.resolved) begin
              return;
            end
            if (item.command.taken && !item.command.discarded) begin
              item.command.writes(updates);
              foreach (updates[i]) begin
                history.pending.push_back(updates[i]);
              end
            end
          end
          EVENT_BOUND: begin
            if (!item.command.resolved) begin
              return;
            end
            if (item.command.taken) begin
              restrict_from(item.required, $sformatf("%s taken", item.command.describe()));
            end
          end
          EVENT_PIN: begin
            restrict_from(item.required, item.reason);
          end
          EVENT_RESET: begin
            settle_reset();
          end
        endcase
        void'(events.pop_front());
        if (feasible[0] > base_index) begin
          commit(feasible[0] - base_index);
          base_index = feasible[0];
        end
      end
    endfunction
  endclass

endpackage
