--- a/model/mau_model_pkg.sv
+++ b/model/mau_model_pkg.sv
@@ -276,6 +276,10 @@
       return action_rows[unit][index];
     endfunction
 
+    virtual function logic [7:0] read_gateway_skip();
+      return gateway_skip;
+    endfunction
+
     // Writes
     function void write_program(int id, program_row_t value);
       program_rows[id] = value;
@@ -331,6 +335,13 @@
     bit hit [UNITS];
     int owner [UNITS];
     int level [TABLES];
+    logic [7:0] gateway_skip;
+    bit gate [TABLES];
+    bit outcome_hit [TABLES];
+    bit skipped [TABLES];
+    bit passed [TABLES];
+    bit not_taken [TABLES];
+    int predecessor [TABLES];
     int ways_hit [UNITS];
     int conflicts;
     bit level_cut;
@@ -353,8 +364,15 @@
           match_row[u][w] = -1;
         end
       end
+      gateway_skip = '0;
       for (int t = 0; t < TABLES; t++) begin
         level[t] = 0;
+        gate[t] = 0;
+        outcome_hit[t] = 0;
+        skipped[t] = 0;
+        passed[t] = 0;
+        not_taken[t] = 0;
+        predecessor[t] = -1;
       end
       conflicts = 0;
       level_cut = 0;
@@ -387,9 +405,15 @@
     endfunction
   endclass
 
-  // Base revision of the stage, one vector
+  // ECO revision of the stage, one vector, with the register as the vector sees it
   function automatic mau_result evaluate(mau_memories memories, logic [TABLE_ID_BITS-1:0] entry,
                                          header_t data);
+    return evaluate_with(memories, entry, data, memories.read_gateway_skip());
+  endfunction
+
+  // One vector with a given gateway_skip. At 0 this is the base revision.
+  function automatic mau_result evaluate_with(mau_memories memories, logic [TABLE_ID_BITS-1:0] entry,
+                                              header_t data, logic [7:0] gateway_skip);
     mau_result result = new();
     program_row_t program_word;
     table_t tables [TABLES];
@@ -404,6 +428,7 @@
     result.data = data;
     result.next_table = entry;
     result.program_id = int'(entry);
+    result.gateway_skip = gateway_skip;
 
     // Unprogrammed entry passes the vector
     if (!memories.read_program_valid(int'(entry))) begin
@@ -420,6 +445,9 @@
     for (int t = 0; t < TABLES; t++) begin
       tables[t] = unpack_table(program_word, t);
       gate[t] = gateway(tables[t], data);
+      if (tables[t].has_predecessor) begin
+        result.predecessor[t] = int'(tables[t].predecessor);
+      end
     end
 
     // Lookups, launched for both units
@@ -477,14 +505,24 @@
         end else begin
           int p;
           bit meets;
+          bit through_skip;
           p = int'(tables[t].predecessor);
           case (tables[t].condition)
             CONDITION_HIT: meets = outcome_hit[p];
             CONDITION_MISS: meets = !outcome_hit[p];
             default: meets = 1;
           endcase
+
+          // A skipped predecessor passes on its own enable, whatever the
+          // condition. The skipped table still counts as a level.
+          through_skip = result.skipped[p] && !meets;
+          meets |= result.skipped[p];
           if (result.level[p] != 0 && result.level[p] < 3 && meets) begin
             result.level[t] = result.level[p] + 1;
+            result.passed[t] = through_skip;
+          end
+          if (result.level[p] != 0 && result.level[p] < 3 && !meets) begin
+            result.not_taken[t] = 1;
           end
           if (result.level[p] == 3 && meets) begin
             result.level_cut = 1;
@@ -498,6 +536,11 @@
       if (result.level[t] != 0 && gate[t]) begin
         outcome_hit[t] = (unit >= 0 && unit < UNITS) ? result.hit[unit] : 1'b1;
       end
+
+      // Skip only an enabled table, so a branch not taken stays off
+      result.skipped[t] = result.level[t] != 0 && gateway_skip[t] && !gate[t];
+      result.gate[t] = gate[t];
+      result.outcome_hit[t] = outcome_hit[t];
     end
 
     // Applied actions
@@ -639,6 +682,7 @@
         WRITE_PROGRAM: return index == result.program_id;
         WRITE_MATCH: return result.program_used && result.match_row[unit][way] == index;
         WRITE_ACTION: return result.applied[unit] && result.action_index[unit] == index;
+        WRITE_REGISTER: return result.program_used && index == int'(REGISTER_GATEWAY_SKIP);
         WRITE_CLEAR_ROW: begin
           if (!result.program_used) begin
             return 0;
