--- a/tb/gsoa_tb_pkg.sv
+++ b/tb/gsoa_tb_pkg.sv
@@ -180,6 +180,8 @@
 
     entry_t      stream[$];
     int          port_next[2];
+    int          last_load;
+    longint      last_load_edge;
     int          resolve_next;
     bit          stopped;
     bit          tag_error;
@@ -209,6 +211,8 @@
       stream.delete();
       port_next[0] = 0;
       port_next[1] = 0;
+      last_load = -1;
+      last_load_edge = -1;
       resolve_next = 0;
       stopped = 0;
       tag_error = 0;
@@ -355,6 +359,22 @@
                                 describe(data), stopped));
         return;
       end
+
+      // one load a cycle, in primitive order, into every port that the triangle is bound for
+      if (j < last_load)
+        bench_error($sformatf("edge %0d: %s offered %s after a later triangle was loaded at edge %0d", edge_number,
+                              name, describe(data), last_load_edge));
+      else if (j == last_load && edge_number != last_load_edge)
+        bench_error($sformatf("edge %0d: %s offered %s, which the other port had loaded at edge %0d", edge_number,
+                              name, describe(data), last_load_edge));
+      else if (j > last_load && edge_number == last_load_edge)
+        bench_error($sformatf("edge %0d: %s offered %s in the cycle of another triangle's load", edge_number, name,
+                              describe(data)));
+      if (j > last_load) begin
+        last_load = j;
+        last_load_edge = edge_number;
+      end
+
       if (port == 0) stream[j].on_setup = 1;
       else stream[j].on_so = 1;
       if (stream[j].offered < 0 || stream[j].offered > edge_number) stream[j].offered = edge_number;
--- a/tb/gsoa_tb.sv
+++ b/tb/gsoa_tb.sv
@@ -5,6 +5,7 @@
 
   // run options
   string  test_name;
+  string  next_test;
   int     seed;
   bit     trace;
   real    period_ns = 0.0;
@@ -287,7 +288,6 @@
     bit        lost = since_fall <= LOST_EDGES;
     bit        power_up;
     bit        fresh [2];
-    bit        both_ready_before;
     logic      out_valid [2];
     logic      out_ready [2];
     triangle_t out_data [2];
@@ -362,8 +362,8 @@
       if (traffic.token_queue.size() > 0) void'(traffic.token_queue.pop_front());
     end
 
-    // setup and stream-out
-    both_ready_before = previous_ready[0] && previous_ready[1];
+    // Setup and stream-out. A port with a triangle pending keeps it, and the model holds each new triangle to its
+    // binding and to one load a cycle in primitive order, so a port that is not bound may run behind.
     for (int p = 0; p < 2; p++) begin
       string name = p == 0 ? "setup" : "stream-out";
       fresh[p] = 0;
