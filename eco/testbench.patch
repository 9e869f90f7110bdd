--- a/tb/nma_ref.sv
+++ b/tb/nma_ref.sv
@@ -351,4 +351,16 @@
     return r;
   endfunction
 
+  // error counters: events count up to 0xFFFF, a write loads its value, and a read returns the count and
+  // leaves only an event of its own edge
+  localparam logic [15:0] COUNT_MAX = 16'hFFFF;
+
+  function automatic logic [15:0] count_events(logic [15:0] count, int events);
+    return int'(count) + events >= int'(COUNT_MAX) ? COUNT_MAX : count + 16'(events);
+  endfunction
+
+  function automatic logic [15:0] count_after_read(bit event_at_read);
+    return {15'd0, event_at_read};
+  endfunction
+
 endpackage
--- a/tb/nma_tb.sv
+++ b/tb/nma_tb.sv
@@ -162,6 +162,11 @@
   bit correct_enable = 1;
   bit poison_data = 0;
 
+  // error counter model, CORRECTED then UNCORRECTABLE: the value left by the last read, write or reset, and
+  // the scheduler's count of those fill sectors at that point
+  logic [15:0] counter_value [2] = '{16'h0000, 16'h0000};
+  int counter_seen [2] = '{0, 0};
+
   // request driver
   request_t request_queue [$];
   request_t current;
@@ -235,6 +240,15 @@
   bit ring_expect_data;
   logic [15:0] ring_header;
 
+  // ring accesses placed on known edges of clk
+  realtime clk_rise = 0.0;
+  longint clk_period_ps = 1000;
+  longint aligned_phase_ps = -1;
+  longint align_low = -1;
+  longint align_high = -1;
+  int event_edge [2] = '{-1, -1};
+  int next_counter_line = 3100;
+
   // helpers
 
   function automatic logic [63:0] next_random();
@@ -565,6 +579,11 @@
     end
   end
 
+  always @(posedge clk) begin
+    clk_period_ps = longint'(($realtime - clk_rise) * 1000.0);
+    clk_rise = $realtime;
+  end
+
   // ring monitor, packets as {header, data}
   always @(posedge ring_clk) begin
     ring_cycle++;
@@ -742,6 +761,8 @@
     ring_access(0, address, 0, value, error_flag);
     if (error_flag)
       fail($sformatf("ring read of register %02h returned an error", address));
+    else if (address == 8'h02 || address == 8'h03)
+      counter_set(int'(address) - 2, count_after_read(0));
   endtask
 
   task automatic ring_expect(logic [7:0] address, logic [15:0] expected);
@@ -764,8 +785,24 @@
     end
     if (address == 8'h01)
       poison_data = value[0];
+    if (address == 8'h02 || address == 8'h03)
+      counter_set(int'(address) - 2, value);
   endtask
 
+  // the counter model, exact while no counted fill sector is on its way from the scheduler to the counter
+  function automatic int counted_sectors(int counter);
+    return counter == 0 ? sched.corrected_count : sched.uncorrectable_count;
+  endfunction
+
+  function automatic logic [15:0] counter_expected(int counter);
+    return count_events(counter_value[counter], counted_sectors(counter) - counter_seen[counter]);
+  endfunction
+
+  function automatic void counter_set(int counter, logic [15:0] value);
+    counter_value[counter] = value;
+    counter_seen[counter] = counted_sectors(counter);
+  endfunction
+
   // the requests queued here meet the first cycle of req_ready after the reset
   task automatic core_reset(int low_cycles, logic [29:0] first_line, bit with_ring_access = 0);
     logic [15:0] result;
@@ -844,6 +881,8 @@
     poison_data = 0;
     sched.correct_enable = 1;
     sched.clear_counts();
+    counter_set(0, 16'h0000);
+    counter_set(1, 16'h0000);
   endfunction
 
   task automatic check_first_access();
@@ -1204,9 +1243,11 @@
     end
   endfunction
 
+  // each counter twice in a row, the second read finding it cleared by the first
   task automatic check_counters();
-    ring_expect(8'h02, 16'(sched.corrected_count > 16'hFFFF ? 16'hFFFF : sched.corrected_count));
-    ring_expect(8'h03, 16'(sched.uncorrectable_count > 16'hFFFF ? 16'hFFFF : sched.uncorrectable_count));
+    for (int counter = 0; counter < 2; counter++)
+      repeat (2)
+        ring_expect(8'h02 + 8'(counter), counter_expected(counter));
   endtask
 
   task automatic run_ecc();
@@ -1577,11 +1618,16 @@
   task automatic leg_core_reset();
     wait_idle();
     @(negedge clk);
+    quiet_core_reset(8);
+  endtask
+
+  // from a falling edge of clk, with nothing in flight
+  task automatic quiet_core_reset(int low_cycles);
     rst_n = 0;
     ready_low_seen = 0;
     up_fell = 0;
     reset_serial = serial_count;
-    cycles(8);
+    cycles(low_cycles);
     drop_after_core_reset();
     ready_after_reset = -1;
     first_accept_after_reset = -1;
@@ -1906,6 +1952,7 @@
 
     check_victims();
     check_victim_order();
+    check_stalled_misses();
 
     probe_all(line(1501));
   endtask
@@ -2094,6 +2141,85 @@
     end
   endtask
 
+  // a miss behind a hit that waits at P1 for a response slot while the response port is stalled
+  // the victim is chosen a cycle ahead from the lines with nothing in P2 to P8, so behind a hit to the least
+  // recently used idle line the miss waits one edge and takes the next line, while behind a hit to another
+  // line it takes the least recent one at once; the stall leaves the hit's entry number in P2 while P2 is
+  // empty, and an age update from the empty stage would let the miss take the second line an edge early
+  task automatic check_stalled_misses();
+    logic [29:0] holder [64];
+    logic [29:0] order [$];
+    logic [29:0] fresh;
+    int rounds [5][3] = '{'{15, 50, 33}, '{15, 50, 15}, '{50, 15, 50}, '{0, 9, 0}, '{62, 3, 62}};
+    int fillers;
+    int taken;
+    int expected;
+    longint released;
+    longint delay;
+    longint base_delay;
+
+    wait_idle();
+    sched.fetch_log.delete();
+    for (int i = 0; i < 64; i++)
+      read(line(2400 + i), i % 2);
+    wait_idle();
+    if (sched.fetch_log.size() != 64)
+      fail($sformatf("%0d fetches for 64 new lines", sched.fetch_log.size()));
+    foreach (sched.fetch_log[i])
+      holder[sched.fetch_log[i].id] = sched.fetch_log[i].addr;
+
+    foreach (rounds[round]) begin
+      // the first two entries least recent, the rest in a random order
+      order.delete();
+      for (int e = 0; e < 64; e++)
+        if (e != rounds[round][0] && e != rounds[round][1])
+          order.push_back(holder[e]);
+      order.shuffle();
+      order.push_front(holder[rounds[round][1]]);
+      order.push_front(holder[rounds[round][0]]);
+      foreach (order[i])
+        read(order[i], next_random()[0]);
+      wait_idle();
+      cycles(4 + random_below(4));
+
+      // eight hits take every response slot, then the hit and the miss wait at P1
+      sched.fetch_log.delete();
+      rsp_ready_hold_low = 1;
+      fillers = 0;
+      for (int e = 63; e >= 0 && fillers < 8; e--)
+        if (e != rounds[round][0] && e != rounds[round][1] && e != rounds[round][2]) begin
+          read(holder[e], e % 2);
+          fillers++;
+        end
+      read(holder[rounds[round][2]], 0);
+      fresh = line(2500 + round);
+      read(fresh, 0);
+      while (request_queue.size() > 0 || presenting)
+        @(negedge clk);
+      cycles(6 + random_below(4));
+      rsp_ready_hold_low = 0;
+      released = cycle;
+      wait_idle();
+
+      if (sched.fetch_log.size() != 1 || sched.fetch_log[0].addr != fresh) begin
+        fail($sformatf("stalled miss %0d: %0d fetches for one miss", round, sched.fetch_log.size()));
+        continue;
+      end
+      taken = sched.fetch_log[0].id;
+      delay = sched.fetch_log[0].due - released;
+      expected = rounds[round][2] == rounds[round][0] ? rounds[round][1] : rounds[round][0];
+      if (taken != expected)
+        fail($sformatf("miss behind a stalled hit to entry %0d took entry %0d, expected %0d", rounds[round][2], taken,
+                       expected));
+      if (round == 0)
+        base_delay = delay;
+      else if (delay != base_delay + 1)
+        fail($sformatf("miss behind a stalled hit to the least recent entry %0d fetched %0d cycles after the release, %s %0d",
+                       rounds[round][2], delay, "expected one more than behind a hit to another line,", base_delay));
+      holder[taken] = fresh;
+    end
+  endtask
+
   // a core reset alone in mid-traffic
   task automatic run_core_reset();
     int answered_writes;
@@ -2212,8 +2338,10 @@
     ring_expect(8'h01, 16'h0001);
     ring_write(8'h02, 16'hABCD);
     ring_expect(8'h02, 16'hABCD);
+    ring_expect(8'h02, 16'h0000);
     ring_write(8'h03, 16'h1234);
     ring_expect(8'h03, 16'h1234);
+    ring_expect(8'h03, 16'h0000);
     ring_write(8'h00, 16'h0000);
     ring_expect(8'h00, 16'h0000);
     ring_write(8'h00, 16'h0003);
@@ -2260,6 +2388,8 @@
     wait_idle();
     ring_expect(8'h02, 16'hFFFF);
     ring_expect(8'h03, 16'hFFFF);
+    ring_expect(8'h02, 16'h0000);
+    ring_expect(8'h03, 16'h0000);
 
     // a counter written while a fill sector counts in every cycle keeps the written value and the later counts
     for (int counter = 0; counter < 2; counter++) begin
@@ -2315,20 +2445,26 @@
     ring_packets.delete();
     ring_expect(8'h00, 16'h0003);
 
-    // ring reset alone while the core works and a ring read is under way, then an access at the first edge
-    // after the node leaves reset, which is the third after ring_rst_n rises
+    // ring reset alone while the core works and a read of a counter is under way, then an access at the first
+    // edge after the node leaves reset, which is the third after ring_rst_n rises
+    // the request has crossed before the node is cleared, so the register side completes the lost read and
+    // clears the counter: its count is lost, and the master's second try finds the counter cleared
     ring_write(8'h01, 16'h0001);
-    ring_write(8'h02, 16'h0042);
     ring_write(8'h03, 16'h0007);
-    for (int round = 0; round < 2; round++) begin
+    for (int round = 0; round < 4; round++) begin
       longint released;
       int accepted_before;
       int responses_before;
+      logic [7:0] lost;
+      lost = round == 2 ? 8'h03 : 8'h02;
+      ring_write(8'h02, 16'h0042 + 16'(round));
+      if (round == 2)
+        ring_write(8'h03, 16'h0700);
       for (int i = 0; i < 300; i++)
         random_request(line(1810 + random_below(8)), 0, 0);
       cycles(50);
-      ring_send({1'b0, 1'b0, 1'b0, 5'd0, 8'h02}, 16'h0000);
-      repeat (round) @(negedge ring_clk);
+      ring_send({1'b0, 1'b0, 1'b0, 5'd0, lost}, 16'h0000);
+      repeat (round % 3) @(negedge ring_clk);
       accepted_before = accepted_count;
       responses_before = response_count;
       ring_rst_n = 0;
@@ -2338,17 +2474,19 @@
       @(negedge ring_clk);
       if (accepted_count == accepted_before || response_count == responses_before)
         fail("core requests or responses stopped during the ring reset");
+      counter_set(int'(lost) - 2, count_after_read(0));
 
-      if (round == 0)
-        ring_expect(8'h01, 16'h0001);
-      else
-        ring_write(8'h03, 16'h0070);
+      case (round)
+        0: ring_expect(8'h01, 16'h0001);
+        1: ring_write(8'h03, 16'h0070);
+        default: ring_expect(lost, 16'h0000);
+      endcase
       if (ring_sent_cycle != released + 2)
         fail($sformatf("first ring access after the ring reset driven %0d ring cycles after the release, not 2",
                        ring_sent_cycle - released));
       ring_expect(8'h01, 16'h0001);
-      ring_expect(8'h02, 16'h0042);
-      ring_expect(8'h03, round == 0 ? 16'h0007 : 16'h0070);
+      ring_expect(8'h02, round == 2 ? 16'h0044 : 16'h0000);
+      ring_expect(8'h03, round == 0 ? 16'h0007 : (round == 1 ? 16'h0070 : 16'h0000));
       ring_expect(8'h00, 16'h0003);
       if (ring_packets.size() != 0)
         fail("a ring read under way at a ring reset was answered");
@@ -2381,6 +2519,334 @@
     probe_all(line(1812));
   endtask
 
+  // reads that clear the error counters, placed against fill sectors and resets
+
+  // an access that starts from a falling edge of ring_clk meets the register side on an edge of clk, counted
+  // from that start, which moves with the phase of clk there at two points of each period only: where a falling
+  // edge of clk passes the start, and where the request's first sample on clk moves by an edge. Accesses
+  // started inside a window free of both meet the register side on one edge.
+  task automatic ring_align(longint low, longint high);
+    longint phase;
+    int waited;
+    waited = 0;
+    forever begin
+      @(negedge ring_clk);
+      phase = longint'(($realtime - clk_rise) * 1000.0);
+      if (phase >= low && phase <= high)
+        break;
+      if (++waited > 4000) begin
+        fail($sformatf("no falling edge of ring_clk between %0d and %0d ps after a rising edge of clk", low, high));
+        finish_run();
+      end
+    end
+    aligned_phase_ps = phase;
+  endtask
+
+  // misses whose fills the scheduler holds back, every sector with one bad symbol for CORRECTED or two for
+  // UNCORRECTABLE, or with single set only sector 0, which the scheduler sends first
+  task automatic hold_bad_fills(int counter, int lines, bit single);
+    int fetches_before;
+    fetches_before = sched.fetches;
+    sched.rdd_hold = 1;
+    for (int i = 0; i < lines; i++) begin
+      sched.inject(line(next_counter_line), 0, random_bad_symbols(1 + counter));
+      if (!single)
+        sched.inject(line(next_counter_line), 1, random_bad_symbols(1 + counter));
+      read(line(next_counter_line++), 0);
+    end
+    wait_fetches(fetches_before + lines);
+    while (request_queue.size() > 0 || presenting)
+      @(negedge clk);
+    cycles(4);
+  endtask
+
+  // an access to a counter started inside the window, with the held fill sectors leaving the scheduler from
+  // the given falling edge of clk after the window's edge, one sector or all
+  task automatic aligned_access(bit write, int counter, logic [15:0] value, int release_edge, bit single,
+                                output logic [15:0] result);
+    bit error_flag;
+    ring_align(align_low, align_high);
+    fork
+      ring_access(write, 8'h02 + 8'(counter), value, result, error_flag);
+      if (release_edge >= 0) begin
+        repeat (release_edge) @(negedge clk);
+        sched.rdd_limit = single ? 1 : -1;
+        sched.rdd_hold = 0;
+      end
+    join
+    if (error_flag)
+      fail($sformatf("aligned access to register %02h returned an error", 8'h02 + 8'(counter)));
+    sched.rdd_limit = -1;
+    sched.rdd_hold = 0;
+    wait_idle();
+  endtask
+
+  // a read amid bad fill sectors on consecutive edges returns the count up to its own edge, which places that
+  // edge in the stream, and keeps the event of that edge
+  localparam int STREAM_LINES = 12;
+  localparam int STREAM_START = 4;
+
+  task automatic counter_stream(int counter, output int edge_found);
+    logic [7:0] address;
+    logic [15:0] value;
+    int position;
+    address = 8'h02 + 8'(counter);
+    edge_found = -1;
+    ring_write(address, 16'h0100);
+    hold_bad_fills(counter, STREAM_LINES, 0);
+    aligned_access(0, counter, 16'h0000, STREAM_START, 0, value);
+    position = int'(value) - 'h100;
+    if (trace)
+      $display("[%0d] register %02h read at count %0d of the stream, started %0d ps after clk rose", cycle, address,
+               position, aligned_phase_ps);
+    if (position < 1 || position >= 2 * STREAM_LINES) begin
+      fail($sformatf("register %02h read as %04h, so its edge is not inside the stream of %0d counts from 0100",
+                     address, value, 2 * STREAM_LINES));
+      return;
+    end
+    ring_expect(address, count_events(count_after_read(1), 2 * STREAM_LINES - position - 1));
+    edge_found = STREAM_START + position;
+  endtask
+
+  // the window and the edge of a single event that meets the read: streams started near a tenth and near four
+  // tenths of the period after clk rises either agree, and the window between them is free of both points, or
+  // they differ, and the window half a period later is
+  task automatic place_window(int counter);
+    int edges [2];
+    longint phases [2];
+    for (int i = 0; i < 2; i++) begin
+      align_low = longint'(clk_period_ps * (i == 0 ? 0.10 : 0.38));
+      align_high = longint'(clk_period_ps * (i == 0 ? 0.12 : 0.40));
+      counter_stream(counter, edges[i]);
+      phases[i] = aligned_phase_ps;
+    end
+    align_low = phases[0];
+    align_high = phases[1];
+    event_edge[counter] = edges[0];
+    if (edges[0] != edges[1]) begin
+      align_low += clk_period_ps / 2;
+      align_high += clk_period_ps / 2;
+      counter_stream(counter, event_edge[counter]);
+    end
+  endtask
+
+  // one bad fill sector on the edge before an aligned access, on its edge, or on the edge after
+  task automatic counter_event_at(bit write, int counter, int shift, logic [15:0] start);
+    logic [7:0] address;
+    logic [15:0] value;
+    address = 8'h02 + 8'(counter);
+    if (!write)
+      ring_write(address, start);
+    hold_bad_fills(counter, 1, 1);
+    aligned_access(write, counter, start, event_edge[counter] + shift, 1, value);
+    if (write) begin
+      ring_expect(address, shift > 0 ? count_events(start, 1) : start);
+    end else begin
+      if (value !== (shift < 0 ? count_events(start, 1) : start))
+        fail($sformatf("read of register %02h from %04h with an event %0d edges after its own returned %04h", address,
+                       start, shift, value));
+      ring_expect(address, shift < 0 ? count_after_read(0) : (shift == 0 ? count_after_read(1) :
+                  count_events(count_after_read(0), 1)));
+    end
+  endtask
+
+  // a core reset from the given falling edge of clk after an aligned start, which the register side takes
+  // after the reset, refuses with the error bit, or has completed before it, as a read that returns the count
+  // or a write that the reset then clears
+  localparam int TAKEN_AFTER = 0;
+  localparam int REFUSED = 1;
+  localparam int DONE_BEFORE = 2;
+
+  task automatic counter_meets_core_reset(bit write, int counter, int edges, int low_cycles, output int outcome);
+    logic [7:0] address;
+    logic [15:0] start;
+    logic [15:0] written;
+    logic [15:0] value;
+    logic [15:0] left;
+    bit error_flag;
+    address = 8'h02 + 8'(counter);
+    start = 16'h0A00 + 16'(edges);
+    written = 16'h0B00 + 16'(edges);
+    wait_idle();
+    ring_write(address, start);
+    ring_align(align_low, align_high);
+    fork
+      ring_access(write, address, written, value, error_flag);
+      begin
+        repeat (edges) @(negedge clk);
+        quiet_core_reset(low_cycles);
+      end
+    join
+    wait_idle();
+    cycles(20);
+    ring_read(address, left);
+    if (error_flag)
+      outcome = REFUSED;
+    else if (write)
+      outcome = left === written ? TAKEN_AFTER : DONE_BEFORE;
+    else
+      outcome = value === start ? DONE_BEFORE : TAKEN_AFTER;
+    if (error_flag ? (!write && value !== 16'h0000) || left !== 16'h0000 :
+        (write ? left !== written && left !== 16'h0000 : (value !== 16'h0000 && value !== start) || left !== 16'h0000))
+      fail($sformatf("%s of register %02h met by a %s core reset from edge %0d: error %0d data %04h, then %04h",
+                     write ? "write" : "read", address, low_cycles == 0 ? "one-cycle" : "long", edges, error_flag, value,
+                     left));
+    if (trace)
+      $display("[%0d] %s of register %02h met by a %s core reset from edge %0d: outcome %0d", cycle,
+               write ? "write" : "read", address, low_cycles == 0 ? "one-cycle" : "long", edges, outcome);
+  endtask
+
+  task automatic run_counters();
+    logic [15:0] value;
+    bit error_flag;
+    int early;
+    int late;
+    int middle;
+    int outcome;
+    int previous;
+    int first_refused;
+
+    // a read returns the count and clears it, so a second read in a row finds 0 or the counts since
+    for (int counter = 0; counter < 2; counter++) begin
+      for (int i = 0; i < 5; i++) begin
+        sched.inject(line(3000 + 10 * counter + i), 0, random_bad_symbols(1 + counter));
+        if (i % 2)
+          sched.inject(line(3000 + 10 * counter + i), 1, random_bad_symbols(1 + counter));
+        read(line(3000 + 10 * counter + i), i % 2);
+      end
+      wait_idle();
+      ring_expect(8'h02 + 8'(counter), 16'd7);
+      ring_expect(8'h02 + 8'(counter), 16'd0);
+      for (int i = 5; i < 8; i++) begin
+        sched.inject(line(3000 + 10 * counter + i), 1, random_bad_symbols(1 + counter));
+        read(line(3000 + 10 * counter + i), 1);
+      end
+      wait_idle();
+      ring_expect(8'h02 + 8'(counter), 16'd3);
+      ring_expect(8'h02 + 8'(counter), 16'd0);
+    end
+
+    // CTRL, POLICY and the unknown addresses leave the counters alone, and each counter the other
+    ring_write(8'h02, 16'h1111);
+    ring_write(8'h03, 16'h2222);
+    repeat (2) begin
+      ring_expect(8'h00, 16'h0003);
+      ring_expect(8'h01, 16'h0000);
+    end
+    ring_access(0, 8'h04, 16'h0000, value, error_flag);
+    if (!error_flag || value !== 16'h0000)
+      fail($sformatf("read of unknown register 04: error %0d data %04h", error_flag, value));
+    ring_access(0, 8'hFE, 16'h0000, value, error_flag);
+    if (!error_flag || value !== 16'h0000)
+      fail($sformatf("read of unknown register FE: error %0d data %04h", error_flag, value));
+    ring_write(8'h00, 16'h0003);
+    ring_write(8'h01, 16'h0000);
+    ring_expect(8'h03, 16'h2222);
+    ring_expect(8'h02, 16'h1111);
+    ring_write(8'h03, 16'h3333);
+    ring_expect(8'h02, 16'h0000);
+    ring_expect(8'h03, 16'h3333);
+    ring_expect(8'h03, 16'h0000);
+
+    // the read's edge placed in a stream of counts, then one count on the edge before, on that edge and on the
+    // edge after, a read from 0xFFFF with a count on its edge and with none, and a write with a count on the
+    // edge before, on its own and on the edge after
+    place_window(0);
+    if (event_edge[0] < 0)
+      return;
+    counter_stream(1, event_edge[1]);
+    if (event_edge[1] < 0)
+      return;
+    for (int counter = 0; counter < 2; counter++) begin
+      for (int shift = -1; shift <= 1; shift++)
+        counter_event_at(0, counter, shift, 16'h0200);
+      counter_event_at(0, counter, 0, 16'hFFFF);
+      ring_write(8'h02 + 8'(counter), 16'hFFFF);
+      ring_expect(8'h02 + 8'(counter), 16'hFFFF);
+      ring_expect(8'h02 + 8'(counter), 16'h0000);
+      for (int shift = -1; shift <= 1; shift++)
+        counter_event_at(1, counter, shift, 16'h0300);
+    end
+
+    // accesses while the core is in reset answer at once with the error bit and change nothing
+    ring_write(8'h02, 16'h0ABC);
+    ring_write(8'h03, 16'h0DEF);
+    wait_idle();
+    @(negedge clk);
+    rst_n = 0;
+    ready_low_seen = 0;
+    up_fell = 0;
+    reset_serial = serial_count;
+    cycles(30);
+    for (int i = 0; i < 4; i++) begin
+      ring_access(i % 2, 8'h02 + 8'(i / 2), 16'h5A5A, value, error_flag, 12);
+      if (!error_flag || (i % 2 == 0 && value !== 16'h0000))
+        fail($sformatf("%s of register %02h during a core reset: error %0d data %04h", i % 2 ? "write" : "read",
+                       8'h02 + 8'(i / 2), error_flag, value));
+    end
+    drop_after_core_reset();
+    ready_after_reset = -1;
+    first_accept_after_reset = -1;
+    @(negedge clk);
+    rst_n = 1;
+    wait_idle();
+    cycles(20);
+    ring_expect(8'h02, 16'h0000);
+    ring_expect(8'h03, 16'h0000);
+
+    // a core reset alone during a read of each counter: the error bit while the reset is seen before the
+    // read, the count after, and the counter cleared either way; the reset covers the whole access
+    for (int counter = 0; counter < 2; counter++) begin
+      early = 1;
+      late = 72;
+      counter_meets_core_reset(0, counter, early, 40, outcome);
+      if (outcome != REFUSED)
+        fail("read of a counter with the core reset from its start answered without the error bit");
+      counter_meets_core_reset(0, counter, late, 40, outcome);
+      if (outcome != DONE_BEFORE)
+        fail("read of a counter with the core reset long after its start not answered with the count");
+      while (late - early > 1) begin
+        middle = (early + late) / 2;
+        counter_meets_core_reset(0, counter, middle, 40, outcome);
+        if (outcome == REFUSED)
+          early = middle;
+        else if (outcome == DONE_BEFORE)
+          late = middle;
+        else begin
+          fail($sformatf("read of register %02h taken after a long core reset from edge %0d", 8'h02 + 8'(counter),
+                         middle));
+          break;
+        end
+      end
+    end
+
+    // a read and a write of a counter that the register side takes in the first cycle after a core reset of
+    // one cycle ends: from a reset that ends well before the read's edge to one after it
+    previous = TAKEN_AFTER;
+    first_refused = -1;
+    for (int edges = late - 5; edges <= late; edges++) begin
+      counter_meets_core_reset(0, 0, edges, 0, outcome);
+      if (outcome < previous)
+        fail($sformatf("read of CORRECTED met by a core reset of one cycle from edge %0d: outcome %0d after %0d",
+                       edges, outcome, previous));
+      if (outcome == REFUSED && first_refused < 0)
+        first_refused = edges;
+      previous = outcome;
+    end
+    if (first_refused <= late - 5 || previous != DONE_BEFORE) begin
+      fail("the reads met by a core reset of one cycle did not run from one taken after it to one completed before it");
+    end else begin
+      counter_meets_core_reset(1, 1, first_refused - 1, 0, outcome);
+      if (outcome != TAKEN_AFTER)
+        fail("write of UNCORRECTABLE in the first cycle after a core reset of one cycle not taken");
+      counter_meets_core_reset(1, 1, first_refused, 0, outcome);
+      if (outcome != REFUSED)
+        fail("write of UNCORRECTABLE that meets a core reset of one cycle not refused");
+    end
+
+    probe_all(line(3001));
+  endtask
+
   // seeded random mix with stalls
   task automatic run_random();
     int hot;
@@ -2451,7 +2917,10 @@
       "stalls": run_stalls();
       "evict": run_evict();
       "core_reset": run_core_reset();
-      "ring": run_ring();
+      "ring": begin
+        run_ring();
+        run_counters();
+      end
       "random": run_random();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
