# =============================================================================
# lookup_bank.patch  ECO loss counter and forced hold of the bank
# =============================================================================
--- a/rtl/bank/bank_hold_control.sv
+++ b/rtl/bank/bank_hold_control.sv
@@ -7,6 +7,7 @@
   input  logic  bank_reset_n,
   input  logic  full_hold_request,
   input  logic  more_words_next,
+  input  logic  update_force,
   output logic  front_hold,
   output logic  full_hold
 );
@@ -18,8 +19,8 @@
       full_hold  <= 1'b0;
     end
     else begin
-      front_hold <= full_hold_request | more_words_next;
-      full_hold  <= full_hold_request;
+      front_hold <= full_hold_request | more_words_next | update_force;
+      full_hold  <= full_hold_request | update_force;
     end
   end
 
--- a/rtl/bank/bank_sram_ports.sv
+++ b/rtl/bank/bank_sram_ports.sv
@@ -30,7 +30,8 @@
   output logic [2:0][63:0] list_read_data,
   output logic             node_data_fresh,
   output logic             pointer_data_fresh,
-  output logic [2:0]       list_data_fresh
+  output logic [2:0]       list_data_fresh,
+  output logic             update_force
 );
 
   // Every SRAM serves, in priority order, the clearing after reset, a lookup,
@@ -123,6 +124,28 @@
   end
 
   // --------------------------------------------------------------------------
+  // Update loss counter
+  // --------------------------------------------------------------------------
+
+  logic       update_lost;
+  logic [3:0] loss_count;
+
+  assign update_lost  = (node_update_request & node_lookup_read) | (pointer_update_request & pointer_lookup_read) | (|(list_update_request & list_lookup_read));
+  assign update_force = update_lost & (loss_count == 4'd15);
+
+  // The 16th loss wraps the count to zero. Both holds are then set, so the
+  // next cycle has no lookup read and grants the update by the priority
+  // above, which also keeps the count at zero.
+  always_ff @(posedge clk) begin
+    if (!bank_reset_n)
+      loss_count <= 4'd0;
+    else if (update_lost)
+      loss_count <= loss_count + 4'd1;
+    else
+      loss_count <= 4'd0;
+  end
+
+  // --------------------------------------------------------------------------
   // Lookup read flags
   // --------------------------------------------------------------------------
 
--- a/rtl/bank/lookup_bank.sv
+++ b/rtl/bank/lookup_bank.sv
@@ -36,6 +36,7 @@
   logic       full_hold;
   logic       full_hold_request;
   logic       more_words_next;
+  logic       update_force;
 
   logic                  table_write;
   logic [11:0]           table_address;
@@ -127,6 +128,7 @@
     .bank_reset_n      (bank_reset_n),
     .full_hold_request (full_hold_request),
     .more_words_next   (more_words_next),
+    .update_force      (update_force),
     .front_hold        (front_hold),
     .full_hold         (full_hold)
   );
@@ -211,7 +213,8 @@
     .list_read_data         (list_read_data),
     .node_data_fresh        (node_data_fresh),
     .pointer_data_fresh     (pointer_data_fresh),
-    .list_data_fresh        (list_data_fresh)
+    .list_data_fresh        (list_data_fresh),
+    .update_force           (update_force)
   );
 
   // ==========================================================================
