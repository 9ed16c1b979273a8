diff -ruN a/model/tpe_model_pkg.sv b/model/tpe_model_pkg.sv
--- a/model/tpe_model_pkg.sv
+++ b/model/tpe_model_pkg.sv
@@ -332,6 +332,7 @@
     tpe_ring_model rings [64];
     logic [127:0] memory [logic [59:0]];
     tpe_request_record outstanding_tag [32];
+    tpe_descriptor_record outstanding [64][16];
     tpe_key_history history [logic [63:0]];
     int outstanding_count;
     int epoch_numbers;
@@ -384,6 +385,11 @@
         rings[ring].configured = 1'b1;
         rings[ring].status_zero = 1'b1;
       end
+      for (int ring = 0; ring < 64; ring++) begin
+        for (int place = 0; place < 16; place++) begin
+          outstanding[ring][place] = null;
+        end
+      end
       for (int tag = 0; tag < 32; tag++) begin
         if (outstanding_tag[tag] != null) begin
           outstanding_tag[tag].complete_cycle = cycle;
@@ -658,30 +664,114 @@
           end
         end
       end
+
+      // Mark the fetched descriptors outstanding, each in its shadow place
+      for (int serial = chosen.fetched; serial < chosen.fetched + count_field
+           && serial < chosen.descriptors.size(); serial++) begin
+        tpe_descriptor_record record;
+        record = chosen.descriptors[serial];
+        if (outstanding[ring][record.index % 16] != null) begin
+          fail($sformatf("fetch of ring %0d index %0d while index %0d of its shadow place is still outstanding",
+                         ring, record.index, outstanding[ring][record.index % 16].index));
+        end
+        outstanding[ring][record.index % 16] = record;
+      end
       chosen.fetched += count_field;
       chosen.fetches++;
       return chosen;
     endfunction
 
-    // Note a delivered beat; return whether the block must drop it
-    function bit beat_delivered(tpe_epoch epoch, int first_sequence, int halves);
-      if (epoch == null) begin
-        count(COUNTER_ERR_BEAT);
+    // Count the descriptors of a ring that a fetch asked for and no beat has returned
+    function int ring_outstanding(int ring);
+      int total;
+      total = 0;
+      for (int place = 0; place < 16; place++) begin
+        total += int'(outstanding[ring][place] != null);
+      end
+      return total;
+    endfunction
+
+    // Judge a beat at the edge at which dsc accepts it, as the block checks it in the next
+    // cycle; return whether it is stored. The judgement is certain unless the ring's enable
+    // or disable can take effect about then and the outcome differs between the two.
+    function bit beat_accepted(int ring, int pair, logic [1:0] keep, output bit certain);
+      tpe_ring_model state;
+      tpe_descriptor_record found [2];
+      bit passes;
+      bit in_place;
+      bit may_be_enabled;
+      bit may_be_disabled;
+      state = rings[ring];
+      certain = 1'b1;
+
+      // Find the outstanding descriptor in the shadow place of each marked half
+      passes = keep != 2'b00;
+      in_place = keep != 2'b00;
+      for (int half = 0; half < 2; half++) begin
+        found[half] = null;
+        if (keep[half]) begin
+          int index;
+          index = 2 * pair + half;
+          found[half] = outstanding[ring][index % 16];
+          in_place &= found[half] != null;
+          if (found[half] == null) begin
+            passes = 1'b0;
+          end else if (found[half].index != index) begin
+            passes = 1'b0;
+          end
+        end
+      end
+
+      // Find the ring states that the check and the decision can see
+      may_be_enabled = state.mode == RING_ENABLED;
+      may_be_disabled = state.mode != RING_ENABLED;
+      if (state.mode == RING_PENDING && ring_outstanding(ring) == 0) begin
+        may_be_enabled = 1'b1;
+      end
+      foreach (state.epochs[position]) begin
+        tpe_epoch epoch;
+        epoch = state.epochs[position];
+        if (epoch.disabled && cycle >= epoch.disable_sent - DISABLE_DISCARD_EDGES
+            && (epoch.disable_done == NEVER || cycle <= epoch.disable_done)) begin
+          may_be_enabled = 1'b1;
+          may_be_disabled = 1'b1;
+        end
+      end
+
+      // Stored: every marked half returns
+      if (passes && !may_be_disabled) begin
+        for (int half = 0; half < 2; half++) begin
+          if (keep[half]) begin
+            found[half].beat_cycle = cycle;
+            outstanding[ring][found[half].index % 16] = null;
+          end
+        end
         return 1'b1;
       end
-      if (epoch.disabled && cycle >= epoch.disable_sent - 4) begin
-        if (epoch.disable_done == NEVER || cycle <= epoch.disable_done) begin
+
+      // Count the drop. A beat that passes as its disable takes effect is either stored and
+      // discarded or dropped and counted, and a beat that names outstanding places with
+      // another index returns them only if the ring is disabled.
+      if (passes && may_be_enabled) begin
+        counters_exact = 1'b0;
+        certain = 1'b0;
+        note($sformatf("beat of ring %0d pair %0d meets its disable: counters are no longer exact",
+                       ring, pair));
+      end else begin
+        count(COUNTER_ERR_BEAT);
+        if (!passes && in_place && may_be_enabled && may_be_disabled) begin
           counters_exact = 1'b0;
-          note($sformatf("beat of ring %0d meets its disable: counters are no longer exact",
-                         epoch.ring));
-        end else begin
-          count(COUNTER_ERR_BEAT);
+          certain = 1'b0;
+          note($sformatf("beat of ring %0d pair %0d may return its places or not", ring, pair));
         end
-        return 1'b1;
       end
-      for (int half = 0; half < halves; half++) begin
-        if (first_sequence + half < epoch.descriptors.size()) begin
-          epoch.descriptors[first_sequence + half].beat_cycle = cycle;
+
+      // Dropped: a disabled or pending ring gets back the places that the beat marks
+      if (passes || (in_place && may_be_disabled)) begin
+        for (int half = 0; half < 2; half++) begin
+          if (keep[half]) begin
+            outstanding[ring][(2 * pair + half) % 16] = null;
+          end
         end
       end
       return 1'b0;
