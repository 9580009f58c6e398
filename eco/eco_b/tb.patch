--- a/tb/gsoa_tb.sv
+++ b/tb/gsoa_tb.sv
@@ -5,6 +5,7 @@
 
   // run options
   string  test_name;
+  string  next_test;
   int     seed;
   bit     trace;
   real    period_ns = 0.0;
@@ -467,6 +468,7 @@
 
   longint         hclk_count;
   realtime        last_hclk_edge;
+  realtime        first_hclk_edge;
   bit             ahb_owned;
   bit             ahb_decoys;
   int             ahb_epoch;
@@ -493,6 +495,7 @@
       @(posedge hclk);
       hclk_count++;
       last_hclk_edge = $realtime;
+      if (hclk_count == 1) first_hclk_edge = $realtime;
     end
   end
 
@@ -1381,6 +1384,207 @@
     watched_cluster = -1;
   endtask
 
+  // Records that a port must take while nothing leaves its slice: those that the rules admit, in order, then the
+  // first that waits and the one behind it, which fill the port's buffer. The ring starts empty, and the converter
+  // has freed the given number of entries, all of the invocation in front.
+  function automatic int takes_while_held(record_t records[$], int freed);
+    int admitted = 0;
+    int closed = 0;
+    bit open = 0;
+    int count = 0;
+    int limit = 0;
+    foreach (records[i]) begin
+      record_t r = records[i];
+      bit opens = record_first(r) || record_empty(r);
+      int free_entries = 128 - admitted + (freed < admitted ? freed : admitted);
+      int needed = record_max(r) < 128 ? record_max(r) : 128;
+      if (free_entries < 1 || opens && 32 - closed < (open ? 2 : 1) ||
+          record_first(r) && !record_empty(r) && free_entries < needed)
+        return i + 2 < records.size() ? i + 2 : records.size();
+      if (opens && open) closed++;
+      if (record_empty(r)) begin
+        closed++;
+        open = 0;
+      end else if (record_first(r)) begin
+        open = 1;
+        count = 1;
+        limit = record_max(r);
+        admitted++;
+      end else if (open && count < limit) begin
+        count++;
+        admitted++;
+      end
+      if (!record_empty(r) && record_last(r) && open) begin
+        closed++;
+        open = 0;
+      end
+    end
+    return records.size();
+  endfunction
+
+  // records taken at port c since a mark, once the port has taken none for 200 cycles with its source offering
+  task automatic port_stall(int c, longint mark, output longint taken);
+    longint last = model.total[c];
+    int still = 0;
+    int waited = 0;
+    while (still < 200) begin
+      @(posedge clk);
+      waited++;
+      if (model.total[c] != last) still = 0;
+      else still++;
+      last = model.total[c];
+      if (waited > 3000) begin
+        bench_error($sformatf("emit%0d kept taking records for %0d cycles with the merge held", c, waited));
+        break;
+      end
+    end
+    taken = model.total[c] - mark;
+  endtask
+
+  // Cluster 3 opens an invocation whose token comes first, so the merge takes nothing from the other slices until
+  // cluster 3 sends its last record.
+  logic [13:0] holder_tag;
+
+  task automatic hold_merge();
+    holder_tag = traffic.take_tag(3);
+    traffic.push_token(3, holder_tag);
+    traffic.emit_queue[3].push_back(make_record(traffic.new_vertex(3), 2'd0, 0, 1, 0, 0, 8, holder_tag));
+    wait_cycles(20);
+  endtask
+
+  task automatic release_merge();
+    traffic.emit_queue[3].push_back(make_record(traffic.new_vertex(3), 2'd0, 0, 0, 1, 0, 8, holder_tag));
+    wait_idle();
+  endtask
+
+  // A strip longer than the ring, declared above 128, is admitted into the empty ring. With the merge held, the
+  // ring then fills and the port's buffer with it, so the entries that the converter has freed are those taken at
+  // the port beyond 130. Each later case on this slice starts from the same state of the converter.
+  task automatic converter_reads(int c, output int freed);
+    int lengths[$] = '{300};
+    int streams[$] = '{0};
+    longint mark = model.total[c];
+    longint taken;
+    hold_merge();
+    traffic.push_token(c, traffic.push_invocation(c, lengths, streams, $urandom_range(300, 1024)));
+    port_stall(c, mark, taken);
+    freed = int'(taken) - 130;
+    $display("converter reads: emit%0d took %0d records of a 300-vertex strip with the merge held, so %0d ring entries were freed",
+             c, taken, freed);
+    if (taken >= 300 || freed < 0) begin
+      bench_error($sformatf("emit%0d took %0d records of a 300-vertex strip declared above 128 with the merge held",
+                            c, taken));
+      freed = 0;
+    end
+    release_merge();
+  endtask
+
+  // Invocation A, a strip that leaves free_entries entries of the ring free once the port stands still, then an
+  // empty invocation declaring 128 if asked, then B, a first record declaring declared, and C. With the merge held,
+  // the port must take exactly what the admission rules give. Once the merge moves on, B's first record must not
+  // have been admitted before enough of A's triangles left for the converter to free the entries it needs.
+  task automatic admission_case(int c, int freed, int free_entries, int declared, bit empty_first, bit lose_last);
+    int lengths[$];
+    int streams[$] = '{0};
+    int length_a = 128 + freed - free_entries;
+    int length_b = declared < free_entries + 40 ? declared : free_entries + 40;
+    int needed = declared < 128 ? declared : 128;
+    int index_b;
+    record_t records[$];
+    logic [13:0] tags[$];
+    longint mark;
+    longint taken;
+    int expected;
+    int first;
+    string case_text;
+    if (traffic.emit_queue[c].size() != 0 || model.open_tokens() != 0)
+      bench_error("admission case started with records or tokens still waiting");
+    if (free_entries < 1 || free_entries > 127) bench_error($sformatf("admission case with %0d entries free", free_entries));
+    hold_merge();
+    mark = model.total[c];
+    first = model.token_log.size() + 1;
+
+    lengths = '{length_a};
+    tags.push_back(traffic.push_invocation(c, lengths, streams, length_a, 0, lose_last));
+    if (empty_first) begin
+      tags.push_back(traffic.take_tag(c));
+      traffic.emit_queue[c].push_back(make_record(traffic.new_vertex(c), 2'($urandom), $urandom_range(1),
+                                                  $urandom_range(1), $urandom_range(1), 1, 128, tags[tags.size() - 1]));
+    end
+    index_b = traffic.emit_queue[c].size();
+    lengths = '{length_b};
+    tags.push_back(traffic.push_invocation(c, lengths, streams, declared));
+    lengths = '{5};
+    tags.push_back(traffic.push_invocation(c, lengths, streams, 5));
+    foreach (tags[i]) traffic.push_token(c, tags[i]);
+    records = traffic.emit_queue[c];
+    expected = takes_while_held(records, freed);
+    watched_cluster = c;
+    watched_record = records[index_b + 2];
+    watched_edge = -1;
+
+    port_stall(c, mark, taken);
+    if (lose_last) case_text = $sformatf("A of %0d vertices without its last record", length_a);
+    else case_text = $sformatf("A of %0d vertices", length_a);
+    case_text = $sformatf("%s, %0d entries free, ", case_text, free_entries);
+    if (empty_first) case_text = {case_text, "an empty invocation declaring 128, "};
+    case_text = $sformatf("%sB declaring %0d", case_text, declared);
+    $display("admission case: %s: emit%0d took %0d records with the merge held, the rules give %0d", case_text, c,
+             taken, expected);
+    if (taken != expected)
+      bench_error($sformatf("emit%0d took %0d records with the merge held (%s), the admission rules give %0d", c, taken,
+                            case_text, expected));
+    release_merge();
+
+    // The converter runs at most as far ahead of the output stage as in the held state, so every entry freed
+    // beyond that state's count takes one of A's triangles loaded. B's third record is taken only after B's first.
+    if (watched_edge < 0) begin
+      bench_error("admission case: B's third record was never taken");
+    end else if (model.token_log.size() <= first) begin
+      bench_error("admission case: A's token never retired");
+    end else if (needed > free_entries) begin
+      token_log_t log_a = model.token_log[first];
+      int loaded = 0;
+      for (int j = log_a.first_entry; j <= log_a.last_entry; j++)
+        if (model.stream[j].offered >= 0 && model.stream[j].offered <= watched_edge + 1) loaded++;
+      $display("admission case: emit%0d took B's third record at edge %0d, with %0d of A's triangles loaded and %0d needed",
+               c, watched_edge, loaded, needed - free_entries);
+      if (loaded < needed - free_entries)
+        bench_error($sformatf("edge %0d: emit%0d took B's third record with %0d of A's triangles loaded, but B's first record, declaring %0d, needs %0d entries freed beyond the held state",
+                              watched_edge, c, loaded, declared, needed - free_entries));
+    end
+    watched_cluster = -1;
+  endtask
+
+  task automatic run_admission();
+    int freed[3];
+    start_run(32'h11);
+    set_traffic(0, 0, 100, 100);
+    for (int c = 0; c < 3; c++) converter_reads(c, freed[c]);
+
+    // an empty invocation declaring 128 into a nearly full ring
+    for (int c = 0; c < 3; c++) begin
+      int free_entries = $urandom_range(1, 6);
+      admission_case(c, freed[c], free_entries, free_entries, 1, 0);
+    end
+
+    // At and above the cap, with one entry of the ring in use. A first record declaring 128 needs the same 128
+    // free entries as one declaring more, so the two must wait alike.
+    admission_case(0, freed[0], 127, 129, 0, 0);
+    admission_case(0, freed[0], 127, 128, 0, 0);
+    for (int c = 0; c < 3; c++) admission_case(c, freed[c], $urandom_range(1, 100), $urandom_range(129, 1024), 0, 0);
+
+    // first records on either side of the free entries, and meeting an open invocation
+    for (int i = 0; i < 6; i++) begin
+      int c = i % 3;
+      int free_entries = $urandom_range(2, 100);
+      admission_case(c, freed[c], free_entries, free_entries, 0, i >= 3);
+      admission_case(c, freed[c], free_entries, free_entries + 1, 0, i >= 3);
+      admission_case(c, freed[c], free_entries, free_entries + $urandom_range(2, 40), 0, i >= 3);
+    end
+    check_registers();
+  endtask
+
   string late_errors [$];
 
   task automatic run_errors();
@@ -2130,28 +2334,17 @@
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
@@ -2159,15 +2352,20 @@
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
@@ -2181,19 +2379,79 @@
       "fabric_reset": run_fabric_reset();
       "registers": run_registers();
       "cases": run_cases();
+      "admission": run_admission();
       default: bench_error($sformatf("unknown test %s", test_name));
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
