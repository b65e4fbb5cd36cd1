# ============================================================================
# node_pair.patch: rule nodes reach the walks only whole (1.2.1)
# ============================================================================
# In release 1.2 the AHB slave wrote a staged rule-table low word alone once
# 16 hclk cycles had passed or ahead of another table access, and wrote a
# rule high word with no staged low word alone. Walks could then use a node
# with a new interval and old bounds. Here a rule word is written only with
# its high word: the timed and early writes apply to session words alone, a
# low word replaces a staged rule word at once, and a rule high word with no
# staged low word is answered ERROR. The bench follows sections 3.2, 6.3 and
# 6.4 of the interface datasheet.
diff --git a/rtl/ahb_slave.sv b/rtl/ahb_slave.sv
index 09aa755..969b0fc 100644
--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -71,6 +71,7 @@ module ahb_slave (
   logic        op_low_write;
   logic        op_high_write;
   logic        op_stage_hit;
+  logic        op_unpaired;
   logic        op_complete;
   logic [31:0] read_word;
 
@@ -162,9 +163,11 @@ module ahb_slave (
   assign accept_status      = accept & !address_error & address_status;
   assign accept_capture     = accept & !address_error & address_table
                               & !ahb_hwrite & address_high & address_capture_hit;
+  // A low word replaces a staged rule word at once: the rule word is never
+  // written alone, and its own high word is then answered ERROR.
   assign accept_stage       = accept & !address_error & address_table
                               & ahb_hwrite & !address_high
-                              & (!stage_valid | address_stage_hit);
+                              & (!stage_valid | !stage_session | address_stage_hit);
   assign accept_wait        = accept & !address_error & !address_status
                               & !accept_capture & !accept_stage;
   assign accept_table_write = accept & !address_error & address_table & ahb_hwrite;
@@ -191,11 +194,15 @@ module ahb_slave (
                          && stage_session == op_region[0]
                          && stage_entry == op_entry;
 
-  // A low-word read of the staged entry still reads the macro, for the
-  // high half, and does not flush.
-  assign need_flush = op_table & stage_valid & !op_high_write
+  // Only a session word is flushed alone, so that no walk sees a node with a
+  // new interval and old bounds. A low-word read of the staged entry still
+  // reads the macro, for the high half, and does not flush.
+  assign need_flush = op_table & stage_valid & stage_session & !op_high_write
                       & !(!op_high & op_stage_hit);
 
+  // a rule high word with no staged low word is not written
+  assign op_unpaired = op_high_write & !op_region[0] & !op_stage_hit;
+
   // the new low word takes the stage in the edge that empties it
   assign stage_now = waiting & ready_sync & op_low_write
                      & (!stage_valid | op_stage_hit | (complete & stage_sent));
@@ -213,7 +220,7 @@ module ahb_slave (
   assign abandon      = xfer_req & !ack_sync & !ready_sync;
   assign op_complete  = complete & !flight_flush;
 
-  assign stage_due = stage_valid & (stage_age == STAGE_TIMEOUT);
+  assign stage_due = stage_valid & stage_session & (stage_age == STAGE_TIMEOUT);
 
   // A due flush goes ahead of a waiting access, or register polling could
   // hold a staged word back for ever. A high-word write to the staged entry
@@ -231,7 +238,7 @@ module ahb_slave (
       flight_flush <= 1'b0;
     end else begin
       if (issue_flush || issue_op) begin
-        xfer_req     <= 1'b1;
+        xfer_req     <= issue_flush | !op_unpaired;
         flight_flush <= issue_flush;
       end else if (complete || abandon) begin
         xfer_req     <= 1'b0;
@@ -376,8 +383,9 @@ module ahb_slave (
       if (!op_write) begin
         ahb_hrdata <= read_word;
       end
-    end else if (!ready_sync) begin
-      // core entered reset while the access waited
+    end else if (!ready_sync || op_unpaired) begin
+      // core entered reset while the access waited, or a rule high word
+      // came without its low word
       ahb_hresp <= 1'b1;
       waiting   <= 1'b0;
     end else if (stage_now) begin