diff -ruN a/tb/tpe_tb.sv b/tb/tpe_tb.sv
--- a/tb/tpe_tb.sv
+++ b/tb/tpe_tb.sv
@@ -85,6 +85,7 @@
 
   // Run settings
   string test_name = "workload";
+  string beat_case = "all";
   int seed = 1;
   tpe_random random;
   tpe_model model;
@@ -142,6 +143,15 @@
   longint fetch_count = 0;
   longint beat_count = 0;
 
+  // Beats that a test places at chosen edges, ahead of the others
+  tpe_beat dma_priority [$];
+  bit dma_keep_in_reset = 1'b0;
+  bit ring_split_pairs [64];
+  int ring_echo_gap [64];
+  int ring_echo_count [64];
+  longint crafted_count = 0;
+  int echo_gaps [int];
+
   // ATS agent stand-in
   tpe_completion ats_pending [$];
   tpe_completion ats_offered = null;
@@ -197,6 +207,9 @@
       ring_latency[ring] = -1;
       ring_hold[ring] = 1'b0;
       ring_release[ring] = 0;
+      ring_split_pairs[ring] = 1'b0;
+      ring_echo_gap[ring] = 1;
+      ring_echo_count[ring] = 0;
     end
     for (int slot = 0; slot < 32; slot++) begin
       history_frame[slot] = null;
@@ -208,6 +221,11 @@
     end
   end
 
+  // Select one case of the beat checks with +beat_case=NAME, or every case by default
+  function automatic bit beat_case_on(string name);
+    return beat_case == "all" || beat_case == name;
+  endfunction
+
   // Errors and the verdict
 
   function automatic void fail(string message);
@@ -423,16 +441,54 @@
       if (dma_shuffle) begin
         beat.due += longint'(random.below(latency / 2 + 1));
       end
+
+      // Return a whole pair as two beats of one half each, the high one first for odd pairs
+      if (ring_split_pairs[ring] && beat.keep == 2'b11) begin
+        dma_pending.push_back(beat_half(beat, pair % 2));
+        dma_pending.push_back(beat_half(beat, 1 - pair % 2));
+        continue;
+      end
       dma_pending.push_back(beat);
     end
   endfunction
 
+  function automatic tpe_beat beat_copy(tpe_beat beat);
+    tpe_beat copy;
+    copy = new();
+    copy.ring = beat.ring;
+    copy.pair = beat.pair;
+    copy.keep = beat.keep;
+    copy.data = beat.data;
+    copy.due = beat.due;
+    copy.epoch = beat.epoch;
+    copy.first_sequence = beat.first_sequence;
+    copy.halves = beat.halves;
+    copy.unexpected = beat.unexpected;
+    copy.outcome = beat.outcome;
+    return copy;
+  endfunction
+
+  // Make a beat of one half of another, with the other half filled with noise
+  function automatic tpe_beat beat_half(tpe_beat beat, int half);
+    tpe_beat part;
+    part = beat_copy(beat);
+    part.keep = 2'b01 << half;
+    part.halves = 1;
+    part.first_sequence = beat.first_sequence + (half == 1 && beat.keep[0] ? 1 : 0);
+    part.data[128*(1-half) +: 128] = {random.next64(), random.next64()};
+    return part;
+  endfunction
+
   // Pick the beat to offer: the oldest due one, or any due one when shuffling; a held ring
   // lets through only the beats released to it
   function automatic void dma_select();
     int chosen;
     int candidates;
     int ring;
+    if (dma_priority_due()) begin
+      dma_offered = dma_priority.pop_front();
+      return;
+    end
     chosen = -1;
     candidates = 0;
     foreach (dma_pending[position]) begin
@@ -453,6 +509,74 @@
     end
   endfunction
 
+  function automatic bit dma_priority_due();
+    return dma_priority.size() > 0 && dma_priority[0].due <= core_cycle + 1;
+  endfunction
+
+  // Place a beat ahead of the others, to be offered from a given edge on, after those due
+  // no later
+  function automatic void dma_place(tpe_beat beat, longint due);
+    int position;
+    beat.due = due;
+    position = dma_priority.size();
+    while (position > 0 && dma_priority[position - 1].due > due) begin
+      position--;
+    end
+    dma_priority.insert(position, beat);
+  endfunction
+
+  // Make a beat that no fetch asked for, with contents that no ring holds
+  function automatic tpe_beat beat_craft(int ring, int pair, logic [1:0] keep);
+    tpe_beat beat;
+    beat = new();
+    beat.ring = ring;
+    beat.pair = pair;
+    beat.keep = keep;
+    beat.data = {unique_descriptor(), unique_descriptor()};
+    beat.unexpected = 1'b1;
+    beat.outcome = BEAT_DROPPED;
+    return beat;
+  endfunction
+
+  // Make a second copy of a beat, with other contents so that a stored copy shows at atq
+  function automatic tpe_beat beat_duplicate(tpe_beat beat);
+    tpe_beat copy;
+    copy = beat_craft(beat.ring, beat.pair, beat.keep);
+    copy.original = beat;
+    return copy;
+  endfunction
+
+  // Hold the model's judgement of an accepted beat against what the test requires, and
+  // queue a copy of it if the test asks for one
+  function automatic void beat_judged(tpe_beat beat, bit stored, bit certain);
+    if (beat.unexpected) begin
+      crafted_count++;
+      if (!certain) begin
+        fail($sformatf("beat of ring %0d pair %0d keep %b: the bench placed it where its outcome is not decided",
+                       beat.ring, beat.pair, beat.keep));
+      end
+    end else if (!stored && certain && beat.epoch != null) begin
+      if (!beat.epoch.disabled) begin
+        fail($sformatf("beat of ring %0d pair %0d keep %b that a fetch asked for is judged dropped",
+                       beat.ring, beat.pair, beat.keep));
+      end
+    end
+    if (certain && beat.outcome != BEAT_ANY && int'(stored) != beat.outcome) begin
+      fail($sformatf("beat of ring %0d pair %0d keep %b is judged %s, the test expects it %s",
+                     beat.ring, beat.pair, beat.keep, stored ? "stored" : "dropped",
+                     stored ? "dropped" : "stored"));
+    end
+    if (beat.original != null) begin
+      echo_gaps[int'(beat.accepted_cycle - beat.original.accepted_cycle)]++;
+    end
+    if (!beat.unexpected && ring_echo_count[beat.ring] > 0) begin
+      tpe_beat copy;
+      ring_echo_count[beat.ring]--;
+      copy = beat_duplicate(beat);
+      dma_place(copy, beat.accepted_cycle + longint'(ring_echo_gap[beat.ring]));
+    end
+  endfunction
+
   // Queue a beat that no fetch asked for
   function automatic void dma_unexpected(int ring, int pair, logic [1:0] keep,
                                          logic [127:0] content);
@@ -562,9 +686,13 @@
 
     // Descriptor fetch and return ports
     dfq_ready = random.chance(dfq_ready_percent);
-    if (core_in_reset) begin
-      dma_offered = null;
-    end else if (dma_offered == null && !random.chance(dsc_gap_percent)) begin
+    if (core_in_reset && dma_offered != null) begin
+      if (!dma_keep_in_reset || !dma_offered.unexpected) begin
+        dma_offered = null;
+      end
+    end
+    if (dma_offered == null
+        && (dma_priority_due() || (!core_in_reset && !random.chance(dsc_gap_percent)))) begin
       dma_select();
     end
     dsc_valid = dma_offered != null;
@@ -623,13 +751,12 @@
 
     // Descriptor beat
     if (dsc_valid && dsc_ready) begin
+      bit stored;
+      bit certain;
       beat_count++;
-      if (dma_offered.unexpected) begin
-        void'(model.beat_delivered(null, 0, 0));
-      end else begin
-        void'(model.beat_delivered(dma_offered.epoch, dma_offered.first_sequence,
-                                   dma_offered.halves));
-      end
+      dma_offered.accepted_cycle = model.cycle;
+      stored = model.beat_accepted(dma_offered.ring, dma_offered.pair, dma_offered.keep, certain);
+      beat_judged(dma_offered, stored, certain);
       dma_offered = null;
     end
 
@@ -945,6 +1072,7 @@
     core_rst_n = 1'b0;
     core_in_reset = 1'b1;
     dma_pending.delete();
+    dma_priority.delete();
     ats_pending.delete();
     doorbell_queue.delete();
     if (doorbell_offered != null) begin
@@ -1053,7 +1181,7 @@
 
   function automatic bit traffic_idle();
     if (doorbell_queue.size() > 0 || doorbell_offered != null || dma_pending.size() > 0
-        || dma_offered != null || ats_pending.size() > 0 || ats_offered != null
+        || dma_priority.size() > 0 || dma_offered != null || ats_pending.size() > 0 || ats_offered != null
         || model.outstanding_count > 0) begin
       return 1'b0;
     end
@@ -1146,6 +1274,19 @@
     void'(register_post(ring_register(ring, RING_CFG), cfg_value(1'b1, size_log2, start)));
   endfunction
 
