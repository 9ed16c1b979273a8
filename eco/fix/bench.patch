diff -ruN a/tb/tpe_tb.sv b/tb/tpe_tb.sv
--- a/tb/tpe_tb.sv
+++ b/tb/tpe_tb.sv
@@ -142,6 +142,11 @@
   longint fetch_count = 0;
   longint beat_count = 0;
 
+  // Fetches that a test follows
+  tpe_fetch_record fetch_log [$];
+  bit fetch_logging = 1'b0;
+  longint dfq_offered_cycle = -1;
+
   // ATS agent stand-in
   tpe_completion ats_pending [$];
   tpe_completion ats_offered = null;
@@ -615,9 +620,17 @@
     if (dfq_waiting && (!dfq_valid || dfq_data != dfq_held)) begin
       fail($sformatf("dfq request %h withdrawn or changed before dfq_ready", dfq_held));
     end
+    if (dfq_valid && !dfq_waiting) begin
+      dfq_offered_cycle = model.cycle;
+    end
     dfq_waiting = dfq_valid && !dfq_ready;
     dfq_held = dfq_data;
     if (dfq_valid && dfq_ready) begin
+      if (fetch_logging) begin
+        tpe_fetch_record fetch;
+        fetch = new(dfq_data, dfq_offered_cycle, model.cycle);
+        fetch_log.push_back(fetch);
+      end
       dma_fetch(dfq_data);
     end
 
@@ -1270,6 +1283,7 @@
       "random": test_random();
       "errors": test_errors();
       "enable": begin
+        test_fetch_order();
         test_enable();
         test_grant_disable();
       end
@@ -1278,6 +1292,7 @@
       "reset_ring": test_reset_ring();
       "reset_min": test_reset_min();
       "latency": begin
+        test_fetch_after_enable();
         test_latency();
         test_grant_spacing();
       end
diff -ruN a/tb/tpe_tb_pkg.sv b/tb/tpe_tb_pkg.sv
--- a/tb/tpe_tb_pkg.sv
+++ b/tb/tpe_tb_pkg.sv
@@ -27,6 +27,30 @@
     endfunction
   endclass
 
