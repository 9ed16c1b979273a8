diff -ruN a/tests/xcheck/tpe_xcheck_tb.sv b/tests/xcheck/tpe_xcheck_tb.sv
--- a/tests/xcheck/tpe_xcheck_tb.sv
+++ b/tests/xcheck/tpe_xcheck_tb.sv
@@ -189,28 +189,44 @@
         scan_in = '0;
         $display("XCHECK: both resets low for %0t ps (4 ring_clk and 8 core_clk periods)", RESET_LENGTH);
 
-        // Release both resets at their minimum length
+        // Release both resets at their minimum length, with a beat for ring 7 offered from the first
+        // cycle after the release. No fetch asked for it, and the ring's window and count ahead have
+        // no reset.
         #(RESET_LENGTH);
         core_rst_n = 1'b1;
         ring_rst_n = 1'b1;
         $display("XCHECK: resets released at %0t ps after %0d core and %0d ring edges, %0d unknown so far",
                  $time, core_edges_in_reset, ring_edges_in_reset, unknowns);
+        @(negedge core_clk);
+        dsc_valid = 1'b1;
+        dsc_tag = {6'd7, 11'd0};
+        dsc_keep = 2'b11;
+        while (dsc_ready !== 1'b1) begin
+            @(negedge core_clk);
+        end
+        @(negedge core_clk);
+        dsc_valid = 1'b0;
+        dsc_tag = '0;
+        dsc_keep = '0;
 
         // Idle
         repeat (IDLE_CYCLES) @(negedge core_clk);
         $display("XCHECK: %0d idle core cycles done, %0d unknown so far", IDLE_CYCLES, unknowns);
 
-        // Read ID, enable ring 0 with 16 descriptors, enable fetches and grants
+        // Read ID, enable rings 0 and 7 with 16 descriptors, enable fetches and grants
         send_frame(2'd1, 16'h0000, 32'h0);
         send_frame(2'd2, 16'h1008, 32'h8000_0004);
+        send_frame(2'd2, 16'h1078, 32'h8000_0004);
         send_frame(2'd2, 16'h0004, 32'h0000_0001);
-        $display("XCHECK: 3 register frames sent, %0d replies seen, %0d unknown so far", replies, unknowns);
+        $display("XCHECK: 4 register frames sent, %0d replies seen, %0d unknown so far", replies, unknowns);
 
-        // Post 4 descriptors on ring 0, and complete a tag that no request carries
+        // Post 4 descriptors on rings 0 and 7, and complete a tag that no request carries
         @(negedge core_clk);
         db_valid = 1'b1;
         db_data = {6'd0, 18'd4};
         @(negedge core_clk);
+        db_data = {6'd7, 18'd4};
+        @(negedge core_clk);
         db_valid = 1'b0;
         db_data = '0;
         atc_valid = 1'b1;
@@ -227,6 +243,9 @@
         if (unknowns != 0 || core_checks == 0 || ring_checks == 0) begin
             $fatal(1, "XCHECK FAIL: %0d unknown or wrong control outputs", unknowns);
         end
+        if (fetches != 2) begin
+            $fatal(1, "XCHECK FAIL: %0d fetch requests, where rings 0 and 7 make one each", fetches);
+        end
         $display("XCHECK PASS: no control output unknown in or after reset");
         $finish;
     end
