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
@@ -183,6 +188,11 @@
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
@@ -257,6 +267,11 @@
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
@@ -107,6 +114,7 @@
     logic [11:0][63:0]  tail_columns;
     logic [11:0][63:0]  parse_columns;
     logic [4:0][63:0]   ahead_columns;
+    logic [15:0][63:0]  window_columns;
 
     // Capture doorbells
     logic               db_ready_q;
@@ -196,6 +204,23 @@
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
@@ -809,6 +834,10 @@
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
