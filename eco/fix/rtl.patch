diff -ruN a/rtl/tpe.sv b/rtl/tpe.sv
--- a/rtl/tpe.sv
+++ b/rtl/tpe.sv
@@ -70,7 +70,6 @@
     logic [11:0] snapshot_parse;
     logic [4:0]  snapshot_ahead;
     logic [3:0]  snapshot_size_log2;
-    logic        snapshot_init;
     logic        base_request_valid;
     logic        base_request_write;
     logic        base_request_high;
@@ -201,7 +200,6 @@
         .snapshot_parse        (snapshot_parse),
         .snapshot_ahead        (snapshot_ahead),
         .snapshot_size_log2    (snapshot_size_log2),
-        .snapshot_init         (snapshot_init),
         .base_request_valid    (base_request_valid),
         .base_request_write    (base_request_write),
         .base_request_high     (base_request_high),
@@ -231,7 +229,6 @@
         .snapshot_parse     (snapshot_parse),
         .snapshot_ahead     (snapshot_ahead),
         .snapshot_size_log2 (snapshot_size_log2),
-        .snapshot_init      (snapshot_init),
         .base_request_valid (base_request_valid),
         .base_request_write (base_request_write),
         .base_request_high  (base_request_high),
diff -ruN a/rtl/tpe_fetch.sv b/rtl/tpe_fetch.sv
--- a/rtl/tpe_fetch.sv
+++ b/rtl/tpe_fetch.sv
@@ -19,7 +19,6 @@
     input  logic [11:0]  snapshot_parse,
     input  logic [4:0]   snapshot_ahead,
     input  logic [3:0]   snapshot_size_log2,
-    input  logic         snapshot_init,
     input  logic         base_request_valid,
     input  logic         base_request_write,
     input  logic         base_request_high,
@@ -66,7 +65,6 @@
     logic               stage3_valid_q;
     logic               stage4_valid_q;
     logic               stage5_valid_q;
-    logic               stage4_init_q;
     logic               head_valid_q;
     logic               spare_valid_q;
 
@@ -81,7 +79,7 @@
     logic [5:0]         pick_ring;
     logic               priority_clk;
 
-    assign pick_allowed = !stage1_valid_q & !stage2_valid_q & !stage3_valid_q & !pick_hold & !spare_valid_q & !(head_valid_q & stage4_valid_q & !stage4_init_q);
+    assign pick_allowed = !stage1_valid_q & !stage2_valid_q & !stage3_valid_q & !pick_hold & !spare_valid_q & !(head_valid_q & stage4_valid_q);
 
     // Pick a ring round-robin after the last picked ring
     assign pick_masked = fetch_candidate & pick_priority_q;
@@ -110,14 +108,13 @@
     // Drive the read port from registers
     logic               read_enable_q;
     logic [5:0]         read_address_q;
-    logic               write_enable_q;
-    logic [5:0]         write_address_q;
-    logic [11:0]        write_lookahead_q;
-    logic               write_field_lookahead_q;
-    logic               write_field_low_q;
-    logic               write_field_high_q;
+    logic               base_write_waiting_q;
+    logic [5:0]         base_write_ring_q;
+    logic               base_write_high_q;
     logic [31:0]        base_wdata_q;
+    // verilator lint_off UNUSEDSIGNAL
     logic [63:0]        ring_word;
+    // verilator lint_on UNUSEDSIGNAL
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
@@ -136,10 +133,10 @@
         .ren   (read_enable_q),
         .raddr (read_address_q),
         .rdata (ring_word),
