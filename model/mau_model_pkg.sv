// Stage reference model
package mau_model_pkg;
  import mau_pkg::*;

  typedef logic [PROGRAM_BITS-1:0] program_row_t;
  typedef logic [MATCH_BITS-1:0] match_row_t;
  typedef logic [ACTION_BITS-1:0] action_row_t;
  typedef logic [HEADER_BITS-1:0] header_t;
  typedef logic [KEY_BITS-1:0] key_t;
  typedef logic [TABLE_FIELD_BITS-1:0] table_field_t;

  // One logical table of a program entry
  typedef struct {
    logic [15:0] operand_a;
    logic [15:0] operand_b;
    logic [4:0]  gateway_select;
    logic [1:0]  gateway_mode;
    logic        present;
    logic [1:0]  unit;
    logic [2:0]  predecessor;
    logic        has_predecessor;
    logic [1:0]  condition;
    logic [5:0]  miss_action;
  } table_t;

  // SRAM macros by index: both program halves, the eight ways, the two action memories
  localparam int SRAMS = 12;
  localparam int SRAM_PROGRAM = 0;
  localparam int SRAM_MATCH = 2;
  localparam int SRAM_ACTION = SRAM_MATCH + UNITS * WAYS;

  function automatic int match_sram(int unit, int way);
    return SRAM_MATCH + unit * WAYS + way;
  endfunction

  function automatic int action_sram(int unit);
    return SRAM_ACTION + unit;
  endfunction

  function automatic string sram_name(int index);
    if (index < SRAM_MATCH) begin
      return $sformatf("u_program%0d", index - SRAM_PROGRAM);
    end
    if (index < SRAM_ACTION) begin
      return $sformatf("u_match%0d_way%0d", (index - SRAM_MATCH) / WAYS, (index - SRAM_MATCH) % WAYS);
    end
    return $sformatf("u_action%0d", index - SRAM_ACTION);
  endfunction

  // Unit whose lookup or action read uses the SRAM, or -1 for a program half
  function automatic int sram_unit(int index);
    if (index < SRAM_MATCH) begin
      return -1;
    end
    if (index < SRAM_ACTION) begin
      return (index - SRAM_MATCH) / WAYS;
    end
    return index - SRAM_ACTION;
  endfunction

  // Container access
  function automatic logic [15:0] container(header_t data, int c);
    return data[c*CONTAINER_BITS +: CONTAINER_BITS];
  endfunction

  function automatic header_t set_container(header_t data, int c, logic [15:0] value);
    header_t result = data;
    result[c*CONTAINER_BITS +: CONTAINER_BITS] = value;
    return result;
  endfunction

  // Selected container, or 0 for selects 24 to 31
  function automatic logic [15:0] selected(header_t data, logic [4:0] select);
    if (select < CONTAINERS) begin
      return container(data, int'(select));
    end
    return 16'd0;
  endfunction

  // Table fields
  function automatic table_t make_table(bit present, int unit, bit has_predecessor, int predecessor,
                                        int condition, int gateway_mode, int gateway_select,
                                        int operand_a, int operand_b, int miss_action);
    table_t t;
    t.present = present;
    t.unit = 2'(unit);
    t.has_predecessor = has_predecessor;
    t.predecessor = 3'(predecessor);
    t.condition = 2'(condition);
    t.gateway_mode = 2'(gateway_mode);
    t.gateway_select = 5'(gateway_select);
    t.operand_a = 16'(operand_a);
    t.operand_b = 16'(operand_b);
    t.miss_action = 6'(miss_action);
    return t;
  endfunction

  function automatic table_field_t pack_table(table_t t);
    table_field_t field = '0;
    field[TF_OPERAND_A +: 16] = t.operand_a;
    field[TF_OPERAND_B +: 16] = t.operand_b;
    field[TF_GATEWAY_SELECT +: 5] = t.gateway_select;
    field[TF_GATEWAY_MODE +: 2] = t.gateway_mode;
    field[TF_PRESENT] = t.present;
    field[TF_UNIT +: 2] = t.unit;
    field[TF_PREDECESSOR +: 3] = t.predecessor;
    field[TF_HAS_PREDECESSOR] = t.has_predecessor;
    field[TF_CONDITION +: 2] = t.condition;
    field[TF_MISS_ACTION +: 6] = t.miss_action;
    return field;
  endfunction

  function automatic table_t unpack_table(program_row_t program_word, int t);
    table_field_t field = program_word[t*TABLE_FIELD_BITS +: TABLE_FIELD_BITS];
    table_t result;
    result.operand_a = field[TF_OPERAND_A +: 16];
    result.operand_b = field[TF_OPERAND_B +: 16];
    result.gateway_select = field[TF_GATEWAY_SELECT +: 5];
    result.gateway_mode = field[TF_GATEWAY_MODE +: 2];
    result.present = field[TF_PRESENT];
    result.unit = field[TF_UNIT +: 2];
    result.predecessor = field[TF_PREDECESSOR +: 3];
    result.has_predecessor = field[TF_HAS_PREDECESSOR];
    result.condition = field[TF_CONDITION +: 2];
    result.miss_action = field[TF_MISS_ACTION +: 6];
    return result;
  endfunction

  // Program entry fields
  function automatic program_row_t set_table(program_row_t program_word, int t, table_t value);
    program_row_t result = program_word;
    result[t*TABLE_FIELD_BITS +: TABLE_FIELD_BITS] = pack_table(value);
    return result;
  endfunction

  function automatic program_row_t set_key_select(program_row_t program_word, int unit, int part, int select);
    program_row_t result = program_word;
    int base = (unit == 0) ? PF_KEY_SELECT_0 : PF_KEY_SELECT_1;
    result[base + 5*part +: 5] = 5'(select);
    return result;
  endfunction

  function automatic logic [4:0] key_select(program_row_t program_word, int unit, int part);
    int base = (unit == 0) ? PF_KEY_SELECT_0 : PF_KEY_SELECT_1;
    return program_word[base + 5*part +: 5];
  endfunction

  function automatic program_row_t set_default_next(program_row_t program_word, int next_table);
    program_row_t result = program_word;
    result[PF_DEFAULT_NEXT +: TABLE_ID_BITS] = TABLE_ID_BITS'(next_table);
    return result;
  endfunction

  // Match entry
  function automatic match_row_t make_match(key_t tag, bit valid, int action_index, int immediate_0,
                                            int immediate_1);
    match_row_t row = '0;
    row[ME_TAG +: KEY_BITS] = tag;
    row[ME_VALID] = valid;
    row[ME_ACTION +: ACTION_INDEX_BITS] = ACTION_INDEX_BITS'(action_index);
    row[ME_IMMEDIATE_0 +: 16] = 16'(immediate_0);
    row[ME_IMMEDIATE_1 +: 16] = 16'(immediate_1);
    return row;
  endfunction

  // Action entry
  function automatic action_row_t set_slot(action_row_t action, int slot, logic [2:0] opcode, int source);
    action_row_t result = action;
    result[slot*AE_SLOT_BITS +: SOURCE_BITS] = SOURCE_BITS'(source);
    result[slot*AE_SLOT_BITS + SOURCE_BITS +: 3] = opcode;
    return result;
  endfunction

  function automatic action_row_t set_next(action_row_t action, int next_table, bit next_valid);
    action_row_t result = action;
    result[AE_NEXT_TABLE +: TABLE_ID_BITS] = TABLE_ID_BITS'(next_table);
    result[AE_NEXT_VALID] = next_valid;
    return result;
  endfunction

  // Key of one unit
  function automatic key_t make_key(header_t data, program_row_t program_word, int unit);
    key_t key;
    for (int part = 0; part < KEY_PARTS; part++) begin
      key[part*CONTAINER_BITS +: CONTAINER_BITS] = selected(data, key_select(program_word, unit, part));
    end
    return key;
  endfunction

  // Row index of one way
  function automatic logic [7:0] hash(key_t key, int way);
    logic [7:0] result = '0;
    for (int j = 0; j < 8; j++) begin
      logic [15:0] doubled;
      int amount;
      doubled = {key[8*j +: 8], key[8*j +: 8]};
      amount = (j * (2*way + 1)) % 8;
      result ^= doubled[(8 - amount) % 8 +: 8];
    end
    return result;
  endfunction

  // ALU of one slot
  function automatic logic [15:0] alu(logic [2:0] opcode, logic [15:0] value, logic [15:0] source);
    case (opcode)
      OP_SET: return source;
      OP_ADD: return value + source;
      OP_SUB: return value - source;
      OP_AND: return value & source;
      OP_OR: return value | source;
      OP_XOR: return value ^ source;
      OP_MAX: return (value > source) ? value : source;
      default: return value;
    endcase
  endfunction

  // Gateway of one table
  function automatic bit gateway(table_t t, header_t data);
    logic [15:0] value = selected(data, t.gateway_select);
    case (t.gateway_mode)
      GATEWAY_RANGE: return (t.operand_a <= value) && (value <= t.operand_b);
      GATEWAY_MASKED: return (value & t.operand_b) == (t.operand_a & t.operand_b);
      default: return 1'b1;
    endcase
  endfunction

  // Memory contents seen by one vector
  class mau_memories;
    program_row_t program_rows [PROGRAM_ROWS];
    bit program_valid [PROGRAM_ROWS];
    bit program_written [PROGRAM_ROWS];
    match_row_t match_rows [UNITS][WAYS][MATCH_ROWS];
    bit match_written [UNITS][WAYS][MATCH_ROWS];
    action_row_t action_rows [UNITS][ACTION_ROWS];
    bit action_written [UNITS][ACTION_ROWS];
    logic [7:0] gateway_skip;

    function new();
      for (int i = 0; i < PROGRAM_ROWS; i++) begin
        program_rows[i] = '0;
        program_valid[i] = 0;
        program_written[i] = 0;
      end
      for (int u = 0; u < UNITS; u++) begin
        for (int w = 0; w < WAYS; w++) begin
          for (int r = 0; r < MATCH_ROWS; r++) begin
            match_rows[u][w][r] = '0;
            match_written[u][w][r] = 0;
          end
        end
        for (int i = 0; i < ACTION_ROWS; i++) begin
          action_rows[u][i] = '0;
          action_written[u][i] = 0;
        end
      end
      gateway_skip = '0;
    endfunction

    // Reads, overridden where writes are still in flight
    virtual function bit read_program_valid(int id);
      return program_valid[id];
    endfunction

    virtual function program_row_t read_program(int id, output bit known);
      known = program_written[id];
      return program_rows[id];
    endfunction

    virtual function match_row_t read_match(int unit, int way, int row, output bit known);
      known = match_written[unit][way][row];
      return match_rows[unit][way][row];
    endfunction

    virtual function action_row_t read_action(int unit, int index, output bit known);
      known = action_written[unit][index];
      return action_rows[unit][index];
    endfunction

    // Writes
    function void write_program(int id, program_row_t value);
      program_rows[id] = value;
      program_written[id] = 1;
      program_valid[id] = 1;
    endfunction

    function void write_match(int unit, int way, int row, match_row_t value);
      match_rows[unit][way][row] = value;
      match_written[unit][way][row] = 1;
    endfunction

    function void clear_row(int row);
      for (int u = 0; u < UNITS; u++) begin
        for (int w = 0; w < WAYS; w++) begin
          write_match(u, w, row, '0);
        end
      end
    endfunction

    function void write_action(int unit, int index, action_row_t value);
      action_rows[unit][index] = value;
      action_written[unit][index] = 1;
    endfunction

    function void write_register(int address, logic [7:0] value);
      if (address == int'(REGISTER_GATEWAY_SKIP)) begin
        gateway_skip = value;
      end
    endfunction

    // Core reset keeps every SRAM
    function void reset_core();
      for (int i = 0; i < PROGRAM_ROWS; i++) begin
        program_valid[i] = 0;
      end
      gateway_skip = '0;
    endfunction
  endclass

  // Outcome of one vector, with the rows it read
  class mau_result;
    header_t data;
    logic [TABLE_ID_BITS-1:0] next_table;
    logic [CONTAINERS-1:0] defined;
    bit unknown;
    string unknown_reason;
    int program_id;
    bit program_used;
    int match_row [UNITS][WAYS];
    int action_index [UNITS];
    bit applied [UNITS];
    bit hit [UNITS];
    int owner [UNITS];
    int level [TABLES];
    int ways_hit [UNITS];
    int conflicts;
    bit level_cut;
    bit gateway_closed;
    bit default_next;

    function new();
      unknown = 0;
      unknown_reason = "";
      program_id = -1;
      program_used = 0;
      defined = '1;
      for (int u = 0; u < UNITS; u++) begin
        action_index[u] = -1;
        applied[u] = 0;
        hit[u] = 0;
        owner[u] = -1;
        ways_hit[u] = 0;
        for (int w = 0; w < WAYS; w++) begin
          match_row[u][w] = -1;
        end
      end
      for (int t = 0; t < TABLES; t++) begin
        level[t] = 0;
      end
      conflicts = 0;
      level_cut = 0;
      gateway_closed = 0;
      default_next = 0;
    endfunction

    // Read enable of one SRAM for this vector. Both program halves are read
    // for every vector. A unit's ways and action memory are read when a
    // present table of a valid entry names the unit, whether or not its
    // owner is enabled, because the reads launch before the predicate.
    function bit reads(int sram);
      int unit = sram_unit(sram);
      if (unit < 0) begin
        return 1;
      end
      return program_used && owner[unit] >= 0;
    endfunction

    function bit agrees(header_t actual_data, logic [TABLE_ID_BITS-1:0] actual_table);
      if (actual_table !== next_table) begin
        return 0;
      end
      for (int c = 0; c < CONTAINERS; c++) begin
        if (defined[c] && container(actual_data, c) !== container(data, c)) begin
          return 0;
        end
      end
      return 1;
    endfunction
  endclass

  // Base revision of the stage, one vector
  function automatic mau_result evaluate(mau_memories memories, logic [TABLE_ID_BITS-1:0] entry,
                                         header_t data);
    mau_result result = new();
    program_row_t program_word;
    table_t tables [TABLES];
    bit gate [TABLES];
    bit outcome_hit [TABLES];
    logic [ACTION_INDEX_BITS-1:0] action_index [UNITS];
    logic [15:0] immediate [UNITS][2];
    action_row_t action [UNITS];
    bit rows_known [UNITS];
    bit known;

    result.data = data;
    result.next_table = entry;
    result.program_id = int'(entry);

    // Unprogrammed entry passes the vector
    if (!memories.read_program_valid(int'(entry))) begin
      return result;
    end
    result.program_used = 1;
    program_word = memories.read_program(int'(entry), known);
    if (!known) begin
      result.unknown = 1;
      result.unknown_reason = $sformatf("program_word entry %0d", entry);
    end

    // Decode tables and gateways
    for (int t = 0; t < TABLES; t++) begin
      tables[t] = unpack_table(program_word, t);
      gate[t] = gateway(tables[t], data);
    end

    // Lookups, launched for both units
    for (int u = 0; u < UNITS; u++) begin
      key_t key;
      int hit_way;
      key = make_key(data, program_word, u);
      hit_way = -1;
      rows_known[u] = 1;
      for (int w = 0; w < WAYS; w++) begin
        match_row_t row;
        int index;
        index = int'(hash(key, w));
        result.match_row[u][w] = index;
        row = memories.read_match(u, w, index, known);
        rows_known[u] &= known;
        if (row[ME_VALID] && row[ME_TAG +: KEY_BITS] == key) begin
          result.ways_hit[u]++;
        end
        if (hit_way < 0 && row[ME_VALID] && row[ME_TAG +: KEY_BITS] == key) begin
          hit_way = w;
          action_index[u] = row[ME_ACTION +: ACTION_INDEX_BITS];
          immediate[u][0] = row[ME_IMMEDIATE_0 +: 16];
          immediate[u][1] = row[ME_IMMEDIATE_1 +: 16];
        end
      end
      result.hit[u] = (hit_way >= 0);
    end

    // Unit owners
    for (int u = 0; u < UNITS; u++) begin
      for (int t = TABLES - 1; t >= 0; t--) begin
        if (tables[t].present && int'(tables[t].unit) == u + 1) begin
          result.owner[u] = t;
        end
      end
    end

    // Enable levels and outcomes
    for (int t = 0; t < TABLES; t++) begin
      int unit;
      bit usable;
      unit = int'(tables[t].unit) - 1;
      usable = tables[t].present;
      if (unit >= 0 && unit < UNITS && result.owner[unit] != t) begin
        usable = 0;
      end
      if (tables[t].has_predecessor && int'(tables[t].predecessor) >= t) begin
        usable = 0;
      end
      result.level[t] = 0;
      if (usable) begin
        if (!tables[t].has_predecessor) begin
          result.level[t] = 1;
        end else begin
          int p;
          bit meets;
          p = int'(tables[t].predecessor);
          case (tables[t].condition)
            CONDITION_HIT: meets = outcome_hit[p];
            CONDITION_MISS: meets = !outcome_hit[p];
            default: meets = 1;
          endcase
          if (result.level[p] != 0 && result.level[p] < 3 && meets) begin
            result.level[t] = result.level[p] + 1;
          end
          if (result.level[p] == 3 && meets) begin
            result.level_cut = 1;
          end
        end
      end
      outcome_hit[t] = 0;
      if (result.level[t] != 0 && !gate[t]) begin
        result.gateway_closed = 1;
      end
      if (result.level[t] != 0 && gate[t]) begin
        outcome_hit[t] = (unit >= 0 && unit < UNITS) ? result.hit[unit] : 1'b1;
      end
    end

    // Applied actions
    for (int u = 0; u < UNITS; u++) begin
      int t;
      t = result.owner[u];
      immediate[u][0] = result.hit[u] ? immediate[u][0] : 16'd0;
      immediate[u][1] = result.hit[u] ? immediate[u][1] : 16'd0;
      if (t >= 0 && result.level[t] != 0 && gate[t]) begin
        result.applied[u] = 1;
        if (!rows_known[u]) begin
          result.unknown = 1;
          result.unknown_reason = $sformatf("match rows of unit %0d", u);
        end
        if (!result.hit[u]) begin
          action_index[u] = tables[t].miss_action;
        end
        result.action_index[u] = int'(action_index[u]);
        action[u] = memories.read_action(u, int'(action_index[u]), known);
        if (!known) begin
          result.unknown = 1;
          result.unknown_reason = $sformatf("action %0d of unit %0d", action_index[u], u);
        end
      end
    end

    // Slots, where the higher-numbered owner wins
    for (int s = 0; s < ACTION_SLOTS; s++) begin
      int winner;
      logic [2:0] opcode;
      logic [4:0] source;
      logic [15:0] operand;
      winner = -1;
      opcode = OP_NOP;
      source = '0;
      for (int u = 0; u < UNITS; u++) begin
        logic [2:0] unit_opcode;
        if (!result.applied[u]) begin
          continue;
        end
        unit_opcode = action[u][s*AE_SLOT_BITS + SOURCE_BITS +: 3];
        if (unit_opcode == OP_NOP) begin
          continue;
        end
        if (winner >= 0) begin
          result.conflicts++;
        end
        if (winner < 0 || result.owner[u] > result.owner[winner]) begin
          winner = u;
          opcode = unit_opcode;
          source = action[u][s*AE_SLOT_BITS +: SOURCE_BITS];
        end
      end
      if (winner < 0) begin
        continue;
      end
      if (source < SOURCE_IMMEDIATE) begin
        operand = container(data, int'(source));
      end else if (source < SOURCES) begin
        int owner_unit;
        owner_unit = (int'(source) - SOURCE_IMMEDIATE) / 2;
        operand = immediate[owner_unit][(int'(source) - SOURCE_IMMEDIATE) % 2];
        // Immediates of a unit that applies nothing are not specified
        if (!result.applied[owner_unit]) begin
          result.defined[s] = 0;
        end
      end else begin
        operand = 16'd0;
      end
      result.data = set_container(result.data, s, alu(opcode, container(data, s), operand));
    end

    // Next table
    result.next_table = program_word[PF_DEFAULT_NEXT +: TABLE_ID_BITS];
    result.default_next = 1;
    begin
      int best;
      best = -1;
      for (int u = 0; u < UNITS; u++) begin
        if (result.applied[u] && action[u][AE_NEXT_VALID] && result.owner[u] > best) begin
          best = result.owner[u];
          result.next_table = action[u][AE_NEXT_TABLE +: TABLE_ID_BITS];
          result.default_next = 0;
        end
      end
    end
    return result;
  endfunction

  // Write kinds held between the ring and the memories
  typedef enum int {
    WRITE_PROGRAM,
    WRITE_MATCH,
    WRITE_ACTION,
    WRITE_REGISTER,
    WRITE_CLEAR_ROW
  } write_kind_t;

  // One memory update, as one idle slot applies it
  class mau_write;
    write_kind_t kind;
    int unit;
    int way;
    int index;
    logic [PROGRAM_BITS-1:0] value;

    function new(write_kind_t kind, int unit, int way, int index, logic [PROGRAM_BITS-1:0] value);
      this.kind = kind;
      this.unit = unit;
      this.way = way;
      this.index = index;
      this.value = value;
    endfunction

    function void apply(mau_memories memories);
      case (kind)
        WRITE_PROGRAM: memories.write_program(index, value);
        WRITE_MATCH: memories.write_match(unit, way, index, value[MATCH_BITS-1:0]);
        WRITE_ACTION: memories.write_action(unit, index, value[ACTION_BITS-1:0]);
        WRITE_REGISTER: memories.write_register(index, value[7:0]);
        WRITE_CLEAR_ROW: memories.clear_row(index);
      endcase
    endfunction

    // SRAMs that the write enables
    function bit writes_sram(int sram);
      case (kind)
        WRITE_PROGRAM: return sram_unit(sram) < 0;
        WRITE_MATCH: return sram == match_sram(unit, way);
        WRITE_ACTION: return sram == action_sram(unit);
        WRITE_CLEAR_ROW: return sram >= SRAM_MATCH && sram < SRAM_ACTION;
        default: return 0;
      endcase
    endfunction

    // Whether the write changes what a vector with this result read
    function bit touches(mau_result result);
      case (kind)
        WRITE_PROGRAM: return index == result.program_id;
        WRITE_MATCH: return result.program_used && result.match_row[unit][way] == index;
        WRITE_ACTION: return result.applied[unit] && result.action_index[unit] == index;
        WRITE_CLEAR_ROW: begin
          if (!result.program_used) begin
            return 0;
          end
          for (int u = 0; u < UNITS; u++) begin
            for (int w = 0; w < WAYS; w++) begin
              if (result.match_row[u][w] == index) begin
                return 1;
              end
            end
          end
          return 0;
        end
        default: return 0;
      endcase
    endfunction
  endclass

endpackage