+  // Fetch request transferred on dfq
+  class tpe_fetch_record;
+    int ring;
+    int first;
+    int count;
+    logic [59:0] line;
+    longint offered_cycle;
+    longint accepted_cycle;
+
+    function new(logic [82:0] data, longint offered, longint accepted);
+      ring = int'(data[82:77]);
+      first = int'(data[76:65]);
+      count = int'(data[64:60]);
+      line = data[59:0];
+      offered_cycle = offered;
+      accepted_cycle = accepted;
+    endfunction
+
+    function string text();
+      return $sformatf("ring %0d index %0d count %0d address %h", ring, first, count,
+                       {line, 4'd0});
+    endfunction
+  endclass
+
   // Descriptor beat held by the DMA read engine stand-in
   class tpe_beat;
     int ring;
diff -ruN a/tb/tpe_tb_tests.svh b/tb/tpe_tb_tests.svh
--- a/tb/tpe_tb_tests.svh
+++ b/tb/tpe_tb_tests.svh
@@ -64,6 +64,92 @@
     end while (any);
   endtask
 
+  // Disable idle rings with pipelined writes
+  task automatic rings_disable(int rings [$]);
+    foreach (rings[position]) begin
+      int ring;
+      ring = rings[position];
+      model.disable_sent(ring, core_cycle);
+      void'(register_post(ring_register(ring, RING_CFG),
+                          cfg_value(1'b0, model.rings[ring].size_log2, model.rings[ring].start)));
+    end
+    register_flush();
+    foreach (rings[position]) begin
+      model.disable_done(rings[position], core_cycle, 12, 40);
+    end
+  endtask
+
+  // Enable rings at one size and start with pipelined writes, then read each one's status
+  // until the enable is in force
+  task automatic rings_enable_read(int rings [$], int generation, int size_log2, int start);
+    foreach (rings[position]) begin
+      ring_post_enable(rings[position], ring_base(rings[position], generation), size_log2, start);
+    end
+    register_flush();
+    foreach (rings[position]) begin
+      ring_wait_enabled(rings[position], 40);
+    end
+  endtask
+
+  // Wait for the next fetch that dfq transfers, or return null after a number of cycles
+  task automatic fetch_next(int limit, output tpe_fetch_record fetch);
+    int waited;
+    waited = 0;
+    while (fetch_log.size() == 0 && waited < limit && model.errors == 0) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    fetch = fetch_log.size() > 0 ? fetch_log.pop_front() : null;
+  endtask
+
+  // Test a fetch against the one that the specification gives for a ring's current period
+  function automatic bit fetch_expected(tpe_fetch_record fetch, int ring, int first, int count);
+    tpe_epoch epoch;
+    epoch = model.rings[ring].current;
+    return fetch.ring == ring && fetch.first == first && fetch.count == count
+           && fetch.line == epoch.line_of(first);
+  endfunction
+
+  function automatic string fetch_expected_text(int ring, int first, int count);
+    return $sformatf("ring %0d index %0d count %0d address %h", ring, first, count,
+                     {model.rings[ring].current.line_of(first), 4'd0});
+  endfunction
+
+  // Post descriptors on a ring and return their doorbell
+  function automatic tpe_doorbell post_fresh(int ring, int count);
+    logic [127:0] list [$];
+    for (int number = 0; number < count; number++) begin
+      list.push_back(unique_descriptor());
+    end
+    void'(post_list(ring, list));
+    return doorbell_queue[doorbell_queue.size() - 1];
+  endfunction
+
+  // Wait until a doorbell is accepted
+  task automatic doorbell_wait(tpe_doorbell doorbell, int limit);
+    int waited;
+    waited = 0;
+    while (doorbell.accepted_cycle < 0 && waited < limit && model.errors == 0) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (doorbell.accepted_cycle < 0) begin
+      fail($sformatf("doorbell of ring %0d tail %0d not accepted within %0d cycles", doorbell.ring,
+                     doorbell.tail, limit));
+    end
+  endtask
+
+  // End the run at once after a failed check, because the tests that follow in the run expect
+  // the failed test's rings to have been disabled. $finish takes effect once this process waits.
+  task automatic stop_on_failure();
+    if (model.errors > 0) begin
+      finish_run();
+      forever begin
+        @(posedge core_clk);
+      end
+    end
+  endtask
+
   // Enable rings that get no doorbells, each at a nonzero start, and read back their status
   task automatic rings_enable_idle(logic [63:0] select);
     for (int ring = 0; ring < 64; ring++) begin
@@ -605,6 +691,146 @@
     check_counters("after CLEAR_COUNTERS");
   endtask
 
+  // Round-robin order of fetches held back by dfq_ready
+
+  // Rings 2, 4, 6 and 9 post ten descriptors each while dfq_ready is 0, and ring 5 is enabled
+  // and posts five more. At most two fetches wait for dfq_ready (interface specification,
+  // section Ring enable and disable), and both are decided while
+  // only the four rings have work. The scheduler need not have seen every doorbell by then, so
+  // they can be any two of the four. Ring 5 can be fetched for 100 cycles before dfq_ready
+  // rises, so the other three fetches, ring 5's among them, follow the second in round-robin
+  // order. If rings 2 and 4 go first, the order is 2, 4, 5, 6, 9.
+  task automatic test_fetch_order();
+    int busy [$];
+    int all [$];
+    int rest [$];
+    int firsts [int];
+    int counts [int];
+    tpe_doorbell doorbells [$];
+    tpe_doorbell doorbell;
+    tpe_fetch_record fetches [$];
+    tpe_fetch_record fetch;
+    longint write_edge;
+    string seen;
+    string expected;
+    busy = '{2, 4, 6, 9};
+    all = '{2, 4, 5, 6, 9};
+    foreach (all[position]) begin
+      firsts[all[position]] = 0;
+      counts[all[position]] = 10;
+    end
+    firsts[5] = 7;
+    counts[5] = 5;
+    round_trip_min = 12;
+    round_trip_max = 12;
+    dma_latency_min = 20;
+    dma_latency_max = 20;
+    progress("rings 2, 4, 6 and 9 held by dfq_ready while ring 5 is enabled");
+
+    // Enable the four rings with CTRL.ENABLE at 1, and write ring 5's base
+    ctrl_write(1'b1);
+    rings_enable_read(busy, 0, 8, 0);
+    ring_write_base(5, ring_base(5, 0));
+
+    // Post ten descriptors on each, one doorbell each in consecutive cycles
+    dfq_ready_percent = 0;
+    fetch_log.delete();
+    fetch_logging = 1'b1;
+    foreach (busy[position]) begin
+      doorbells.push_back(post_fresh(busy[position], 10));
+    end
+    doorbell_wait(doorbells[3], 20);
+    for (int position = 1; position < 4; position++) begin
+      if (doorbells[position].accepted_cycle != doorbells[position - 1].accepted_cycle + 1) begin
+        fail($sformatf("doorbells of rings 2, 4, 6 and 9 accepted at edges %0d, %0d, %0d and %0d, not consecutive",
+                       doorbells[0].accepted_cycle, doorbells[1].accepted_cycle,
+                       doorbells[2].accepted_cycle, doorbells[3].accepted_cycle));
+        break;
+      end
+    end
+
+    // Enable ring 5 at 7 ten cycles later, and post five descriptors up to tail 12
+    while (core_cycle < doorbells[3].accepted_cycle + 10) begin
+      @(posedge core_clk);
+    end
+    write_edge = core_cycle;
+    void'(model.enable_sent(5, 4, 7));
+    register_write(ring_register(5, RING_CFG), cfg_value(1'b1, 4, 7));
+    ring_wait_enabled(5, 40);
+    doorbell = post_fresh(5, 5);
+    doorbell_wait(doorbell, 20);
+    progress($sformatf("doorbells of rings 2, 4, 6 and 9 from edge %0d, ring 5's RING_CFG write sent at edge %0d, its doorbell tail %0d at edge %0d, dfq_valid %0d since edge %0d",
+                       doorbells[0].accepted_cycle, write_edge, doorbell.tail,
+                       doorbell.accepted_cycle, dfq_valid, dfq_offered_cycle));
+
+    // Raise dfq_ready 100 cycles later and collect the fetches
+    while (core_cycle < doorbell.accepted_cycle + 100) begin
+      @(posedge core_clk);
+    end
+    dfq_ready_percent = 100;
+    for (int position = 0; position < 5; position++) begin
+      fetch_next(200, fetch);
+      if (fetch == null) begin
+        break;
+      end
+      fetches.push_back(fetch);
+    end
+    fetch_next(40, fetch);
+    if (fetch != null) begin
+      fetches.push_back(fetch);
+    end
+    fetch_logging = 1'b0;
+    seen = "";
+    foreach (fetches[position]) begin
+      seen = {seen, $sformatf(" %0d", fetches[position].ring)};
+    end
+    progress($sformatf("fetches in ring order%s, at edges %0d to %0d", seen,
+                       fetches.size() > 0 ? fetches[0].accepted_cycle : -1,
+                       fetches.size() > 0 ? fetches[fetches.size() - 1].accepted_cycle : -1));
+    if (fetches.size() != 5) begin
+      fail($sformatf("%0d fetches after dfq_ready rose, expected one for each of the five rings (rings%s)",
+                     fetches.size(), seen));
+    end
+
+    // Order the other three rings round-robin from the second fetch
+    if (fetches.size() >= 2) begin
+      if (!(fetches[0].ring inside {busy}) || !(fetches[1].ring inside {busy})
+          || fetches[0].ring == fetches[1].ring) begin
+        fail($sformatf("first two fetches of rings %0d and %0d, expected two of rings 2, 4, 6 and 9",
+                       fetches[0].ring, fetches[1].ring));
+      end
+      rest = all.find(item) with (item != fetches[0].ring && item != fetches[1].ring);
+      rest.sort() with ((item - fetches[1].ring + 63) % 64);
+      expected = $sformatf(" %0d %0d", fetches[0].ring, fetches[1].ring);
+      foreach (rest[position]) begin
+        expected = {expected, $sformatf(" %0d", rest[position])};
+      end
+      progress($sformatf("round-robin order after the first two fetches:%s", expected));
+      if (seen != expected) begin
+        fail($sformatf("fetches in ring order%s, expected%s", seen, expected));
+      end
+    end
+
+    // Check each fetch's fields
+    foreach (fetches[position]) begin
+      int ring;
+      ring = fetches[position].ring;
+      if (!firsts.exists(ring)) begin
+        fail($sformatf("fetch %s of a ring with no work", fetches[position].text()));
+      end else if (!fetch_expected(fetches[position], ring, firsts[ring], counts[ring])) begin
+        fail($sformatf("fetch %s, expected %s", fetches[position].text(),
+                       fetch_expected_text(ring, firsts[ring], counts[ring])));
+      end
+    end
+
+    // Drain, then leave the five rings disabled and CTRL.ENABLE at 0
+    stop_on_failure();
+    wait_idle(2000);
+    rings_disable(all);
+    ctrl_write(1'b0);
+    check_counters("after the fetch order test");
+  endtask
+
   // Disable and re-enable within one long DMA latency
 
   task automatic test_enable();
@@ -1291,6 +1517,89 @@
     check_counters("after minimum resets");
   endtask
 
+  // Fetch of rings enabled while CTRL.ENABLE is 0
+
+  // A doorbell's tail takes effect at the end of the cycle after its transfer. The latency
+  // model of the interface specification, section Descriptor fetches, gives 25 cycles to the
+  // scan, the fetch pipeline and the bank write, and a beat takes 3 of them to land in its
+  // bank (section Throughput and latency). A ring with nothing else to fetch is therefore on
+  // dfq within 2 + 22 = 24 edges of its doorbell, however and whenever it was enabled.
+  localparam int FETCH_BOUND = 24;
+
+  // Post descriptors on a ring while no other ring has work and dfq_ready is 1, and require
+  // its fetch within the bound, with the fields that the specification gives
+  task automatic fetch_after_doorbell(int ring, int count, string when);
+    tpe_epoch epoch;
+    tpe_doorbell doorbell;
+    tpe_fetch_record fetch;
+    int first;
+    int latency;
+    epoch = model.rings[ring].current;
+    first = epoch.index_of(epoch.fetched);
+    fetch_log.delete();
+    fetch_logging = 1'b1;
+    doorbell = post_fresh(ring, count);
+    doorbell_wait(doorbell, 20);
+    fetch_next(1000, fetch);
+    fetch_logging = 1'b0;
+    if (fetch == null) begin
+      fail($sformatf("%s: no fetch within 1000 cycles of ring %0d's doorbell with tail %0d", when,
+                     ring, doorbell.tail));
+      stop_on_failure();
+    end
+    latency = int'(fetch.accepted_cycle - doorbell.accepted_cycle);
+    progress($sformatf("%s: doorbell of ring %0d tail %0d at edge %0d, fetch %s on dfq %0d edges later",
+                       when, ring, doorbell.tail, doorbell.accepted_cycle, fetch.text(), latency));
+    if (!fetch_expected(fetch, ring, first, count)) begin
+      fail($sformatf("%s: fetch %s, expected %s", when, fetch.text(),
+                     fetch_expected_text(ring, first, count)));
+    end
+    if (latency > FETCH_BOUND) begin
+      fail($sformatf("%s: ring %0d fetch on dfq %0d edges after its doorbell, the bound is %0d",
+                     when, ring, latency, FETCH_BOUND));
+    end
+    stop_on_failure();
+    wait_revealed(ring, 1000);
+  endtask
+
+  // Every ring is enabled while CTRL.ENABLE is 0 and then one doorbell comes. A second period
+  // of CTRL.ENABLE = 0 enables half of the rings again at another start.
+  task automatic test_fetch_after_enable();
+    int all [$];
+    int again [$];
+    round_trip_min = 12;
+    round_trip_max = 12;
+    dma_latency_min = 20;
+    dma_latency_max = 20;
+    for (int ring = 0; ring < 64; ring++) begin
+      all.push_back(ring);
+    end
+    for (int ring = 32; ring < 64; ring++) begin
+      again.push_back(ring);
+    end
+
+    // Enable all 64 rings, then set CTRL.ENABLE and ring ring 5's doorbell
+    progress("64 rings enabled at 0 while CTRL.ENABLE is 0");
+    rings_enable_read(all, 0, 6, 0);
+    ctrl_write(1'b1);
+    fetch_after_doorbell(5, 3, "first doorbell after CTRL.ENABLE is set");
+
+    // Disable rings 32 to 63 and enable them at 9 while CTRL.ENABLE is 0 again
+    wait_idle(1000);
+    ctrl_write(1'b0);
+    progress("rings 32 to 63 disabled and enabled again at 9 while CTRL.ENABLE is 0");
+    rings_disable(again);
+    rings_enable_read(again, 1, 6, 9);
+    ctrl_write(1'b1);
+    fetch_after_doorbell(40, 3, "first doorbell after CTRL.ENABLE is set again");
+
+    // Leave every ring disabled and CTRL.ENABLE at 0
+    wait_idle(1000);
+    rings_disable(all);
+    ctrl_write(1'b0);
+    check_counters("after fetches of rings enabled while CTRL.ENABLE was 0");
+  endtask
+
   // Grant-to-request bound for a shadowed descriptor without contention
 
   // The bound is measured from the edge B that accepts the beat completing the