-        .wen   (write_enable_q),
-        .waddr (write_address_q),
-        .wdata ({base_wdata_q, base_wdata_q[31:12], write_lookahead_q}),
-        .wmask ({{32{write_field_high_q}}, {20{write_field_low_q}}, {12{write_field_lookahead_q}}})
+        .wen   (base_write_waiting_q),
+        .waddr (base_write_ring_q),
+        .wdata ({base_wdata_q, base_wdata_q[31:12], 12'd0}),
+        .wmask ({{32{base_write_high_q}}, {20{!base_write_high_q}}, 12'd0})
     );
 
     assign base_read_page = ring_word[63:12];
@@ -172,17 +169,22 @@
     logic [11:0]        stage2_mask;
     logic [11:0]        stage2_posted;
     logic [4:0]         stage2_posted_capped;
+    logic [11:0]        stage2_lookahead;
 
     assign stage2_mask = size_mask(snapshot_size_log2);
     assign stage2_posted = (snapshot_tail - snapshot_parse) & stage2_mask;
     assign stage2_posted_capped = (stage2_posted > 12'd16) ? 5'd16 : stage2_posted[4:0];
 
-    // Register the ring word and the counts
+    // Take the lookahead index as the parse index plus the descriptors ahead of it. A grant
+    // moves both at once and the ring's previous fetch has reported its count, so the sum is
+    // exact, and an enable sets it to the start index with no pass of its own.
+    assign stage2_lookahead = (snapshot_parse + {7'd0, snapshot_ahead}) & stage2_mask;
+
+    // Register the base page and the counts
     logic               stage3_clk;
-    logic [63:0]        stage3_word_q;
+    logic [51:0]        stage3_page_q;
     logic [5:0]         stage3_ring_q;
-    logic               stage3_init_q;
-    logic [11:0]        stage3_parse_q;
+    logic [11:0]        stage3_lookahead_q;
     logic [11:0]        stage3_mask_q;
     logic [4:0]         stage3_posted_q;
     logic [4:0]         stage3_ahead_q;
@@ -195,10 +197,9 @@
     );
 
     always_ff @(posedge stage3_clk) begin
-        stage3_word_q <= ring_word;
+        stage3_page_q <= ring_word[63:12];
         stage3_ring_q <= stage2_ring_q;
-        stage3_init_q <= snapshot_init;
-        stage3_parse_q <= snapshot_parse;
+        stage3_lookahead_q <= stage2_lookahead;
         stage3_mask_q <= stage2_mask;
         stage3_posted_q <= stage2_posted_capped;
         stage3_ahead_q <= snapshot_ahead;
@@ -207,19 +208,17 @@
     // Bound the fetch by posted descriptors, shadow space and the ring end. The scan
     // applied the batching rule up to 16 cycles earlier, and the count is taken from
     // the snapshot, so it is never more than is posted or than fits.
-    logic [11:0]        stage3_lookahead;
     logic [4:0]         stage3_fetchable;
     logic [11:0]        stage3_remaining;
     logic [4:0]         stage3_room;
     logic [59:0]        stage3_address;
 
-    assign stage3_lookahead = stage3_init_q ? stage3_parse_q : stage3_word_q[11:0];
-    assign stage3_fetchable = (!stage3_init_q && (stage3_posted_q > stage3_ahead_q)) ? (stage3_posted_q - stage3_ahead_q) : 5'd0;
-    assign stage3_remaining = ~stage3_lookahead & stage3_mask_q;
+    assign stage3_fetchable = (stage3_posted_q > stage3_ahead_q) ? (stage3_posted_q - stage3_ahead_q) : 5'd0;
+    assign stage3_remaining = ~stage3_lookahead_q & stage3_mask_q;
     assign stage3_room = (stage3_remaining >= 12'd15) ? 5'd16 : (stage3_remaining[4:0] + 5'd1);
 
     // Add the lookahead index to the base page
-    assign stage3_address = {stage3_word_q[63:12], 8'd0} + {48'd0, stage3_word_q[11:0]};
+    assign stage3_address = {stage3_page_q, 8'd0} + {48'd0, stage3_lookahead_q};
 
     // Register the fetch bounds and the address
     logic               stage4_clk;
@@ -227,7 +226,6 @@
     logic [11:0]        stage4_lookahead_q;
     logic [4:0]         stage4_fetchable_q;
     logic [4:0]         stage4_room_q;
-    logic [11:0]        stage4_mask_q;
     logic [59:0]        stage4_address_q;
 
     tpe_clock_gate u_stage4_gate (
@@ -239,30 +237,26 @@
 
     always_ff @(posedge stage4_clk) begin
         stage4_ring_q <= stage3_ring_q;
-        stage4_init_q <= stage3_init_q;
-        stage4_lookahead_q <= stage3_lookahead;
+        stage4_lookahead_q <= stage3_lookahead_q;
         stage4_fetchable_q <= stage3_fetchable;
         stage4_room_q <= stage3_room;
-        stage4_mask_q <= stage3_mask_q;
         stage4_address_q <= stage3_address;
     end
 
-    // Size the fetch and move the lookahead index past it
+    // Size the fetch
     logic [4:0]         stage4_count;
-    logic [11:0]        stage4_lookahead_next;
     logic [4:0]         stage4_beats;
     logic               stage4_issue;
     logic               push;
     logic [82:0]        push_entry;
 
     assign stage4_count = (stage4_fetchable_q < stage4_room_q) ? stage4_fetchable_q : stage4_room_q;
-    assign stage4_lookahead_next = (stage4_lookahead_q + {7'd0, stage4_count}) & stage4_mask_q;
     assign stage4_beats = 5'(({1'b0, stage4_count} + {5'd0, stage4_lookahead_q[0]} + 6'd1) >> 1);
-    assign stage4_issue = !stage4_init_q & (stage4_count != 5'd0);
+    assign stage4_issue = stage4_count != 5'd0;
     assign push = stage4_valid_q & stage4_issue;
     assign push_entry = {stage4_ring_q, stage4_lookahead_q, stage4_count, stage4_address_q};
 
-    // Report the fetch to the scheduler as its write lands
+    // Report the fetch to the scheduler
     logic               stage5_clk;
     logic [5:0]         stage5_ring_q;
     logic               stage5_issue_q;
@@ -289,12 +283,8 @@
     assign fetch_done_count = stage5_count_q;
     assign fetch_done_beats = stage5_beats_q;
 
-    // Hold a register base write until the write port is free
+    // Register a base write for the write port
     logic               base_clk;
-    logic               base_write_waiting_q;
-    logic [5:0]         base_write_ring_q;
-    logic               base_write_high_q;
-    logic               base_write_go;
 
     tpe_clock_gate u_base_gate (
         .clk         (clk),
@@ -309,42 +299,14 @@
         base_wdata_q <= base_request_wdata;
     end
 
-    assign base_write_go = base_write_waiting_q & !stage4_valid_q;
-
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             base_write_waiting_q <= 1'b0;
         end else begin
-            base_write_waiting_q <= (base_write_waiting_q & stage4_valid_q) | (base_request_valid & base_request_write);
+            base_write_waiting_q <= base_request_valid & base_request_write;
         end
     end
 
-    // Drive the write port from registers, the lookahead write first
-    logic               write_clk;
-
-    tpe_clock_gate u_write_gate (
-        .clk         (clk),
-        .enable      (stage4_valid_q | base_write_go),
-        .test_enable (scan_en),
-        .gated_clk   (write_clk)
-    );
-
-    always_ff @(posedge clk) begin
-        if (!rst_n) begin
-            write_enable_q <= 1'b0;
-        end else begin
-            write_enable_q <= stage4_valid_q | base_write_go;
-        end
-    end
-
-    always_ff @(posedge write_clk) begin
-        write_address_q <= stage4_valid_q ? stage4_ring_q : base_write_ring_q;
-        write_lookahead_q <= stage4_lookahead_next;
-        write_field_lookahead_q <= stage4_valid_q;
-        write_field_low_q <= !stage4_valid_q & !base_write_high_q;
-        write_field_high_q <= !stage4_valid_q & base_write_high_q;
-    end
-
     // Queue requests in a two-entry buffer whose head alone sees dfq_ready
     logic               head_take;
     logic               head_clk;
diff -ruN a/rtl/tpe_ring_sched.sv b/rtl/tpe_ring_sched.sv
--- a/rtl/tpe_ring_sched.sv
+++ b/rtl/tpe_ring_sched.sv
@@ -47,7 +47,6 @@
     output logic [11:0]       snapshot_parse,
     output logic [4:0]        snapshot_ahead,
     output logic [3:0]        snapshot_size_log2,
-    output logic              snapshot_init,
     output logic              base_request_valid,
     output logic              base_request_write,
     output logic              base_request_high,
@@ -99,7 +98,6 @@
     // Gather the per-ring state in columns, one per field bit
     logic [63:0]        enable_all;
     logic [63:0]        pending_all;
-    logic [63:0]        init_all;
     logic [63:0]        started_all;
     logic [63:0]        busy_all;
     logic [3:0][63:0]   size_log2_columns;
@@ -362,7 +360,6 @@
     logic [15:0]        member_select_q;
     logic [3:0]         quarter_select_q;
     logic               snapshot_valid_q;
-    logic               snapshot_for_fetch_q;
 
     assign snapshot_request = pick_valid | access_valid_q;
 
@@ -381,14 +378,12 @@
             scan_position_q <= 16'd1;
             member_select_q <= 16'd1;
             snapshot_valid_q <= 1'b0;
-            snapshot_for_fetch_q <= 1'b0;
         end else begin
             if (!snapshot_request) begin
                 scan_position_q <= {scan_position_q[14:0], scan_position_q[15]};
             end
             member_select_q <= snapshot_request ? request_member : scan_position_q;
             snapshot_valid_q <= snapshot_request;
-            snapshot_for_fetch_q <= pick_valid;
         end
     end
 
@@ -408,7 +403,6 @@
     logic [3:0][11:0]   quarter_start;
     logic [3:0]         quarter_enable;
     logic [3:0]         quarter_pending;
-    logic [3:0]         quarter_init;
     logic [3:0]         quarter_started;
     logic [3:0]         quarter_busy;
 
@@ -431,7 +425,6 @@
 
         assign quarter_enable[quarter] = |(enable_all[16 * quarter +: 16] & member_select_q);
         assign quarter_pending[quarter] = |(pending_all[16 * quarter +: 16] & member_select_q);
-        assign quarter_init[quarter] = |(init_all[16 * quarter +: 16] & member_select_q);
         assign quarter_started[quarter] = |(started_all[16 * quarter +: 16] & member_select_q);
         assign quarter_busy[quarter] = |(busy_all[16 * quarter +: 16] & member_select_q);
 
@@ -447,7 +440,6 @@
     logic [11:0]        select_start;
     logic               select_enable;
     logic               select_pending;
-    logic               select_init;
     logic               select_started;
 
     always_comb begin
@@ -458,7 +450,6 @@
         select_start = '0;
         select_enable = 1'b0;
         select_pending = 1'b0;
-        select_init = 1'b0;
         select_started = 1'b0;
         for (int quarter = 0; quarter < 4; quarter++) begin
             select_tail = select_tail | (quarter_tail[quarter] & {12{quarter_select_q[quarter]}});
@@ -468,7 +459,6 @@
             select_start = select_start | (quarter_start[quarter] & {12{quarter_select_q[quarter]}});
             select_enable = select_enable | (quarter_enable[quarter] & quarter_select_q[quarter]);
             select_pending = select_pending | (quarter_pending[quarter] & quarter_select_q[quarter]);
-            select_init = select_init | (quarter_init[quarter] & quarter_select_q[quarter]);
             select_started = select_started | (quarter_started[quarter] & quarter_select_q[quarter]);
         end
     end
@@ -482,7 +472,6 @@
     logic [11:0]        snapshot_start_q;
     logic               snapshot_enable_q;
     logic               snapshot_pending_q;
-    logic               snapshot_init_q;
     logic               snapshot_started_q;
 
     tpe_clock_gate u_snapshot_gate (
@@ -500,7 +489,6 @@
         snapshot_start_q <= select_start;
         snapshot_enable_q <= select_enable;
         snapshot_pending_q <= select_pending;
-        snapshot_init_q <= select_init;
         snapshot_started_q <= select_started;
     end
 
@@ -508,7 +496,6 @@
     assign snapshot_parse = snapshot_parse_q;
     assign snapshot_ahead = snapshot_ahead_q;
     assign snapshot_size_log2 = snapshot_size_log2_q;
-    assign snapshot_init = snapshot_init_q;
 
     // Form the response
     logic [31:0]        response_data;
@@ -566,7 +553,6 @@
         logic [4:0]     outstanding_q;
         logic           outstanding_zero_q;
         logic           busy_q;
-        logic           init_q;
         logic           started_q;
         logic           grant_ready_q;
         logic           grant_ready_again_q;
@@ -627,8 +613,8 @@
             end
         end
 
-        // Enable after the last outstanding beat. A fetch adds its beats when its write
-        // lands, at most 5 cycles after a disable stops picks of the ring, which is
+        // Enable after the last outstanding beat. A fetch adds its beats when it reports
+        // its count, at most 5 cycles after a disable stops picks of the ring, which is
         // before the next register access can make the enable pending.
         always_ff @(posedge clk) begin
             if (!rst_n) begin
@@ -756,28 +742,17 @@
             end
         end
 
-        // Hold the ring from fetch until its lookahead write lands
+        // Hold the ring from its pick until the fetch reports its count
         always_ff @(posedge clk) begin
             if (!rst_n) begin
                 busy_q <= 1'b0;
-            end else if (activate | picked) begin
+            end else if (picked) begin
                 busy_q <= 1'b1;
             end else if (fetch_done_hit) begin
                 busy_q <= 1'b0;
             end
         end
 
-        // Request the start index write until its snapshot is taken
-        always_ff @(posedge clk) begin
-            if (!rst_n) begin
-                init_q <= 1'b0;
-            end else if (activate) begin
-                init_q <= 1'b1;
-            end else if (snapshot_for_fetch_q & member_select_q[ring % 16] & quarter_select_q[ring / 16]) begin
-                init_q <= 1'b0;
-            end
-        end
-
         // Take the scan result, which is up to 16 cycles old when the ring is picked
         always_ff @(posedge clk) begin
             if (!rst_n) begin
@@ -790,12 +765,11 @@
         end
 
         // Offer the ring to the fetch unit
-        assign fetch_candidate[ring] = (fetch_ready_q & enable_q & !busy_q) | init_q;
+        assign fetch_candidate[ring] = fetch_ready_q & enable_q & !busy_q;
 
         // Gather the ring's state
         assign enable_all[ring] = enable_q;
         assign pending_all[ring] = pending_q;
-        assign init_all[ring] = init_q;
         assign started_all[ring] = started_q;
         assign busy_all[ring] = busy_q;
 
