diff --git a/designs/sb_bank.json b/designs/sb_bank.json
index eb891a5..8707a26 100644
--- a/designs/sb_bank.json
+++ b/designs/sb_bank.json
@@ -72,7 +72,7 @@
       "+test=order +seed=8",
       "+test=polling +seed=9",
       "+test=resets +seed=10",
-      "+test=ring +seed=11",
+      "+test=ring,watermark +seed=11",
       "+test=model +seed=12"
     ]
   },
diff --git a/designs/sortie_sb.json b/designs/sortie_sb.json
index b3ea8b8..79260ce 100644
--- a/designs/sortie_sb.json
+++ b/designs/sortie_sb.json
@@ -71,7 +71,7 @@
       "+test=order +seed=8",
       "+test=polling +seed=9",
       "+test=resets +seed=10",
-      "+test=ring +seed=11",
+      "+test=ring,watermark +seed=11",
       "+test=model +seed=12"
     ]
   },
diff --git a/tb/sb_tb_pkg.sv b/tb/sb_tb_pkg.sv
index 2de6295..009a0b3 100644
--- a/tb/sb_tb_pkg.sv
+++ b/tb/sb_tb_pkg.sv
@@ -18,6 +18,7 @@ package sb_tb_pkg;
   localparam int TOP_NODE = 8;
   localparam int WATERMARK_RESET = LINES / 2;
   localparam int HOLD_MARGIN = 5;
+  localparam int WATERMARK_MAX = LINES - HOLD_MARGIN;
 
   // Bound on a fence that waits for a drain under probe and store floods
   // The bank pipeline model's worst case is 47 cycles with 2 sectors and L2
