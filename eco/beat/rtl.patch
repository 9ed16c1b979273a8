diff -ruN a/rtl/tpe.sv b/rtl/tpe.sv
--- a/rtl/tpe.sv
+++ b/rtl/tpe.sv
@@ -58,6 +58,11 @@
     logic [21:0] land_pair;
     logic [3:0]  land_keep;
     logic [1:0]  land_drop;
+    logic [5:0]  check_ring;
+    logic [11:0] check_parse;
+    logic [4:0]  check_ahead;
+    logic [15:0] check_window;
+    logic [3:0]  check_size_log2;
     logic [1:0]  beat_dropped;
     logic [63:0] ring_enabled;
     logic [63:0] ring_outstanding_zero;
@@ -70,7 +75,6 @@
     logic [11:0] snapshot_parse;
     logic [4:0]  snapshot_ahead;
     logic [3:0]  snapshot_size_log2;
-    logic        snapshot_init;
     logic        base_request_valid;
     logic        base_request_write;
     logic        base_request_high;
@@ -183,6 +187,11 @@
         .land_drop             (land_drop),
         .ring_enabled          (ring_enabled),
         .ring_outstanding_zero (ring_outstanding_zero),
+        .check_ring            (check_ring),
+        .check_parse           (check_parse),
+        .check_ahead           (check_ahead),
+        .check_window          (check_window),
+        .check_size_log2       (check_size_log2),
         .ring_req_valid        (ring_req_valid),
         .ring_req_write        (ring_req_write),
         .ring_req_ring         (ring_req_ring),
@@ -201,7 +210,6 @@
         .snapshot_parse        (snapshot_parse),
         .snapshot_ahead        (snapshot_ahead),
         .snapshot_size_log2    (snapshot_size_log2),
-        .snapshot_init         (snapshot_init),
         .base_request_valid    (base_request_valid),
         .base_request_write    (base_request_write),
         .base_request_high     (base_request_high),
@@ -231,7 +239,6 @@
         .snapshot_parse     (snapshot_parse),
         .snapshot_ahead     (snapshot_ahead),
         .snapshot_size_log2 (snapshot_size_log2),
-        .snapshot_init      (snapshot_init),
         .base_request_valid (base_request_valid),
         .base_request_write (base_request_write),
         .base_request_high  (base_request_high),
@@ -257,6 +264,11 @@
         .dsc_keep              (dsc_keep),
         .ring_enabled          (ring_enabled),
         .ring_outstanding_zero (ring_outstanding_zero),
+        .check_ring            (check_ring),
+        .check_parse           (check_parse),
+        .check_ahead           (check_ahead),
+        .check_window          (check_window),
+        .check_size_log2       (check_size_log2),
         .land_valid            (land_valid),
         .land_ring             (land_ring),
         .land_pair             (land_pair),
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
@@ -26,6 +26,13 @@
     output logic [63:0]       ring_enabled,
     output logic [63:0]       ring_outstanding_zero,
 
+    // State of the shadow's input beat's ring
+    input  logic [5:0]        check_ring,
+    output logic [11:0]       check_parse,
+    output logic [4:0]        check_ahead,
+    output logic [15:0]       check_window,
+    output logic [3:0]        check_size_log2,
+
     // Ring registers
     input  logic              ring_req_valid,
     input  logic              ring_req_write,
@@ -47,7 +54,6 @@
     output logic [11:0]       snapshot_parse,
     output logic [4:0]        snapshot_ahead,
     output logic [3:0]        snapshot_size_log2,
-    output logic              snapshot_init,
     output logic              base_request_valid,
     output logic              base_request_write,
     output logic              base_request_high,
@@ -99,7 +105,6 @@
     // Gather the per-ring state in columns, one per field bit
     logic [63:0]        enable_all;
     logic [63:0]        pending_all;
-    logic [63:0]        init_all;
     logic [63:0]        started_all;
     logic [63:0]        busy_all;
     logic [3:0][63:0]   size_log2_columns;
@@ -107,6 +112,7 @@
     logic [11:0][63:0]  tail_columns;
     logic [11:0][63:0]  parse_columns;
     logic [4:0][63:0]   ahead_columns;
+    logic [15:0][63:0]  window_columns;
 
     // Capture doorbells
     logic               db_ready_q;
@@ -196,6 +202,23 @@
         assign land_kept[queue] = |land_keep_q[queue];
     end
 
+    // Select the state of the shadow's input beat's ring
+    for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : g_check_parse
+        assign check_parse[bit_index] = parse_columns[bit_index][check_ring];
+    end
+
+    for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_check_ahead
+        assign check_ahead[bit_index] = ahead_columns[bit_index][check_ring];
+    end
+
+    for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_check_window
+        assign check_window[bit_index] = window_columns[bit_index][check_ring];
+    end
+
+    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_check_size
+        assign check_size_log2[bit_index] = size_log2_columns[bit_index][check_ring];
+    end
+
     // Capture ring register accesses
     logic               access_clk;
     logic               access_valid_q;
