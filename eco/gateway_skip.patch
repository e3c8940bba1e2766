--- a/rtl/mau_front.sv
+++ b/rtl/mau_front.sv
@@ -435,15 +435,20 @@
   logic [UNITS-1:0] apply;
 
   mau_predicate u_predicate (
-    .start      (start_s5),
-    .chained    (chained_s5),
-    .predecessor(predecessor_s5),
-    .accept_hit (accept_hit_s5),
-    .accept_miss(accept_miss_s5),
-    .owner      (owner_s5),
-    .gateway    (gateway_s5),
-    .hit        (hit_s5),
-    .apply      (apply)
+    .clk           (clk),
+    .rst_n         (rst_n),
+    .write_register(write_register),
+    .write_address (write_address[7:0]),
+    .write_data    (write_data[7:0]),
+    .start         (start_s5),
+    .chained       (chained_s5),
+    .predecessor   (predecessor_s5),
+    .accept_hit    (accept_hit_s5),
+    .accept_miss   (accept_miss_s5),
+    .owner         (owner_s5),
+    .gateway       (gateway_s5),
+    .hit           (hit_s5),
+    .apply         (apply)
   );
 
   // Register the S6 results
--- a/rtl/mau_predicate.sv
+++ b/rtl/mau_predicate.sv
@@ -2,6 +2,13 @@
 module mau_predicate
   import mau_pkg::*;
 (
+  input  logic                         clk,
+  input  logic                         rst_n,
+
+  input  logic                         write_register,
+  input  logic [7:0]                   write_address,
+  input  logic [7:0]                   write_data,
+
   input  logic [TABLES-1:0]            start,
   input  logic [TABLES-1:0]            chained,
   input  logic [TABLES-1:0][2:0]       predecessor,
@@ -13,6 +20,24 @@
   output logic [UNITS-1:0]             apply
 );
 
+  // Hold the skip register
+  logic [TABLES-1:0] gateway_skip;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      gateway_skip <= '0;
+    end else if (write_register && write_address == REGISTER_GATEWAY_SKIP) begin
+      gateway_skip <= write_data;
+    end
+  end
+
+  // Skip a table on a false gateway where its bit is set. The level terms
+  // below add the table's own enable, so a chain of skipped tables carries
+  // the enable of the first one's predecessor.
+  logic [TABLES-1:0] skip;
+
+  assign skip = gateway_skip & ~gateway;
+
   // Resolve each table outcome. The owner flags stand for the table's unit,
   // because a table naming a unit it does not own is never enabled.
   logic [TABLES-1:0] outcome_hit;
@@ -21,12 +46,15 @@
     assign outcome_hit[t] = gateway[t] & (~owner[0][t] | hit[0]) & (~owner[1][t] | hit[1]);
   end
 
-  // Test each condition against the predecessor outcome
+  // Test each condition against the predecessor outcome. A skipped
+  // predecessor passes its own enable on whatever the condition. Its outcome
+  // is always a miss, so the skip joins the miss arm and the late hit stays
+  // on the select alone.
   logic [TABLES-1:0] condition_met;
 
   always_comb begin
     for (int t = 0; t < TABLES; t++) begin
-      condition_met[t] = outcome_hit[predecessor[t]] ? accept_hit[t] : accept_miss[t];
+      condition_met[t] = outcome_hit[predecessor[t]] ? accept_hit[t] : (accept_miss[t] | skip[predecessor[t]]);
     end
   end
 