diff --git a/tb/sb_tb_scoreboard.sv b/tb/sb_tb_scoreboard.sv
index b7cac2f..3008075 100644
--- a/tb/sb_tb_scoreboard.sv
+++ b/tb/sb_tb_scoreboard.sv
@@ -857,6 +857,24 @@ module sb_tb_scoreboard (
     end
     if (waiting && cycle - last_progress == progress_timeout) begin
       fail($sformatf("no response, fence completion or drain for %0d cycles", progress_timeout));
+      report_waiting();
+      $display("BENCH FAIL: watchdog stopped the run at cycle %0d", cycle);
+      $finish;
+    end
+  endfunction
+
+  // Show the oldest operation that waits on each port
+  function automatic void report_waiting();
+    for (int port = 0; port < 2; port++) begin
+      if (expected_response[port].size() > 0) begin
+        $display("WATCHDOG port %0d: %0d operations wait for a response, the oldest %s", port,
+                 expected_response[port].size(), describe(expected_response[port][0]));
+      end
+      for (int source = 0; source < SOURCES; source++) begin
+        if (pending_fence[port][source].size() > 0) begin
+          $display("WATCHDOG port %0d: %s waits for completion", port, describe(pending_fence[port][source][0]));
+        end
+      end
     end
   endfunction
 
diff --git a/tb/sortie_sb_tb.sv b/tb/sortie_sb_tb.sv
index 18b5d4b..623a374 100644
--- a/tb/sortie_sb_tb.sv
+++ b/tb/sortie_sb_tb.sv
@@ -665,6 +665,21 @@ module sortie_sb_tb;
     end
   endfunction
 
+  // Check that a bank's first transfers since a mark were these sectors, in order
+  function automatic void expect_first_transfers(int bank, int mark, logic [34:0] sectors[$], string what);
+    foreach (sectors[i]) begin
+      if (mark + i >= u_scoreboard.bank_transfers[bank].size()) begin
+        fail($sformatf("%s: bank %0d made only %0d transfers", what, bank, i));
+        return;
+      end
+      if (u_scoreboard.bank_transfers[bank][mark + i] != sectors[i]) begin
+        fail($sformatf("%s: bank %0d transfer %0d was sector %09h, expected %09h", what, bank, i,
+                       u_scoreboard.bank_transfers[bank][mark + i], sectors[i]));
+        return;
+      end
+    end
+  endfunction
+
   // Check that a bank's lines reached the L2 in this order, by their first transfers
   function automatic void expect_line_order(int bank, int mark, request_t lines[$], string what);
     logic [32:0] seen[$];
@@ -791,31 +806,239 @@ module sortie_sb_tb;
     age.delete(position);
   endtask
 
+  // Free lines from the young end of a full bank, in seven rounds
+  // Each round starts with the bank full behind its store-hold and the L2
+  // stopped, so the two oldest lines wait in the drain over the watermark
+  // of 25, and a fence marks one line. Once the L2 takes data, the two
+  // oldest lines leave, then the marked line, and then the next two oldest
+  // lines down to the watermark. The bank is filled again with the L2
+  // stopped for the next round. The first round marks the line at age 13.
+  // The others mark the lines at ages 26, 27 and 28, twice over, which
+  // leave from places 24, 25 and 26 of the 28 lines left: the youngest
+  // places that a fence can free a line from, other than the last, while
+  // the drain holds two lines above a watermark of at most 25. As lines take
+  // the lowest free index, the first round makes the line freed at each of
+  // these places have an even index in one pass and an odd one in the
+  // other. The lines left are at last drained in exactly their allocation
+  // order, which the removals must have kept. Each marked line belongs to
+  // a source of its own, the others to source 14.
+  task automatic free_young_end(int bank);
+    int places[7] = '{13, 26, 27, 28, 26, 27, 28};
+    request_t age[$];
+    request_t marked;
+    logic [34:0] sectors[$];
+    int mark;
+    int done_before;
+    for (int i = 0; i < LINES; i++) begin
+      age.push_back(fixed_store(bank, next_line(), i % 4, i == places[0] ? 1 : 14, '1));
+      send(0, age[i]);
+    end
+    foreach (places[r]) begin
+      wait_quiet();
+      tick(20);
+      expect_status(bank, 32'h0000_013f, 32'h0000_0100 | 32'(LINES),
+                    $sformatf("free_young_end: bank full in round %0d", r));
+      marked = age[places[r]];
+      mark = transfer_mark(bank);
+      done_before = u_scoreboard.done_count[marked.source];
+      send(r % 2, make_fence(marked.source, SCOPE_DEVICE));
+      tick(30);
+      if (u_scoreboard.done_count[marked.source] != done_before) begin
+        fail($sformatf("free_young_end: fence of source %0d done while the L2 was stopped", marked.source));
+      end
+      l2_mode[bank] = L2_READY;
+      wait_fence(marked.source, done_before, FENCE_WAIT_LIMIT, "free_young_end");
+      wait_quiet();
+      tick(ACCEPT_WAIT);
+      sectors.delete();
+      sectors.push_back(age[0].addr[39:5]);
+      sectors.push_back(age[1].addr[39:5]);
+      sectors.push_back(marked.addr[39:5]);
+      sectors.push_back(age[2].addr[39:5]);
+      sectors.push_back(age[3].addr[39:5]);
+      expect_transfers(bank, mark, sectors, 1, $sformatf("free_young_end: round %0d, line at age %0d", r, places[r]));
+      age.delete(places[r]);
+      for (int i = 0; i < 4; i++) begin
+        age.delete(0);
+      end
+      expect_status(bank, 32'h0000_013f, 32'(WATERMARK_MAX), $sformatf("free_young_end: round %0d drained", r));
+
+      // Fill the bank again, the line to mark next with a source of its own
+      l2_mode[bank] = L2_LOW;
+      for (int i = age.size(); i < LINES; i++) begin
+        age.push_back(fixed_store(bank, next_line(), i % 4, r + 1 < 7 && i == places[(r + 1) % 7] ? r + 2 : 14, '1));
+        send(0, age[i]);
+      end
+    end
+    wait_quiet();
+    tick(20);
+    expect_status(bank, 32'h0000_013f, 32'h0000_0100 | 32'(LINES), "free_young_end: bank full at the end");
+
+    // Drain the lines left by age
+    mark = transfer_mark(bank);
+    set_control(bank, 0, 1'b0);
+    l2_mode[bank] = L2_READY;
+    wait_source_drained(14, 3000, "free_young_end");
+    tick(ACCEPT_WAIT);
+    sectors.delete();
+    foreach (age[i]) begin
+      sectors.push_back(age[i].addr[39:5]);
+    end
+    expect_transfers(bank, mark, sectors, 1, "free_young_end: drain by age");
+    expect_status(bank, 32'h0000_013f, 32'h0000_0000, "free_young_end: bank empty");
+    l2_mode[bank] = L2_LOW;
+    set_control(bank, WATERMARK_MAX, 1'b0);
+  endtask
+
+  // Free young lines while the bank holds all 30, in five rounds
+  // A fence can otherwise free a line of a full bank only behind the two
+  // oldest lines, which wait in the drain, so from place 26 at most. Here
+  // the two oldest lines are taken into the drain by a watermark of 0 with
+  // the L2 stopped, and each then takes a store to a second sector, so that
+  // its sweep ends without freeing it. The marked line then leaves first,
+  // with all 30 lines valid, from place 23, 27 or 28, and each round ends
+  // at the watermark of 25. The line freed from place 20 after the first
+  // round makes the next fill take six lines, so that the lines marked at
+  // places 27 and 28 have an odd index in one round and an even one in
+  // another. The lines left are at last drained by age. The marked lines
+  // and the line freed from place 20 have sources of their own, the others
+  // source 14.
+  task automatic free_full_bank(int bank);
+    int places[5] = '{23, 28, 27, 28, 27};
+    request_t age[$];
+    request_t second[2];
+    request_t marked;
+    logic [34:0] sectors[$];
+    int extra[$];
+    int mark;
+    int done_before;
+    $display("PROGRESS cycle %0d: free_full_bank on bank %0d", now(), bank);
+    for (int i = 0; i < WATERMARK_MAX; i++) begin
+      age.push_back(fixed_store(bank, next_line(), i % 4, i == places[0] ? 1 : 14, '1));
+      send(0, age[i]);
+    end
+    foreach (places[r]) begin
+      string what;
+      what = $sformatf("free_full_bank: round %0d, line at place %0d", r, places[r]);
+
+      // Hold the two oldest lines in the drain
+      wait_quiet();
+      set_control(bank, 0, 1'b0);
+      wait_offer(bank, age[0].addr, what);
+      tick(20);
+      set_control(bank, WATERMARK_MAX, 1'b0);
+      for (int i = 0; i < 2; i++) begin
+        second[i] = make_store({age[i].addr[39:7], 2'(age[i].addr[6:5] + 2'd1), 5'd0}, 4'd14, SCOPE_WORKGROUP, '1,
+                               random_data());
+        send(i, second[i]);
+      end
+      wait_quiet();
+
+      // Fill the bank, the line to mark with a source of its own
+      for (int i = age.size(); i < LINES; i++) begin
+        int source;
+        source = 14;
+        if (i == places[r]) begin
+          source = r + 1;
+        end else if (r == 0 && i == WATERMARK_MAX) begin
+          source = 6;
+        end
+        age.push_back(fixed_store(bank, next_line(), i % 4, source, '1));
+        send(0, age[i]);
+      end
+      wait_quiet();
+      tick(20);
+      expect_status(bank, 32'h0000_013f, 32'h0000_0100 | 32'(LINES), $sformatf("%s: bank full", what));
+
+      // Mark the line and let the L2 take data
+      marked = age[places[r]];
+      mark = transfer_mark(bank);
+      done_before = u_scoreboard.done_count[marked.source];
+      send(r % 2, make_fence(marked.source, SCOPE_DEVICE));
+      tick(30);
+      if (u_scoreboard.done_count[marked.source] != done_before) begin
+        fail($sformatf("%s: fence of source %0d done while the L2 was stopped", what, marked.source));
+      end
+      l2_mode[bank] = L2_READY;
+      wait_fence(marked.source, done_before, FENCE_WAIT_LIMIT, what);
+      wait_quiet();
+      tick(ACCEPT_WAIT);
+      sectors.delete();
+      sectors.push_back(age[0].addr[39:5]);
+      sectors.push_back(age[1].addr[39:5]);
+      sectors.push_back(marked.addr[39:5]);
+      sectors.push_back(second[0].addr[39:5]);
+      sectors.push_back(second[1].addr[39:5]);
+      sectors.push_back(age[2].addr[39:5]);
+      sectors.push_back(age[3].addr[39:5]);
+      expect_transfers(bank, mark, sectors, 1, what);
+      age.delete(places[r]);
+      for (int i = 0; i < 4; i++) begin
+        age.delete(0);
+      end
+      expect_status(bank, 32'h0000_013f, 32'(WATERMARK_MAX), $sformatf("%s: drained", what));
+
+      // Free the line of source 6 after the first round
+      if (r == 0) begin
+        extra = age.find_first_index(x) with (x.source == 6);
+        free_by_fence(bank, age, extra[0], what);
+      end
+      l2_mode[bank] = L2_LOW;
+    end
+
+    // Drain the lines left by age
+    mark = transfer_mark(bank);
+    set_control(bank, 0, 1'b0);
+    l2_mode[bank] = L2_READY;
+    wait_source_drained(14, 3000, "free_full_bank");
+    tick(ACCEPT_WAIT);
+    sectors.delete();
+    foreach (age[i]) begin
+      sectors.push_back(age[i].addr[39:5]);
+    end
+    expect_transfers(bank, mark, sectors, 1, "free_full_bank: drain by age");
+    expect_status(bank, 32'h0000_013f, 32'h0000_0000, "free_full_bank: bank empty");
+    l2_mode[bank] = L2_LOW;
+    set_control(bank, WATERMARK_MAX, 1'b0);
+  endtask
+
   // Drain a bank by age after lines left the middle of the order
-  // The bank is filled to all 30 lines behind its store-hold. Lines are
-  // then freed at the young end and in the middle, their indices are taken
-  // again by new lines at the tail, and some of those are freed in turn.
-  // One new line takes index 24 at age 25, just behind index 25 at age 24.
+  // The bank is filled to all 30 lines behind its store-hold with the L2
+  // stopped, so its two oldest lines wait in the drain over the watermark of
+  // 25, and fences mark the five youngest lines meanwhile. Once the L2 takes
+  // data these seven lines leave. Two new lines then take indices 0 and 1,
+  // and a third takes index 24 with the L2 stopped again, so that the next
+  // oldest line waits in the drain. When the lines at indices 0 and 1 are
+  // freed, the line at index 24 stands just behind index 25 in age, and is
+  // freed in turn. Lines are then freed in the middle, their indices are
+  // taken again by new lines at the tail, and some of those are freed too.
   // Lines that stay belong to source 14, each freed line to a source of its
   // own. When the watermark drops, the lines left must reach the L2 in
   // exactly their allocation order, which no longer follows their indices.
   // A full bank is then drained by age as well.
+  // Before all this, lines leave from the young end of a full bank: see
+  // free_young_end and free_full_bank.
   task automatic case_age_reuse(int bank);
     request_t age[$];
+    request_t reused[$];
     logic [34:0] sectors[$];
+    int young_sources[$];
+    int done_before[$];
     int mark;
     int freed_source;
     $display("PROGRESS cycle %0d: case age_reuse on bank %0d", now(), bank);
-    l2_mode[bank] = L2_READY;
-    set_control(bank, 63, 1'b0);
+    l2_mode[bank] = L2_LOW;
+    set_control(bank, WATERMARK_MAX, 1'b0);
     expect_status(bank, 32'h0000_013f, 32'h0000_0000, "age_reuse: bank empty");
+    free_young_end(bank);
+    free_full_bank(bank);
 
     // Fill every line, with own sources at the ages freed below
     freed_source = 1;
     for (int i = 0; i < LINES; i++) begin
       int source;
       source = 14;
-      if (i == 0 || i == 3 || i == 9 || i == 16 || i == 20 || i >= 26 || i == 24) begin
+      if (i == 0 || i == 3 || i == 4 || i == 9 || i == 16 || i == 20 || i == 24 || i >= 26) begin
         source = freed_source;
         freed_source++;
       end
@@ -826,25 +1049,82 @@ module sortie_sb_tb;
     tick(20);
     expect_status(bank, 32'h0000_013f, 32'h0000_0100 | 32'(LINES), "age_reuse: bank full");
 
-    // Free the young end
-    free_by_fence(bank, age, 27, "age_reuse");
-    free_by_fence(bank, age, 27, "age_reuse");
-    free_by_fence(bank, age, 26, "age_reuse");
-    free_by_fence(bank, age, 26, "age_reuse");
-    free_by_fence(bank, age, 24, "age_reuse");
+    // Mark the young end with the L2 stopped, then let the L2 take data
+    mark = transfer_mark(bank);
+    sectors.push_back(age[0].addr[39:5]);
+    sectors.push_back(age[1].addr[39:5]);
+    foreach (age[i]) begin
+      if (i == 24 || i >= 26) begin
+        young_sources.push_back(age[i].source);
+        done_before.push_back(u_scoreboard.done_count[age[i].source]);
+        send(i % 2, make_fence(age[i].source, SCOPE_DEVICE));
+        sectors.push_back(age[i].addr[39:5]);
+      end
+    end
+    tick(30);
+    foreach (young_sources[i]) begin
+      if (u_scoreboard.done_count[young_sources[i]] != done_before[i]) begin
+        fail($sformatf("age_reuse: fence of source %0d done while the L2 was stopped", young_sources[i]));
+      end
+    end
+    l2_mode[bank] = L2_READY;
+    foreach (young_sources[i]) begin
+      wait_fence(young_sources[i], done_before[i], FENCE_WAIT_LIMIT, "age_reuse");
+    end
+    tick(ACCEPT_WAIT);
+    expect_transfers(bank, mark, sectors, 0, "age_reuse: young end and the two oldest lines");
+    expect_first_transfers(bank, mark, sectors[0:1], "age_reuse: the two oldest lines first");
+    for (int i = LINES - 1; i >= 0; i--) begin
+      if (i <= 1 || i == 24 || i >= 26) begin
+        age.delete(i);
+      end
+    end
     expect_status(bank, 32'h0000_013f, 32'(age.size()), "age_reuse: young end freed");
 
-    // Reuse index 24 behind index 25 and free it again
+    // Take indices 0 and 1, then index 24 with the L2 stopped
+    reused.push_back(fixed_store(bank, next_line(), 0, 12, '1));
+    reused.push_back(fixed_store(bank, next_line(), 1, 15, '1));
+    send(0, reused[0]);
+    send(1, reused[1]);
+    wait_quiet();
+    l2_mode[bank] = L2_LOW;
+    age.push_back(reused[0]);
+    age.push_back(reused[1]);
     age.push_back(fixed_store(bank, next_line(), 1, 13, '1));
     send(1, age[age.size() - 1]);
     wait_quiet();
+
+    // Free indices 0 and 1 and the line that waits in the drain
+    mark = transfer_mark(bank);
+    sectors.delete();
+    sectors.push_back(age[0].addr[39:5]);
+    sectors.push_back(reused[0].addr[39:5]);
+    sectors.push_back(reused[1].addr[39:5]);
+    done_before.delete();
+    foreach (reused[i]) begin
+      done_before.push_back(u_scoreboard.done_count[reused[i].source]);
+      send(i, make_fence(reused[i].source, SCOPE_DEVICE));
+    end
+    tick(30);
+    l2_mode[bank] = L2_READY;
+    foreach (reused[i]) begin
+      wait_fence(reused[i].source, done_before[i], FENCE_WAIT_LIMIT, "age_reuse");
+    end
+    tick(ACCEPT_WAIT);
+    expect_transfers(bank, mark, sectors, 0, "age_reuse: indices 0 and 1 and the oldest line");
+    expect_first_transfers(bank, mark, sectors[0:0], "age_reuse: the oldest line first");
+    age.delete(age.size() - 2);
+    age.delete(age.size() - 2);
+    age.delete(0);
+
+    // Free index 24, now just behind index 25
     free_by_fence(bank, age, age.size() - 1, "age_reuse");
 
     // Free four lines in the middle
-    free_by_fence(bank, age, 20, "age_reuse");
-    free_by_fence(bank, age, 16, "age_reuse");
-    free_by_fence(bank, age, 9, "age_reuse");
-    free_by_fence(bank, age, 3, "age_reuse");
+    free_by_fence(bank, age, 17, "age_reuse");
+    free_by_fence(bank, age, 13, "age_reuse");
+    free_by_fence(bank, age, 6, "age_reuse");
+    free_by_fence(bank, age, 0, "age_reuse");
     expect_status(bank, 32'h0000_013f, 32'(age.size()), "age_reuse: middle freed");
 
     // Reuse the freed indices at the tail
@@ -870,6 +1150,7 @@ module sortie_sb_tb;
     set_control(bank, 0, 1'b0);
     wait_source_drained(14, 3000, "age_reuse");
     tick(ACCEPT_WAIT);
+    sectors.delete();
     foreach (age[i]) begin
       sectors.push_back(age[i].addr[39:5]);
     end
@@ -878,10 +1159,11 @@ module sortie_sb_tb;
     // Fill every line again and drain all of them by age
     // The lines below the store-hold take one to four sectors, so their
     // sweeps end at uneven intervals. The last lines arrive one store each
-    // in the burst behind the hold.
+    // in the burst behind the hold, with the L2 stopped.
     age.delete();
     sectors.delete();
-    set_control(bank, 63, 1'b0);
+    l2_mode[bank] = L2_LOW;
+    set_control(bank, WATERMARK_MAX, 1'b0);
     for (int i = 0; i < LINES; i++) begin
       int line;
       int count;
@@ -902,6 +1184,7 @@ module sortie_sb_tb;
     expect_status(bank, 32'h0000_013f, 32'h0000_0100 | 32'(LINES), "age_reuse: bank full again");
     mark = transfer_mark(bank);
     set_control(bank, 0, 1'b0);
+    l2_mode[bank] = L2_READY;
     wait_source_drained(14, 3000, "age_reuse");
     tick(ACCEPT_WAIT);
     expect_transfers(bank, mark, sectors, 0, "age_reuse: drain of a full bank");
@@ -913,10 +1196,12 @@ module sortie_sb_tb;
   // Store twice to every line index of a bank, with two scopes
   // Each round allocates every index with one scope and hits it with a
   // second scope in another sector, then fences. The five highest indices
-  // are reached only in the burst of stores that fills a bank to 32 lines
+  // are reached only in the burst of stores that fills a bank to 30 lines
   // behind its store-hold, here over lines of another source that a fence
-  // then frees. The rounds move the sectors, so every sector of every line
-  // is stored again after an earlier drain of that line.
+  // then frees. The L2 is stopped during the burst, because the bank would
+  // otherwise drain its oldest lines above 25. The rounds move the sectors,
+  // so every sector of every line is stored again after an earlier drain of
+  // that line.
   task automatic case_every_line(int bank);
     logic [1:0] alloc_scopes[3];
     logic [1:0] hit_scopes[3];
@@ -932,7 +1217,7 @@ module sortie_sb_tb;
     filler = 10;
     $display("PROGRESS cycle %0d: case every_line on bank %0d", now(), bank);
     l2_mode[bank] = L2_READY;
-    set_control(bank, 63, 1'b0);
+    set_control(bank, WATERMARK_MAX, 1'b0);
     for (int round = 0; round < 3; round++) begin
       request_t stores[$];
       request_t fillers[$];
@@ -960,6 +1245,8 @@ module sortie_sb_tb;
       expect_status(bank, 32'h0000_0f3f, 32'h0000_0c00, "every_line: low indices drained");
 
       // Fill the low indices with another source and burst into the high ones
+      mark = transfer_mark(bank);
+      l2_mode[bank] = L2_LOW;
       for (int i = 0; i < low_lines; i++) begin
         fillers.push_back(fixed_store(bank, next_line(), (i + round) % 4, filler, '1));
         send(0, fillers[i]);
@@ -974,7 +1261,9 @@ module sortie_sb_tb;
       expect_status(bank, 32'h0000_013f, 32'h0000_0100 | 32'(LINES), "every_line: bank full");
 
       // Free the fillers, then hit the high indices and fence them
-      mark = transfer_mark(bank);
+      // The oldest fillers wait in the drain for the L2, and the fence
+      // drains the others ahead of any line above the watermark.
+      l2_mode[bank] = L2_READY;
       fence_and_wait(1, filler, SCOPE_DEVICE, "every_line");
       sectors.delete();
       foreach (fillers[i]) begin
@@ -1078,10 +1367,12 @@ module sortie_sb_tb;
   // edges after the L2 takes its line. Rounds take workgroup and device
   // scope in turn. Every other pair of rounds places the lines at indices 15
   // to 29 and 0, behind 15 lines of the last owner that its fence frees
-  // before that owner's own line is stored.
+  // before that owner's own line is stored. The L2 is stopped while those
+  // 30 lines are allocated, so that no line above the watermark of 25 is
+  // freed to take an index below 29.
   task automatic case_record_owners(int bank);
     $display("PROGRESS cycle %0d: case record_owners on bank %0d", now(), bank);
-    set_control(bank, 63, 1'b0);
+    set_control(bank, WATERMARK_MAX, 1'b0);
     for (int round = 0; round < 2 * SOURCES; round++) begin
       request_t owned[SOURCES];
       logic [1:0] scope;
@@ -1099,6 +1390,7 @@ module sortie_sb_tb;
 
       // Allocate one line for each owner, the last owner's line last
       if (high) begin
+        l2_mode[bank] = L2_LOW;
         for (int i = 0; i < LINES / 2; i++) begin
           send(0, fixed_store(bank, next_line(), i % 4, last_owner, '1));
         end
@@ -1113,6 +1405,7 @@ module sortie_sb_tb;
       end
       wait_quiet();
       if (high) begin
+        l2_mode[bank] = L2_READY;
         fence_and_wait(1, last_owner, SCOPE_DEVICE, what);
       end
       send(0, owned[last_owner]);
@@ -1160,11 +1453,11 @@ module sortie_sb_tb;
   // and that source's fence must complete while the stores go on. The
   // windows start at indices 0, 8 and 16 and end at the last index below
   // the store-hold. Lines of another source take the indices below a window
-  // and are freed once the window is allocated.
+  // and are freed once the window is allocated. The L2 is stopped during
+  // the allocation, so that the last window's 26 lines all stay.
   task automatic case_conflict_rotation(int bank);
     $display("PROGRESS cycle %0d: case conflict_rotation on bank %0d", now(), bank);
-    l2_mode[bank] = L2_READY;
-    set_control(bank, 63, 1'b0);
+    set_control(bank, WATERMARK_MAX, 1'b0);
     for (int step = 0; step < 4; step++) begin
       request_t waiting;
       bit stream_stop;
@@ -1175,6 +1468,7 @@ module sortie_sb_tb;
       window = step < 3 ? 8 * step : LINES - HOLD_MARGIN - 3;
 
       // Allocate the window above the fillers
+      l2_mode[bank] = L2_LOW;
       for (int i = 0; i < window; i++) begin
         send(0, fixed_store(bank, next_line(), i % 4, 13, '1));
       end
@@ -1185,6 +1479,7 @@ module sortie_sb_tb;
       waiting = fixed_store(bank, next_line(), 0, 2, 32'h0000_000f);
       send(0, waiting);
       wait_quiet();
+      l2_mode[bank] = L2_READY;
       if (window > 0) begin
         fence_and_wait(0, 13, SCOPE_DEVICE, "conflict_rotation");
       end
@@ -1540,7 +1835,8 @@ module sortie_sb_tb;
   // line's state clear. Each line takes its second store in another sector
   // before any drain, so each sector must reach the L2 exactly once. The
   // five highest indices are reached in the burst behind 25 lines of another
-  // source, which a fence frees before the second stores.
+  // source, which a fence frees before the second stores. The L2 is stopped
+  // during the burst, so that the oldest lines above 25 wait in the drain.
   task automatic case_power_on_lines();
     request_t stores[BANKS][$];
     logic [34:0] sectors[$];
@@ -1552,7 +1848,7 @@ module sortie_sb_tb;
     source = 9;
     filler = 10;
     $display("PROGRESS cycle %0d: case power_on_lines", now());
-    set_control_all(63, 1'b0);
+    set_control_all(WATERMARK_MAX, 1'b0);
 
     // Store twice to the low indices of every bank
     for (int bank = 0; bank < BANKS; bank++) begin
@@ -1583,7 +1879,10 @@ module sortie_sb_tb;
     for (int bank = 0; bank < BANKS; bank++) begin
       request_t fillers[$];
       int mark;
+      int mode;
       mark = transfer_mark(bank);
+      mode = l2_mode[bank];
+      l2_mode[bank] = L2_LOW;
       for (int i = 0; i < low_lines; i++) begin
         fillers.push_back(fixed_store(bank, next_line(), i % 4, filler, '1));
         send(0, fillers[i]);
@@ -1593,6 +1892,8 @@ module sortie_sb_tb;
         send(0, stores[bank][stores[bank].size() - 1]);
       end
       wait_quiet();
+      expect_status(bank, 32'h0000_013f, 32'h0000_0100 | 32'(LINES), "power_on_lines: bank full");
+      l2_mode[bank] = mode;
       fence_and_wait(1, filler, SCOPE_DEVICE, "power_on_lines");
       for (int i = 0; i < LINES - low_lines; i++) begin
         request_t hit;
@@ -2465,9 +2766,12 @@ module sortie_sb_tb;
       l2_mode[bank] = L2_READY;
     end
 
-    // Fill bank 5 with background draining off
+    // Fill bank 5 with the L2 stopped
+    // A watermark over 25 is taken as 25, so the bank would drain above it
+    // if the L2 took data.
     $display("PROGRESS cycle %0d: filling bank 5", now());
-    set_control(5, 63, 1'b0);
+    set_control(5, WATERMARK_MAX, 1'b0);
+    l2_mode[5] = L2_LOW;
     acked = u_scoreboard.responses_seen[0];
     for (int line = 0; line < 40; line++) begin
       send(0, store(5, line, line % 4, 2, SCOPE_WORKGROUP));
@@ -2497,6 +2801,7 @@ module sortie_sb_tb;
 
     // Release the bank through its watermark
     set_control(5, WATERMARK_RESET, 1'b0);
+    l2_mode[5] = L2_READY;
     wait_quiet();
     expect_status(5, 32'h0000_013f, 32'(WATERMARK_RESET), "bank drained to its watermark");
 
@@ -3775,7 +4080,7 @@ module sortie_sb_tb;
         0: begin packet.addr = REG_ID; expected.push_back(id_value(node)); end
         1: begin packet.addr = REG_CONTROL; expected.push_back(reset_control); end
         2: begin packet.write = 1'b1; packet.addr = REG_CONTROL; packet.data = 32'hffff_ffff; expected.push_back(packet.data); end
-        3: begin packet.addr = REG_CONTROL; expected.push_back(node == TOP_NODE ? 32'h0 : 32'h0000_013f); end
+        3: begin packet.addr = REG_CONTROL; expected.push_back(node == TOP_NODE ? 32'h0 : control_value(WATERMARK_MAX, 1'b1)); end
         4: begin packet.write = 1'b1; packet.addr = REG_CONTROL; packet.data = control_value(9, 0); expected.push_back(packet.data); end
         5: begin packet.addr = REG_CONTROL; expected.push_back(node == TOP_NODE ? 32'h0 : control_value(9, 0)); end
         6: begin packet.write = 1'b1; packet.addr = REG_ID; packet.data = 32'h0; expected.push_back(packet.data); end
@@ -4142,8 +4447,334 @@ module sortie_sb_tb;
     set_control_all(WATERMARK_RESET, 1'b0);
   endtask
 
-  // Run the test named on the command line
+  // Watermark over the hold point with a bank full of system lines
+  // Source 6 fills the bank with 26 system-scope lines after a CONTROL write
+  // of the given watermark. Its next store to the bank then meets the
+  // store-hold at the head of port 0, its probe at the head of port 1 waits
+  // behind that store, and fences of sources 7 and 8 queue behind both. No
+  // fence drains a system line, so every request stays queued unless the
+  // bank drains to 25 lines by itself. The run has no bound of its own here:
+  // the scoreboard's watchdog stops it when nothing moves.
+  task automatic case_watermark_hold(int bank, int watermark);
+    request_t lines[$];
+    logic [34:0] sectors[$];
+    int done_before[3];
+    int fence_sources[3];
+    string what;
+    int other;
+    int mark;
+    longint start;
+    what = $sformatf("watermark_hold of %0d on bank %0d", watermark, bank);
+    $display("PROGRESS cycle %0d: case %s", now(), what);
+    other = (bank + 1) % BANKS;
+    l2_mode[bank] = L2_READY;
+    l2_mode[other] = L2_READY;
+    fence_sources = '{6, 7, 8};
+
+    // Give the fencing sources lines to drain in the next bank
+    send(1, fixed_store(other, next_line(), 0, 7, '1, SCOPE_WORKGROUP));
+    send(1, fixed_store(other, next_line(), 1, 8, '1, SCOPE_DEVICE));
+    wait_quiet();
+
+    // Write the watermark and fill the bank with 26 system lines
+    set_control(bank, watermark, 1'b0);
+    mark = transfer_mark(bank);
+    for (int i = 0; i < WATERMARK_MAX + 1; i++) begin
+      lines.push_back(fixed_store(bank, next_line(), i % 4, 6, '1, SCOPE_SYSTEM));
+      send(0, lines[i]);
+    end
+    wait_quiet();
+
+    // Queue the next store, a later probe of its source and the fences
+    foreach (fence_sources[i]) begin
+      done_before[i] = u_scoreboard.done_count[fence_sources[i]];
+    end
+    start = now();
+    lines.push_back(fixed_store(bank, next_line(), 0, 6, '1, SCOPE_SYSTEM));
+    send(0, lines[lines.size() - 1]);
+    tick(3);
+    send(1, probe(other, 0, 0, 6));
+    send(1, make_fence(4'd7, SCOPE_DEVICE));
+    send(0, make_fence(4'd8, SCOPE_SYSTEM));
+    send(1, make_fence(4'd6, SCOPE_SYSTEM));
+    for (int i = 0; i < 4; i++) begin
+      lines.push_back(fixed_store(bank, next_line(), i, 6, '1, SCOPE_SYSTEM));
+      send(0, lines[lines.size() - 1]);
+    end
+
+    // Wait for every fence
+    foreach (fence_sources[i]) begin
+      while (u_scoreboard.done_count[fence_sources[i]] == done_before[i]) begin
+        tick();
+      end
+    end
+    $display("PROGRESS %s: every fence done %0d cycles after the next store was sent", what, now() - start);
+    wait_quiet();
+    tick(50);
+
+    // Check that the oldest lines drained and 25 stay
+    for (int i = 0; i < lines.size() - WATERMARK_MAX; i++) begin
+      sectors.push_back(lines[i].addr[39:5]);
+    end
+    expect_transfers(bank, mark, sectors, 1, what);
+    expect_status(bank, 32'h0000_013f, 32'(WATERMARK_MAX), $sformatf("%s: 25 lines kept", what));
+    expect_register(bank, REG_CONTROL, control_value(WATERMARK_MAX, 1'b0), what);
+
+    // Flush the system lines
+    set_control(bank, watermark, 1'b1);
+    wait_source_drained(6, 1000, what);
+    set_control(bank, WATERMARK_RESET, 1'b0);
+    tick(ACCEPT_WAIT);
+    expect_status(bank, 32'h0000_0f3f, 32'h0000_0c00, $sformatf("%s: bank empty", what));
+  endtask
+
+  // Drain a full bank to 25 lines after each watermark over 25
+  // The L2 is stopped while 30 system lines fill the bank under the reset
+  // watermark, so the two oldest lines wait in the drain. Once the L2 takes
+  // data again, exactly the five oldest lines must leave, in order.
+  task automatic case_watermark_saturation(int bank);
+    int values[3];
+    values = '{WATERMARK_MAX + 1, 40, 63};
+    foreach (values[v]) begin
+      request_t lines[$];
+      logic [34:0] sectors[$];
+      string what;
+      int mark;
+      what = $sformatf("watermark_saturation of %0d on bank %0d", values[v], bank);
+      $display("PROGRESS cycle %0d: case %s", now(), what);
+
+      // Fill the bank with the L2 stopped
+      l2_mode[bank] = L2_LOW;
+      mark = transfer_mark(bank);
+      for (int i = 0; i < LINES; i++) begin
+        lines.push_back(fixed_store(bank, next_line(), i % 4, 12, '1, SCOPE_SYSTEM));
+        send(v % 2, lines[i]);
+      end
+      wait_quiet();
+      expect_status(bank, 32'h0000_013f, 32'h0000_0100 | 32'(LINES), $sformatf("%s: bank full", what));
+
+      // Write the watermark, read it back and let the L2 take data
+      set_control(bank, values[v], 1'b0);
+      expect_register(bank, REG_CONTROL, control_value(WATERMARK_MAX, 1'b0), what);
+      l2_mode[bank] = L2_READY;
+      tick(200);
+      for (int i = 0; i < LINES - WATERMARK_MAX; i++) begin
+        sectors.push_back(lines[i].addr[39:5]);
+      end
+      expect_transfers(bank, mark, sectors, 1, what);
+      expect_status(bank, 32'h0000_013f, 32'(WATERMARK_MAX), $sformatf("%s: 25 lines kept", what));
+
+      // Flush the rest and read the flush bit back
+      set_control(bank, values[v], 1'b1);
+      expect_register(bank, REG_CONTROL, control_value(WATERMARK_MAX, 1'b1), $sformatf("%s with flush", what));
+      wait_source_drained(12, 1000, what);
+      set_control(bank, WATERMARK_RESET, 1'b0);
+      tick(ACCEPT_WAIT);
+      expect_status(bank, 32'h0000_0f3f, 32'h0000_0c00, $sformatf("%s: bank empty", what));
+    end
+  endtask
+
+  // Read back every watermark value and the other CONTROL bits
+  // Node 0 takes all 64 values, the other banks the values around the limit,
+  // and the top node ignores every write. Bit 6 lies outside the field, so
+  // it neither saturates the field nor reads back.
+  task automatic case_watermark_values();
+    $display("PROGRESS cycle %0d: case watermark_values", now());
+    for (int node = 0; node < RING_NODES; node++) begin
+      ring_packet_t packets[$];
+      logic [31:0] data[$];
+      logic [31:0] expected[$];
+      logic [31:0] written[$];
+      int lost;
+      for (int value = 0; value < 64; value++) begin
+        if (node == 0 || value <= 1 || (value >= WATERMARK_MAX - 1 && value <= WATERMARK_MAX + 2) || value >= 62) begin
+          written.push_back(32'(value));
+        end
+      end
+      written.push_back(32'hffff_ffff);
+      written.push_back(32'hffff_fec0 | 32'(WATERMARK_MAX));
+      written.push_back(32'h0000_0140);
+      written.push_back(32'h0000_0040 | 32'(WATERMARK_MAX));
+      written.push_back(32'h0000_0040 | 32'(WATERMARK_MAX + 1));
+      written.push_back(32'h0000_0080 | 32'(WATERMARK_RESET));
+
+      // Write and read each value in one batch
+      foreach (written[i]) begin
+        ring_packet_t packet;
+        logic [5:0] field;
+        packet.node = 4'(node);
+        packet.addr = REG_CONTROL;
+        packet.write = 1'b1;
+        packet.data = written[i];
+        packets.push_back(packet);
+        expected.push_back(written[i]);
+        packet.write = 1'b0;
+        packet.data = $urandom();
+        packets.push_back(packet);
+        field = written[i][5:0] > 6'(WATERMARK_MAX) ? 6'(WATERMARK_MAX) : written[i][5:0];
+        expected.push_back(node == TOP_NODE ? 32'h0 : {23'd0, written[i][8], 2'd0, field});
+      end
+      u_ring.transact_batch(packets, data, lost);
+      if (lost > 0) begin
+        fail($sformatf("watermark_values: %0d ring packets to node %0d were lost", lost, node));
+      end
+      foreach (packets[i]) begin
+        if (data[i] != expected[i]) begin
+          fail($sformatf("watermark_values: node %0d packet %0d (write %0d) returned %08h, expected %08h", node, i,
+                         packets[i].write, data[i], expected[i]));
+        end
+      end
+    end
+    set_control_all(WATERMARK_RESET, 1'b0);
+
+    // Check what each reset leaves in CONTROL after a saturated write
+    set_control(0, 63, 1'b1);
+    reset_pulse(1'b1, 1'b0, 40.0);
+    tick(30);
+    check_initial_credits();
+    expect_register(0, REG_CONTROL, control_value(WATERMARK_MAX, 1'b1), "watermark_values: after a core reset");
+    reset_pulse(1'b0, 1'b1, 40.0);
+    repeat (4 + 10) @(posedge ring_clk);
+    expect_register(0, REG_CONTROL, control_value(WATERMARK_RESET, 1'b0), "watermark_values: after a ring reset");
+  endtask
+
+  // Write watermarks over 25 to a bank while traffic runs
+  // Sources 1 to 4 store at system scope to 12 lines each in the bank, which
+  // no fence drains and no other source takes, while the other banks take
+  // random traffic. Every write must read back as 25, and the bank must end
+  // with exactly 25 lines.
+  task automatic case_watermark_in_traffic(int bank);
+    int values[4];
+    bit traffic_stop;
+    values = '{40, 63, WATERMARK_MAX + 1, 63};
+    $display("PROGRESS cycle %0d: case watermark_in_traffic on bank %0d", now(), bank);
+    for (int b = 0; b < BANKS; b++) begin
+      l2_mode[b] = L2_RANDOM;
+      l2_ready_percent[b] = 70;
+    end
+    traffic_stop = 0;
+    fork
+      begin
+        int count;
+        count = 0;
+        while (!traffic_stop) begin
+          for (int port = 0; port < 2; port++) begin
+            while (request_queue[port].size() < 4) begin
+              if (count % 3 == 2) begin
+                send(port, store((bank + 1 + count % 7) % BANKS, $urandom_range(0, 30), $urandom_range(0, 3), 9 + port,
+                                 SCOPE_SYSTEM));
+              end else if (count % 5 == 4) begin
+                send(port, probe(bank, 600 + $urandom_range(0, 47), $urandom_range(0, 3), 10));
+              end else begin
+                send(port, fixed_store(bank, 600 + 12 * (count % 4) + $urandom_range(0, 11), $urandom_range(0, 3),
+                                       1 + count % 4, random_mask(), SCOPE_SYSTEM));
+              end
+              count++;
+            end
+          end
+          tick();
+        end
+      end
+      begin
+        foreach (values[i]) begin
+          tick(150);
+          set_control(bank, values[i], 1'b0);
+          expect_register(bank, REG_CONTROL, control_value(WATERMARK_MAX, 1'b0),
+                          $sformatf("watermark_in_traffic: write of %0d", values[i]));
+        end
+        tick(300);
+        traffic_stop = 1;
+      end
+    join
+    wait_quiet();
+    for (int b = 0; b < BANKS; b++) begin
+      l2_mode[b] = L2_READY;
+    end
+    tick(200);
+    expect_status(bank, 32'h0000_013f, 32'(WATERMARK_MAX), "watermark_in_traffic: 25 lines kept");
+    flush_and_check();
+  endtask
+
+  // Write a watermark over 25 in every ring cycle of the CONTROL handshake
+  // The handshake loads its held copy only while idle, a few ring cycles
+  // apart, so writes sent at six consecutive ring-cycle offsets meet every
+  // point of it, the cycle in which a transfer starts included. Each round
+  // first drains the bank to 20 lines, so that a lost write shows as 20
+  // lines and an unsaturated one as 26 after six more stores.
+  task automatic case_watermark_handshake(int bank);
+    $display("PROGRESS cycle %0d: case watermark_handshake on bank %0d", now(), bank);
+    l2_mode[bank] = L2_READY;
+    set_control(bank, WATERMARK_MAX, 1'b0);
+    for (int i = 0; i < WATERMARK_MAX; i++) begin
+      send(i % 2, fixed_store(bank, next_line(), i % 4, 13, '1, SCOPE_SYSTEM));
+    end
+    wait_quiet();
+    for (int offset = 0; offset < 6; offset++) begin
+      string what;
+      what = $sformatf("watermark_handshake at offset %0d", offset);
+
+      // Drain to 20 lines
+      set_control(bank, WATERMARK_MAX - 5, 1'b0);
+      tick(100);
+      expect_status(bank, 32'h0000_013f, 32'(WATERMARK_MAX - 5), $sformatf("%s: 20 lines kept", what));
+
+      // Write 63 at the offset and add six lines
+      while (u_ring.ring_edge % 6 != offset) begin
+        @(posedge ring_clk);
+      end
+      set_control(bank, 63, 1'b0);
+      expect_register(bank, REG_CONTROL, control_value(WATERMARK_MAX, 1'b0), what);
+      for (int i = 0; i < 6; i++) begin
+        send(0, fixed_store(bank, next_line(), i % 4, 13, '1, SCOPE_SYSTEM));
+      end
+      wait_quiet();
+      tick(50);
+      expect_status(bank, 32'h0000_013f, 32'(WATERMARK_MAX), $sformatf("%s: 25 lines kept", what));
+    end
+    set_control(bank, WATERMARK_MAX, 1'b1);
+    wait_source_drained(13, 1000, "watermark_handshake");
+    set_control(bank, WATERMARK_RESET, 1'b0);
+  endtask
+
+  // Watermark writes over the hold point
+  task automatic test_watermark();
+    logic [31:0] values[$];
+    for (int bank = 0; bank < BANKS; bank++) begin
+      l2_mode[bank] = L2_READY;
+    end
+
+    // Check the reset value of every node
+    read_all(REG_CONTROL, values);
+    for (int node = 0; node < RING_NODES; node++) begin
+      if (values[node] != (node == TOP_NODE ? 32'h0 : control_value(WATERMARK_RESET, 1'b0))) begin
+        fail($sformatf("node %0d CONTROL reads %08h after reset", node, values[node]));
+      end
+    end
+
+    case_watermark_hold(0, WATERMARK_MAX + 1);
+    case_watermark_hold(5, 63);
+    case_watermark_saturation(0);
+    case_watermark_values();
+    case_watermark_in_traffic(0);
+    case_watermark_handshake(0);
+    flush_and_check();
+  endtask
+
+  // Split a list of test names at its commas
+  function automatic void split_names(string list, ref string names[$]);
+    int first;
+    first = 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list[i] == ",") begin
+        names.push_back(list.substr(first, i - 1));
+        first = i + 1;
+      end
+    end
+  endfunction
+
+  // Run the tests named on the command line, in their order
   initial begin
+    string names[$];
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", core_period));
@@ -4154,21 +4785,26 @@ module sortie_sb_tb;
     scan_in = 8'($urandom());
     $display("PROGRESS test %s seed %0d core period %0.3f ns", test_name, seed, core_period);
     power_on_reset();
-    case (test_name)
-      "workload": test_workload();
-      "latency": test_latency();
-      "fences": test_fences();
-      "sharing": test_sharing();
-      "holds": test_holds();
-      "backpressure": test_backpressure();
-      "credits": test_credits();
-      "order": test_order();
-      "polling": test_polling();
-      "resets": test_resets();
-      "ring": test_ring();
-      "model": test_model();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    split_names(test_name, names);
+    foreach (names[i]) begin
+      $display("PROGRESS cycle %0d: test %s", now(), names[i]);
+      case (names[i])
+        "workload": test_workload();
+        "latency": test_latency();
+        "fences": test_fences();
+        "sharing": test_sharing();
+        "holds": test_holds();
+        "backpressure": test_backpressure();
+        "credits": test_credits();
+        "order": test_order();
+        "polling": test_polling();
+        "resets": test_resets();
+        "ring": test_ring();
+        "model": test_model();
+        "watermark": test_watermark();
+        default: fail($sformatf("unknown test %s", names[i]));
+      endcase
+    end
     finish_run();
   end
 