@@ -362,7 +385,6 @@
     logic [15:0]        member_select_q;
     logic [3:0]         quarter_select_q;
     logic               snapshot_valid_q;
-    logic               snapshot_for_fetch_q;
 
     assign snapshot_request = pick_valid | access_valid_q;
 
@@ -381,14 +403,12 @@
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
 
@@ -408,7 +428,6 @@
     logic [3:0][11:0]   quarter_start;
     logic [3:0]         quarter_enable;
     logic [3:0]         quarter_pending;
-    logic [3:0]         quarter_init;
     logic [3:0]         quarter_started;
     logic [3:0]         quarter_busy;
 
@@ -431,7 +450,6 @@
 
         assign quarter_enable[quarter] = |(enable_all[16 * quarter +: 16] & member_select_q);
         assign quarter_pending[quarter] = |(pending_all[16 * quarter +: 16] & member_select_q);
-        assign quarter_init[quarter] = |(init_all[16 * quarter +: 16] & member_select_q);
         assign quarter_started[quarter] = |(started_all[16 * quarter +: 16] & member_select_q);
         assign quarter_busy[quarter] = |(busy_all[16 * quarter +: 16] & member_select_q);
 
@@ -447,7 +465,6 @@
     logic [11:0]        select_start;
     logic               select_enable;
     logic               select_pending;
-    logic               select_init;
     logic               select_started;
 
     always_comb begin
@@ -458,7 +475,6 @@
         select_start = '0;
         select_enable = 1'b0;
         select_pending = 1'b0;
-        select_init = 1'b0;
         select_started = 1'b0;
         for (int quarter = 0; quarter < 4; quarter++) begin
             select_tail = select_tail | (quarter_tail[quarter] & {12{quarter_select_q[quarter]}});
@@ -468,7 +484,6 @@
             select_start = select_start | (quarter_start[quarter] & {12{quarter_select_q[quarter]}});
             select_enable = select_enable | (quarter_enable[quarter] & quarter_select_q[quarter]);
             select_pending = select_pending | (quarter_pending[quarter] & quarter_select_q[quarter]);
-            select_init = select_init | (quarter_init[quarter] & quarter_select_q[quarter]);
             select_started = select_started | (quarter_started[quarter] & quarter_select_q[quarter]);
         end
     end
@@ -482,7 +497,6 @@
     logic [11:0]        snapshot_start_q;
     logic               snapshot_enable_q;
     logic               snapshot_pending_q;
-    logic               snapshot_init_q;
     logic               snapshot_started_q;
 
     tpe_clock_gate u_snapshot_gate (
@@ -500,7 +514,6 @@
         snapshot_start_q <= select_start;
         snapshot_enable_q <= select_enable;
         snapshot_pending_q <= select_pending;
-        snapshot_init_q <= select_init;
         snapshot_started_q <= select_started;
     end
 
@@ -508,7 +521,6 @@
     assign snapshot_parse = snapshot_parse_q;
     assign snapshot_ahead = snapshot_ahead_q;
     assign snapshot_size_log2 = snapshot_size_log2_q;
-    assign snapshot_init = snapshot_init_q;
 
     // Form the response
     logic [31:0]        response_data;
@@ -566,7 +578,6 @@
         logic [4:0]     outstanding_q;
         logic           outstanding_zero_q;
         logic           busy_q;
-        logic           init_q;
         logic           started_q;
         logic           grant_ready_q;
         logic           grant_ready_again_q;
@@ -627,8 +638,8 @@
             end
         end
 
-        // Enable after the last outstanding beat. A fetch adds its beats when its write
-        // lands, at most 5 cycles after a disable stops picks of the ring, which is
+        // Enable after the last outstanding beat. A fetch adds its beats when it reports
+        // its count, at most 5 cycles after a disable stops picks of the ring, which is
         // before the next register access can make the enable pending.
         always_ff @(posedge clk) begin
             if (!rst_n) begin
@@ -756,28 +767,17 @@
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
@@ -790,12 +790,11 @@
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
 
@@ -809,6 +808,10 @@
             assign ahead_columns[bit_index][ring] = ahead_q[bit_index];
         end
 
+        for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_window
+            assign window_columns[bit_index][ring] = window_q[bit_index];
+        end
+
         for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_size
             assign size_log2_columns[bit_index][ring] = size_log2_q[bit_index];
         end
diff -ruN a/rtl/tpe_shadow.sv b/rtl/tpe_shadow.sv
--- a/rtl/tpe_shadow.sv
+++ b/rtl/tpe_shadow.sv
@@ -16,6 +16,13 @@
     input  logic [63:0]  ring_enabled,
     input  logic [63:0]  ring_outstanding_zero,
 
+    // State of the input beat's ring
+    output logic [5:0]   check_ring,
+    input  logic [11:0]  check_parse,
+    input  logic [4:0]   check_ahead,
+    input  logic [15:0]  check_window,
+    input  logic [3:0]   check_size_log2,
+
     // Landing events
     output logic [1:0]   land_valid,
     output logic [11:0]  land_ring,
@@ -54,6 +61,33 @@
         logic [11:0]  index;
     } descriptor_t;
 