+  // Count the outstanding descriptors of a ring's earlier enable periods. The block clears
+  // one no sooner than the model does, so while the model counts any the enable is pending.
+  function automatic int earlier_outstanding(int ring);
+    int total;
+    total = 0;
+    for (int place = 0; place < 16; place++) begin
+      if (model.outstanding[ring][place] != null) begin
+        total += int'(model.outstanding[ring][place].epoch != model.rings[ring].current);
+      end
+    end
+    return total;
+  endfunction
+
   // Wait until RING_STATUS shows the enable in force
   task automatic ring_wait_enabled(int ring, int limit);
     logic [31:0] status;
@@ -1154,6 +1295,10 @@
     do begin
       register_read(ring_register(ring, RING_STATUS), status);
       tries++;
+      if (status[29] && earlier_outstanding(ring) > 0) begin
+        fail($sformatf("ring %0d is enabled while %0d descriptors of its earlier fetches are outstanding",
+                       ring, earlier_outstanding(ring)));
+      end
     end while (!status[29] && tries < limit && model.errors == 0);
     if (!status[29]) begin
       fail($sformatf("ring %0d is not enabled after %0d status reads (status %h)", ring, tries,
@@ -1241,6 +1386,8 @@
     end
     if ($value$plusargs("seed=%d", seed)) begin
     end
+    if ($value$plusargs("beat_case=%s", beat_case)) begin
+    end
     if ($value$plusargs("period_ns=%f", period_value)) begin
       core_period = period_value;
     end
@@ -1272,6 +1419,7 @@
       "enable": begin
         test_enable();
         test_grant_disable();
+        test_beat_disable();
       end
       "registers": test_registers();
       "reset_core": test_reset_core();
diff -ruN a/tb/tpe_tb_pkg.sv b/tb/tpe_tb_pkg.sv
--- a/tb/tpe_tb_pkg.sv
+++ b/tb/tpe_tb_pkg.sv
@@ -27,6 +27,11 @@
     endfunction
   endclass
 
+  // Outcomes that a test can require of a beat
+  localparam int BEAT_ANY = -1;
+  localparam int BEAT_DROPPED = 0;
+  localparam int BEAT_STORED = 1;
+
   // Descriptor beat held by the DMA read engine stand-in
   class tpe_beat;
     int ring;
@@ -38,12 +43,18 @@
     int first_sequence;
     int halves;
     bit unexpected;
+    int outcome;
+    longint accepted_cycle;
+    tpe_beat original;
 
     function new();
       epoch = null;
       unexpected = 1'b0;
       first_sequence = 0;
       halves = 0;
+      outcome = BEAT_ANY;
+      accepted_cycle = -1;
+      original = null;
     endfunction
 
     function logic [16:0] tag();
diff -ruN a/tb/tpe_tb_tests.svh b/tb/tpe_tb_tests.svh
--- a/tb/tpe_tb_tests.svh
+++ b/tb/tpe_tb_tests.svh
@@ -64,6 +64,134 @@
     end while (any);
   endtask
 
+  // Post descriptors on a ring with its beats held back, and wait until they are fetched
+  task automatic post_held(int ring, int count, output tpe_descriptor_record first);
+    logic [127:0] list [$];
+    tpe_epoch epoch;
+    int waited;
+    epoch = model.rings[ring].current;
+    ring_hold[ring] = 1'b1;
+    ring_release[ring] = 0;
+    for (int number = 0; number < count; number++) begin
+      list.push_back(unique_descriptor());
+    end
+    first = post_list(ring, list);
+    waited = 0;
+    while (epoch.fetched < first.serial + count && waited < 500 && model.errors == 0) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (epoch.fetched < first.serial + count) begin
+      fail($sformatf("ring %0d: %0d descriptors posted, %0d fetched after %0d cycles", ring, count,
+                     epoch.fetched - first.serial, waited));
+    end
+  endtask
+
+  // Take every held beat of a ring out of the DMA stand-in, lowest pair first, and return
+  // whether there are as many as expected
+  function automatic bit beats_take(int ring, int expected, ref tpe_beat taken [$]);
+    taken.delete();
+    for (int position = dma_pending.size() - 1; position >= 0; position--) begin
+      if (dma_pending[position].ring == ring) begin
+        taken.push_front(dma_pending[position]);
+        dma_pending.delete(position);
+      end
+    end
+    taken.sort() with (item.pair);
+    foreach (taken[position]) begin
+      taken[position].outcome = BEAT_STORED;
+    end
+    if (taken.size() != expected) begin
+      fail($sformatf("ring %0d has %0d beats held, expected %0d", ring, taken.size(), expected));
+      return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  // Offer beats at consecutive edges from the next but one, and wait until all are accepted
+  task automatic beats_offer(tpe_beat beats [$]);
+    longint start;
+    int waited;
+    bit all;
+    start = core_cycle + 2;
+    foreach (beats[position]) begin
+      dma_place(beats[position], start + longint'(position));
+    end
+    waited = 0;
+    do begin
+      @(posedge core_clk);
+      waited++;
+      all = 1'b1;
+      foreach (beats[position]) begin
+        all &= beats[position].accepted_cycle >= 0;
+      end
+    end while (!all && waited < 1000 && model.errors == 0);
+    if (!all && model.errors == 0) begin
+      fail($sformatf("%0d beats placed, not all accepted after %0d cycles", beats.size(), waited));
+    end
+    wait_core(4);
+  endtask
+
+  // List the beats as pair/keep@edge from the first, with x before each bad one
+  function automatic string beats_text(tpe_beat beats [$]);
+    string text;
+    text = "";
+    foreach (beats[position]) begin
+      text = {text, $sformatf(" %s%0d/%b@%0d", beats[position].unexpected ? "x" : "",
+                              beats[position].pair, beats[position].keep,
+                              beats[position].accepted_cycle - beats[0].accepted_cycle)};
+    end
+    return text;
+  endfunction
+
+  // Release a ring's held beats, wait until its posted descriptors are parsed, and read
+  // ERR_BEAT
+  task automatic beat_case_done(int ring, string name);
+    ring_hold[ring] = 1'b0;
+    wait_revealed(ring, 3000);
+    wait_core(8);
+    register_check(ADDRESS_ERR_BEAT, 1'b1);
+    progress($sformatf("%s: ERR_BEAT %0d", name, model.counters[COUNTER_ERR_BEAT]));
+  endtask
+
+  // Post plain descriptors until a ring's next index has a given parity, with room for a
+  // dozen more before the ring wraps
+  task automatic ring_align(int ring, int parity);
+    logic [127:0] list [$];
+    tpe_epoch epoch;
+    int next;
+    epoch = model.rings[ring].current;
+    next = epoch.index_of(epoch.descriptors.size());
+    while (next % 2 != parity || next > epoch.size - 12) begin
+      list.push_back(unique_descriptor());
+      next = (next + 1) % epoch.size;
+    end
+    if (list.size() > 0) begin
+      void'(post_list(ring, list));
+      wait_revealed(ring, 2000);
+    end
+  endtask
+
+  // Read RING_STATUS and require the enable to be pending
+  task automatic ring_check_pending(int ring);
+    logic [31:0] status;
+    register_read(ring_register(ring, RING_STATUS), status);
+    if (status[29:28] != 2'b01) begin
+      fail($sformatf("ring %0d status %h with %0d descriptors of its earlier fetch outstanding: the enable must be pending",
+                     ring, status, earlier_outstanding(ring)));
+    end
+  endtask
+
+  // Print how many edges after its first copy each second copy was accepted
+  function automatic void echo_report(string when);
+    string text;
+    text = "";
+    foreach (echo_gaps[gap]) begin
+      text = {text, $sformatf(" +%0d: %0d", gap, echo_gaps[gap])};
+    end
+    progress($sformatf("second copies %s, by edges after the first:%s", when, text));
+  endfunction
+
   // Enable rings that get no doorbells, each at a nonzero start, and read back their status
   task automatic rings_enable_idle(logic [63:0] select);
     for (int ring = 0; ring < 64; ring++) begin
@@ -600,11 +728,255 @@
     wait_idle(500);
     check_counters("after unexpected beats");
 
+    test_beat_checks();
+    if (beat_case_on("count_time")) begin
+      test_beat_count_time();
+    end
+
     // Clear the counters
     clear_counters();
     check_counters("after CLEAR_COUNTERS");
   endtask
 
+  // Beats that fail the check, on one ring beside its real beats, with eight rings busy
+
+  task automatic test_beat_checks();
+    int ring;
+    int next;
+    int far;
+    tpe_epoch epoch;
+    tpe_descriptor_record first;
+    tpe_beat beats [$];
+    tpe_beat reals [$];
+    ring = 1;
+    epoch = model.rings[ring].current;
+    progress("beat checks on ring 1, with rings 8 to 15 busy");
+    for (int other = 8; other < 16; other++) begin
+      ring_kind[other] = KIND_RANDOM;
+    end
+    rings_enable_fresh(8, 8, 0, 1'b1);
+    for (int other = 8; other < 16; other++) begin
+      host_budget[other] = 100000;
+    end
+    host_batch_min = 1;
+    host_batch_max = 12;
+    host_gap_percent = 20;
+    host_auto = 1'b1;
+
+    // Nothing outstanding: a beat ahead of its fetch is dropped, and the fetch's own is stored
+    if (beat_case_on("ahead")) begin
+      ring_align(ring, 0);
+      next = epoch.index_of(epoch.descriptors.size());
+      beats.delete();
+      beats.push_back(beat_craft(ring, next >> 1, 2'b11));
+      beats.push_back(beat_craft(ring, next >> 1, 2'b01));
+      beats_offer(beats);
+      post_held(ring, 2, first);
+      beat_case_done(ring, {"nothing outstanding, then the fetch:", beats_text(beats)});
+    end
+
+    // Outstanding, but not this pair: pairs never asked for, one already returned, and pairs
+    // whose p[2:0] names an outstanding pair with other p[10:3]
+    if (beat_case_on("other_pair")) begin
+      ring_align(ring, 0);
+      post_held(ring, 4, first);
+      next = first.index;
+      beats.delete();
+      beats.push_back(beat_craft(ring, (next + 6) >> 1, 2'b11));
+      beats.push_back(beat_craft(ring, ((next + epoch.size - 2) % epoch.size) >> 1, 2'b11));
+      beats.push_back(beat_craft(ring, (next >> 1) + 8, 2'b11));
+      beats.push_back(beat_craft(ring, ((next + 2) >> 1) | 11'h400, 2'b11));
+      beats.push_back(beat_craft(ring, ((next + 2) >> 1) + 16, 2'b10));
+      beats.push_back(beat_craft(ring, (next >> 1) + 8 * (1 + int'(random.below(250))), 2'b01));
+      beats_offer(beats);
+      beat_case_done(ring, {"outstanding but not this pair, and p[10:3] wrong:", beats_text(beats)});
+    end
+
+    // A marked half that the fetch did not ask for, before and after the real first and last
+    // beats, which have keep 10 and 01
+    if (beat_case_on("halves")) begin
+      ring_align(ring, 1);
+      post_held(ring, 4, first);
+      next = first.index;
+      if (!beats_take(ring, 3, reals)) begin
+        return;
+      end
+      beats.delete();
+      beats.push_back(beat_craft(ring, next >> 1, 2'b11));
+      beats.push_back(reals[0]);
+      beats.push_back(beat_craft(ring, next >> 1, 2'b11));
+      beats.push_back(reals[1]);
+      beats.push_back(beat_craft(ring, (next + 3) >> 1, 2'b11));
+      beats.push_back(reals[2]);
+      beats.push_back(beat_craft(ring, (next + 3) >> 1, 2'b11));
+      beats.push_back(beat_craft(ring, (next + 3) >> 1, 2'b10));
+      beats_offer(beats);
+      beat_case_done(ring, {"halves not asked for:", beats_text(beats)});
+    end
+
+    // dsc_keep 00 on an outstanding pair, before and after its real beat
+    if (beat_case_on("keep_zero")) begin
+      ring_align(ring, 0);
+      post_held(ring, 2, first);
+      if (!beats_take(ring, 1, reals)) begin
+        return;
+      end
+      beats.delete();
+      beats.push_back(beat_craft(ring, reals[0].pair, 2'b00));
+      beats.push_back(reals[0]);
+      beats.push_back(beat_craft(ring, reals[0].pair, 2'b00));
+      beats_offer(beats);
+      beat_case_done(ring, {"dsc_keep 00:", beats_text(beats)});
+    end
+
+    // Second copies at the next edge and two edges later, then much later while the ring's
+    // next fetch is outstanding
+    if (beat_case_on("copies")) begin
+      ring_align(ring, 0);
+      post_held(ring, 6, first);
+      if (!beats_take(ring, 3, reals)) begin
+        return;
+      end
+      beats.delete();
+      beats.push_back(reals[0]);
+      beats.push_back(beat_duplicate(reals[0]));
+      beats.push_back(reals[1]);
+      beats.push_back(reals[2]);
+      beats.push_back(beat_duplicate(reals[1]));
+      beats_offer(beats);
+      progress({"second copies at the next edge and two edges later:", beats_text(beats)});
+      wait_revealed(ring, 2000);
+      post_held(ring, 4, first);
+      beats.delete();
+      foreach (reals[position]) begin
+        beats.push_back(beat_duplicate(reals[position]));
+      end
+      wait_core(100);
+      beats_offer(beats);
+      beat_case_done(ring, {"second copies much later:", beats_text(beats)});
+    end
+
+    // A whole pair returned as two beats of one half each, back to back, reversed, and apart
+    if (beat_case_on("split")) begin
+      ring_align(ring, 0);
+      post_held(ring, 6, first);
+      if (!beats_take(ring, 3, reals)) begin
+        return;
+      end
+      beats.delete();
+      beats.push_back(beat_half(reals[0], 0));
+      beats.push_back(beat_half(reals[0], 1));
+      beats.push_back(beat_half(reals[1], 1));
+      beats.push_back(beat_half(reals[1], 0));
+      beats.push_back(beat_half(reals[2], 1));
+      beats.push_back(beat_craft(ring, reals[2].pair, 2'b10));
+      beats.push_back(beat_half(reals[2], 0));
+      beats.push_back(beat_craft(ring, reals[2].pair, 2'b01));
+      beats_offer(beats);
+      beat_case_done(ring, {"pairs in two beats:", beats_text(beats)});
+    end
+
+    // Real beats with bad ones before, after and beside them, on both bank pairs
+    if (beat_case_on("side")) begin
+      for (int round = 0; round < 6; round++) begin
+        ring_align(ring, round % 2);
+        post_held(ring, 6, first);
+        if (!beats_take(ring, 3 + round % 2, reals)) begin
+          return;
+        end
+        far = (first.index + 6) >> 1;
+        beats.delete();
+        foreach (reals[position]) begin
+          case ((position + round) % 4)
+            0: begin
+              beats.push_back(beat_craft(ring, far + position % 2, 2'b11));
+              beats.push_back(reals[position]);
+            end
+            1: begin
+              beats.push_back(reals[position]);
+              beats.push_back(beat_duplicate(reals[position]));
+            end
+            2: begin
+              beats.push_back(beat_craft(ring, reals[position].pair + 8, reals[position].keep));
+              beats.push_back(reals[position]);
+              beats.push_back(beat_craft(ring, far + 1 - position % 2, 2'b11));
+            end
+            default: begin
+              beats.push_back(beat_craft(ring, far, 2'b11));
+              beats.push_back(beat_craft(ring, far + 1, 2'b11));
+              beats.push_back(reals[position]);
+            end
+          endcase
+        end
+        beats_offer(beats);
+        beat_case_done(ring, $sformatf("good and bad beats side by side, round %0d:%s", round,
+                                       beats_text(beats)));
+      end
+    end
+
+    echo_report("on ring 1");
+
+    // Let the other rings finish
+    for (int other = 8; other < 16; other++) begin
+      host_budget[other] = 0;
+    end
+    finish_traffic(8000);
+    check_counters("after the beat checks");
+  endtask
+
+  // ERR_BEAT read across dropped beats at every edge: a beat accepted at edge E must show in
+  // a read whose access starts from edge E + 3, so every beat accepted four edges before the
+  // first edge after the frame's last byte must be counted, and none accepted after the
+  // reply has left can be
+  task automatic test_beat_count_time();
+    for (int pass = 0; pass < 3 && model.errors == 0; pass++) begin
+      tpe_frame frame;
+      tpe_beat beats [$];
+      longint frame_edge;
+      longint end_edge;
+      longint base;
+      int low;
+      int high;
+      int value;
+      base = model.counters[COUNTER_ERR_BEAT];
+      frame = frame_new(OP_READ, ADDRESS_ERR_BEAT, '0);
+      frame.check_status = 1'b1;
+      frame_queue.push_back(frame);
+      while (frame.first_time == 0) begin
+        @(posedge core_clk);
+      end
+      frame_edge = longint'($floor((frame.first_time + 7.0 * ring_period) / core_period + 0.5)) + 1;
+      for (longint due = frame_edge - 8 - pass; due < frame_edge + 90; due++) begin
+        tpe_beat beat;
+        beat = due % 2 == 0 ? beat_craft(1, int'(random.below(2048)), 2'(random.below(4)))
+                             : beat_craft(40, int'(random.below(2048)), 2'(random.below(4)));
+        dma_place(beat, due);
+        beats.push_back(beat);
+      end
+      frame_wait(frame);
+      end_edge = longint'($floor(frame.end_time / core_period + 0.5));
+      while (dma_priority.size() > 0 || dma_offered != null) begin
+        @(posedge core_clk);
+      end
+      low = 0;
+      high = 0;
+      foreach (beats[position]) begin
+        low += int'(beats[position].accepted_cycle <= frame_edge - 4);
+        high += int'(beats[position].accepted_cycle + 3 <= end_edge);
+      end
+      value = int'(frame.read_data) - int'(base);
+      progress($sformatf("ERR_BEAT read with a dropped beat at each edge from %0d before the edge after the frame's last byte: %0d new, %0d to %0d allowed",
+                         frame_edge - beats[0].accepted_cycle, value, low, high));
+      if (value < low || value > high) begin
+        fail($sformatf("ERR_BEAT read %0d beats dropped at edges %0d to %0d, expected %0d to %0d (last byte before edge %0d)",
+                       value, beats[0].accepted_cycle, beats[beats.size() - 1].accepted_cycle, low,
+                       high, frame_edge));
+      end
+      wait_core(20);
+    end
+    check_counters("after the ERR_BEAT timing reads");
+  endtask
+
   // Disable and re-enable within one long DMA latency
 
   task automatic test_enable();
@@ -711,6 +1083,168 @@
     check_counters("after enable and disable");
   endtask
 
+  // Beats of a disabled ring and of a ring whose enable is pending, and a bad beat at every
+  // edge around a disable
+
+  task automatic test_beat_disable();
+    int ring;
+    int pairs [6];
+    tpe_descriptor_record first;
+    tpe_beat beats [$];
+    tpe_beat reals [$];
+    tpe_frame frame;
+    longint frame_edge;
+    longint reply_edge;
+    longint previous;
+    int widest;
+    int around;
+    ring = 7;
+    for (int other = 8; other < 16; other++) begin
+      host_budget[other] = 100000;
+    end
+    host_batch_min = 4;
+    host_auto = 1'b1;
+
+    // Ring 7 fetches 32 to 38 (pairs 16 to 18, and 19 with keep 01), and is disabled with
+    // every beat held
+    if (beat_case_on("pending")) begin
+      progress("ring 7: bad beats while it is disabled and while its enable waits for its old beats");
+      ring_enable(ring, ring_base(ring, 0), 6, 32);
+      post_held(ring, 7, first);
+      if (!beats_take(ring, 4, reals)) begin
+        return;
+      end
+      ring_disable(ring, 1'b1);
+
+      // Beats on places that hold nothing outstanding, or only partly, return nothing
+      for (int round = 0; round < 2; round++) begin
+        beats.delete();
+        beats.push_back(beat_craft(ring, 20, 2'b11));
+        beats.push_back(beat_craft(ring, 16, 2'b00));
+        beats.push_back(beat_craft(ring, 19, 2'b11));
+        beats.push_back(beat_craft(ring, 19, 2'b10));
+        beats.push_back(beat_craft(ring, 23, 2'b01));
+        beats_offer(beats);
+        if (round == 0) begin
+          ring_write_base(ring, ring_base(ring, 1));
+          void'(model.enable_sent(ring, 6, 10));
+          register_write(ring_register(ring, RING_CFG), cfg_value(1'b1, 6, 10));
+        end
+        ring_check_pending(ring);
+      end
+
+      // The real beats of pairs 16 to 18 are dropped and counted, and the enable still waits
+      for (int position = 0; position < 3; position++) begin
+        reals[position].outcome = BEAT_DROPPED;
+      end
+      beats = reals[0:2];
+      beats_offer(beats);
+      ring_check_pending(ring);
+      register_check(ADDRESS_ERR_BEAT, 1'b1);
+
+      // Pair 27 differs from pair 19 only in p[10:3], so it returns the last outstanding place
+      // and the enable takes effect ahead of the real beat
+      beats.delete();
+      beats.push_back(beat_craft(ring, 27, 2'b01));
+      beats_offer(beats);
+      ring_wait_enabled(ring, 40);
+
+      // The real beat meets the new enable period, which has nothing outstanding
+      reals[3].outcome = BEAT_DROPPED;
+      beats.delete();
+      beats.push_back(reals[3]);
+      beats_offer(beats);
+      register_check(ADDRESS_ERR_BEAT, 1'b1);
+      progress($sformatf("ring 7 enabled at 10 before its old beat of pair 19 came back, ERR_BEAT %0d",
+                         model.counters[COUNTER_ERR_BEAT]));
+      ring_hold[ring] = 1'b0;
+      refill_after_enable(ring);
+    end
+
+    // Hold the beats of 26 to 29 (places 10 to 13), and send a bad beat on the other places at
+    // every edge from before the disable's write until after its reply
+    if (beat_case_on("disable_edge")) begin
+      if (model.rings[ring].mode != RING_ENABLED) begin
+        ring_enable(ring, ring_base(ring, 2), 6, 10);
+        refill_after_enable(ring);
+      end
+      progress("ring 7: a bad beat at every edge around a disable");
+      post_held(ring, 4, first);
+      if (!beats_take(ring, 2, reals)) begin
+        return;
+      end
+      pairs = '{0, 1, 2, 3, 4, 7};
+      beats.delete();
+      model.disable_sent(ring, core_cycle);
+      frame = register_post(ring_register(ring, RING_CFG), cfg_value(1'b0, 6, 10));
+      frame_edge = -1;
+      reply_edge = -1;
+      while (reply_edge < 0 || core_cycle < reply_edge + 8) begin
+        if (dma_priority.size() < 2) begin
+          tpe_beat beat;
+          beat = beat_craft(ring, pairs[beats.size() % 6], 2'((beats.size() / 6) % 4));
+          dma_place(beat, core_cycle + 2);
+          beats.push_back(beat);
+        end
+        @(posedge core_clk);
+        if (frame_edge < 0 && frame.first_time != 0) begin
+          frame_edge = longint'($floor((frame.first_time + 7.0 * ring_period) / core_period + 0.5)) + 1;
+        end
+        if (reply_edge < 0 && frame.done) begin
+          reply_edge = core_cycle;
+        end
+      end
+      while (dma_priority.size() > 0 || dma_offered != null) begin
+        @(posedge core_clk);
+      end
+      model.disable_done(ring, reply_edge, 12, 40);
+      wait_core(40);
+      begin
+        logic [31:0] status;
+        register_read(ring_register(ring, RING_STATUS), status);
+        if (status[29:28] != 2'b00) begin
+          fail($sformatf("ring %0d status %h after the disable", ring, status));
+        end
+        model.parse_index_read(ring, int'(status[27:16]));
+      end
+
+      // Find the widest gap between bad beats from six edges before the frame's last byte to
+      // the reply
+      widest = 0;
+      around = 0;
+      previous = -1;
+      foreach (beats[position]) begin
+        if (beats[position].accepted_cycle >= frame_edge - 6 && beats[position].accepted_cycle <= reply_edge) begin
+          around++;
+          if (previous >= 0 && beats[position].accepted_cycle - previous > widest) begin
+            widest = int'(beats[position].accepted_cycle - previous);
+          end
+          previous = beats[position].accepted_cycle;
+        end
+      end
+      progress($sformatf("%0d bad beats, %0d of them from 6 edges before the last byte of the disable to the end of its reply %0d edges later, at most %0d edges apart",
+                         beats.size(), around, reply_edge - frame_edge, widest));
+      if (around == 0) begin
+        fail("no bad beat came between the disable's last byte and its reply");
+      end
+
+      // The held beats come back after the disable and are dropped, then the ring starts again
+      foreach (reals[position]) begin
+        reals[position].outcome = BEAT_DROPPED;
+      end
+      beats_offer(reals);
+      register_check(ADDRESS_ERR_BEAT, 1'b1);
+      ring_hold[ring] = 1'b0;
+      enable_again(ring, 40);
+    end
+
+    for (int other = 8; other < 16; other++) begin
+      host_budget[other] = 0;
+    end
+    finish_traffic(8000);
+    check_counters("after bad beats around the disable");
+  endtask
+
   // Every register, frame rules and pass-through
 
   task automatic test_registers();
@@ -927,6 +1461,7 @@
     logic [127:0] list [$];
     logic [63:0] enabled;
     logic [63:0] nonzero;
+    tpe_beat beats [$];
     random_profile(rings, budget);
     rings = 16;
     round_trip_min = 30;
@@ -1018,6 +1553,19 @@
       if (doorbell_offered != null) begin
         doorbell_offered.expect_drop = 1'b1;
       end
+
+      // Offer bad beats through the reset: a stale pair of ring 21, dsc_keep 00 and a beat of
+      // an idle ring, each dropped because every ring is disabled after the reset
+      beats.delete();
+      if (beat_case_on("core_reset")) begin
+        dma_keep_in_reset = 1'b1;
+        beats.push_back(beat_craft(21, 0, 2'b11));
+        beats.push_back(beat_craft(20, 3, 2'b00));
+        beats.push_back(beat_craft(63, 5, 2'b01));
+      end
+      foreach (beats[position]) begin
+        dma_place(beats[position], core_cycle);
+      end
       fork
         begin
           #(300.0);
@@ -1044,6 +1592,19 @@
       end
       host_keep_in_reset = 1'b0;
 
+      // dsc_ready may be low in any cycle, so the edges of the beats are reported, not bounded
+      if (beats.size() > 0) begin
+        while (beats[beats.size() - 1].accepted_cycle < 0 && core_cycle < core_release_cycle + 200) begin
+          @(posedge core_clk);
+        end
+        dma_keep_in_reset = 1'b0;
+        if (beats[beats.size() - 1].accepted_cycle < 0) begin
+          fail("the beats offered through the core reset were not accepted within 200 cycles of its release");
+        end
+        progress($sformatf("beats offered through the core reset:%s, the first at edge %0d of release cycle %0d",
+                           beats_text(beats), beats[0].accepted_cycle, core_release_cycle));
+      end
+
       // The ring macro keeps its contents; the rest starts from reset
       model.base_written(40, {32'h0123_4567, 32'hABCD_E000}, 1'b0);
       model.base_written(40, {32'h0123_4567, 32'hABCD_E000}, 1'b1);
@@ -1080,6 +1641,12 @@
     round_trip_max = 80;
     fail_percent = 0;
     bad_check_percent = 0;
+
+    // Rings 2 and 5 get each whole pair back as two beats
+    if (beat_case_on("ring_reset")) begin
+      ring_split_pairs[2] = 1'b1;
+      ring_split_pairs[5] = 1'b1;
+    end
     random_traffic_start(rings, 300);
     points = '{3, 9, 12, 20};
     register_write(ring_register(50, RING_BASE_LO), 32'h0000_0000);
@@ -1101,7 +1668,12 @@
         @(posedge ring_clk);
       end
       progress($sformatf("ring reset %0d ring cycles into a write frame", points[position]));
-      ring_reset_pulse(25.0);
+      fork
+        ring_reset_pulse(25.0);
+        if (beat_case_on("ring_reset")) begin
+          beats_around_ring_reset(position % 2 == 0);
+        end
+      join
       if (!frame.abandoned && frame.done && frame.status == STATUS_OK) begin
         model.base_written(50, {32'd0, written[position]}, 1'b0);
       end
@@ -1119,9 +1691,65 @@
       progress($sformatf("abandoned write %s", value == written[position] ? "took effect" : "did not take effect"));
     end
     finish_traffic(20000);
+    echo_report("in the ring reset run");
     check_counters("after ring resets");
   endtask
 
+  // Offer a bad beat at every edge, or at every other edge with second copies of real beats
+  // between them, from the ring reset's assertion until well after its release. A ring reset
+  // leaves the core as it is, so each beat is checked as in any other cycle.
+  task automatic beats_around_ring_reset(bit every_edge);
+    tpe_beat beats [$];
+    longint release_edge;
+    bit asserted;
+    int first_after;
+    release_edge = -1;
+    asserted = 1'b0;
+    if (!every_edge) begin
+      for (int ring = 0; ring < 8; ring++) begin
+        ring_echo_gap[ring] = 1;
+        ring_echo_count[ring] = 4;
+      end
+    end
+    while (release_edge < 0 || core_cycle < release_edge + 24) begin
+      if (dma_priority.size() < 2 && (every_edge || core_cycle % 2 == 0)) begin
+        tpe_beat beat;
+        int ring;
+        ring = int'(random.below(8));
+        case (beats.size() % 3)
+          0: beat = beat_craft(ring, int'(random.below(2048)), 2'b00);
+          1: beat = beat_craft(ring, model.rings[ring].current.size / 2
+                                     + int'(random.below(2048 - model.rings[ring].current.size / 2)),
+                               2'(random.range(1, 3)));
+          default: beat = beat_craft(60, int'(random.below(2048)), 2'(random.below(4)));
+        endcase
+        dma_place(beat, core_cycle + 2);
+        beats.push_back(beat);
+      end
+      @(posedge core_clk);
+      asserted |= !ring_rst_n;
+      if (release_edge < 0 && asserted && ring_rst_n) begin
+        release_edge = core_cycle;
+      end
+    end
+    for (int ring = 0; ring < 8; ring++) begin
+      ring_echo_count[ring] = 0;
+    end
+    while (dma_priority.size() > 0) begin
+      @(posedge core_clk);
+    end
+    first_after = -1;
+    foreach (beats[position]) begin
+      if (first_after < 0 && beats[position].accepted_cycle >= release_edge) begin
+        first_after = int'(beats[position].accepted_cycle - release_edge);
+      end
+    end
+    progress($sformatf("%0d bad beats from edge %0d to %0d from the first edge after ring_rst_n rose (%0d), the first of them after it at +%0d",
+                       beats.size(), beats[0].accepted_cycle - release_edge,
+                       beats[beats.size() - 1].accepted_cycle - release_edge, release_edge,
+                       first_after));
+  endtask
+
   // Resets at their minimum length, and swept over a register transfer
 
   task automatic test_reset_min();
