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
diff --git a/tb/classifier_model_pkg.sv b/tb/classifier_model_pkg.sv
index 32a8427..d613f9b 100644
--- a/tb/classifier_model_pkg.sv
+++ b/tb/classifier_model_pkg.sv
@@ -184,6 +184,13 @@ package classifier_model_pkg;
     end
   endfunction
 
+  // A write still waiting on the AHB side is entered with a far to mark,
+  // which its completion then sets
+  function automatic void rule_settle(int node, int to);
+    if (rule_to[node].size() > 0)
+      rule_to[node][rule_to[node].size() - 1] = to;
+  endfunction
+
   function automatic bit [63:0] rule_latest(int node);
     if (rule_value[node].size() == 0)
       return 64'h0;
@@ -279,11 +286,13 @@ package classifier_model_pkg;
           child  = values[v][39:32];
           access = values[v][43:40];
           vmax   = values[v][59:44];
+          // A node with lo > hi matches nothing and sends every A above hi
+          // right, including an A below lo
           if (adu.address < low || adu.address > high) begin
             if (child == 0 || depth == MAX_DEPTH)
               add_unique(result, make_verdict(user, 0, REASON_NO_RULE, depth, 0));
             else
-              next.push_back(2 * int'(child) + ((adu.address < low) ? 0 : 1));
+              next.push_back(2 * int'(child) + ((adu.address > high) ? 1 : 0));
           end else if (!access[adu.access_class] || last_address > high) begin
             add_unique(result, make_verdict(user, 0, REASON_DENIED, depth, frontier[f]));
           end else if (adu.write && adu.value > vmax) begin
diff --git a/tb/dpi_classifier_tb.sv b/tb/dpi_classifier_tb.sv
index 16c129e..01e5701 100644
--- a/tb/dpi_classifier_tb.sv
+++ b/tb/dpi_classifier_tb.sv
@@ -28,9 +28,11 @@ module dpi_classifier_tb;
   localparam real HCLK_PERIOD = 20.0;
   localparam real RESET_NS    = 100.0;
 
-  localparam int BOUND_REGISTER = 12;
-  localparam int BOUND_TABLE    = 20;
-  localparam int BOUND_STAGED   = 40;
+  localparam int BOUND_REGISTER        = 12;
+  localparam int BOUND_REGISTER_STAGED = 32;
+  localparam int BOUND_TABLE           = 20;
+  localparam int BOUND_STAGED          = 40;
+  localparam int WAITS_UNPAIRED        = 2;
 
   localparam int WALKS = 12;
 
@@ -117,6 +119,7 @@ module dpi_classifier_tb;
   bit    armed       = 1'b0;
   int    core_cycle  = 0;
   int    hclk_cycle  = 0;
+  string case_name   = "";
 
   always @(posedge clk)
     core_cycle <= core_cycle + 1;
@@ -124,7 +127,9 @@ module dpi_classifier_tb;
   always @(posedge hclk)
     hclk_cycle <= hclk_cycle + 1;
 
-  function automatic void fail(string message);
+  function automatic void fail_as(string label, string message);
+    if (label != "")
+      message = {label, ": ", message};
     if (error_count == 0)
       first_error = message;
     error_count++;
@@ -132,6 +137,10 @@ module dpi_classifier_tb;
       $display("ERROR at %0.1f ns: %s", $realtime, message);
   endfunction
 
+  function automatic void fail(string message);
+    fail_as(case_name, message);
+  endfunction
+
   task automatic finish_run();
     if (error_count == 0)
       $display("BENCH PASS");
@@ -232,6 +241,7 @@ module dpi_classifier_tb;
     bit [15:0]    keep[$];
     bit [15:0]    user;
     int           intent;
+    string        label;
   endclass
 
   class Accepted;
@@ -240,6 +250,7 @@ module dpi_classifier_tb;
     bit [15:0]    user;
     int           accept_cycle;
     int           intent;
+    string        label;
   endclass
 
   Adu      tx_queue[$];
@@ -349,6 +360,7 @@ module dpi_classifier_tb;
     Adu adu;
 
     adu = make_adu(bytes, user_of(session, device, response), intent);
+    adu.label = case_name;
     tx_queue.push_back(adu);
     return adu;
   endfunction
@@ -454,6 +466,7 @@ module dpi_classifier_tb;
           item.user         = rx_user;
           item.accept_cycle = core_cycle;
           item.intent       = tx_active ? tx_current.intent : -1;
+          item.label        = tx_active ? tx_current.label : "";
           if (armed) begin
             pending[rx_user[8:0]].push_back(item);
             pending_total++;
@@ -505,6 +518,7 @@ module dpi_classifier_tb;
   int record_cycles[$];
   int accept_cycles[$];
   int order_log[$];
+  int label_records[string];
 
   function automatic string hex_list(verdict_q_t list);
     /* verilator no_inline_task */
@@ -525,7 +539,7 @@ module dpi_classifier_tb;
 
     session = int'(record[8:0]);
     if (pending[session].size() == 0) begin
-      fail($sformatf("record %08h for session %0d has no accepted ADU", record, session));
+      fail_as("", $sformatf("record %08h for session %0d has no accepted ADU", record, session));
       return;
     end
     item = pending[session].pop_front();
@@ -538,8 +552,8 @@ module dpi_classifier_tb;
       if (allowed[i] == record)
         found = 1'b1;
     if (!found) begin
-      fail($sformatf("session %0d record %08h (reason %0d depth %0d node %0d), model allows%s",
-                     session, record, record[19:17], record[22:20], record[31:23], hex_list(allowed)));
+      fail_as(item.label, $sformatf("session %0d record %08h (reason %0d depth %0d node %0d), model allows%s",
+                                    session, record, record[19:17], record[22:20], record[31:23], hex_list(allowed)));
       record = allowed[0];
     end
     if (item.intent >= 0) begin
@@ -548,8 +562,11 @@ module dpi_classifier_tb;
         if (int'(allowed[i][19:17]) == item.intent)
           found = 1'b1;
       if (!found)
-        fail($sformatf("case on session %0d meant reason %0d, model gives%s", session, item.intent, hex_list(allowed)));
+        fail_as(item.label, $sformatf("case on session %0d meant reason %0d, model gives%s", session, item.intent,
+                                      hex_list(allowed)));
     end
+    if (item.label != "")
+      label_records[item.label]++;
 
     model_session[session] = session_next(model_session[session], adu, record[16]);
     session_history[session].push_back(model_session[session]);
@@ -665,6 +682,7 @@ module dpi_classifier_tb;
   int max_wait_table    = 0;
   int max_wait_staged   = 0;
   int ahb_count         = 0;
+  bit [7:0] wait_hresp  = '0;
 
   // Plain transfer: address phase, then data phase until hreadyout
   task automatic ahb_access(input bit write, input int address, input bit [31:0] wdata, input bit [2:0] size,
@@ -693,6 +711,7 @@ module dpi_classifier_tb;
     aborted = !hresetn;
     hresp_low_seen     = 1'b0;
     hresp_at_last_wait = 1'b0;
+    wait_hresp         = '0;
     while (!aborted) begin
       @(posedge hclk);
       if (!hresetn) begin
@@ -702,6 +721,8 @@ module dpi_classifier_tb;
         resp  = ahb_hresp;
         break;
       end else begin
+        if (waits < 8)
+          wait_hresp[waits] = ahb_hresp;
         waits++;
         if (hresp_at_last_wait)
           hresp_low_seen = 1'b1;
@@ -779,12 +800,13 @@ module dpi_classifier_tb;
     end
   endfunction
 
-  // A staged word left alone is written 16 hclk cycles after staging and is
-  // used by walks within 40 more, so its visibility spans that whole range.
+  // A session word left alone is written 16 hclk cycles after staging and is
+  // used within 40 more, so its visibility spans that whole range. A rule
+  // word is never written alone.
   function automatic void settle_stage();
     bit [63:0] value;
 
-    if (stage_valid && hclk_cycle - stage_hclk >= 16) begin
+    if (stage_valid && stage_table == SESSION_TABLE && hclk_cycle - stage_hclk >= 16) begin
       value = table_value(stage_table, stage_entry);
       value[31:0] = stage_word;
       table_store(stage_table, stage_entry, value, stage_core,
@@ -809,6 +831,9 @@ module dpi_classifier_tb;
   endfunction
 
   // Checked transfer: response, wait bound and read data against the bench view
+  int last_waits = 0;
+  bit last_resp  = 1'b0;
+
   task automatic ahb_checked(input bit write, input int address, input bit [31:0] wdata,
                              output bit [31:0] rdata);
     int        table_id;
@@ -816,6 +841,10 @@ module dpi_classifier_tb;
     bit        high_half;
     bit        is_table;
     bit        expect_error;
+    bit        unpaired;
+    bit        stage_hit;
+    bit        stage_young;
+    bit        pair_write;
     int        bound;
     bit        exact_zero;
     bit [31:0] expected;
@@ -835,6 +864,8 @@ module dpi_classifier_tb;
     entry     = (address >> 3) & 511;
     high_half = address[2];
     expect_error = (address >= 'h201C) || (!core_ready && address != STATUS);
+    stage_hit = stage_valid && stage_table == table_id && stage_entry == entry;
+    unpaired  = is_table && write && high_half && table_id == RULE_TABLE && !stage_hit;
     expected_known = 1'b1;
     expected   = '0;
     exact_zero = 1'b0;
@@ -843,10 +874,14 @@ module dpi_classifier_tb;
     low_count  = 0;
     low_irq    = irq_expected;
 
+    // A session word staged 14 or more cycles ago may already be on its way
+    // to the macro. A rule word stays until its high word comes.
+    stage_young = stage_hit && (stage_table == RULE_TABLE || hclk_cycle - stage_hclk < 14);
+
     // Bound and expected data
     if (!is_table) begin
       kind  = "register";
-      bound = BOUND_REGISTER;
+      bound = stage_unsettled() ? BOUND_REGISTER_STAGED : BOUND_REGISTER;
       case (address)
         STATUS: begin
           exact_zero = 1'b1;
@@ -861,17 +896,17 @@ module dpi_classifier_tb;
       endcase
     end else if (write && !high_half) begin
       kind = "staged write";
-      if (!stage_unsettled() || (stage_valid && stage_table == table_id && stage_entry == entry &&
-                                 hclk_cycle - stage_hclk < 14))
+      if (!stage_unsettled() || stage_young)
         exact_zero = 1'b1;
       else
         bound = BOUND_STAGED;
+    end else if (unpaired) begin
+      kind = "unpaired high-word write";
     end else if (write) begin
-      if (stage_unsettled() && !(stage_valid && stage_table == table_id && stage_entry == entry &&
-                                 hclk_cycle - stage_hclk < 14))
+      if (stage_unsettled() && !stage_young)
         bound = BOUND_STAGED;
     end else begin
-      if (stage_valid && stage_table == table_id && stage_entry == entry && !high_half) begin
+      if (stage_hit && !high_half) begin
         kind  = "staged read";
         value = table_value(table_id, entry);
         value[31:0] = stage_word;
@@ -891,9 +926,21 @@ module dpi_classifier_tb;
         expected_known = 1'b0;
     end
 
-    // Transfer
+    // A walk can read the pair before the acknowledge crosses back, so the
+    // new node is a candidate from the start of the transfer
     start_core = core_cycle;
+    pair_write = is_table && write && high_half && table_id == RULE_TABLE && stage_hit && !expect_error;
+    if (pair_write) begin
+      value = rule_view[entry];
+      value[63:32] = wdata;
+      value[31:0]  = stage_word;
+      rule_write(entry, value, start_core - 1, start_core + 1_000_000);
+    end
+
+    // Transfer
     ahb_access(write, address, wdata, 3'd2, rdata, resp, waits, aborted);
+    last_waits = waits;
+    last_resp  = resp;
     if (aborted) begin
       fail($sformatf("AHB access to %04h cut by hresetn", address));
       return;
@@ -906,6 +953,17 @@ module dpi_classifier_tb;
                        address, core_ready, resp, waits));
       return;
     end
+
+    // One OKAY wait state, then the two ERROR cycles. Nothing is written and
+    // the stage stays, but the read capture goes as for any table write.
+    if (unpaired) begin
+      if (!resp || waits != WAITS_UNPAIRED || wait_hresp[1:0] != 2'b10)
+        fail($sformatf("%s to %04h gave resp %0d after %0d waits (hresp %0d then %0d), expected ERROR after exactly %0d",
+                       kind, address, resp, waits, wait_hresp[0], wait_hresp[1], WAITS_UNPAIRED));
+      capture_valid = 1'b0;
+      return;
+    end
+
     if (resp) begin
       fail($sformatf("access to %04h gave ERROR", address));
       return;
@@ -945,30 +1003,42 @@ module dpi_classifier_tb;
     // Bench view after the access
     if (is_table) begin
       if (write && !high_half) begin
-        if (stage_valid && !(stage_table == table_id && stage_entry == entry))
+        // A session word of another entry is written alone first. A rule
+        // word of another entry is dropped, and its node keeps its 64 bits.
+        if (stage_valid && !stage_hit && stage_table == SESSION_TABLE)
           commit_stage(start_core, core_cycle + 2);
+        if (table_id == SESSION_TABLE)
+          stage_busy_end = hclk_cycle + 70;
+        else if (waits > 0)
+          stage_busy_end = 0;
         stage_valid    = 1'b1;
         stage_table    = table_id;
         stage_entry    = entry;
         stage_word     = wdata;
         stage_hclk     = hclk_cycle;
         stage_core     = core_cycle;
-        stage_busy_end = hclk_cycle + 70;
         capture_valid  = 1'b0;
       end else if (write) begin
         value = table_value(table_id, entry);
         value[63:32] = wdata;
-        if (stage_valid && stage_table == table_id && stage_entry == entry) begin
+        if (stage_hit) begin
           value[31:0]    = stage_word;
           stage_valid    = 1'b0;
           stage_busy_end = 0;
         end
-        table_store(table_id, entry, value, start_core - 1, core_cycle + 2);
+        if (pair_write) begin
+          rule_view[entry] = value;
+          rule_settle(entry, core_cycle + 2);
+        end else begin
+          table_store(table_id, entry, value, start_core - 1, core_cycle + 2);
+        end
         capture_valid = 1'b0;
       end else begin
-        // Reads served from the stage or the capture may leave the stage in place
-        if (!(stage_valid && stage_table == table_id && stage_entry == entry)) begin
-          commit_stage(start_core, core_cycle + 2);
+        // A read that crossed went behind any timed write, and writes a staged
+        // session word first unless it reads that word
+        if (waits > 0 && !(stage_hit && !high_half)) begin
+          if (stage_valid && stage_table == SESSION_TABLE)
+            commit_stage(start_core, core_cycle + 2);
           stage_busy_end = 0;
         end
         if (!high_half) begin
@@ -1012,16 +1082,21 @@ module dpi_classifier_tb;
     end
   end
 
+  // A wait on a local becomes a trigger of its own at every inlined call,
+  // and each trigger is evaluated in every time step, so the loops wait on
+  // server_done alone.
   task automatic ahb_request(bit write, int address, bit [31:0] wdata, output bit [31:0] rdata);
     int ticket;
 
-    wait (server_done == server_ticket);
+    while (server_done != server_ticket)
+      @(server_done);
     server_write   = write;
     server_address = address;
     server_wdata   = wdata;
     server_ticket++;
     ticket = server_ticket;
-    wait (server_done == ticket);
+    while (server_done != ticket)
+      @(server_done);
     rdata = server_rdata;
   endtask
 
@@ -1365,8 +1440,9 @@ module dpi_classifier_tb;
   endtask
 
   // Words of entries 2 and 3 sit at offsets 4, 5 and 6 in bits 4:2. The
-  // merged pair carries offset 5 to the core. A lone low word is flushed with
-  // the offset of the transfer before it, so reads at 0x10 and 0x18 go first.
+  // merged pair carries offset 5 to the core. A lone session low word is
+  // flushed with the offset of the transfer before it, so reads at 0x10 and
+  // 0x18 go first.
   task automatic register_offset_words(int base);
     bit [31:0] data;
 
@@ -1445,14 +1521,16 @@ module dpi_classifier_tb;
     foreach (hot_sessions[i])
       check_session(hot_sessions[i]);
 
-    // Staged low word left alone, then used by walks
+    // Staged low word left alone is never used by walks
+    case_name = "staged word with no high word";
     value = standard_node(9);
     value[31:16] = 16'd1099;
     ahb_write(RULE_BASE + 8 * 9, value[31:0]);
     ahb_idle(70);
-    void'(request(60, 9, 3, pdu_pair(1200, 1), 3));
+    void'(request(60, 9, 3, pdu_pair(1200, 1), 0));
     void'(request(60, 9, 3, pdu_pair(1050, 1), 0));
     wait_drained();
+    case_name = "";
     load_node(9, standard_node(9));
     ahb_idle(4);
     void'(request(60, 9, 3, pdu_pair(1200, 1), 0));
@@ -2260,7 +2338,10 @@ module dpi_classifier_tb;
   // and the 3-cycle synchronizer of the block specification have taken it
   // into the core, and rises exactly 100 ns later. The first transfer after
   // release goes to node_y while the write to node_x may still wait for a
-  // walk boundary, so node_x must still get its own address and data.
+  // walk boundary, so node_x must still get its own address and data. The
+  // first transfer is a read of rule entry node_y or a high-word write to
+  // session entry node_y, which crosses alone where a rule high word with
+  // no staged low word would get ERROR in the slave.
   task automatic write_at_phase(int phase, bit cut, bit read_first, int node_x, int node_y);
     bit [63:0] x_value;
     bit [63:0] y_value;
@@ -2275,7 +2356,7 @@ module dpi_classifier_tb;
     if (read_first)
       label = $sformatf("hresetn at phase %0d of the walks, node %0d then a read of node %0d", phase, node_x, node_y);
     else
-      label = $sformatf("hresetn at phase %0d of the walks, node %0d then a high-word write to node %0d", phase,
+      label = $sformatf("hresetn at phase %0d of the walks, node %0d then a high-word write to session %0d", phase,
                         node_x, node_y);
     x_value = raised_root(node_x);
     y_value = raised_root(node_y);
@@ -2298,7 +2379,7 @@ module dpi_classifier_tb;
         if (read_first)
           ahb_access(1'b0, RULE_BASE + 8 * node_y, '0, 3'd2, rdata, resp, y_waits, aborted);
         else
-          ahb_access(1'b1, RULE_BASE + 8 * node_y + 4, y_value[63:32], 3'd2, rdata, resp, y_waits, aborted);
+          ahb_access(1'b1, SESSION_BASE + 8 * node_y + 4, y_value[63:32], 3'd2, rdata, resp, y_waits, aborted);
         if (resp || aborted || y_waits > BOUND_STAGED)
           fail($sformatf("%s: first transfer gave resp %0d after %0d waits", label, resp, y_waits));
         if (read_first && rdata != rule_view[node_y][31:0])
@@ -2315,13 +2396,10 @@ module dpi_classifier_tb;
     rule_view[node_x] = x_value;
     rule_load(node_x, x_value);
     if (cut) begin
-      if (read_first) begin
+      if (read_first)
         load_node(node_y, y_value);
-      end else begin
-        y_value[31:0] = rule_view[node_y][31:0];
-        rule_view[node_y] = y_value;
-        rule_load(node_y, y_value);
-      end
+      else
+        table_store(SESSION_TABLE, node_y, {y_value[63:32], model_session[node_y][31:0]}, 0, 0);
       $display("%s: first transfer waited %0d hclk cycles", label, y_waits);
     end else begin
       if (x_waits > longest_phase_wait)
@@ -2334,9 +2412,10 @@ module dpi_classifier_tb;
       check_node(node);
     for (int node = node_y - 1; node <= node_y + 1; node++)
       check_node(node);
+    check_session(node_y);
     wait_drained();
     root_verdicts(node_x, 1'b1);
-    root_verdicts(node_y, cut);
+    root_verdicts(node_y, cut && read_first);
     wait_drained();
 
     // Standard roots again
@@ -2795,6 +2874,428 @@ module dpi_classifier_tb;
     check_counters();
   endtask
 
+  // ==========================================================================
+  // Cases: rule pairs and staged words
+  // ==========================================================================
+
+  // Root whose old and new words give four verdicts at address 1400: the old
+  // root passes at depth 1, the new one (hi 1299, no child, class 1 denied)
+  // has no rule at depth 1, new bounds under the old high word go right to no
+  // rule at depth 3, and old bounds under the new high word deny at depth 1.
+  function automatic bit [63:0] narrowed_root(int node);
+    bit [63:0] value;
+
+    value = standard_node(node);
+    value[31:16] = 16'd1299;
+    value[39:32] = 8'd0;
+    value[43:40] = 4'b1101;
+    value[63:60] = ~value[63:60];
+    return value;
+  endfunction
+
+  localparam int PROBE_ADDRESS = 1400;
+  localparam int PROBE_SESSION = 470;
+
+  bit stream_on = 1'b0;
+
+  function automatic int records_of(string label);
+    return label_records.exists(label) ? label_records[label] : 0;
+  endfunction
+
+  function automatic void check_probes(int first_count, int minimum, int device);
+    if (records_of(case_name) - first_count < minimum)
+      fail($sformatf("only %0d probes of root %0d classified, expected %0d", records_of(case_name) - first_count,
+                     device, minimum));
+  endfunction
+
+  task automatic probe_root(int device, int intent, int offset = 0);
+    void'(request(PROBE_SESSION + offset, device, 3, pdu_pair(PROBE_ADDRESS, 1), intent));
+  endtask
+
+  // Probes of one root every 10 clk cycles while stream_on is set
+  task automatic stream_probes(int device);
+    int count;
+
+    count = 0;
+    while (stream_on) begin
+      if (tx_queue.size() < 4) begin
+        probe_root(device, -1, count % 8);
+        count++;
+      end
+      repeat (10) @(posedge clk);
+    end
+  endtask
+
+  // Low word, 200 hclk cycles of probes through the node, then the high word.
+  // The probes' verdicts may follow the old root until the high-word write
+  // completes and the new one after it, and nothing else.
+  task automatic case_half_written(int device);
+    bit [63:0] value;
+    int        first_count;
+
+    wait_drained();
+    load_node(device, standard_node(device));
+    ahb_idle(80);
+    case_name   = "half-written node";
+    value       = narrowed_root(device);
+    first_count = records_of(case_name);
+    stream_on   = 1'b1;
+    fork
+      stream_probes(device);
+      begin
+        ahb_write(RULE_BASE + 8 * device, value[31:0]);
+        ahb_idle(200);
+        ahb_write(RULE_BASE + 8 * device + 4, value[63:32]);
+        ahb_idle(40);
+        stream_on = 1'b0;
+      end
+    join
+    wait_drained();
+    check_node(device);
+    probe_root(device, REASON_NO_RULE);
+    wait_drained();
+    check_probes(first_count, 30, device);
+    load_node(device, standard_node(device));
+    case_name = "";
+  endtask
+
+  // A rule high word with no staged low word gets ERROR and writes nothing,
+  // keeps a staged word of another entry, and ends a read capture
+  task automatic case_high_first(int device);
+    bit [63:0] value;
+    bit [31:0] data;
+
+    wait_drained();
+    ahb_idle(80);
+    case_name = "high word first";
+    value = narrowed_root(device);
+    ahb_read(RULE_BASE + 8 * (device + 1), data);
+    ahb_write(RULE_BASE + 8 * device + 4, value[63:32]);
+    ahb_read(RULE_BASE + 8 * (device + 1) + 4, data);
+    if (last_waits == 0)
+      fail("high-word read after the ERROR came from the read capture");
+    check_node(device);
+    probe_root(device, REASON_PASS);
+    wait_drained();
+
+    ahb_write(RULE_BASE + 8 * device, value[31:0]);
+    ahb_write(RULE_BASE + 8 * (device + 1) + 4, random32());
+    ahb_write(RULE_BASE + 8 * device + 4, value[63:32]);
+    check_node(device);
+    check_node(device + 1);
+    probe_root(device, REASON_NO_RULE);
+    probe_root(device + 1, REASON_PASS, 1);
+    wait_drained();
+
+    // The ERROR, then the low word of the same entry and no access after
+    // it: the stage waits for its own high word
+    value = standard_node(device);
+    ahb_write(RULE_BASE + 8 * device + 4, value[63:32]);
+    ahb_write(RULE_BASE + 8 * device, value[31:0]);
+    ahb_idle(60);
+    probe_root(device, REASON_NO_RULE);
+    wait_drained();
+    check_node(device);
+    ahb_write(RULE_BASE + 8 * device + 4, value[63:32]);
+    check_node(device);
+    probe_root(device, REASON_PASS);
+    wait_drained();
+    case_name = "";
+  endtask
+
+  // Low N, low M, high M, high N: M is written whole, N keeps its old node
+  task automatic case_interleaved(int node_n, int node_m);
+    bit [63:0] n_value;
+    bit [63:0] m_value;
+    bit [63:0] n_old;
+
+    wait_drained();
+    ahb_idle(80);
+    case_name = "two entries interleaved";
+    n_value = narrowed_root(node_n);
+    m_value = narrowed_root(node_m);
+    n_old   = rule_view[node_n];
+    ahb_write(RULE_BASE + 8 * node_n, n_value[31:0]);
+    ahb_write(RULE_BASE + 8 * node_m, m_value[31:0]);
+    ahb_write(RULE_BASE + 8 * node_m + 4, m_value[63:32]);
+    ahb_write(RULE_BASE + 8 * node_n + 4, n_value[63:32]);
+    if (rule_view[node_n] != n_old || rule_view[node_m] != m_value)
+      fail("bench view of the two nodes is not the old N and the new M");
+    check_node(node_m);
+    check_node(node_n);
+    probe_root(node_n, REASON_PASS);
+    probe_root(node_m, REASON_NO_RULE, 1);
+    wait_drained();
+    load_node(node_m, standard_node(node_m));
+    case_name = "";
+  endtask
+
+  // Reads of other rule and session entries, registers, a session high word
+  // and reads of the staged entry between the two writes of a pair, with
+  // probes through the node all along
+  task automatic case_between_pair(int device, int other);
+    bit [63:0] value;
+    int        first_count;
+
+    wait_drained();
+    ahb_idle(80);
+    case_name   = "accesses between a pair";
+    value       = narrowed_root(device);
+    first_count = records_of(case_name);
+    stream_on   = 1'b1;
+    fork
+      stream_probes(device);
+      begin
+        ahb_write(RULE_BASE + 8 * device, value[31:0]);
+        check_node(other);
+        check_session(other);
+        ahb_read_check(PASS_COUNT);
+        ahb_write(IRQ_ENABLE, 32'h0);
+        ahb_read_check(IRQ_ENABLE);
+        ahb_read_check(STATUS);
+        ahb_write(SESSION_BASE + 8 * other + 4, random32());
+        ahb_read_check(RULE_BASE + 8 * device + 4);
+        ahb_read_check(RULE_BASE + 8 * device);
+        ahb_read_check(RULE_BASE + 8 * device + 4);
+        ahb_idle(30);
+        ahb_read_check(RULE_BASE + 8 * device);
+        ahb_write(RULE_BASE + 8 * device + 4, value[63:32]);
+        ahb_idle(30);
+        stream_on = 1'b0;
+      end
+    join
+    wait_drained();
+    check_node(device);
+    check_session(other);
+    probe_root(device, REASON_NO_RULE);
+    wait_drained();
+    check_probes(first_count, 10, device);
+    load_node(device, standard_node(device));
+    case_name = "";
+  endtask
+
+  // A staged rule word whose high word never comes, then dropped by another
+  // low word, is never used by walks
+  task automatic case_unpaired_low(int device);
+    bit [63:0] value;
+    bit [63:0] neighbour;
+    int        first_count;
+
+    wait_drained();
+    ahb_idle(80);
+    case_name = "staged word with no high word";
+    value       = narrowed_root(device);
+    neighbour   = rule_view[device + 1];
+    first_count = records_of(case_name);
+    stream_on   = 1'b1;
+    fork
+      stream_probes(device);
+      begin
+        ahb_write(RULE_BASE + 8 * device, value[31:0]);
+        ahb_idle(200);
+        ahb_write(RULE_BASE + 8 * (device + 1), neighbour[31:0]);
+        ahb_idle(40);
+        stream_on = 1'b0;
+      end
+    join
+    wait_drained();
+    check_node(device);
+    probe_root(device, REASON_PASS);
+    wait_drained();
+    check_probes(first_count, 30, device);
+    case_name = "";
+  endtask
+
+  // hresetn or rst_n discards a staged rule word: the node stays, and its
+  // high word then gets the ERROR of a word with no staged low word
+  task automatic case_staged_reset(int device, bit core);
+    bit [63:0] value;
+
+    wait_drained();
+    ahb_idle(80);
+    case_name = core ? "staged rule word across rst_n" : "staged rule word across hresetn";
+    value = narrowed_root(device);
+    ahb_write(RULE_BASE + 8 * device, value[31:0]);
+    ahb_idle(2);
+    if (core) begin
+      core_reset_pulse();
+      ahb_write(RULE_BASE + 8 * device + 4, value[63:32]);
+      wait_core_ready();
+    end else begin
+      @(posedge hclk);
+      #1;
+      hresetn = 1'b0;
+      repeat (5) @(posedge hclk);
+      #1;
+      hresetn = 1'b1;
+    end
+    ahb_read_check(RULE_BASE + 8 * device);
+    probe_root(device, REASON_PASS);
+    wait_drained();
+    ahb_write(RULE_BASE + 8 * device + 4, value[63:32]);
+    check_node(device);
+    probe_root(device, REASON_PASS);
+    wait_drained();
+    case_name = "";
+  endtask
+
+  // A session low word alone reaches the tracker after the timed write, and
+  // a session high word alone is written, as in release 1.2
+  task automatic case_session_words(int session, int device);
+    bit [31:0] low;
+    bit [31:0] data;
+    bit [63:0] entry;
+
+    wait_drained();
+    ahb_idle(80);
+    case_name = "session words alone";
+    low = {1'b1, 7'd3, 8'h11, 16'hBEEF};
+    ahb_write(SESSION_BASE + 8 * session, low);
+    ahb_idle(15);
+    ahb_read_check(PASS_COUNT);
+    ahb_idle(60);
+    void'(response(session, device, 16'hBEEF, 8'h11, 8'd3, REASON_PASS));
+    wait_drained();
+    ahb_read(SESSION_BASE + 8 * session, data);
+    if (data != {1'b0, low[30:0]})
+      fail($sformatf("session %0d low word %08h after the matched response, expected %08h", session, data,
+                     {1'b0, low[30:0]}));
+
+    ahb_write(SESSION_BASE + 8 * session + 4, {16'h1234, 16'h0042});
+    void'(read_at_depth(session, device, 2, REASON_PASS));
+    void'(request(session, device, 3, pdu_pair(2550, 1), REASON_NO_RULE));
+    wait_drained();
+    entry = model_session[session];
+    expect_entry(session, 1'b1, 'h43, 'h1235, "session words alone");
+    if (entry[63:32] != {16'h1235, 16'h0043})
+      fail($sformatf("bench model of session %0d holds %016h", session, entry));
+    case_name = "";
+  endtask
+
+  // Walk direction at nodes with lo > hi: root 35 with lo 2450 and hi 1000,
+  // and its level-3 node with lo 3400 and hi 3100. Every A above hi goes
+  // right, every other A left.
+  task automatic case_low_above_high();
+    int        addresses[9] = '{700, 1000, 1200, 2100, 2450, 3050, 3200, 3600, 0};
+    int        reasons[9]   = '{0, 3, 3, 0, 0, 3, 3, 0, 3};
+    int        depths[9]    = '{2, 2, 3, 2, 2, 4, 5, 5, 2};
+    int        nodes[9];
+    int        device;
+    int        level2;
+    int        level3;
+    int        leaf;
+    int        deep_leaf;
+    bit [63:0] value;
+    bit [31:0] expected;
+
+    wait_drained();
+    case_name = "walk at lo > hi";
+    device    = 35;
+    leaf      = 2 * pair_of(3, 1);
+    level2    = leaf + 1;
+    level3    = 2 * pair_of(3, 2) + 1;
+    deep_leaf = 2 * pair_of(3, 4);
+    nodes     = '{leaf, 0, 0, level2, level2, 0, 0, deep_leaf, 0};
+    value = standard_node(device);
+    value[15:0]  = 16'd2450;
+    value[31:16] = 16'd1000;
+    load_node(device, value);
+    value = standard_node(level3);
+    value[15:0]  = 16'd3400;
+    value[31:16] = 16'd3100;
+    load_node(level3, value);
+    ahb_idle(4);
+    foreach (addresses[i]) begin
+      void'(request(PROBE_SESSION, device, 3, pdu_pair(addresses[i], 1), reasons[i]));
+      wait_drained();
+      expected = make_verdict(user_of(PROBE_SESSION, device, 1'b0), reasons[i] == 0, reasons[i], depths[i], nodes[i]);
+      if (last_record != expected)
+        fail($sformatf("A = %0d gave record %08h (reason %0d depth %0d node %0d), expected reason %0d depth %0d node %0d",
+                       addresses[i], last_record, last_record[19:17], last_record[22:20], last_record[31:23],
+                       reasons[i], depths[i], nodes[i]));
+    end
+    load_node(device, standard_node(device));
+    load_node(level3, standard_node(level3));
+    ahb_idle(4);
+    case_name = "";
+  endtask
+
+  int write_errors  = 0;
+  int write_okays   = 0;
+  int reset_gaps[2] = '{3, 40};
+
+  // A high-word write waiting when rst_n asserts, gap hclk cycles after its
+  // low word. OKAY means that the node was written. ERROR leaves the outcome
+  // unknown, but the node holds its old or its new 64 bits.
+  task automatic write_across_core_reset(int gap, int cycle);
+    bit [63:0] old_value;
+    bit [63:0] new_value;
+    bit [31:0] low;
+    bit [31:0] high;
+    bit [31:0] rdata;
+    bit        resp;
+    bit        read_resp;
+    int        waits;
+    bit        aborted;
+
+    case_name = $sformatf("write across rst_n (low word %0d cycles ahead, rst_n in cycle %0d)", gap, cycle);
+    old_value = rule_view[300];
+    new_value = random64();
+    ahb_write(RULE_BASE + 8 * 300, new_value[31:0]);
+    ahb_idle(gap);
+    fork
+      ahb_access(1'b1, RULE_BASE + 8 * 300 + 4, new_value[63:32], 3'd2, rdata, resp, waits, aborted);
+      begin
+        repeat (cycle) @(posedge hclk);
+        #7;
+        core_reset_pulse();
+      end
+    join
+    stage_valid    = 1'b0;
+    stage_busy_end = 0;
+    capture_valid  = 1'b0;
+    if (aborted || waits > BOUND_TABLE)
+      fail($sformatf("high-word write gave resp %0d after %0d waits, bound %0d", resp, waits, BOUND_TABLE));
+    wait_core_ready();
+    ahb_access(1'b0, RULE_BASE + 8 * 300, '0, 3'd2, low, read_resp, waits, aborted);
+    ahb_access(1'b0, RULE_BASE + 8 * 300 + 4, '0, 3'd2, high, read_resp, waits, aborted);
+    if ({high, low} != old_value && {high, low} != new_value)
+      fail($sformatf("node 300 reads %016h, neither old %016h nor new %016h", {high, low}, old_value, new_value));
+    else if (!resp && {high, low} != new_value)
+      fail($sformatf("node 300 reads its old value %016h after an OKAY write", {high, low}));
+    if (resp)
+      write_errors++;
+    else
+      write_okays++;
+    rule_view[300] = {high, low};
+    rule_load(300, {high, low});
+    case_name = "";
+  endtask
+
+  task automatic case_write_across_reset();
+    bit [63:0] value;
+    bit [31:0] rdata;
+    bit        resp;
+    bit        aborted;
+    int        undisturbed;
+
+    wait_drained();
+    load_node(300, standard_node(300));
+    ahb_idle(80);
+    value = random64();
+    ahb_write(RULE_BASE + 8 * 300, value[31:0]);
+    ahb_access(1'b1, RULE_BASE + 8 * 300 + 4, value[63:32], 3'd2, rdata, resp, undisturbed, aborted);
+    stage_valid = 1'b0;
+    rule_view[300] = value;
+    rule_load(300, value);
+    foreach (reset_gaps[g])
+      for (int cycle = 0; cycle <= undisturbed + 1; cycle++)
+        write_across_core_reset(reset_gaps[g], cycle);
+    $display("high-word writes across rst_n: %0d OKAY, %0d ERROR", write_okays, write_errors);
+    if (write_okays == 0 || write_errors == 0)
+      fail_as("write across rst_n", "rst_n never cut a waiting write, or never came too late for one");
+  endtask
+
   // ==========================================================================
   // Main sequence
   // ==========================================================================
@@ -2827,8 +3328,44 @@ module dpi_classifier_tb;
       "protocol":     test_protocol();
       "backpressure": test_backpressure(500);
       "mixed":        test_mixed(600);
-      default:        fail($sformatf("unknown test %s", test_name));
+      default: begin
+        if (!case_test())
+          fail($sformatf("unknown test %s", test_name));
+      end
+    endcase
+  endtask
+
+  // Cases of release 1.2.1, after the test of their run or alone. Each has
+  // one call site, since Verilator inlines every task at each call.
+  function automatic bit case_test();
+    case (test_name)
+      "half_written", "high_first", "interleaved", "between_pair", "unpaired_low",
+      "staged_reset", "session_words", "low_above_high", "write_across_reset": return 1'b1;
+      default: return 1'b0;
     endcase
+  endfunction
+
+  task automatic run_cases();
+    if (test_name == "tree_load" || test_name == "half_written")
+      case_half_written(test_name == "tree_load" ? below(64) : 12);
+    if (test_name == "registers" || test_name == "unpaired_low")
+      case_unpaired_low(11);
+    if (test_name == "registers" || test_name == "high_first")
+      case_high_first(13);
+    if (test_name == "registers" || test_name == "interleaved")
+      case_interleaved(15, 16);
+    if (test_name == "registers" || test_name == "between_pair")
+      case_between_pair(17, 18);
+    if (test_name == "reset" || test_name == "staged_reset") begin
+      for (int core = 0; core < 2; core++)
+        case_staged_reset(60, core);
+    end
+    if (test_name == "reset" || test_name == "write_across_reset")
+      case_write_across_reset();
+    if (test_name == "session" || test_name == "session_words")
+      case_session_words(90, 30);
+    if (test_name == "protocol" || test_name == "low_above_high")
+      case_low_above_high();
   endtask
 
   initial begin : main
@@ -2877,6 +3414,8 @@ module dpi_classifier_tb;
       $display("dpi_classifier_tb: test %s again, seed %0d", test_name, second_seed);
       run_test();
     end
+    wait_drained();
+    run_cases();
 
     wait_drained();
     $display("%0d ADUs accepted, %0d records checked, %0d AHB transfers, ahb_hrdata held in %0d hclk cycles",