@@ -371,8 +371,6 @@
       if (previous_valid[p] && !previous_ready[p] && (out_valid[p] !== 1'b1 || out_data[p] !== previous_data[p]))
         bench_error($sformatf("edge %0d: %s dropped or changed a triangle before it was taken", n, name));
       fresh[p] = out_valid[p] === 1'b1 && !(previous_valid[p] && !previous_ready[p]);
-      if (fresh[p] && !both_ready_before)
-        bench_error($sformatf("edge %0d: %s loaded a triangle after a cycle in which a ready was low", n, name));
       if (fresh[p]) begin
         if (trace) $display("edge %0d: %s offers %s", n, name, describe(out_data[p]));
         model.offer(p, out_data[p], n);
@@ -467,6 +465,7 @@
 
   longint         hclk_count;
   realtime        last_hclk_edge;
+  realtime        first_hclk_edge;
   bit             ahb_owned;
   bit             ahb_decoys;
   int             ahb_epoch;
@@ -493,6 +492,7 @@
       @(posedge hclk);
       hclk_count++;
       last_hclk_edge = $realtime;
+      if (hclk_count == 1) first_hclk_edge = $realtime;
     end
   end
 
@@ -1567,6 +1567,121 @@
     check_registers();
   endtask
 
+  // Setup takes stream 0 and stream-out stream 1. The held port's ready is low while it keeps the one triangle of
+  // invocation A pending, and the long strip S behind A, bound only for the other port, must go on past it. B, the
+  // next triangle for the held port, then waits for it, and so does D behind B. The records are in the block before
+  // the tokens, and invocation L leads, so that the merge finds A and S waiting. The held port is idle with its
+  // ready low for no longer than the sink rule allows, because its ready never waits for valid.
+  task automatic held_port_case(int held);
+    int order[$] = '{0, 1, 2, 3};
+    int held_stream = held == 0 ? 0 : 1;
+    int free_stream = 1 - held_stream;
+    string held_name = held == 0 ? "setup" : "stream-out";
+    string free_name = held == 0 ? "stream-out" : "setup";
+    int clusters[$];
+    logic [13:0] tags[$];
+    int lengths[$];
+    int streams[$];
+    int first;
+    longint hold_edge;
+    longint release_edge;
+    order.shuffle();
+    if (model.open_tokens() != 0) bench_error("held port case started with tokens still waiting");
+
+    lengths = '{22};
+    streams = '{free_stream};
+    clusters.push_back(order[2]);
+    tags.push_back(traffic.push_invocation(order[2], lengths, streams));
+    lengths = '{3};
+    streams = '{held_stream};
+    clusters.push_back(order[0]);
+    tags.push_back(traffic.push_invocation(order[0], lengths, streams));
+    lengths = '{$urandom_range(40, 72)};
+    streams = '{free_stream};
+    clusters.push_back(order[1]);
+    tags.push_back(traffic.push_invocation(order[1], lengths, streams));
+    lengths = '{3};
+    streams = '{held_stream};
+    clusters.push_back(order[2]);
+    tags.push_back(traffic.push_invocation(order[2], lengths, streams));
+    lengths = '{$urandom_range(10, 30)};
+    streams = '{free_stream};
+    clusters.push_back(order[3]);
+    tags.push_back(traffic.push_invocation(order[3], lengths, streams));
+    wait_cycles(120);
+
+    // the held port's ready falls while L's last triangles go out, a few cycles ahead of A
+    first = model.token_log.size();
+    foreach (clusters[i]) traffic.push_token(clusters[i], tags[i]);
+    while (model.token_log.size() <= first || model.stream[model.token_log[first].last_entry - 4].offered < 0)
+      @(posedge clk);
+    hold_edge = edge_count;
+    ready_hold[held] = 1;
+    wait_cycles(260);
+    release_edge = edge_count;
+    ready_hold[held] = 0;
+    wait_idle();
+
+    if (model.token_log.size() < first + 5) begin
+      bench_error("held port case: not every token retired");
+      return;
+    end
+    begin
+      token_log_t log_a = model.token_log[first + 1];
+      token_log_t log_s = model.token_log[first + 2];
+      token_log_t log_b = model.token_log[first + 3];
+      entry_t a = model.stream[log_a.first_entry];
+      entry_t b = model.stream[log_b.first_entry];
+      bit a_held = held == 0 ? a.on_setup && !a.on_so : a.on_so && !a.on_setup;
+      bit b_held = held == 0 ? b.on_setup && !b.on_so : b.on_so && !b.on_setup;
+      if (!a_held || a.offered < 0 || a.offered >= release_edge)
+        bench_error($sformatf("held port case: A reached %s at edge %0d, expected before edge %0d while its ready was low",
+                              held_name, a.offered, release_edge));
+      else if (a.offered - hold_edge > 8)
+        bench_error($sformatf("held port case: %s held its ready low for %0d cycles with nothing offered", held_name,
+                              a.offered - hold_edge));
+      for (int j = log_s.first_entry; j <= log_s.last_entry; j++) begin
+        entry_t s = model.stream[j];
+        longint expected = a.offered + 1 + (j - log_s.first_entry);
+        if (held == 1 && s.accepted_setup != expected)
+          bench_error($sformatf("edge %0d: setup took triangle %0d of the waiting strip with stream-out held, expected edge %0d",
+                                s.accepted_setup, j - log_s.first_entry, expected));
+        if (s.offered < 0 || s.offered >= release_edge)
+          bench_error($sformatf("edge %0d: %s was offered triangle %0d of the strip after %s was released at edge %0d",
+                                s.offered, free_name, j - log_s.first_entry, held_name, release_edge));
+      end
+      if (!b_held || b.offered <= release_edge)
+        bench_error($sformatf("edge %0d: B reached %s, which held A from edge %0d to edge %0d", b.offered, held_name,
+                              a.offered, release_edge));
+      $display("held port case: %s held from edge %0d to %0d with A pending from edge %0d, %s took the %0d triangles of S at edges %0d to %0d, B followed at edge %0d",
+               held_name, hold_edge, release_edge, a.offered, free_name, log_s.last_entry - log_s.first_entry + 1,
+               model.stream[log_s.first_entry].offered, model.stream[log_s.last_entry].offered, b.offered);
+    end
+  endtask
+
+  task automatic run_so_behind();
+    logic [31:0] controls[$] = '{32'h21, 32'h31, 32'h23, 32'h65, 32'hF1, 32'h03};
+    start_run(32'h21);
+    set_traffic(0, 0, 100, 100);
+    for (int i = 0; i < 6; i++) held_port_case(i % 3 == 2 ? 0 : 1);
+    check_registers();
+
+    // interleaved streams with long stalls on either port
+    set_traffic(10, 10, 70, 70);
+    foreach (controls[i]) begin
+      write_register(ADDR_CONTROL, controls[i]);
+      traffic.push_random_traffic(24, 4'hF, 40);
+      repeat (6) begin
+        wait_cycles($urandom_range(20, 80));
+        ready_hold[$urandom_range(1)] ^= 1;
+      end
+      ready_hold[0] = 0;
+      ready_hold[1] = 0;
+      wait_idle();
+      check_registers();
+    end
+  endtask
+
   task automatic run_binding();
     logic [31:0] controls[$] = '{32'h01, 32'h03, 32'h05, 32'h07, 32'hF0, 32'h00, 32'h1F, 32'h2C, 32'h93, 32'h41,
                                  32'hA6, 32'h50};
@@ -2130,28 +2245,17 @@
     if (value != case_counts[19]) bench_error($sformatf("STATUS reads %08h, the vectors expect %08h", value, case_counts[19]));
   endtask
 
-  // main
-  initial begin
-    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-    if (!$value$plusargs("seed=%d", seed)) seed = 1;
-    trace = $test$plusargs("trace");
-    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
-    hclk_period_ns = 2.5;
-    early_ns = period_ns * 0.05;
-    drive_ns = period_ns * 0.2;
-    guard_ns = period_ns * 0.05;
-    hclk_decoy_ns = 0.2;
-    hclk_drive_ns = 0.3;
-    hclk_guard_ns = 0.1;
+  // A test starts from a new model and new stimulus, with every setting of the bench as at time zero. The pins'
+  // monitors and the record of earlier resets go on, so a later test's start_run is checked as a core reset.
+  realtime test_start_time;
+  int      test_count;
+
+  task automatic run_test();
+    test_start_time = $realtime;
+    test_count++;
     void'($urandom(seed));
     model = new();
     traffic = new();
-    error_count = 0;
-    fall_edge = 1;
-    rise_edge = 0;
-    fall_time = 0;
-    rise_time = -1;
-    first_release_done = 0;
     ahb_owned = 0;
     ahb_decoys = 0;
     bus_nonseq = 0;
@@ -2159,15 +2263,20 @@
     watched_cluster = -1;
     last_offer_edge = -100;
     log_setup_edges = 0;
+    setup_edges.delete();
     setup_first_edge = -1;
     setup_transfers = 0;
     compare_expected = 0;
+    expected_port[0].delete();
+    expected_port[1].delete();
+    late_errors.delete();
+    foreach (wait_checks[k]) wait_checks[k] = 0;
+    ready_hold[0] = 0;
+    ready_hold[1] = 0;
     set_traffic(0, 0, 100, 100);
     scan_en = 0;
     test_mode = 0;
     scan_in = '0;
-    rst_n = 1;
-    hresetn = 1;
     $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
     case (test_name)
       "workload": run_workload();
@@ -2177,6 +2286,7 @@
       "errors": run_errors();
       "stalls": run_stalls();
       "binding": run_binding();
+      "so_behind": run_so_behind();
       "core_reset": run_core_reset();
       "fabric_reset": run_fabric_reset();
       "registers": run_registers();
@@ -2185,15 +2295,74 @@
     endcase
     $display("wait states checked: %0d word accesses after two or more idle cycles, %0d after fewer, %0d other accesses",
              wait_checks[0], wait_checks[1], wait_checks[2]);
+  endtask
+
+  // A chained test starts at a falling edge of clk with the same time to the next hclk edge as at time zero, so that
+  // the reset edges of its start_run meet both clocks as in a run of its own.
+  task automatic align_with_time_zero();
+    realtime phase = hclk_period_ns - first_hclk_edge;
+    for (int cycle = 0; cycle < 20000; cycle++) begin
+      realtime offset;
+      @(negedge clk);
+      offset = $realtime - last_hclk_edge - phase;
+      if (offset > -0.0005 && offset < 0.0005) return;
+    end
+    bench_error("no falling edge of clk met the phase of hclk at time zero");
+  endtask
+
+  // main
+  initial begin
+    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    if (!$value$plusargs("then=%s", next_test)) next_test = "";
+    if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    trace = $test$plusargs("trace");
+    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
+    hclk_period_ns = 2.5;
+    early_ns = period_ns * 0.05;
+    drive_ns = period_ns * 0.2;
+    guard_ns = period_ns * 0.05;
+    hclk_decoy_ns = 0.2;
+    hclk_drive_ns = 0.3;
+    hclk_guard_ns = 0.1;
+    error_count = 0;
+    fall_edge = 1;
+    rise_edge = 0;
+    fall_time = 0;
+    rise_time = -1;
+    first_release_done = 0;
+    rst_n = 1;
+    hresetn = 1;
+    run_test();
+
+    // a second test, from a reset of both domains
+    if (next_test != "") begin
+      string first_test;
+      int first_errors;
+      first_test = test_name;
+      first_errors = error_count;
+      if (!rst_n || !hresetn || inputs_busy() || setup_valid === 1'b1 || so_valid === 1'b1)
+        bench_error($sformatf("test %s left a reset asserted or traffic in flight, which test %s would meet", test_name,
+                              next_test));
+      align_with_time_zero();
+      test_name = next_test;
+      run_test();
+      $display("test %s ended with %0d errors, test %s with %0d", first_test, first_errors, test_name,
+               error_count - first_errors);
+    end
     if (error_count == 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
     $finish;
   end
 
+  // every test of a run has its own allowance of core cycles
   initial begin
+    int count;
     watchdog_cycles = 300000;
     #1;
-    #(period_ns * watchdog_cycles);
+    do begin
+      count = test_count;
+      #(test_start_time + 1 + period_ns * watchdog_cycles - $realtime);
+    end while (test_count != count);
     bench_error($sformatf("watchdog: test %s still running after %0d core cycles", test_name, watchdog_cycles));
     $display("BENCH FAIL");
     $finish;