+    typedef struct packed {
+        logic       fits;
+        logic       enabled;
+        logic       none_outstanding;
+        logic [1:0] carry;
+        logic [7:0] parse_block;
+        logic [3:0] size_log2;
+    } check_t;
+
+    // Match a queued beat's pair index [10:3] and keep against the ring state
+    // saved at its check
+    function automatic logic index_matches(input logic [7:0] block, input logic [1:0] keep, input logic [1:0] carry,
+                                           input logic [7:0] parse_block, input logic [3:0] size_log2);
+        logic [7:0] mask;
+        logic [7:0] next_block;
+        logic       in_ring;
+        logic [1:0] matched;
+
+        mask = 8'((9'd1 << (size_log2 - 4'd4)) - 9'd1);
+        next_block = (parse_block + 8'd1) & mask;
+        in_ring = (block & ~mask) == 8'd0;
+        for (int half = 0; half < 2; half++) begin
+            matched[half] = in_ring & (block == (carry[half] ? next_block : parse_block));
+        end
+        return &(~keep | matched);
+    endfunction
+
     // Register the incoming beat while ready, and hold it while its queue is full
     logic       dsc_ready_q;
     logic       beat_valid;
@@ -91,6 +125,31 @@
 
     assign beat_bank_pair = beat.pair[0] ^ beat.ring[0];
 
+    // Check each marked half's place in the ring's window. A beat that is
+    // still on its way to the window counts as returned, so a second copy of
+    // a pair is dropped even right behind the first. The whole index is
+    // judged from the saved ring state when the beat lands, which keeps the
+    // index arithmetic off the 64-way select.
+    logic [1:0] half_in_flight;
+    logic [1:0] half_outstanding;
+    check_t     beat_check;
+
+    assign check_ring = beat.ring;
+
+    for (genvar half = 0; half < 2; half++) begin : g_check
+        logic [3:0] place;
+
+        assign place = {beat.pair[2:0], 1'(half)} - check_parse[3:0];
+        assign half_outstanding[half] = ({1'b0, place} < check_ahead) & ~check_window[place] & ~half_in_flight[half];
+        assign beat_check.carry[half] = {beat.pair[2:0], 1'(half)} < check_parse[3:0];
+    end
+
+    assign beat_check.fits = |beat.keep & &(~beat.keep | half_outstanding);
+    assign beat_check.enabled = ring_enabled[beat.ring];
+    assign beat_check.none_outstanding = ring_outstanding_zero[beat.ring];
+    assign beat_check.parse_block = check_parse[11:4];
+    assign beat_check.size_log2 = check_size_log2;
+
     // Decode the granted read
     logic       grant_bank_pair;
     logic [7:0] grant_row;
@@ -98,11 +157,6 @@
     assign grant_bank_pair = grant_index[1] ^ grant_ring[0];
     assign grant_row = {grant_ring, grant_index[3:2]};
 
-    // Combine the ring state that lets a beat be written
-    logic [63:0] ring_accept;
-
-    assign ring_accept = ring_enabled & ~ring_outstanding_zero;
-
     // Queue the beats of each bank pair
     logic [1:0]   head_valid_next;
     logic [1:0]   second_valid_next;
@@ -111,12 +165,19 @@
     logic [3:0]   bank_we;
     logic [7:0]   bank_addr [4];
     logic [127:0] bank_wdata [4];
+    logic [1:0][1:0] queue_in_flight;
 
     for (genvar pair = 0; pair < 2; pair++) begin : g_pair
         logic        head_valid;
         logic        second_valid;
         beat_t       head;
         beat_t       second;
+        check_t      head_check;
+        check_t      second_check;
+        logic        head_passes;
+        logic        head_counts;
+        logic        second_passes;
+        logic        second_counts;
         logic        head_accept;
         logic        pair_read;
         logic        land;
@@ -130,6 +191,11 @@
         logic [5:0]  land_ring_q;
         logic [10:0] land_pair_q;
         logic [1:0]  land_keep_q;
+        logic        late_valid_q;
+        logic [5:0]  late_ring_q;
+        logic [10:0] late_pair_q;
+        logic [1:0]  late_keep_q;
+        logic [3:0]  same_pair;
 
         // Land the head unless the granted read uses this pair
         assign pair_read = grant_valid & (grant_bank_pair == 1'(pair));
@@ -171,13 +237,26 @@
 
         always_ff @(posedge head_clock) begin
             head <= second_valid ? second : beat;
+            head_check <= second_valid ? second_check : beat_check;
         end
 
         always_ff @(posedge second_clock) begin
             second <= beat;
+            second_check <= beat_check;
         end
 
-        // Take the drop decision from the ring state one cycle before the
+        // Pass a beat of an enabled ring on its whole index. A disabled ring's
+        // size may have been written since its fetch, so its beats return
+        // their slots on the window place alone.
+        assign head_passes = head_check.enabled & head_check.fits & index_matches(head.pair[10:3], head.keep,
+            head_check.carry, head_check.parse_block, head_check.size_log2);
+        assign head_counts = head_passes | (head_check.fits & ~head_check.enabled & ~head_check.none_outstanding);
+        assign second_passes = second_check.enabled & second_check.fits
+            & index_matches(second.pair[10:3], second.keep, second_check.carry, second_check.parse_block,
+                second_check.size_log2);
+        assign second_counts = second_passes | (second_check.fits & ~second_check.enabled & ~second_check.none_outstanding);
+
+        // Take the drop decision from the ring's enable one cycle before the
         // landing, which keeps the 64-way select off the bank enables. A beat
         // that lands in the first cycle of its ring's disable is still written,
         // and the slot valid bits that it sets are cleared by the next enable.
@@ -192,26 +271,28 @@
         end
 
         always_ff @(posedge clk) begin
-            head_accept <= ring_accept[head_ring_next];
+            head_accept <= ring_enabled[head_ring_next];
         end
 
         // Drive both banks of the pair
         for (genvar half = 0; half < 2; half++) begin : g_half
             assign read_bank[2 * pair + half] = pair_read & (grant_index[0] == 1'(half));
-            assign bank_we[2 * pair + half] = land & head_accept & head.keep[half];
+            assign bank_we[2 * pair + half] = land & head_accept & head_passes & head.keep[half];
             assign bank_ce[2 * pair + half] = read_bank[2 * pair + half] | bank_we[2 * pair + half];
             assign bank_addr[2 * pair + half] = read_bank[2 * pair + half] ? grant_row : {head.ring, head.pair[2:1]};
             assign bank_wdata[2 * pair + half] = head.data[128 * half +: 128];
         end
 
-        // Report the landing
+        // Report to the scheduler the landings that count as returned, and
+        // every dropped beat. The scheduler reads the drop flag only with a
+        // reported landing.
         always_ff @(posedge clk) begin
             if (!rst_n) begin
                 land_valid_q <= 1'b0;
                 land_drop_q <= 1'b0;
             end else begin
-                land_valid_q <= land;
-                land_drop_q <= land & ~head_accept;
+                land_valid_q <= land & head_counts;
+                land_drop_q <= land & ~(head_accept & head_passes);
             end
         end
 
@@ -221,6 +302,32 @@
             land_keep_q <= head.keep;
         end
 
+        // Follow a reported landing until the scheduler's window holds it
+        always_ff @(posedge clk) begin
+            if (!rst_n) begin
+                late_valid_q <= 1'b0;
+            end else begin
+                late_valid_q <= land_valid_q;
+            end
+        end
+
+        always_ff @(posedge clk) begin
+            late_ring_q <= land_ring_q;
+            late_pair_q <= land_pair_q;
+            late_keep_q <= land_keep_q;
+        end
+
+        // Find the input beat's pair among this queue's returning beats
+        assign same_pair[0] = head_valid & head_counts & (head.ring == beat.ring) & (head.pair == beat.pair);
+        assign same_pair[1] = second_valid & second_counts & (second.ring == beat.ring) & (second.pair == beat.pair);
+        assign same_pair[2] = land_valid_q & (land_ring_q == beat.ring) & (land_pair_q == beat.pair);
+        assign same_pair[3] = late_valid_q & (late_ring_q == beat.ring) & (late_pair_q == beat.pair);
+
+        for (genvar half = 0; half < 2; half++) begin : g_flight
+            assign queue_in_flight[pair][half] = |(same_pair & {late_keep_q[half], land_keep_q[half], second.keep[half],
+                head.keep[half]});
+        end
+
         assign land_valid[pair] = land_valid_q;
         assign land_ring[6 * pair +: 6] = land_ring_q;
         assign land_pair[11 * pair +: 11] = land_pair_q;
@@ -228,6 +335,8 @@
         assign land_drop[pair] = land_drop_q;
     end
 
+    assign half_in_flight = queue_in_flight[0] | queue_in_flight[1];
+
     assign beat_dropped = land_drop;
 
     // Accept a beat only if the input register will pass its beat on in the
