`timescale 1ns/1ps

module gsoa_tb;
  import gsoa_tb_pkg::*;

  // run options
  string  test_name;
  int     seed;
  bit     trace;
  real    period_ns = 0.0;
  real    hclk_period_ns = 0.0;
  longint watchdog_cycles;

  // points inside a cycle
  real early_ns;
  real drive_ns;
  real guard_ns;
  real hclk_decoy_ns;
  real hclk_drive_ns;
  real hclk_guard_ns;

  // ports
  logic         clk;
  logic         rst_n;
  logic         hclk;
  logic         hresetn;
  logic         emit_valid [4];
  logic         emit_ready [4];
  logic [191:0] emit_data [4];
  logic         token_valid;
  logic         token_ready;
  logic [15:0]  token_data;
  logic         setup_valid;
  logic         setup_ready;
  logic [495:0] setup_data;
  logic         so_valid;
  logic         so_ready;
  logic [495:0] so_data;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en;
  logic         test_mode;
  logic [33:0]  scan_in;
  logic [33:0]  scan_out;

  logic         other_slave_wait;

  assign ahb_hready = ahb_hreadyout && !other_slave_wait;

  gsoa dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .emit0_valid   (emit_valid[0]),
    .emit0_ready   (emit_ready[0]),
    .emit0_data    (emit_data[0]),
    .emit1_valid   (emit_valid[1]),
    .emit1_ready   (emit_ready[1]),
    .emit1_data    (emit_data[1]),
    .emit2_valid   (emit_valid[2]),
    .emit2_ready   (emit_ready[2]),
    .emit2_data    (emit_data[2]),
    .emit3_valid   (emit_valid[3]),
    .emit3_ready   (emit_ready[3]),
    .emit3_data    (emit_data[3]),
    .token_valid   (token_valid),
    .token_ready   (token_ready),
    .token_data    (token_data),
    .setup_valid   (setup_valid),
    .setup_ready   (setup_ready),
    .setup_data    (setup_data),
    .so_valid      (so_valid),
    .so_ready      (so_ready),
    .so_data       (so_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  assembler_model model;
  stimulus        traffic;

  // hclk starts out of phase so that its edges never meet those of clk
  initial begin
    clk = 0;
    wait (period_ns > 0.0);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 0;
    wait (hclk_period_ns > 0.0);
    #0.37;
    forever #(hclk_period_ns / 2.0) hclk = ~hclk;
  end

  // core edges and resets, where transfers at the first LOST_EDGES edges after rst_n falls are lost in the reset
  localparam int LOST_EDGES = 2;

  longint  edge_count;
  longint  fall_edge;
  longint  rise_edge;
  realtime fall_time;
  realtime rise_time;
  bit      first_release_done;

  always @(negedge rst_n) begin
    if ($realtime > 0) begin
      fall_edge = edge_count + 1;
      fall_time = $realtime;
      hold_offered_items();
    end
  end

  always @(posedge rst_n) begin
    rise_edge = edge_count + 1;
    rise_time = $realtime;
  end

  // Every change of a handshake output is timed, glitches included. Each must fall on a clk rising edge, also when
  // rst_n falls just before one, because the outputs come from registers and never from a synchronizer.
  realtime clk_edge_time;
  realtime clk_period_seen;
  realtime handshake_changes [$];
  string   handshake_names [$];

  always @(emit_ready[0]) note_handshake_change("emit0_ready");
  always @(emit_ready[1]) note_handshake_change("emit1_ready");
  always @(emit_ready[2]) note_handshake_change("emit2_ready");
  always @(emit_ready[3]) note_handshake_change("emit3_ready");
  always @(token_ready) note_handshake_change("token_ready");
  always @(setup_valid) note_handshake_change("setup_valid");
  always @(so_valid) note_handshake_change("so_valid");

  function automatic void note_handshake_change(string name);
    handshake_changes.push_back($realtime);
    handshake_names.push_back(name);
  endfunction

  function automatic void check_handshake_changes(longint n);
    foreach (handshake_changes[i])
      if (n > 1 && handshake_changes[i] < clk_edge_time)
        bench_error($sformatf("edge %0d: %s changed at %0.3f ns, %0.0f ps before the clk edge (rst_n fell at %0.3f ns)",
                              n, handshake_names[i], handshake_changes[i], (clk_edge_time - handshake_changes[i]) * 1000.0,
                              fall_time));
    handshake_changes.delete();
    handshake_names.delete();
  endfunction

  // sources and sinks
  int          emit_idle_percent [4];
  int          token_idle_percent;
  int          ready_percent [2];
  bit          ready_hold [2];
  int          ready_low_run [2];
  int          sink_low_run [2];

  bit          next_emit_valid [4];
  record_t     next_emit_data [4];
  bit          next_token_valid;
  logic [15:0] next_token_data;
  bit          next_ready [2];

  // the previous cycle, and early in this one
  bit          previous_valid [2];
  bit          previous_ready [2];
  triangle_t   previous_data [2];
  bit          previous_emit_valid [4];
  bit          previous_emit_ready [4];
  record_t     previous_emit_data [4];
  bit          previous_token_valid;
  bit          previous_token_ready;
  logic [15:0] previous_token_data;
  bit          waiting_first [5];

  // measurements
  longint      setup_first_edge;
  longint      setup_last_edge;
  longint      setup_transfers;
  longint      last_offer_edge;
  bit          log_setup_edges;
  longint      setup_edges [$];
  record_t     watched_record;
  int          watched_cluster;
  longint      watched_edge;

  // expected streams of the cases run
  triangle_t   expected_port [2][$];
  bit          compare_expected;

  // a port keeps the item it offers through a core reset, and the rest is dropped
  function automatic void hold_offered_items();
    for (int c = 0; c < 4; c++) begin
      if (emit_valid[c]) begin
        while (traffic.emit_queue[c].size() > 1) void'(traffic.emit_queue[c].pop_back());
      end else begin
        traffic.emit_queue[c].delete();
      end
    end
    if (token_valid) begin
      while (traffic.token_queue.size() > 1) void'(traffic.token_queue.pop_back());
    end else begin
      traffic.token_queue.delete();
    end
  endfunction

  initial begin
    edge_count = 0;
    for (int c = 0; c < 4; c++) begin
      emit_valid[c] = 0;
      emit_data[c] = '0;
      next_emit_valid[c] = 0;
      next_emit_data[c] = '0;
    end
    token_valid = 0;
    token_data = '0;
    next_token_valid = 0;
    next_token_data = '0;
    setup_ready = 1;
    so_ready = 1;
    for (int p = 0; p < 2; p++) begin
      next_ready[p] = 1;
      ready_hold[p] = 0;
      ready_low_run[p] = 0;
      sink_low_run[p] = 0;
      previous_valid[p] = 0;
      previous_ready[p] = 0;
      previous_data[p] = '0;
    end
    for (int c = 0; c < 4; c++) begin
      previous_emit_valid[c] = 0;
      previous_emit_ready[c] = 0;
      previous_emit_data[c] = '0;
      waiting_first[c] = 0;
    end
    previous_token_valid = 0;
    previous_token_ready = 0;
    previous_token_data = '0;
    waiting_first[4] = 0;
    forever begin
      @(posedge clk);
      edge_count++;
      if (edge_count > 1) clk_period_seen = $realtime - clk_edge_time;
      clk_edge_time = $realtime;
      #(early_ns);
      check_handshake_changes(edge_count);
      #(drive_ns - early_ns);
      for (int c = 0; c < 4; c++) begin
        emit_valid[c] = next_emit_valid[c];
        emit_data[c] = next_emit_data[c];
      end
      token_valid = next_token_valid;
      token_data = next_token_data;
      setup_ready = next_ready[0];
      so_ready = next_ready[1];
      #(period_ns - drive_ns - guard_ns);
      core_cycle(edge_count + 1);
    end
  end

  // all that happens at core edge n, judged from the values just before it
  task automatic core_cycle(longint n);
    longint    since_fall = n - fall_edge + 1;
    bit        released = rise_time > fall_time;
    longint    since_rise = released ? n - rise_edge + 1 : 0;
    bit        gated = since_fall > LOST_EDGES && (!released || since_rise <= 5);
    bit        lost = since_fall <= LOST_EDGES;
    bit        power_up;
    bit        fresh [2];
    bit        both_ready_before;
    logic      out_valid [2];
    logic      out_ready [2];
    triangle_t out_data [2];

    if (released && since_rise > 5) first_release_done = 1;
    power_up = !first_release_done && (lost || gated);
    out_valid[0] = setup_valid;
    out_valid[1] = so_valid;
    out_ready[0] = setup_ready;
    out_ready[1] = so_ready;
    out_data[0] = setup_data;
    out_data[1] = so_data;

    if (gated && since_fall == LOST_EDGES + 1) begin
      model.reset(n);
      expected_port[0].delete();
      expected_port[1].delete();
      reopen_pending_epoch(n);
    end

    // no transfer while the logic behind a port is in reset
    if (gated) begin
      for (int c = 0; c < 4; c++)
        if (emit_ready[c] !== 1'b0)
          bench_error($sformatf("edge %0d (%0d after rst_n fell): emit%0d_ready is not low", n, since_fall, c));
      if (token_ready !== 1'b0) bench_error($sformatf("edge %0d (%0d after rst_n fell): token_ready is not low", n, since_fall));
      if (setup_valid !== 1'b0) bench_error($sformatf("edge %0d (%0d after rst_n fell): setup_valid is not low", n, since_fall));
      if (so_valid !== 1'b0) bench_error($sformatf("edge %0d (%0d after rst_n fell): so_valid is not low", n, since_fall));
    end

    // first transfers once the gating ends
    if (released && since_rise == 6) begin
      for (int c = 0; c < 4; c++) waiting_first[c] = emit_valid[c];
      waiting_first[4] = token_valid;
    end
    if (released && since_rise >= 6 && since_rise <= 8) begin
      for (int c = 0; c < 4; c++) begin
        if (emit_valid[c] && emit_ready[c] === 1'b1) waiting_first[c] = 0;
        if (waiting_first[c] && since_rise == 8)
          bench_error($sformatf("edge %0d: emit%0d took no transfer by edge 8 after rst_n rose", n, c));
      end
      if (token_valid && token_ready === 1'b1) waiting_first[4] = 0;
      if (waiting_first[4] && since_rise == 8)
        bench_error($sformatf("edge %0d: the token port took no transfer by edge 8 after rst_n rose", n));
    end

    // own sources keep valid and data until the transfer
    for (int c = 0; c < 4; c++)
      if (previous_emit_valid[c] && !previous_emit_ready[c] &&
          (!emit_valid[c] || emit_data[c] !== previous_emit_data[c]))
        bench_error($sformatf("edge %0d: the emit%0d source dropped its record", n, c));
    if (previous_token_valid && !previous_token_ready && (!token_valid || token_data !== previous_token_data))
      bench_error($sformatf("edge %0d: the token source dropped its token", n));

    // emit and token transfers, lost in the first two edges of a reset
    for (int c = 0; c < 4; c++) begin
      if (emit_valid[c] && emit_ready[c] === 1'b1) begin
        if (!lost && !gated) begin
          if (trace)
            $display("edge %0d: emit%0d takes empty/last/first %03b, tag %04h, handle %08h, stream %0d, cut %0d", n, c,
                     emit_data[c][165:163], record_tag(emit_data[c]), emit_data[c][159:128], record_stream(emit_data[c]),
                     record_cut(emit_data[c]));
          model.take_record(c, emit_data[c], n);
          if (c == watched_cluster && emit_data[c] === watched_record) watched_edge = n;
        end
        if (traffic.emit_queue[c].size() > 0) void'(traffic.emit_queue[c].pop_front());
      end
    end
    if (token_valid && token_ready === 1'b1) begin
      if (!lost && !gated) model.take_token(token_data, n);
      if (trace) $display("edge %0d: token for cluster %0d, tag %04h", n, token_data[1:0], token_data[15:2]);
      if (traffic.token_queue.size() > 0) void'(traffic.token_queue.pop_front());
    end

    // setup and stream-out
    both_ready_before = previous_ready[0] && previous_ready[1];
    for (int p = 0; p < 2; p++) begin
      string name = p == 0 ? "setup" : "stream-out";
      fresh[p] = 0;
      if (power_up || gated) continue;
      if (previous_valid[p] && !previous_ready[p] && (out_valid[p] !== 1'b1 || out_data[p] !== previous_data[p]))
        bench_error($sformatf("edge %0d: %s dropped or changed a triangle before it was taken", n, name));
      fresh[p] = out_valid[p] === 1'b1 && !(previous_valid[p] && !previous_ready[p]);
      if (fresh[p] && !both_ready_before)
        bench_error($sformatf("edge %0d: %s loaded a triangle after a cycle in which a ready was low", n, name));
      if (fresh[p]) begin
        if (trace) $display("edge %0d: %s offers %s", n, name, describe(out_data[p]));
        model.offer(p, out_data[p], n);
        last_offer_edge = n;
        if (compare_expected) begin
          if (expected_port[p].size() == 0) begin
            bench_error($sformatf("edge %0d: %s offered %s beyond the vectors", n, name, describe(out_data[p])));
          end else begin
            if (expected_port[p][0] !== out_data[p])
              bench_error($sformatf("edge %0d: %s offered %s, the vectors expect %s", n, name, describe(out_data[p]),
                                    describe(expected_port[p][0])));
            void'(expected_port[p].pop_front());
          end
        end
      end
      if (out_valid[p] === 1'b1 && out_ready[p]) model.accept(p, out_data[p], n);
    end
    if (fresh[0] && fresh[1] && setup_data !== so_data)
      bench_error($sformatf("edge %0d: setup and stream-out loaded different triangles in one cycle", n));

    // the testbench's own sinks never wait for valid
    for (int p = 0; p < 2; p++) begin
      if (ready_hold[p] || out_ready[p]) sink_low_run[p] = 0;
      else sink_low_run[p]++;
      if (sink_low_run[p] > 8) bench_error($sformatf("edge %0d: the testbench's sink %0d holds ready low while idle", n, p));
    end

    // measurements
    if (!gated && setup_valid === 1'b1 && setup_ready) begin
      if (setup_first_edge < 0) setup_first_edge = n;
      setup_last_edge = n;
      setup_transfers++;
      if (log_setup_edges) setup_edges.push_back(n);
    end

    for (int p = 0; p < 2; p++) begin
      previous_valid[p] = out_valid[p] === 1'b1 && !gated && !power_up;
      previous_ready[p] = out_ready[p];
      previous_data[p] = out_data[p];
    end
    for (int c = 0; c < 4; c++) begin
      previous_emit_valid[c] = emit_valid[c];
      previous_emit_ready[c] = emit_ready[c] === 1'b1 || gated || lost;
      previous_emit_data[c] = emit_data[c];
    end
    previous_token_valid = token_valid;
    previous_token_ready = token_ready === 1'b1 || gated || lost;
    previous_token_data = token_data;

    decide_next();
  endtask

  // next cycle's inputs, where a sink's ready never looks at valid
  function automatic void decide_next();
    for (int c = 0; c < 4; c++) begin
      if (emit_valid[c] && emit_ready[c] !== 1'b1) begin
        next_emit_valid[c] = 1;
        next_emit_data[c] = emit_data[c];
      end else if (traffic.emit_queue[c].size() > 0 && !chance(emit_idle_percent[c])) begin
        next_emit_valid[c] = 1;
        next_emit_data[c] = traffic.emit_queue[c][0];
      end else begin
        next_emit_valid[c] = 0;
        next_emit_data[c] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end
    end
    if (token_valid && token_ready !== 1'b1) begin
      next_token_valid = 1;
      next_token_data = token_data;
    end else if (traffic.token_queue.size() > 0 && !chance(token_idle_percent)) begin
      next_token_valid = 1;
      next_token_data = traffic.token_queue[0];
    end else begin
      next_token_valid = 0;
      next_token_data = 16'($urandom);
    end
    for (int p = 0; p < 2; p++) begin
      if (ready_hold[p]) begin
        next_ready[p] = 0;
        ready_low_run[p] = 0;
      end else begin
        next_ready[p] = chance(ready_percent[p]) || ready_low_run[p] >= 6;
        ready_low_run[p] = next_ready[p] ? 0 : ready_low_run[p] + 1;
      end
    end
  endfunction

  // AHB-Lite master, a single process that takes its requests from the tasks below

  typedef enum int {RESPONSE_OKAY, RESPONSE_ERROR, RESPONSE_ABORTED} response_t;
  typedef enum int {BUS_TRANSFER, BUS_CHECK, BUS_CHECK_ALL, BUS_BURST} bus_operation_t;

  longint         hclk_count;
  realtime        last_hclk_edge;
  bit             ahb_owned;
  bit             ahb_decoys;
  int             ahb_epoch;
  bit             ahb_epoch_reset;

  bit             bus_request;
  bus_operation_t bus_operation;
  bit             bus_now;
  bit             bus_write;
  logic [11:0]    bus_address;
  logic [2:0]     bus_size;
  logic [31:0]    bus_write_data;
  int             bus_other_wait;
  bit             bus_quiet;
  bit             bus_nonseq;
  realtime        bus_address_edge;
  logic [31:0]    bus_read_data;
  response_t      bus_response;

  initial begin
    hclk_count = 0;
    last_hclk_edge = 0;
    forever begin
      @(posedge hclk);
      hclk_count++;
      last_hclk_edge = $realtime;
    end
  end

  task automatic hclk_drive_point();
    @(posedge hclk);
    #(hclk_drive_ns);
  endtask

  task automatic hclk_sample_point();
    realtime delay = last_hclk_edge + hclk_period_ns - hclk_guard_ns - $realtime;
    if (delay < 0) begin
      bench_error("an AHB phase was driven too close to the hclk edge");
      delay = 0;
    end
    #(delay);
  endtask

  // other masters' traffic, which this slave must ignore
  initial begin
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    other_slave_wait = 0;
    forever begin
      @(posedge hclk);
      #(hclk_decoy_ns);
      if (!ahb_owned) begin
        ahb_hwdata = $urandom;
        ahb_hsel = 0;
        ahb_htrans = 2'b00;
        if (ahb_decoys && chance(40)) begin
          ahb_haddr = chance(50) ? ADDR_CONTROL : 12'($urandom);
          ahb_hwrite = 1'($urandom);
          ahb_hsize = chance(80) ? 3'd2 : 3'($urandom);
          if (chance(50)) ahb_htrans = 2'($urandom);
          else {ahb_hsel, ahb_htrans} = {1'b1, 1'b0, 1'($urandom)};
        end
      end
    end
  end

  // AHB outputs change at an hclk rising edge, or when hresetn falls, after which they hold OKAY with no wait state
  realtime ahb_changes [$];
  realtime hresetn_falls [$];

  always @(ahb_hreadyout, ahb_hresp, ahb_hrdata) ahb_changes.push_back($realtime);

  always @(negedge hresetn) begin
    hresetn_falls.push_back($realtime);
    #0.001;
    while (hresetn === 1'b0) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        bench_error($sformatf("%0.3f ns: hresetn is low and the slave answers hreadyout %b, hresp %b", $realtime,
                              ahb_hreadyout, ahb_hresp));
      @(ahb_hreadyout, ahb_hresp, hresetn);
    end
  end

  initial begin
    realtime edge_time;
    forever begin
      @(posedge hclk);
      edge_time = $realtime;
      #(hclk_guard_ns);
      foreach (ahb_changes[i]) begin
        bit at_fall;
        at_fall = 0;
        foreach (hresetn_falls[f])
          if (hresetn_falls[f] == ahb_changes[i]) at_fall = 1;
        if (ahb_changes[i] > 0.0 && ahb_changes[i] < edge_time && !at_fall)
          bench_error($sformatf("an AHB output changed at %0.3f ns, between hclk edges", ahb_changes[i]));
      end
      ahb_changes.delete();
      hresetn_falls.delete();
    end
  end

  // the slave's responses
  bit      ahb_in_data;
  bit      ahb_error_first;
  int      ahb_wait_cycles;
  int      ahb_idle_cycles;
  int      ahb_idle_before;
  bit      ahb_word;
  realtime ahb_address_time;
  bit      ahb_exempt;
  bit      ahb_first_after_reset;
  int      wait_checks [3];

  // end of the last word access, which the next one's wait states count from
  localparam real SYNC_WINDOW_NS = 0.025;

  bit      handshake_known;
  realtime handshake_edge;
  real     handshake_phase;
  int      handshake_checks [4];
  realtime clk_rises [$];

  always @(posedge hresetn) ahb_first_after_reset = 1;

  // the first hclk edge at which hresetn is high, and whether hresetn rose close enough ahead of it to be missed
  realtime fabric_release_time;
  realtime fabric_release_edge;
  bit      release_uncertain;
  bit      release_pending;
  bit      handshake_abandoned;

  always @(posedge hresetn) begin
    fabric_release_time = $realtime;
    release_pending = 1;
  end

  always @(negedge hresetn) handshake_abandoned = ahb_in_data && ahb_word;

  always @(posedge hclk) begin
    if (release_pending && hresetn) begin
      fabric_release_edge = $realtime;
      release_uncertain = $realtime - fabric_release_time < SYNC_WINDOW_NS;
      release_pending = 0;
    end
  end

  always @(posedge clk) begin
    clk_rises.push_back($realtime);
    if (clk_rises.size() > 8) void'(clk_rises.pop_front());
  end

  initial begin
    ahb_in_data = 0;
    ahb_error_first = 0;
    ahb_idle_cycles = 0;
    ahb_exempt = 1;
    ahb_first_after_reset = 1;
    foreach (wait_checks[k]) wait_checks[k] = 0;
    handshake_known = 0;
    handshake_abandoned = 0;
    fabric_release_edge = -100.0;
    release_uncertain = 0;
    release_pending = 0;
    foreach (handshake_checks[k]) handshake_checks[k] = 0;
    forever begin
      @(posedge hclk);
      #(hclk_period_ns - hclk_guard_ns);
      ahb_monitor();
    end
  end

  function automatic void ahb_monitor();
    bit checks = $realtime > 20.0;
    if (!hresetn) begin
      ahb_in_data = 0;
      ahb_error_first = 0;
      handshake_known = 0;
    end
    if (checks && ahb_in_data) begin
      ahb_wait_cycles++;
      if (ahb_wait_cycles > 40) begin
        bench_error("AHB data phase longer than 40 hclk cycles");
        ahb_wait_cycles = 0;
      end
      if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0) begin
        if (ahb_error_first) bench_error("AHB ERROR response longer than two cycles");
        ahb_error_first = 1;
      end else if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1) begin
        if (!ahb_error_first) bench_error("AHB ERROR response without its first cycle");
        ahb_in_data = 0;
        ahb_error_first = 0;
        handshake_known = 0;
      end else if (ahb_hresp === 1'b0 && ahb_hreadyout === 1'b1) begin
        if (ahb_error_first) bench_error("AHB ERROR response ended as OKAY");
        ahb_in_data = 0;
        if (!ahb_exempt && far_from_core_reset(ahb_address_time)) check_wait_states(ahb_wait_cycles - 1);
        if (ahb_word) begin
          note_handshake();
          handshake_abandoned = 0;
        end
      end else if (ahb_hresp === 1'b0 && ahb_hreadyout === 1'b0) begin
        if (ahb_error_first) bench_error("AHB ERROR response dropped hresp");
      end else begin
        bench_error("AHB response is unknown");
      end
    end else if (checks && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      bench_error($sformatf("AHB slave answers (hreadyout %b, hresp %b) with no access in its data phase (hresetn %b)",
                            ahb_hreadyout, ahb_hresp, hresetn));
    end
    if (hresetn && ahb_hsel && ahb_hready === 1'b1 && ahb_htrans[1]) begin
      ahb_in_data = 1;
      ahb_error_first = 0;
      ahb_wait_cycles = 0;
      ahb_idle_before = ahb_idle_cycles;
      ahb_idle_cycles = 0;
      ahb_word = ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'd0;
      ahb_address_time = last_hclk_edge + hclk_period_ns;
      ahb_exempt = ahb_first_after_reset;
      ahb_first_after_reset = 0;
    end else if (!ahb_in_data) begin
      ahb_idle_cycles++;
    end
  endfunction

  // A word access raises its request at the first edge of its data phase, but not before the fabric half has seen
  // the last acknowledge fall, nor before the 7th hclk edge at which hresetn is high, and its ahb_hreadyout rises
  // 4 hclk edges after the request. Where a synchronizer can take either value, both counts are allowed. The first
  // access after hresetn rises, one behind a request that a fabric reset cut off, and those in or near the ERROR
  // window of a core reset are left out.
  function automatic void check_wait_states(int waits);
    int kind = !ahb_word ? 2 : ahb_idle_before >= 2 ? 0 : 1;
    int low = 1;
    int high = 1;
    string what = "non-word";
    string after = "";
    wait_checks[kind]++;
    if (ahb_word) begin
      realtime request_low = ahb_address_time + hclk_period_ns;
      realtime request_high = request_low;
      realtime release_request = fabric_release_edge + 6 * hclk_period_ns;
      bit handshake_decides = 0;
      int edges = 0;
      bit late = 0;
      what = "word";
      if (handshake_abandoned) return;
      if (handshake_known) begin
        real threshold = hclk_period_ns - 2.0 * clk_period_seen;
        bit either = handshake_phase < SYNC_WINDOW_NS || handshake_phase > clk_period_seen - SYNC_WINDOW_NS ||
                     (handshake_phase > threshold - SYNC_WINDOW_NS && handshake_phase < threshold + SYNC_WINDOW_NS);
        realtime early_request = handshake_edge + 3 * hclk_period_ns;
        late = handshake_phase >= threshold;
        edges = int'($floor((ahb_address_time - handshake_edge) / hclk_period_ns + 0.5));
        handshake_decides = !either && edges <= 2;
        after = $sformatf(" %0d hclk edges after the last word access raised hreadyout, clk %0.0f ps after that edge,",
                          edges, handshake_phase * 1000.0);
        if (either || !late) request_low = later(request_low, early_request);
        else request_low = later(request_low, early_request + hclk_period_ns);
        if (either || late) request_high = later(request_high, early_request + hclk_period_ns);
        else request_high = later(request_high, early_request);
      end
      if (release_request > request_low) begin
        request_low = release_request;
        handshake_decides = 0;
        after = $sformatf("%s %0.3f ns after hresetn rose,", after, ahb_address_time - fabric_release_time);
      end
      if (release_uncertain) request_high = later(request_high, release_request + hclk_period_ns);
      else request_high = later(request_high, release_request);
      low = int'($floor((request_low - ahb_address_time) / hclk_period_ns + 0.5)) + 4;
      high = int'($floor((request_high - ahb_address_time) / hclk_period_ns + 0.5)) + 4;
      if (handshake_decides && low == high) handshake_checks[2 * (edges - 1) + int'(late)]++;
    end
    if (waits < low || waits > high)
      bench_error($sformatf("a %s access addressed at %0.3f ns%s took %0d wait states, expected %0d to %0d", what,
                            ahb_address_time, after, waits, low, high));
  endfunction

  function automatic realtime later(realtime first, realtime second);
    return first > second ? first : second;
  endfunction

  function automatic void note_handshake();
    handshake_known = 1;
    handshake_edge = last_hclk_edge;
    handshake_phase = -1.0;
    foreach (clk_rises[i])
      if (handshake_phase < 0.0 && clk_rises[i] > handshake_edge) handshake_phase = clk_rises[i] - handshake_edge;
    if (handshake_phase < 0.0) bench_error("no clk edge seen after the end of a word access");
  endfunction

  function automatic bit far_from_core_reset(realtime address_time);
    return rise_time > fall_time && address_time >= rise_time + 20 * clk_period_seen + 4 * hclk_period_ns;
  endfunction

  // a write whose outcome a core reset may hide is only known to have been possible
  function automatic void reopen_pending_epoch(longint n);
    if (ahb_epoch >= 0) begin
      ahb_epoch = model.add_epoch(bus_write_data[7:0] & CONTROL_MASK[7:0], n);
      ahb_epoch_reset = 1;
    end
  endfunction

  // one transfer, its address phase driven at once; the model learns what a write did
  task automatic bus_transfer();
    bit     sampled_ready;
    bit     sampled_reset;
    bit     is_control = bus_write && bus_address == ADDR_CONTROL && bus_size == 3'd2;
    bit     is_clear = bus_write && bus_address == ADDR_COUNT_CLEAR && bus_size == 3'd2;
    int     other_wait = bus_other_wait;
    longint clear_backup [COUNTERS];
    longint done_edge;
    ahb_owned = 1;
    ahb_hsel = 1;
    ahb_haddr = bus_address;
    ahb_htrans = bus_nonseq || chance(80) ? 2'b10 : 2'b11;
    ahb_hwrite = bus_write;
    ahb_hsize = bus_size;
    ahb_hwdata = $urandom;
    other_slave_wait = other_wait > 0;
    forever begin
      hclk_sample_point();
      sampled_ready = ahb_hready === 1'b1;
      sampled_reset = hresetn;
      if (sampled_ready && sampled_reset) bus_address_edge = last_hclk_edge + hclk_period_ns;
      if (sampled_ready && sampled_reset && is_control) begin
        ahb_epoch = model.add_epoch(bus_write_data[7:0] & CONTROL_MASK[7:0], edge_count);
        ahb_epoch_reset = 0;
      end
      if (sampled_ready && sampled_reset && is_clear) begin
        for (int k = 0; k < COUNTERS; k++) begin
          clear_backup[k] = model.clear_start[k];
          if (bus_write_data[k]) model.mark_clear_start(k);
        end
      end
      hclk_drive_point();
      if (other_wait > 0) other_wait--;
      other_slave_wait = other_wait > 0;
      if (sampled_ready && sampled_reset) break;
    end
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = bus_write_data;
    forever begin
      logic sampled_readyout;
      logic sampled_resp;
      logic [31:0] sampled_data;
      hclk_sample_point();
      sampled_readyout = ahb_hreadyout;
      sampled_resp = ahb_hresp;
      sampled_data = ahb_hrdata;
      sampled_reset = hresetn;
      done_edge = edge_count;
      hclk_drive_point();
      if (!sampled_reset) begin
        bus_response = RESPONSE_ABORTED;
        break;
      end
      if (sampled_readyout === 1'b1) begin
        bus_response = sampled_resp === 1'b0 ? RESPONSE_OKAY : RESPONSE_ERROR;
        bus_read_data = sampled_data;
        break;
      end
    end
    if (is_control) begin
      if (bus_response == RESPONSE_OKAY) model.end_epoch(ahb_epoch, ahb_epoch_reset ? EPOCH_MAYBE : EPOCH_OK, done_edge);
      else if (bus_response == RESPONSE_ERROR) model.end_epoch(ahb_epoch, EPOCH_DEAD, done_edge);
      else model.end_epoch(ahb_epoch, EPOCH_MAYBE, done_edge);
      ahb_epoch = -1;
    end
    if (is_clear) begin
      for (int k = 0; k < COUNTERS; k++) begin
        if (!bus_write_data[k]) continue;
        if (bus_response == RESPONSE_OKAY) model.mark_clear_end(k);
        else model.clear_start[k] = clear_backup[k];
      end
    end
    if (bus_write && bus_address == ADDR_ERROR && bus_size == 3'd2 && bus_response == RESPONSE_OKAY)
      model.clear_errors(bus_write_data);
    ahb_owned = 0;
  endtask

  // Accesses, each address phase driven in the data phase of the one before, or burst_gap idle cycles after it
  // ends. A CONTROL word write tells the model what it did, as in bus_transfer.
  int          burst_gap;
  bit          burst_write [$];
  logic [11:0] burst_address [$];
  logic [2:0]  burst_size [$];
  logic [31:0] burst_data [$];
  logic [31:0] burst_read [$];
  response_t   burst_response [$];
  int          burst_waits [$];

  task automatic drive_burst_address(int index);
    ahb_hsel = 1;
    ahb_haddr = burst_address[index];
    ahb_htrans = 2'b10;
    ahb_hwrite = burst_write[index];
    ahb_hsize = burst_size[index];
  endtask

  task automatic bus_burst();
    int count = burst_address.size();
    int next_address = 0;
    int in_data = -1;
    int idle = 0;
    bit on_bus = 1;
    int epochs [$];
    burst_read.delete();
    burst_response.delete();
    burst_waits.delete();
    for (int i = 0; i < count; i++) begin
      burst_read.push_back('0);
      burst_response.push_back(RESPONSE_ABORTED);
      burst_waits.push_back(0);
      epochs.push_back(-1);
    end
    ahb_owned = 1;
    other_slave_wait = 0;
    drive_burst_address(0);
    while (in_data >= 0 || next_address < count) begin
      logic sampled_ready;
      logic sampled_resp;
      logic [31:0] sampled_data;
      hclk_sample_point();
      sampled_ready = ahb_hready;
      sampled_resp = ahb_hresp;
      sampled_data = ahb_hrdata;
      if (sampled_ready === 1'b1 && on_bus && burst_write[next_address] && burst_address[next_address] == ADDR_CONTROL &&
          burst_size[next_address] == 3'd2)
        epochs[next_address] = model.add_epoch(burst_data[next_address][7:0] & CONTROL_MASK[7:0], edge_count);
      if (in_data >= 0 && sampled_ready === 1'b1) begin
        burst_response[in_data] = sampled_resp === 1'b0 ? RESPONSE_OKAY : RESPONSE_ERROR;
        burst_read[in_data] = sampled_data;
        if (epochs[in_data] >= 0)
          model.end_epoch(epochs[in_data], burst_response[in_data] == RESPONSE_OKAY ? EPOCH_OK : EPOCH_DEAD, edge_count);
      end else if (in_data >= 0) begin
        burst_waits[in_data]++;
      end
      hclk_drive_point();
      if (sampled_ready === 1'b1) begin
        if (on_bus) begin
          in_data = next_address;
          ahb_hwdata = burst_data[in_data];
          next_address++;
          idle = 0;
        end else begin
          in_data = -1;
          idle++;
        end
        on_bus = next_address < count && (burst_gap == 0 || in_data < 0 && idle >= burst_gap);
        if (on_bus) begin
          drive_burst_address(next_address);
        end else begin
          ahb_hsel = 0;
          ahb_htrans = 2'b00;
        end
      end
    end
    ahb_owned = 0;
  endtask

  // read a register and hold it to the model, allowing a read in traffic the span of its access
  task automatic bus_check(logic [11:0] address);
    longint low_before;
    longint high_before;
    longint low_after;
    longint high_after;
    longint value;
    model.expected_range(address, bus_quiet, low_before, high_before);
    bus_write = 0;
    bus_address = address;
    bus_size = 3'd2;
    bus_other_wait = 0;
    bus_transfer();
    model.expected_range(address, bus_quiet, low_after, high_after);
    value = longint'(bus_read_data);
    if (bus_response != RESPONSE_OKAY) begin
      bench_error($sformatf("read of %03h answered %s", address, bus_response.name()));
    end else if (address == ADDR_CONTROL) begin
      if (!model.control_possible(bus_read_data[7:0]) || (bus_read_data & ~CONTROL_MASK) != 0)
        bench_error($sformatf("CONTROL reads %08h", bus_read_data));
    end else if (!bus_quiet && address >= ADDR_COUNTERS) begin
      if (value < low_before - 1 || value > high_after)
        bench_error($sformatf("counter %03h reads %0d during traffic, expected %0d to %0d", address, value, low_before,
                              high_after));
    end else if (value < low_before || value > high_after) begin
      bench_error($sformatf("register %03h reads %08h, expected %08h to %08h", address, value, low_before, high_after));
    end
  endtask

  initial begin
    bus_request = 0;
    forever begin
      wait (bus_request);
      if (!bus_now) hclk_drive_point();
      case (bus_operation)
        BUS_TRANSFER: bus_transfer();
        BUS_CHECK: bus_check(bus_address);
        BUS_BURST: bus_burst();
        default: begin
          automatic logic [11:0] addresses[$] = '{ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_ERROR, ADDR_COUNT_CLEAR};
          for (int k = 0; k < COUNTERS; k++) addresses.push_back(ADDR_COUNTERS + 12'(4 * k));
          foreach (addresses[i]) begin
            if (i > 0) hclk_drive_point();
            bus_check(addresses[i]);
          end
        end
      endcase
      bus_request = 0;
    end
  end

  task automatic bus_call(bus_operation_t operation, bit now, bit write, logic [11:0] address, logic [2:0] size,
                          logic [31:0] write_data, int other_wait, bit quiet);
    bus_operation = operation;
    bus_now = now;
    bus_write = write;
    bus_address = address;
    bus_size = size;
    bus_write_data = write_data;
    bus_other_wait = other_wait;
    bus_quiet = quiet;
    bus_request = 1;
    wait (!bus_request);
  endtask

  // the caller stands where an address phase may be driven at once
  task automatic ahb_start(input bit write, input logic [11:0] address, input logic [2:0] size,
                           input logic [31:0] write_data, input int other_wait,
                           output logic [31:0] read_data, output response_t response);
    bus_call(BUS_TRANSFER, 1, write, address, size, write_data, other_wait, 1);
    read_data = bus_read_data;
    response = bus_response;
  endtask

  // a NONSEQ access as the first after a reset, its address phase driven at once
  task automatic ahb_first(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                           output logic [31:0] read_data, output response_t response);
    bus_nonseq = 1;
    ahb_start(write, address, 3'd2, write_data, 0, read_data, response);
    bus_nonseq = 0;
  endtask

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] write_data, output logic [31:0] read_data, output response_t response);
    bus_call(BUS_TRANSFER, 0, write, address, size, write_data, 0, 1);
    read_data = bus_read_data;
    response = bus_response;
  endtask

  // accesses back to back, or with idle cycles between them, whose wait states the monitor checks
  task automatic ahb_burst(bit writes[$], logic [11:0] addresses[$], logic [2:0] sizes[$], logic [31:0] values[$],
                           int gap = 0);
    burst_write = writes;
    burst_address = addresses;
    burst_size = sizes;
    burst_data = values;
    burst_gap = gap;
    bus_call(BUS_BURST, 0, 0, 0, 3'd2, 0, 0, 1);
    begin
      string counts = "";
      foreach (burst_waits[i]) counts = $sformatf("%s %0d", counts, burst_waits[i]);
      $display("burst with %0d idle cycles between accesses, wait states:%s", gap, counts);
    end
    foreach (addresses[i]) begin
      string direction = "read";
      string what;
      if (writes[i]) direction = "write";
      what = $sformatf("access %0d of a burst, %s of %03h, size %0d", i, direction, addresses[i], sizes[i]);
      if (burst_response[i] != RESPONSE_OKAY) bench_error($sformatf("%s answered %s", what, burst_response[i].name()));
      if (!writes[i] && burst_read[i] !== values[i])
        bench_error($sformatf("%s returned %08h, expected %08h", what, burst_read[i], values[i]));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    bus_call(BUS_TRANSFER, 0, 1, address, 3'd2, value, 0, 1);
    if (bus_response != RESPONSE_OKAY)
      bench_error($sformatf("write of %08h to %03h answered %s", value, address, bus_response.name()));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    bus_call(BUS_TRANSFER, 0, 0, address, 3'd2, 0, 0, 1);
    if (bus_response != RESPONSE_OKAY) bench_error($sformatf("read of %03h answered %s", address, bus_response.name()));
    value = bus_read_data;
  endtask

  task automatic check_register(logic [11:0] address, bit quiet);
    bus_call(BUS_CHECK, 0, 0, address, 3'd2, 0, 0, quiet);
  endtask

  task automatic check_registers(bit quiet = 1);
    bus_call(BUS_CHECK_ALL, 0, 0, 0, 3'd2, 0, 0, quiet);
  endtask

  task automatic expect_response(bit write, logic [11:0] address, response_t expected, string what);
    bus_call(BUS_TRANSFER, 0, write, address, 3'd2, 32'hFFFF_FFFF, 0, 1);
    if (bus_response != expected)
      bench_error($sformatf("%s: %s of %03h answered %s, expected %s", what, write ? "write" : "read", address,
                            bus_response.name(), expected.name()));
  endtask

  // write-one-to-clear, one mask at a time
  task automatic clear_error_bits(logic [31:0] masks[$]);
    foreach (masks[i]) begin
      write_register(ADDR_ERROR, masks[i]);
      check_register(ADDR_ERROR, 1);
    end
  endtask

  // waiting

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  function automatic bit inputs_busy();
    for (int c = 0; c < 4; c++)
      if (emit_valid[c]) return 1;
    return traffic.queued() || token_valid;
  endfunction

  // triangles bound for neither port leave without a valid, so the wait grows with what is still due
  task automatic wait_idle(int limit = 30000);
    int quiet = 0;
    int waited = 0;
    while (quiet < 40 + 4 * model.undelivered()) begin
      @(posedge clk);
      waited++;
      if (inputs_busy() || setup_valid === 1'b1 || so_valid === 1'b1 || last_offer_edge >= edge_count - 1) quiet = 0;
      else quiet++;
      if (waited > limit) begin
        bench_error($sformatf("the block did not drain within %0d cycles (queues %0d %0d %0d %0d, tokens %0d)", limit,
                              traffic.emit_queue[0].size(), traffic.emit_queue[1].size(),
                              traffic.emit_queue[2].size(), traffic.emit_queue[3].size(),
                              traffic.token_queue.size()));
        break;
      end
    end
    model.finalize();
  endtask

  task automatic core_mid_cycle();
    @(posedge clk);
    #(period_ns * 0.5);
  endtask

  function automatic real clk_phase(realtime time_ns);
    real phase = time_ns - period_ns / 2.0;
    return phase - period_ns * $floor(phase / period_ns);
  endfunction

  // keep reset edges away from clk edges, where the bench's own sampling would be ambiguous
  task automatic away_from_clk_edge();
    while (clk_phase($realtime) < 0.12 || clk_phase($realtime) > period_ns - 0.12) #0.05;
  endtask

  task automatic set_traffic(int idle_percent, int token_idle, int setup_percent, int so_percent);
    for (int c = 0; c < 4; c++) emit_idle_percent[c] = idle_percent;
    token_idle_percent = token_idle;
    ready_percent[0] = setup_percent;
    ready_percent[1] = so_percent;
  endtask

  task automatic start_run(logic [31:0] control);
    #0.2;
    rst_n = 0;
    hresetn = 0;
    #(hclk_period_ns * 3.3);
    hresetn = 1;
    wait_cycles(6);
    #(period_ns * 0.5);
    rst_n = 1;
    wait_cycles(40);
    check_registers();
    if (control != CONTROL_RESET) write_register(ADDR_CONTROL, control);
  endtask

  // runs

  task automatic run_workload();
    start_run(32'h11);
    set_traffic(0, 0, 100, 100);
    traffic.push_long_strips(150, 40, 72);
    setup_first_edge = -1;
    setup_transfers = 0;
    wait_idle();
    check_registers();
    $display("FIGURE setup_triangles_per_cycle %0.4f",
             real'(setup_transfers) / real'(setup_last_edge - setup_first_edge + 1));
    $display("workload: %0d triangles at setup over edges %0d to %0d", setup_transfers, setup_first_edge, setup_last_edge);
    if (setup_transfers != setup_last_edge - setup_first_edge + 1)
      bench_error("setup did not take one triangle in every core cycle on long strips");
  endtask

  task automatic run_latency();
    start_run(32'h11);
    set_traffic(0, 0, 100, 100);
    model.max_latency = 0;
    for (int trial = 0; trial < 24; trial++) begin
      int c = $urandom_range(3);
      int lengths[$];
      int streams[$];
      logic [13:0] tag = traffic.take_tag(c);
      lengths.push_back($urandom_range(3, 6));
      streams.push_back(0);
      traffic.push_token(c, tag);
      wait_cycles(12);
      emit_idle_percent[c] = trial % 3 == 0 ? 50 : 0;
      void'(traffic.push_invocation(c, lengths, streams, 0, 0, 0, tag));
      wait_idle();
    end
    $display("FIGURE latency_cycles %0d", model.max_latency);
    if (model.max_latency > 10 || model.max_latency < 1)
      bench_error($sformatf("latency of %0d cycles is outside 1 to 10", model.max_latency));
    check_registers();
  endtask

  // Invocation A, then k invocations with no triangle on other clusters, then C. A that ends in a short strip leaves
  // a marker too. The merge looks through one marker for free at the switch and takes a cycle for each further one.
  // The records go in well ahead of the tokens, so every entry already waits when the merge needs it.
  task automatic gap_case(int k, int ending, int kind);
    int order[$] = '{0, 1, 2, 3};
    int clusters[$];
    logic [13:0] tags[$];
    int first_a;
    int first_c;
    int lengths[$];
    int streams[$];
    order.shuffle();
    if (model.open_tokens() != 0) bench_error("gap case started with tokens still waiting");
    first_a = model.token_log.size();
    first_c = first_a + k + 1;
    lengths = '{30};
    streams = '{0};
    if (ending == 1) lengths.push_back(1);
    if (ending == 2) lengths.push_back(2);
    if (ending != 0) streams.push_back(0);
    clusters.push_back(order[0]);
    tags.push_back(traffic.push_invocation(order[0], lengths, streams));
    for (int b = 0; b < k; b++) begin
      int cluster = order[b + 1];
      clusters.push_back(cluster);
      case ((kind + b) % 4)
        0: tags.push_back(traffic.push_empty(cluster));
        1: begin
          lengths = '{2};
          streams = '{0};
          tags.push_back(traffic.push_invocation(cluster, lengths, streams));
        end
        2: begin
          lengths = '{1, 2};
          streams = '{0, 1};
          tags.push_back(traffic.push_invocation(cluster, lengths, streams));
        end
        default: begin
          lengths = '{1};
          streams = '{0};
          tags.push_back(traffic.push_invocation(cluster, lengths, streams));
        end
      endcase
    end
    lengths = '{8};
    streams = '{0};
    clusters.push_back(order[k + 1]);
    tags.push_back(traffic.push_invocation(order[k + 1], lengths, streams));
    wait_cycles(60);
    foreach (clusters[i]) traffic.push_token(clusters[i], tags[i]);
    wait_idle();
    begin
      token_log_t log_a = model.token_log[first_a];
      token_log_t log_c = model.token_log[first_c];
      longint last_a = model.stream[log_a.last_entry].accepted_setup;
      longint first_triangle_c = model.stream[log_c.first_entry].accepted_setup;
      longint record_edge = 0;
      longint token_edge = 0;
      int markers = k + (ending != 0 ? 1 : 0);
      int allowed = switch_allowance(markers, 0);
      for (int b = first_a; b <= first_c; b++) begin
        if (model.token_log[b].record_edge > record_edge) record_edge = model.token_log[b].record_edge;
        if (model.token_log[b].token_edge > token_edge) token_edge = model.token_log[b].token_edge;
      end
      if (record_edge > model.stream[log_a.first_entry].accepted_setup - 4 || token_edge > last_a - 8)
        bench_error($sformatf("gap case %0d/%0d/%0d: the invocations were not waiting in time", k, ending, kind));
      if (first_triangle_c - last_a - 1 > allowed)
        bench_error($sformatf("edge %0d: setup took the first triangle of cluster %0d, %0d cycles after the last of cluster %0d (ending %0d) and %0d invocations with no triangle, %0d idle cycles allowed",
                              first_triangle_c, clusters[k + 1], first_triangle_c - last_a - 1, clusters[0], ending, k,
                              allowed));
    end
  endtask

  // Idle cycles that setup may see between two triangles of different invocations with the given markers between
  // them. The first marker is free unless two tokens retired in the cycle of the earlier triangle, because the token
  // registers take in one token a cycle.
  function automatic int switch_allowance(int markers, bit double_retire);
    if (markers == 0) return 0;
    return markers - 1 + int'(double_retire);
  endfunction

  // Tokens A0, B1, A2, B3 wait in the block before any record. A sends two empty invocations, and B a strip of
  // first_triangles triangles and then a longer one. B's records go first, so that B1's triangles wait when A0's
  // marker arrives. With one triangle, A0 and B1 retire in one cycle, and A2's marker then costs a cycle.
  task automatic double_retire_case(int first_triangles);
    int order[$] = '{0, 1, 2, 3};
    int clusters[4];
    logic [13:0] tags[4];
    int lengths[$];
    int streams[$] = '{0};
    int first;
    order.shuffle();
    if (model.open_tokens() != 0) bench_error("double retire case started with tokens still waiting");
    first = model.token_log.size();
    for (int i = 0; i < 4; i++) begin
      clusters[i] = order[i % 2];
      tags[i] = traffic.take_tag(clusters[i]);
      traffic.push_token(clusters[i], tags[i]);
    end
    while (traffic.token_queue.size() > 0 || token_valid) @(posedge clk);
    wait_cycles(20);
    lengths = '{first_triangles + 2};
    void'(traffic.push_invocation(clusters[1], lengths, streams, 0, 0, 0, int'(tags[1])));
    lengths = '{$urandom_range(3, 12)};
    void'(traffic.push_invocation(clusters[3], lengths, streams, 0, 0, 0, int'(tags[3])));
    wait_cycles(40);
    void'(traffic.push_empty(clusters[0], int'(tags[0])));
    void'(traffic.push_empty(clusters[2], int'(tags[2])));
    wait_idle();
    if (model.token_log.size() < first + 4) begin
      bench_error("double retire case: not every token retired");
      return;
    end
    begin
      token_log_t log_b1 = model.token_log[first + 1];
      token_log_t log_b3 = model.token_log[first + 3];
      longint last_b1 = model.stream[log_b1.last_entry].accepted_setup;
      longint first_b3 = model.stream[log_b3.first_entry].accepted_setup;
      longint marker_record = model.token_log[first].record_edge;
      int allowed = switch_allowance(1, first_triangles == 1);
      if (log_b1.token_edge > marker_record - 20 || model.stream[log_b3.first_entry].formed > marker_record - 20)
        bench_error($sformatf("double retire case %0d: tokens or B's triangles were not waiting in time", first_triangles));
      $display("double retire case: cluster %0d sends %0d triangles, %0d idle cycles at setup before cluster %0d's next invocation, %0d allowed",
               clusters[1], first_triangles, first_b3 - last_b1 - 1, clusters[3], allowed);
      if (first_b3 - last_b1 - 1 != allowed)
        bench_error($sformatf("edge %0d: setup took B3's first triangle %0d cycles after B1's last (%0d triangles in B1), the interface gives %0d",
                              first_b3, first_b3 - last_b1 - 1, first_triangles, allowed));
    end
  endtask

  // Cluster c sends an empty invocation, then a strip of 20 vertices that pauses after its first triangle, all while
  // another cluster's invocation of 30 triangles holds the merge. The empty invocation moves c's read slot at the
  // merge, so two cases in a row for one cluster start from either slot. Every triangle waits in the block when the
  // merge switches to c, so setup must take them one a cycle from the cycle after the other cluster's last one.
  task automatic waiting_strip_case(int c);
    int other = (c + 1 + $urandom_range(2)) % 4;
    int lengths[$];
    int streams[$] = '{0};
    logic [13:0] tag_a;
    logic [13:0] tag_c;
    int first;
    traffic.push_token(c, traffic.push_empty(c));
    wait_idle();
    first = model.token_log.size();
    lengths = '{32};
    tag_a = traffic.push_invocation(other, lengths, streams);
    tag_c = traffic.take_tag(c);
    for (int v = 0; v < 3; v++)
      traffic.emit_queue[c].push_back(make_record(traffic.new_vertex(c), 2'd0, 0, v == 0, 0, 0, 20, tag_c));
    wait_cycles(30);
    for (int v = 3; v < 20; v++)
      traffic.emit_queue[c].push_back(make_record(traffic.new_vertex(c), 2'd0, 0, 0, v == 19, 0, 20, tag_c));
    wait_cycles(60);
    traffic.push_token(other, tag_a);
    traffic.push_token(c, tag_c);
    wait_idle();
    if (model.token_log.size() < first + 2) begin
      bench_error("waiting strip case: not every token retired");
      return;
    end
    begin
      token_log_t log_a = model.token_log[first];
      token_log_t log_c = model.token_log[first + 1];
      longint last_a = model.stream[log_a.last_entry].accepted_setup;
      if (log_c.record_edge > log_a.token_edge - 10)
        bench_error($sformatf("waiting strip case: cluster %0d's records were not in before the tokens", c));
      for (int j = log_c.first_entry; j <= log_c.last_entry; j++)
        if (model.stream[j].accepted_setup != last_a + 1 + (j - log_c.first_entry))
          bench_error($sformatf("edge %0d: setup took triangle %0d of cluster %0d's waiting strip, %0d cycles after cluster %0d's last, expected %0d",
                                model.stream[j].accepted_setup, j - log_c.first_entry, c,
                                model.stream[j].accepted_setup - last_a, other, 1 + j - log_c.first_entry));
    end
  endtask

  // Invocation A of one cluster holds the merge while cluster c's invocations B and D wait in the block with markers
  // between them: B's own when B ends in a strip shorter than three vertices, that of an empty invocation of c, or both.
  // The first marker at a switch is free when the next token is in the registers, in one slice as between slices, and
  // each further one costs a cycle. From its first triangle on, D's triangles reach setup one a cycle. D's first
  // triangle is formed before B's last loads, since at most six entries of c precede it: two in the merge's input
  // buffer and four in the triangle queue (TRI_QUEUE_DEPTH 4).
  task automatic same_slice_case(int ending);
    int order[$] = '{0, 1, 2, 3};
    int clusters[$];
    logic [13:0] tags[$];
    int first;
    int c;
    string what;
    int lengths[$];
    int streams[$];
    order.shuffle();
    c = order[1];
    if (model.open_tokens() != 0) bench_error("same slice case started with tokens still waiting");
    first = model.token_log.size();
    lengths = '{30};
    streams = '{0};
    clusters.push_back(order[0]);
    tags.push_back(traffic.push_invocation(order[0], lengths, streams));
    // ending 3 and 4: three or four triangles before the marker, so that the slice's fifth or sixth entry is
    // the next invocation's first triangle, formed in the triangle queue of four before setup is released
    if (ending == 3) begin
      lengths = '{5, 1};
      streams = '{0, 0};
    end else if (ending == 4) begin
      lengths = '{6, 2};
      streams = '{0, 0};
    end else if (ending != 0) begin
      lengths = '{4, 1};
      streams = '{0, 0};
    end else begin
      lengths = '{3};
      streams = '{0};
    end
    clusters.push_back(c);
    tags.push_back(traffic.push_invocation(c, lengths, streams));
    if (ending == 0 || ending == 2) begin
      clusters.push_back(c);
      tags.push_back(traffic.push_empty(c));
    end
    lengths = '{8};
    streams = '{0};
    clusters.push_back(c);
    tags.push_back(traffic.push_invocation(c, lengths, streams));
    wait_cycles(60);
    foreach (clusters[i]) traffic.push_token(clusters[i], tags[i]);
    wait_idle();
    if (model.token_log.size() < first + clusters.size()) begin
      bench_error("same slice case: not every token retired");
      return;
    end
    begin
      token_log_t log_a = model.token_log[first];
      token_log_t log_b = model.token_log[first + 1];
      token_log_t log_d = model.token_log[first + clusters.size() - 1];
      longint last_b = model.stream[log_b.last_entry].accepted_setup;
      longint first_d = model.stream[log_d.first_entry].accepted_setup;
      longint record_edge = 0;
      longint token_edge = 0;
      int allowed = switch_allowance(ending == 2 ? 2 : 1, 0);
      for (int i = first; i < first + clusters.size(); i++) begin
        if (model.token_log[i].record_edge > record_edge) record_edge = model.token_log[i].record_edge;
        if (model.token_log[i].token_edge > token_edge) token_edge = model.token_log[i].token_edge;
      end
      if (record_edge > model.stream[log_a.first_entry].accepted_setup - 4 ||
          token_edge > model.stream[log_a.last_entry].accepted_setup - 8)
        bench_error($sformatf("same slice case %0d: the invocations were not waiting in time", ending));
      if (ending == 1) what = "a one-vertex tail";
      else if (ending == 2) what = "a one-vertex tail and an empty invocation between";
      else if (ending == 3) what = "three triangles and a one-vertex tail";
      else if (ending == 4) what = "four triangles and a two-vertex tail";
      else what = "an empty invocation between";
      $display("same slice case: cluster %0d, %s, %0d idle cycles at setup before its next invocation, %0d allowed", c, what,
               first_d - last_b - 1, allowed);
      if (first_d - last_b - 1 > allowed)
        bench_error($sformatf("edge %0d: setup took the first triangle of cluster %0d's next invocation %0d cycles after the last of the one before (%s), %0d idle cycles allowed",
                              first_d, c, first_d - last_b - 1, what, allowed));
      // from its first triangle on, the invocation's triangles reach setup one a cycle
      for (int j = log_d.first_entry + 1; j <= log_d.last_entry; j++)
        if (model.stream[j].accepted_setup != first_d + (j - log_d.first_entry))
          bench_error($sformatf("edge %0d: setup took triangle %0d of cluster %0d's next invocation %0d cycles after its first (%s), %0d expected",
                                model.stream[j].accepted_setup, j - log_d.first_entry, c,
                                model.stream[j].accepted_setup - first_d, what, j - log_d.first_entry));
    end
  endtask

  task automatic run_strips();
    start_run(32'hF1);
    set_traffic(0, 0, 100, 100);
    for (int round = 0; round < 3; round++) begin
      traffic.push_random_traffic(40, 4'hF, 40);
      wait_idle();
    end
    check_registers();
    write_register(ADDR_CONTROL, 32'h11);
    for (int k = 0; k < 3; k++)
      for (int ending = 0; ending < 3; ending++)
        gap_case(k, ending, k + ending);
    for (int i = 0; i < 4; i++) double_retire_case(1 + i % 2);
    for (int i = 0; i < 10; i++) same_slice_case(i % 5);
    for (int i = 0; i < 8; i++) waiting_strip_case(i / 2);
    check_registers();
  endtask

  task automatic run_empty_drops();
    int lengths[$];
    int streams[$];
    start_run(32'h21);
    set_traffic(10, 10, 90, 90);

    // empty invocations alone, in a row and between others
    for (int i = 0; i < 24; i++) begin
      int c = $urandom_range(3);
      if (chance(60)) traffic.push_token(c, traffic.push_empty(c));
      else traffic.push_random_invocation(c, 4'hF, 30);
    end
    wait_idle();
    check_registers();

    // vertices past the declared maximum, a dropped last record closing its invocation
    for (int i = 0; i < 12; i++) begin
      int c = $urandom_range(3);
      lengths = '{$urandom_range(2, 9)};
      streams = '{$urandom_range(3)};
      traffic.push_token(c, traffic.push_invocation(c, lengths, streams, 0, $urandom_range(1, 5)));
      if (chance(50)) traffic.push_token(c, traffic.push_empty(c));
    end
    wait_idle();
    check_registers();

    // a long invocation fills its ring while cluster 3 holds the merge
    begin
      logic [13:0] blocker_tag = traffic.take_tag(3);
      longint records_before = model.total[0];
      traffic.push_token(3, blocker_tag);
      traffic.emit_queue[3].push_back(make_record(traffic.new_vertex(3), 2'd0, 0, 1, 0, 0, 4, blocker_tag));
      lengths = '{600};
      streams = '{0};
      traffic.push_token(0, traffic.push_invocation(0, lengths, streams, 1024));
      wait_cycles(400);
      $display("ring fill: emit0 took %0d records while the merge waited", model.total[0] - records_before);
      if (model.total[0] - records_before < 128)
        bench_error($sformatf("emit0 took %0d records into an empty ring while the merge waited", model.total[0] - records_before));
      traffic.emit_queue[3].push_back(make_record(traffic.new_vertex(3), 2'd0, 0, 0, 1, 0, 4, blocker_tag));
      wait_idle();
      check_registers();
    end

    // declared maximum 1 and 1024
    lengths = '{1};
    streams = '{0};
    traffic.push_token(0, traffic.push_invocation(0, lengths, streams, 1, 4));
    traffic.push_token(1, traffic.push_invocation(1, lengths, streams, 1));
    lengths = '{1024};
    traffic.push_token(2, traffic.push_invocation(2, lengths, streams, 1024, 3));
    lengths = '{4};
    traffic.push_token(3, traffic.push_invocation(3, lengths, streams, 1024));
    lengths = '{300, 200};
    streams = '{0, 1};
    traffic.push_token(3, traffic.push_invocation(3, lengths, streams, 1024));
    wait_idle();
    check_registers();

    // empty invocations drained one a cycle while more close
    set_traffic(0, 0, 100, 100);
    for (int c = 0; c < 4; c++)
      for (int waiting = 6; waiting < 10; waiting++)
        for (int delay = 0; delay < 8; delay++) empty_drain(c, waiting, delay);
    check_registers();
  endtask

  // Cluster c's empty invocations wait in its table behind a full queue until their tokens arrive, and then leave
  // one a cycle. Another empty invocation closes the given number of cycles after the tokens are sent, so that over
  // the sweep one closes in each cycle of the drain, also in the one in which the table refills its head from the
  // memory. A strip behind them shows whether the invocations kept their order.
  task automatic empty_drain(int c, int waiting, int delay);
    logic [13:0] tags[$];
    int lengths[$] = '{4};
    int streams[$] = '{0};
    for (int i = 0; i < waiting; i++) tags.push_back(traffic.push_empty(c));
    wait_cycles(30);
    foreach (tags[i]) traffic.push_token(c, tags[i]);
    wait_cycles(delay);
    traffic.push_token(c, traffic.push_empty(c));
    traffic.push_token(c, traffic.push_empty(c));
    traffic.push_token(c, traffic.push_invocation(c, lengths, streams));
    wait_idle();
  endtask

  // Cluster 3 holds the merge while cluster 1 closes 31 invocations and opens A, which loses its last record. B's
  // first record then finds one free table entry and needs two, so it waits at the head of the emit buffer, and
  // the port takes B's second record at most before the merge moves on.
  task automatic table_admission();
    int lengths[$];
    int streams[$];
    logic [13:0] blocker_tag = traffic.take_tag(3);
    logic [13:0] tag;
    longint release_edge;
    traffic.push_token(3, blocker_tag);
    traffic.emit_queue[3].push_back(make_record(traffic.new_vertex(3), 2'd0, 0, 1, 0, 0, 8, blocker_tag));
    traffic.emit_queue[3].push_back(make_record(traffic.new_vertex(3), 2'd0, 0, 0, 0, 0, 8, blocker_tag));
    traffic.push_strip(1, 30, 0);
    for (int i = 0; i < 30; i++) traffic.push_token(1, traffic.push_empty(1));
    lengths = '{4};
    streams = '{0};
    traffic.push_token(1, traffic.push_invocation(1, lengths, streams, 0, 0, 1));
    tag = traffic.take_tag(1);
    traffic.push_token(1, tag);
    watched_cluster = 1;
    watched_record = make_record(traffic.new_vertex(1), 2'd0, 0, 0, 0, 0, 4, tag);
    watched_edge = -1;
    traffic.emit_queue[1].push_back(make_record(traffic.new_vertex(1), 2'd0, 0, 1, 0, 0, 4, tag));
    traffic.emit_queue[1].push_back(make_record(traffic.new_vertex(1), 2'd0, 0, 0, 0, 0, 4, tag));
    traffic.emit_queue[1].push_back(watched_record);
    traffic.emit_queue[1].push_back(make_record(traffic.new_vertex(1), 2'd0, 0, 0, 1, 0, 4, tag));
    wait_cycles(400);
    release_edge = edge_count;
    traffic.emit_queue[3].push_back(make_record(traffic.new_vertex(3), 2'd0, 0, 0, 1, 0, 8, blocker_tag));
    wait_idle();
    if (watched_edge >= 0 && watched_edge <= release_edge)
      bench_error($sformatf("edge %0d: B's third record was taken while the table had no room for B and the unclosed invocation",
                            watched_edge));
    if (watched_edge < 0) bench_error("B's third record was never taken");
    $display("table admission: B's third record was taken %0d cycles after cluster 3 released the merge",
             watched_edge - release_edge);
    watched_cluster = -1;
  endtask

  string late_errors [$];

  task automatic run_errors();
    int lengths[$];
    int streams[$];
    logic [13:0] tag;
    logic [31:0] value;
    start_run(32'hF1);
    set_traffic(0, 0, 100, 100);

    // lost last records, closed by the next first or empty record
    lengths = '{5};
    streams = '{0};
    traffic.push_token(0, traffic.push_invocation(0, lengths, streams, 0, 0, 1));
    traffic.push_strip(0, 3, 0);
    lengths = '{2, 4};
    streams = '{1, 0};
    traffic.push_token(1, traffic.push_invocation(1, lengths, streams, 0, 0, 1));
    traffic.push_token(1, traffic.push_empty(1));

    // stray records
    traffic.push_stray(3);
    traffic.push_strip(2, 4, 0);
    traffic.push_stray(2);
    traffic.push_stray(2);
    traffic.push_stray(2);
    traffic.push_strip(2, 4, 0);
    wait_idle();
    check_registers();

    clear_error_bits('{32'h0, 32'h1, 32'h80, 32'hFFFF_FFFF});
    check_registers();

    table_admission();
    check_registers();
    write_register(ADDR_ERROR, 32'h1FF);

    // a mismatched token stops the block after the triangles already offered
    traffic.push_strip(0, 4, 0);
    lengths = '{4};
    streams = '{0};
    tag = traffic.push_invocation(2, lengths, streams);
    traffic.push_token(2, tag + 14'd5);
    traffic.push_strip(3, 4, 0);
    while (setup_valid !== 1'b1) @(posedge clk);
    ready_hold[0] = 1;
    ready_hold[1] = 1;
    wait_cycles(60);
    ready_hold[0] = 0;
    ready_hold[1] = 0;
    traffic.push_strip(0, 4, 0);
    wait_cycles(200);
    model.finalize();
    if (!model.stopped) bench_error("the model did not stop on the mismatched token");
    check_register(ADDR_STATUS, 1);
    check_register(ADDR_ERROR, 1);
    write_register(ADDR_ERROR, 32'h100);
    check_register(ADDR_ERROR, 1);
    read_register(ADDR_STATUS, value);
    if (value != 32'h1) bench_error($sformatf("STATUS reads %08h after ERROR.tag was cleared", value));
    for (int k = COUNT_SETUP; k < COUNTERS; k++) check_register(ADDR_COUNTERS + 12'(4 * k), 1);

    // only a core reset restarts the block
    restart();

    // mismatches met by each slice, in each slot of its input buffer, directly and behind a marker
    for (int kind = 0; kind < 3; kind++)
      for (int c = 0; c < 4; c++)
        for (int slot = 0; slot < 2; slot++) begin
          tag_mismatch(c, slot, kind);
          restart();
        end
    traffic.push_random_traffic(12, 4'hF, 50);
    wait_idle();
    check_registers();
    foreach (late_errors[i]) $display("%s", late_errors[i]);
    if (late_errors.size() > 0) bench_error($sformatf("%0d mismatch cases left INVOCATIONS out of range", late_errors.size()));
  endtask

  task automatic restart();
    core_mid_cycle();
    rst_n = 0;
    wait_cycles(8);
    core_mid_cycle();
    traffic.offer_at_release();
    rst_n = 1;
    wait_cycles(40);
    traffic.settle(model);
    wait_idle();
    check_registers();
  endtask

  // X, whose token carries another tag, reaches the merge right after a core reset, sitting in the given slot of
  // cluster c's input buffer. The merge meets it at the head after an invocation of c (kind 0), behind the marker of
  // an empty invocation of another cluster (kind 1), or behind the marker of an empty invocation of c that waited in
  // the same buffer while another cluster was served (kind 2). The records go in ahead of the tokens, and the
  // invocation served before X is long, so that every entry waits in its buffer when the merge reaches it.
  task automatic tag_mismatch(int c, int slot, int kind);
    int lengths[$];
    int streams[$];
    int other = (c + 1 + $urandom_range(2)) % 4;
    logic [13:0] tags[$];
    int clusters[$];
    streams = '{0};
    if (kind == 2) begin
      if (slot == 0) begin
        lengths = '{3};
        clusters.push_back(c);
        tags.push_back(traffic.push_invocation(c, lengths, streams));
      end
      lengths = '{20};
      clusters.push_back(other);
      tags.push_back(traffic.push_invocation(other, lengths, streams));
      clusters.push_back(c);
      tags.push_back(traffic.push_empty(c));
    end else begin
      lengths = '{20 + slot};
      clusters.push_back(c);
      tags.push_back(traffic.push_invocation(c, lengths, streams));
      if (kind == 1) begin
        clusters.push_back(other);
        tags.push_back(traffic.push_empty(other));
      end
    end
    lengths = '{4};
    clusters.push_back(c);
    tags.push_back(traffic.push_invocation(c, lengths, streams) + 14'd3);
    clusters.push_back(other);
    tags.push_back(traffic.push_invocation(other, lengths, streams));
    wait_cycles(40);
    foreach (clusters[i]) traffic.push_token(clusters[i], tags[i]);
    wait_cycles(80);
    model.finalize();
    if (!model.stopped) bench_error($sformatf("mismatch %0d/%0d/%0d: the model did not stop", c, slot, kind));
    check_register(ADDR_STATUS, 1);
    check_register(ADDR_ERROR, 1);
    for (int k = COUNT_SETUP; k < COUNTERS; k++)
      if (k != COUNT_INVOCATIONS) check_register(ADDR_COUNTERS + 12'(4 * k), 1);

    // The empty invocation ahead of X consumes its token, so it counts as retired. The run goes on and reports
    // a miss at its end, so that the cases after it still run.
    begin
      logic [31:0] value;
      longint low;
      longint high;
      model.expected_range(ADDR_COUNTERS + 12'(4 * COUNT_INVOCATIONS), 1, low, high);
      read_register(ADDR_COUNTERS + 12'(4 * COUNT_INVOCATIONS), value);
      if (value < low || value > high)
        late_errors.push_back($sformatf("mismatch %0d/%0d/%0d: INVOCATIONS reads %0d, expected %0d to %0d", c, slot, kind,
                                        value, low, high));
    end
  endtask

  // tokens well ahead of their invocations, of which the block holds 128 beyond the two it works on
  task automatic token_backlog(int count);
    int clusters[$];
    logic [13:0] tags[$];
    int taken;
    token_idle_percent = 0;
    for (int i = 0; i < count; i++) begin
      clusters.push_back($urandom_range(3));
      tags.push_back(traffic.take_tag(clusters[i]));
      traffic.push_token(clusters[i], tags[i]);
    end
    wait_cycles(count + 60);
    taken = count - traffic.token_queue.size();
    $display("token backlog: %0d of %0d tokens taken ahead of their invocations", taken, count);
    if (taken < 130) bench_error($sformatf("the token port took %0d tokens ahead of their invocations, at least 130 expected", taken));
    foreach (clusters[i]) void'(traffic.random_invocation(clusters[i], 4'hF, 30, int'(tags[i])));
    wait_idle();
  endtask

  task automatic run_stalls();
    start_run(32'h01 | ($urandom_range(1, 15) << 4) | ($urandom_range(3) << 1));
    token_backlog(150);
    for (int phase = 0; phase < 8; phase++) begin
      set_traffic(0, $urandom_range(0, 70), $urandom_range(30, 100), $urandom_range(30, 100));
      for (int c = 0; c < 4; c++) emit_idle_percent[c] = $urandom_range(0, 80);
      traffic.push_random_traffic(30, 4'hF, 40);
      wait_cycles(300);
      if (phase % 2 == 1) check_register(ADDR_COUNTERS + 12'(4 * (phase % 4)), 0);
    end
    wait_idle();
    check_registers();
  endtask

  task automatic run_binding();
    logic [31:0] controls[$] = '{32'h01, 32'h03, 32'h05, 32'h07, 32'hF0, 32'h00, 32'h1F, 32'h2C, 32'h93, 32'h41,
                                 32'hA6, 32'h50};
    start_run(32'h01);
    set_traffic(20, 20, 85, 85);
    foreach (controls[i]) begin
      traffic.push_random_traffic(10, 4'hF, 50);
      wait_cycles($urandom_range(20, 120));
      write_register(ADDR_CONTROL, controls[i]);
      if (i % 4 == 3) begin
        wait_idle();
        check_registers();
      end
    end
    for (int i = 0; i < 6; i++) begin
      traffic.push_random_traffic(6, 4'hF, 50);
      wait_cycles($urandom_range(5, 60));
      write_register(ADDR_CONTROL, $urandom);
    end
    wait_idle();
    check_registers();
  endtask

  // rst_n falls in a core cycle in which every emit port offers a record from the middle of an invocation, in
  // mid-cycle or the given time ahead of a clk edge
  task automatic core_reset_fall_in_traffic(real ahead_ns = 0.0);
    for (int c = 0; c < 4; c++) traffic.push_strip(c, $urandom_range(60, 90), $urandom_range(1));
    traffic.push_random_traffic(8, 4'h3, 50);
    wait_cycles(40);
    forever begin
      bit middle = 1;
      core_mid_cycle();
      for (int c = 0; c < 4; c++)
        if (!(emit_valid[c] && !record_first(emit_data[c]) && !record_last(emit_data[c]) && !record_empty(emit_data[c])))
          middle = 0;
      if (middle) break;
    end
    if (ahead_ns > 0.0) begin
      realtime next_edge = clk_edge_time + clk_period_seen;
      if (next_edge - $realtime > ahead_ns) begin
        #(next_edge - $realtime - ahead_ns);
      end else begin
        @(posedge clk);
        #(clk_period_seen - ahead_ns);
      end
    end
    rst_n = 0;
  endtask

  // A reset alone in traffic, each edge of rst_n the given time ahead of a clk edge. The pulse spans low_cycles
  // further clk edges, or none at all when low_cycles is negative, and every port offers an item at the release.
  task automatic core_reset_at(real fall_ahead_ns, int low_cycles, real rise_ahead_ns);
    realtime fell;
    core_reset_fall_in_traffic(fall_ahead_ns);
    fell = $realtime;
    traffic.offer_at_release();
    if (low_cycles < 0) begin
      #(fall_ahead_ns - rise_ahead_ns);
    end else begin
      repeat (low_cycles + 1) @(posedge clk);
      #(clk_period_seen - rise_ahead_ns);
    end
    rst_n = 1;
    $display("core reset from %0.3f to %0.3f ns, %0.0f ps and %0.0f ps ahead of clk edges", fell, $realtime,
             fall_ahead_ns * 1000.0, rise_ahead_ns * 1000.0);
    wait_cycles(40);
    traffic.settle(model);
    wait_idle();
    check_registers();
  endtask

  // the drive point whose next hclk edge, plus offset_ns, lies ahead_ns before a clk edge
  task automatic drive_point_for_clk_phase(real offset_ns, real ahead_ns);
    for (int tries = 0; tries < 1000; tries++) begin
      realtime point;
      real since;
      real ahead;
      hclk_drive_point();
      point = last_hclk_edge + hclk_period_ns + offset_ns;
      since = point - clk_edge_time;
      ahead = clk_period_seen - (since - clk_period_seen * $floor(since / clk_period_seen));
      if (ahead > ahead_ns - 0.006 && ahead < ahead_ns + 0.006) return;
    end
    bench_error($sformatf("no hclk edge lies %0.0f ps ahead of a clk edge", ahead_ns * 1000.0));
  endtask

  // the hclk rising edge that is the count-th after time_ns
  function automatic realtime hclk_edge_after(realtime time_ns, int count);
    real passed = (time_ns - last_hclk_edge) / hclk_period_ns;
    return last_hclk_edge + hclk_period_ns * ($floor(passed) + count);
  endfunction

  // Reads of ID and STATUS in turn, from before rst_n falls to after the ERROR window closes. Those whose address
  // phase lies from the 4th hclk edge after the fall to 20 clk cycles after the rise must fail, and those from the
  // 4th hclk edge after that point on must succeed. A read answered OKAY anywhere returns its own register.
  task automatic error_window(int low_cycles);
    realtime fell;
    realtime rose;
    realtime addressed [$];
    logic [11:0] read_addresses [$];
    response_t responses [$];
    logic [31:0] values [$];
    fork
      begin
        wait_cycles(12);
        core_mid_cycle();
        rst_n = 0;
        fell = $realtime;
        wait_cycles(low_cycles);
        #(period_ns * 0.3);
        rst_n = 1;
        rose = $realtime;
      end
      begin
        realtime stop = $realtime + period_ns * (low_cycles + 60) + hclk_period_ns * 12;
        while ($realtime < stop) begin
          logic [11:0] address = read_addresses.size() % 2 == 0 ? ADDR_ID : ADDR_STATUS;
          bus_call(BUS_TRANSFER, 0, 0, address, 3'd2, 0, 0, 1);
          read_addresses.push_back(address);
          addressed.push_back(bus_address_edge);
          responses.push_back(bus_response);
          values.push_back(bus_read_data);
        end
      end
    join
    foreach (addressed[i]) begin
      bit must_fail = addressed[i] >= hclk_edge_after(fell, 4) && addressed[i] <= rose + 20 * clk_period_seen;
      bit must_pass = addressed[i] < fell - hclk_period_ns || addressed[i] >= hclk_edge_after(rose + 20 * clk_period_seen, 4);
      logic [31:0] expected = read_addresses[i] == ADDR_ID ? ID_VALUE : 32'h0;
      if (must_fail && responses[i] != RESPONSE_ERROR)
        bench_error($sformatf("read of %03h addressed at %0.3f ns, %0.3f ns after rst_n fell and %0.3f ns after it rose, answered %s",
                              read_addresses[i], addressed[i], addressed[i] - fell, addressed[i] - rose,
                              responses[i].name()));
      if ((must_pass || responses[i] == RESPONSE_OKAY) && (responses[i] != RESPONSE_OKAY || values[i] != expected))
        bench_error($sformatf("read of %03h addressed at %0.3f ns, %0.3f ns after rst_n rose, answered %s, %08h",
                              read_addresses[i], addressed[i], addressed[i] - rose, responses[i].name(), values[i]));
    end
    wait_cycles(40);
    traffic.settle(model);
    wait_idle();
    check_registers();
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    response_t response;
    real race_ahead_ns[$] = '{0.010, 0.150, 0.300, 0.450, 0.600, 0.750, 0.880};
    start_run(32'h31);
    set_traffic(0, 0, 90, 90);
    ahb_decoys = 1;

    // every counter and error bit set before the first reset, which must clear each of them
    begin
      int lengths[$] = '{5};
      int streams[$] = '{3};
      traffic.push_stray(2);
      traffic.push_token(1, traffic.push_invocation(1, lengths, streams, 0, 2, 1));
      traffic.push_strip(1, 4, 1);
      wait_idle();
      check_registers();
    end

    // a long reset in traffic, an access inside it and one in the first hclk cycle after it
    core_reset_fall_in_traffic();
    repeat (5) @(posedge hclk);
    expect_response(0, ADDR_ID, RESPONSE_ERROR, "read during the core reset");
    wait_cycles(6);
    forever begin
      realtime to_edge;
      core_mid_cycle();
      to_edge = last_hclk_edge + hclk_period_ns - $realtime;
      if (to_edge > 0.4 && to_edge < hclk_period_ns - 0.6) break;
    end
    traffic.offer_at_release();
    rst_n = 1;
    ahb_start(1, ADDR_CONTROL, 3'd2, 32'hA5, 0, value, response);
    if (response != RESPONSE_ERROR)
      bench_error($sformatf("a write in the first hclk cycle after rst_n rose answered %s", response.name()));
    wait_cycles(24);
    expect_response(0, ADDR_ID, RESPONSE_OKAY, "read 20 clk cycles after the core reset");
    check_registers(0);
    wait_cycles(60);
    traffic.settle(model);
    wait_idle();
    check_registers();

    // reads of ID through a reset, held to the ERROR window by the hclk edge of their address phase
    error_window(6);
    error_window(0);

    // a short reset in traffic
    write_register(ADDR_CONTROL, 32'h31);
    core_reset_fall_in_traffic();
    traffic.offer_at_release();
    #(period_ns * 0.3);
    rst_n = 1;
    wait_cycles(40);
    traffic.settle(model);
    wait_idle();
    check_registers();

    // resets alone in traffic at odd offsets from the clk edges, several just ahead of one
    core_reset_at(0.010, 6, 0.010);
    core_reset_at(period_ns - 0.010, 0, 0.500);
    core_reset_at(0.010, 0, 0.010);
    core_reset_at(0.300, 2, 0.777);
    core_reset_at(0.600, -1, 0.250);
    core_reset_at(0.137, 1, period_ns - 0.030);

    // pulses well under one hclk period while a write waits for the core
    set_traffic(0, 0, 100, 100);
    for (int i = 0; i < 8; i++) begin
      real offset = 0.3 + 0.9 * i;
      real width = i % 2 == 0 ? 0.4 : 1.3;
      logic [31:0] written = 32'h10 + 32'(i) * 32'h20 + 32'(i % 4) * 2;
      write_register(ADDR_CONTROL, 32'h71);
      hclk_drive_point();
      fork
        ahb_start(1, ADDR_CONTROL, 3'd2, written, 0, value, response);
        begin
          #(hclk_period_ns - hclk_drive_ns + offset);
          away_from_clk_edge();
          rst_n = 0;
          #(width);
          away_from_clk_edge();
          rst_n = 1;
        end
      join
      wait_cycles(40);
      read_register(ADDR_CONTROL, value);
      if (response == RESPONSE_ERROR && value != CONTROL_RESET)
        bench_error($sformatf("pulse %0d: a write answered ERROR was executed (CONTROL %08h)", i, value));
      if (response == RESPONSE_OKAY && value != CONTROL_RESET && value != (written & CONTROL_MASK))
        bench_error($sformatf("pulse %0d: CONTROL reads %08h after an OKAY write of %08h", i, value, written));
      if (value == 32'h71) bench_error($sformatf("pulse %0d: the core reset did not clear CONTROL", i));
      $display("core reset pulse %0d, %0.1f ns into the data phase and %0.1f ns wide: %s, CONTROL %08h", i, offset, width,
               response.name(), value);
      check_registers();
    end

    // A pulse from 0.1 to 1.0 ns after the hclk edge that takes a write's address phase, before the bridge raises
    // its request at the next edge. The write may fail or execute, but its answer must say which.
    foreach (race_ahead_ns[i]) begin
      logic [31:0] written = 32'h10 + 32'(i) * 32'h20 + 32'(i % 4) * 2;
      realtime address_edge;
      realtime fell;
      realtime clk_after;
      write_register(ADDR_CONTROL, 32'h71);
      drive_point_for_clk_phase(0.1, race_ahead_ns[i]);
      fork
        ahb_start(1, ADDR_CONTROL, 3'd2, written, 0, value, response);
        begin
          @(posedge hclk);
          address_edge = $realtime;
          #0.1;
          rst_n = 0;
          fell = $realtime;
          fork
            begin
              @(posedge clk);
              clk_after = $realtime;
            end
          join_none
          #0.9;
          rst_n = 1;
        end
      join
      wait_cycles(40);
      read_register(ADDR_CONTROL, value);
      $display("core reset racing a write, address phase at %0.3f ns, rst_n falling %0.0f ps ahead of a clk edge: %s, CONTROL %08h",
               address_edge, (clk_after - fell) * 1000.0, response.name(), value);
      if (response == RESPONSE_ERROR && value != CONTROL_RESET)
        bench_error($sformatf("race %0d: a write answered ERROR was executed (CONTROL %08h)", i, value));
      if (response == RESPONSE_OKAY && value != (written & CONTROL_MASK))
        bench_error($sformatf("race %0d: a write answered OKAY was not executed (CONTROL %08h, written %08h)", i, value,
                              written));
      if (response == RESPONSE_ABORTED) bench_error($sformatf("race %0d: the write was aborted", i));
      check_registers();
    end

    traffic.push_random_traffic(20, 4'hF, 50);
    wait_idle();
    check_registers();
  endtask

  function automatic int transfers_between(longint first, longint last);
    int count = 0;
    foreach (setup_edges[i])
      if (setup_edges[i] >= first && setup_edges[i] <= last) count++;
    return count;
  endfunction

  task automatic run_fabric_reset();
    logic [31:0] value;
    response_t response;
    longint window_start;
    longint window_end;
    longint window_length;
    int earlier_count;
    int window_count;
    start_run(32'h11);
    set_traffic(0, 0, 100, 100);
    traffic.push_long_strips(40, 40, 72);
    log_setup_edges = 1;
    wait_cycles(300);

    // hresetn while a write waits for the core, then a write in the first hclk cycle after it
    hclk_drive_point();
    fork
      ahb_start(1, ADDR_CONTROL, 3'd2, 32'h51, 0, value, response);
      begin
        @(posedge hclk);
        #(hclk_period_ns * 0.4);
        hresetn = 0;
        window_start = edge_count + 1;
      end
    join
    if (response != RESPONSE_ABORTED) bench_error("the write before hresetn was not cut off by it");
    repeat (3) @(posedge hclk);
    #(hclk_period_ns * 0.4);
    hresetn = 1;
    ahb_first(1, ADDR_CONTROL, 32'h91, value, response);
    if (response != RESPONSE_OKAY)
      bench_error($sformatf("the write in the first hclk cycle after hresetn rose answered %s", response.name()));
    read_register(ADDR_CONTROL, value);
    if (value != 32'h91) bench_error($sformatf("CONTROL reads %08h after the write that followed hresetn", value));
    window_end = edge_count;

    // setup keeps its pace through the fabric reset
    window_length = window_end - window_start + 1;
    earlier_count = transfers_between(window_start - window_length, window_start - 1);
    window_count = transfers_between(window_start, window_end);
    $display("fabric reset: setup took %0d triangles in the %0d core cycles before it and %0d in the %0d from it",
             earlier_count, window_length, window_count, window_length);
    if (window_count + 2 < earlier_count) bench_error("setup slowed down during the fabric reset");
    log_setup_edges = 0;

    // a fabric reset with no access, then a read as the first access
    wait_cycles(100);
    #(hclk_period_ns * 0.3);
    hresetn = 0;
    #(hclk_period_ns * 1.7);
    hresetn = 1;
    ahb_first(0, ADDR_CONTROL, 0, value, response);
    if (response != RESPONSE_OKAY || value != 32'h91)
      bench_error($sformatf("the read in the first hclk cycle after hresetn rose answered %s, %08h", response.name(),
                            value));

    // hresetn falling 10 ps ahead of an hclk edge while a read waits for the core, and rising 10 ps after one, then a
    // read of ID
    hclk_drive_point();
    fork
      ahb_start(0, ADDR_CONTROL, 3'd2, 0, 0, value, response);
      begin
        repeat (2) @(posedge hclk);
        #(hclk_period_ns - 0.010);
        hresetn = 0;
      end
    join
    if (response != RESPONSE_ABORTED) bench_error("the read before hresetn was not cut off by it");
    repeat (3) @(posedge hclk);
    #0.010;
    hresetn = 1;
    ahb_first(0, ADDR_ID, 0, value, response);
    if (response != RESPONSE_OKAY || value != ID_VALUE)
      bench_error($sformatf("the read of ID just after hresetn rose answered %s, %08h", response.name(), value));

    // a fabric reset during a read
    hclk_drive_point();
    fork
      ahb_start(0, ADDR_ID, 3'd2, 0, 0, value, response);
      begin
        @(posedge hclk);
        #(hclk_period_ns * 0.6);
        hresetn = 0;
        #(hclk_period_ns * 2.0);
        hresetn = 1;
      end
    join
    expect_response(0, ADDR_ID, RESPONSE_OKAY, "read after a fabric reset");

    // a byte read as the first access after a fabric reset, with word reads right behind it
    for (int i = 0; i < 4; i++) begin
      wait_cycles($urandom_range(1, 7));
      #(hclk_period_ns * 0.3);
      hresetn = 0;
      #(hclk_period_ns * 1.7);
      hresetn = 1;
      ahb_burst('{0, 0, 0}, '{ADDR_ID, ADDR_ID, ADDR_CONTROL}, '{3'd0, 3'd2, 3'd2}, '{32'h0, ID_VALUE, 32'h91}, i % 2);
    end
    wait_idle();
    check_registers();
  endtask

  task automatic run_registers();
    logic [31:0] value;
    response_t response;
    logic [11:0] unmapped[$] = '{12'h014, 12'h018, 12'h01C, 12'h048, 12'h04C, 12'h080, 12'h100, 12'h404,
                                  12'h804, 12'hC0C, 12'hFFC, 12'h005, 12'h006, 12'h021, 12'h032};
    start_run(32'h01);
    ahb_decoys = 1;

    // unmapped reads and CONTROL's own bits
    foreach (unmapped[i]) begin
      read_register(ADDR_ID, value);
      ahb_transfer(0, unmapped[i], 3'd2, 0, value, response);
      if (response != RESPONSE_OKAY || value != 0)
        bench_error($sformatf("unmapped read of %03h: %s %08h", unmapped[i], response.name(), value));
    end
    for (int i = 0; i < 8; i++) begin
      write_register(ADDR_CONTROL, $urandom);
      check_register(ADDR_CONTROL, 1);
    end
    write_register(ADDR_CONTROL, 32'hFFFF_FFFF);
    read_register(ADDR_CONTROL, value);
    if (value != CONTROL_MASK) bench_error($sformatf("CONTROL reads %08h after writing all ones", value));
    write_register(ADDR_CONTROL, 32'h0000_0000);
    read_register(ADDR_CONTROL, value);
    if (value != 0) bench_error($sformatf("CONTROL reads %08h after writing zero", value));

    // an address phase held by another slave's wait state
    hclk_drive_point();
    ahb_start(1, ADDR_CONTROL, 3'd2, 32'hC3, 3, value, response);
    check_register(ADDR_CONTROL, 1);

    // counters and errors against traffic, with stream 3 bound nowhere
    write_register(ADDR_CONTROL, 32'h35);
    set_traffic(10, 10, 90, 90);
    traffic.push_random_traffic(30, 4'hF, 40);
    traffic.push_stray(1);
    begin
      int lengths[$] = '{6};
      int streams[$] = '{3};
      traffic.push_token(2, traffic.push_invocation(2, lengths, streams, 0, 3, 1));
      traffic.push_token(2, traffic.push_empty(2));
    end
    wait_idle();
    check_registers();
    check_registers();

    // writes that must change nothing
    foreach (unmapped[i]) write_register(unmapped[i], 32'hFFFF_FFFF);
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_transfer(1, ADDR_CONTROL, 3'(size), 32'hFFFF_FFFF, value, response);
      if (response != RESPONSE_OKAY) bench_error($sformatf("write of size %0d answered %s", size, response.name()));
      ahb_transfer(1, ADDR_COUNT_CLEAR, 3'(size), 32'hFFFF_FFFF, value, response);
      ahb_transfer(1, ADDR_ERROR, 3'(size), 32'hFFFF_FFFF, value, response);
      read_register(ADDR_ID, value);
      ahb_transfer(0, ADDR_ID, 3'(size), 0, value, response);
      if (response != RESPONSE_OKAY || value != 0)
        bench_error($sformatf("read of ID with size %0d: %s %08h", size, response.name(), value));
      ahb_transfer(0, ADDR_CONTROL, 3'(size), 0, value, response);
      if (value != 0) bench_error($sformatf("read of CONTROL with size %0d returned %08h", size, value));
    end
    write_register(ADDR_ID, 32'h0);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    for (int k = 0; k < COUNTERS; k++) write_register(ADDR_COUNTERS + 12'(4 * k), 32'hFFFF_FFFF);
    check_registers();

    clear_error_bits('{32'h0, 32'h4, 32'h20});

    // each counter clears alone
    for (int k = 0; k < COUNTERS; k++) begin
      write_register(ADDR_COUNT_CLEAR, 32'(1) << k);
      check_registers();
      traffic.push_random_traffic(3, 4'hF, 40);
      traffic.push_stray(k % 4);
      wait_idle();
    end
    write_register(ADDR_COUNT_CLEAR, 32'h3FF);
    check_registers();

    // a clear and an error bit clear, each meeting events of their own register
    set_traffic(0, 0, 100, 100);
    for (int i = 0; i < 30; i++) traffic.push_strip(i % 3, $urandom_range(10, 40), 0);
    for (int i = 0; i < 700; i++) traffic.push_stray(3);
    wait_cycles(60);
    check_register(ADDR_COUNTERS + 12'(4 * 3), 0);
    check_register(ADDR_COUNTERS + 12'(4 * COUNT_SETUP), 0);
    write_register(ADDR_COUNT_CLEAR, 32'h3F);
    check_register(ADDR_COUNTERS, 0);
    check_register(ADDR_COUNTERS + 12'(4 * 3), 0);
    write_register(ADDR_ERROR, 32'h80);
    check_register(ADDR_COUNTERS + 12'(4 * COUNT_SO), 0);
    wait_idle();
    check_registers();

    // test_mode with scan_en low and neither reset asserted leaves traffic and registers as they were
    core_mid_cycle();
    test_mode = 1;
    set_traffic(10, 10, 90, 90);
    traffic.push_random_traffic(12, 4'hF, 40);
    write_register(ADDR_CONTROL, 32'h35);
    wait_idle();
    check_registers();
    core_mid_cycle();
    test_mode = 0;

    // A read right behind a write of the same register returns the new value, at several phases of clk, with the
    // accesses back to back, one idle cycle apart and two apart. Byte, halfword and unaligned accesses in between
    // change nothing and read 0.
    for (int i = 0; i < 9; i++) begin
      wait_cycles($urandom_range(1, 7));
      ahb_burst('{1, 0, 1, 1, 0, 0, 0, 0, 1, 0, 0, 0},
                '{ADDR_CONTROL, ADDR_CONTROL, ADDR_CONTROL, ADDR_CONTROL, ADDR_CONTROL, ADDR_ID, ADDR_ID, 12'h048,
                  ADDR_CONTROL, 12'h006, ADDR_STATUS, ADDR_CONTROL},
                '{3'd2, 3'd2, 3'd2, 3'd0, 3'd2, 3'd1, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2},
                '{32'hFFFF_FFA3, 32'hA3, 32'h5C, 32'hFFFF_FFFF, 32'h54, 32'h0, ID_VALUE, 32'h0, 32'h35, 32'h0, 32'h0,
                  32'h35}, i % 3);
    end

    // word reads back to back and one idle cycle apart, so that the end of the access before meets clk at many phases
    for (int i = 0; i < 8; i++) begin
      wait_cycles($urandom_range(1, 7));
      ahb_burst('{0, 0, 0, 0, 0, 0, 0, 0},
                '{ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_ID, ADDR_CONTROL, ADDR_ID, ADDR_ID, ADDR_CONTROL},
                '{3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2},
                '{ID_VALUE, 32'h35, 32'h0, ID_VALUE, 32'h35, ID_VALUE, ID_VALUE, 32'h35}, i % 2);
    end
    check_register(ADDR_CONTROL, 1);
    foreach (wait_checks[k])
      if (wait_checks[k] == 0) bench_error($sformatf("no access of wait-state class %0d was checked", k));
    $display("exact wait states checked, clk edge before and after the threshold: %0d and %0d back to back, %0d and %0d after one idle cycle",
             handshake_checks[0], handshake_checks[1], handshake_checks[2], handshake_checks[3]);
    foreach (handshake_checks[k])
      if (handshake_checks[k] == 0) bench_error($sformatf("no word access of exact wait-state class %0d", k));
  endtask

  // stimulus and expected streams made by the Python model
  logic [191:0] case_records [0:16383];
  logic [15:0]  case_tokens [0:4095];
  logic [495:0] case_setup [0:8191];
  logic [495:0] case_so [0:8191];
  logic [31:0]  case_counts [0:31];

  task automatic run_cases();
    int index = 0;
    logic [31:0] value;
    $readmemh("tests/cases/model_counts.hex", case_counts);
    $readmemh("tests/cases/model_emit.hex", case_records);
    $readmemh("tests/cases/model_tokens.hex", case_tokens);
    $readmemh("tests/cases/model_setup.hex", case_setup);
    $readmemh("tests/cases/model_so.hex", case_so);
    if ($isunknown(case_counts[0]) || case_counts[0] == 0) begin
      bench_error("tests/cases/model_counts.hex is missing or empty");
      return;
    end
    start_run(case_counts[7]);
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < int'(case_counts[c]); i++) begin
        traffic.emit_queue[c].push_back(case_records[index]);
        index++;
      end
    for (int i = 0; i < int'(case_counts[4]); i++) traffic.token_queue.push_back(case_tokens[i]);
    for (int i = 0; i < int'(case_counts[5]); i++) expected_port[0].push_back(case_setup[i]);
    for (int i = 0; i < int'(case_counts[6]); i++) expected_port[1].push_back(case_so[i]);
    compare_expected = 1;
    set_traffic(30, 40, 70, 80);
    wait_idle();
    compare_expected = 0;
    if (expected_port[0].size() != 0 || expected_port[1].size() != 0)
      bench_error($sformatf("%0d setup and %0d stream-out triangles of the vectors never came", expected_port[0].size(),
                            expected_port[1].size()));
    check_registers();
    for (int k = 0; k < COUNTERS; k++) begin
      read_register(ADDR_COUNTERS + 12'(4 * k), value);
      if (value != case_counts[8 + k])
        bench_error($sformatf("counter %0d reads %0d, the vectors expect %0d", k, value, case_counts[8 + k]));
    end
    read_register(ADDR_ERROR, value);
    if (value != case_counts[18]) bench_error($sformatf("ERROR reads %08h, the vectors expect %08h", value, case_counts[18]));
    read_register(ADDR_STATUS, value);
    if (value != case_counts[19]) bench_error($sformatf("STATUS reads %08h, the vectors expect %08h", value, case_counts[19]));
  endtask

  // main
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    hclk_period_ns = 2.5;
    early_ns = period_ns * 0.05;
    drive_ns = period_ns * 0.2;
    guard_ns = period_ns * 0.05;
    hclk_decoy_ns = 0.2;
    hclk_drive_ns = 0.3;
    hclk_guard_ns = 0.1;
    void'($urandom(seed));
    model = new();
    traffic = new();
    error_count = 0;
    fall_edge = 1;
    rise_edge = 0;
    fall_time = 0;
    rise_time = -1;
    first_release_done = 0;
    ahb_owned = 0;
    ahb_decoys = 0;
    bus_nonseq = 0;
    ahb_epoch = -1;
    watched_cluster = -1;
    last_offer_edge = -100;
    log_setup_edges = 0;
    setup_first_edge = -1;
    setup_transfers = 0;
    compare_expected = 0;
    set_traffic(0, 0, 100, 100);
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    rst_n = 1;
    hresetn = 1;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "strips": run_strips();
      "empty_drops": run_empty_drops();
      "errors": run_errors();
      "stalls": run_stalls();
      "binding": run_binding();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "registers": run_registers();
      "cases": run_cases();
      default: bench_error($sformatf("unknown test %s", test_name));
    endcase
    $display("wait states checked: %0d word accesses after two or more idle cycles, %0d after fewer, %0d other accesses",
             wait_checks[0], wait_checks[1], wait_checks[2]);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    watchdog_cycles = 300000;
    #1;
    #(period_ns * watchdog_cycles);
    bench_error($sformatf("watchdog: test %s still running after %0d core cycles", test_name, watchdog_cycles));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
