diff --git a/rtl/acl_bank.sv b/rtl/acl_bank.sv
index c0dd146..05dc360 100644
--- a/rtl/acl_bank.sv
+++ b/rtl/acl_bank.sv
@@ -132,6 +132,7 @@ module acl_bank
   logic [PAIRS-1:0]                 pair_ded_e4;
   logic                             lookup_e4;
   logic                             read_e4;
+  logic                             row_read_e4;   // corrected row read, counted like a lookup
 
   for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
     acl_bank_pair u_pair (
@@ -151,11 +152,13 @@ module acl_bank
 
   always_ff @(posedge clk) begin
     if (!bank_rst_n) begin
-      lookup_e4 <= 1'b0;
-      read_e4   <= 1'b0;
+      lookup_e4   <= 1'b0;
+      read_e4     <= 1'b0;
+      row_read_e4 <= 1'b0;
     end else begin
-      lookup_e4 <= lookup_e3;
-      read_e4   <= |read_select_e3;
+      lookup_e4   <= lookup_e3;
+      read_e4     <= |read_select_e3;
+      row_read_e4 <= |read_select_e3 & !raw_e3;
     end
   end
 
@@ -216,7 +219,8 @@ module acl_bank
 
   // ERROR COUNTERS
   // A count stops at all ones. The snapshot takes the count with the increment of its own cycle, and
-  // the counter restarts from zero.
+  // the counter restarts from zero. A row read that finds a double error counts like a lookup, so a
+  // scrub leaves a count; raw reads plant and inspect errors and are not counted.
   logic [COUNT_BITS-1:0] sec_count;
   logic [COUNT_BITS-1:0] ded_count;
   logic [COUNT_BITS-1:0] sec_total;
@@ -225,7 +229,7 @@ module acl_bank
   logic                  ded_step;
 
   assign sec_step  = lookup_e4 & any_sec_e4 & !(&sec_count);
-  assign ded_step  = lookup_e4 & any_ded_e4 & !(&ded_count);
+  assign ded_step  = (lookup_e4 | row_read_e4) & any_ded_e4 & !(&ded_count);
   assign sec_total = sec_count + COUNT_BITS'(sec_step);
   assign ded_total = ded_count + COUNT_BITS'(ded_step);
 
diff --git a/rtl/acl_combiner.sv b/rtl/acl_combiner.sv
index 6fd8718..6c6e99d 100644
--- a/rtl/acl_combiner.sv
+++ b/rtl/acl_combiner.sv
@@ -17,7 +17,8 @@ module acl_combiner
   output logic                 east_hit,
   output logic                 east_err,
   output logic [RULE_BITS-1:0] east_rule,
-  output logic [CTX_BITS-1:0]  east_ctx
+  output logic [CTX_BITS-1:0]  east_ctx,
+  output logic                 east_err_next  // east_err at the next edge
 );
 
   localparam int LEAVES = 2 ** RULE_BITS;
@@ -89,6 +90,8 @@ module acl_combiner
   // E10 EAST REGISTERS
   // Every output is reset, so none can show a value while east_valid is 0,
   // also in the cycle in which the reset takes hold.
+  assign east_err_next = rst_n & result_valid_e9 & result_err_e9;
+
   always_ff @(posedge clk) begin
     if (!rst_n || !result_valid_e9) begin
       east_valid <= 1'b0;
diff --git a/rtl/acl_regs.sv b/rtl/acl_regs.sv
index a0d1ae6..5b3017f 100644
--- a/rtl/acl_regs.sv
+++ b/rtl/acl_regs.sv
@@ -37,7 +37,10 @@ module acl_regs
   // ERROR COUNTERS
   output logic [NUM_BANKS-1:0]                cnt_take,
   input  logic [NUM_BANKS-1:0][COUNT_BITS-1:0] cnt_sec,
-  input  logic [NUM_BANKS-1:0][COUNT_BITS-1:0] cnt_ded
+  input  logic [NUM_BANKS-1:0][COUNT_BITS-1:0] cnt_ded,
+
+  // RESULTS
+  input  logic                                east_err_next  // east_err at the next edge
 );
 
   // REGISTER WORDS
@@ -111,6 +114,7 @@ module acl_regs
   logic                           rdb_ready;
   logic                           rdb_single;
   logic                           rdb_double;
+  logic                           err_seen;        // a result with east_err presented since the core reset
   logic [BANK_BITS-1:0]           target_bank;
   logic [WORD_BITS-1:0]           encoded_word;
   logic                           command_refused;
@@ -171,7 +175,7 @@ module acl_regs
       read_value = ID_VALUE;
     end
     if (hit_status) begin
-      read_value = {28'b0, rdb_double, rdb_single, rdb_ready, busy};
+      read_value = {27'b0, err_seen, rdb_double, rdb_single, rdb_ready, busy};
     end
     if (hit_mnt_addr) begin
       read_value = {16'b0, addr_row, 1'b0, addr_sram, 1'b0, addr_bank};
@@ -368,6 +372,16 @@ module acl_regs
     end
   end
 
+  // ERROR RESULT FLAG
+  // Set at the edge that presents the result, from the east_err register's next value.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      err_seen <= 1'b0;
+    end else if (east_err_next) begin
+      err_seen <= 1'b1;
+    end
+  end
+
   // The issue fields change only when a command is accepted, and mnt_valid
   // follows at least one edge later. The layout's constraints give the banks
   // two cycles to see these fields and rely on this property.
diff --git a/rtl/bodrog_acl.sv b/rtl/bodrog_acl.sv
index c074588..128c2be 100644
--- a/rtl/bodrog_acl.sv
+++ b/rtl/bodrog_acl.sv
@@ -53,6 +53,7 @@ module bodrog_acl
   logic                 core_rst_n_s1;
   logic                 core_rst_n_s2;
   logic [NUM_BANKS-1:0] bank_rst_n_s1;
+  logic                 east_err_next;   // combiner to STATUS.err_seen
 
   acl_reset_sync u_core_reset_sync (
     .clk       (clk),
@@ -144,7 +145,8 @@ module bodrog_acl
     .rdb_ded   (rdb_ded),
     .cnt_take  (cnt_take),
     .cnt_sec   (cnt_sec),
-    .cnt_ded   (cnt_ded)
+    .cnt_ded   (cnt_ded),
+    .east_err_next (east_err_next)
   );
 
   // E0 INGRESS
@@ -536,7 +538,8 @@ module bodrog_acl
     .east_hit       (east_hit),
     .east_err       (east_err),
     .east_rule      (east_rule),
-    .east_ctx       (east_ctx)
+    .east_ctx       (east_ctx),
+    .east_err_next  (east_err_next)
   );
 
   // TOP SCAN CHAINS
