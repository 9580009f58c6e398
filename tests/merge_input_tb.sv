`timescale 1ns/1ps

module merge_input_tb;

  localparam real CLK_HALF_NS = 0.4445;
  localparam int  TIMEOUT_CYCLES = 20000;
  localparam int  DELIVERY_CYCLES = 80;
  // an entry's tag with this bit flipped belongs to no token
  localparam logic [13:0] WRONG_TAG = 14'h2000;

  // bits 500:0 as the bus's fields from tri_vertices to tri_marker, then
  // tri_trailing and tri_trailing_tag
  typedef struct {
    int           offer;
    logic [515:0] entry;
  } slice_item_t;

  typedef struct {
    int          offer;
    logic [15:0] token;
  } token_item_t;

  typedef struct {
    int           id;
    int           slice;
    logic [495:0] data;
  } triangle_t;

  logic              clk = 1'b0;
  logic              rst = 1'b1;
  logic [3:0]        slice_valid = '0;
  wire  [3:0]        slice_ready;
  logic [3:0][515:0] slice_entry = '0;
  logic              token_valid = 1'b0;
  wire               token_ready;
  logic [15:0]       token_data = '0;
  logic              setup_ready = 1'b1;
  logic              so_ready = 1'b1;
  wire               setup_valid;
  wire  [495:0]      setup_data;
  wire               so_valid;
  wire  [495:0]      so_data;
  wire               stopped;
  wire               event_setup;
  wire               event_so;
  wire               event_unbound;
  wire               event_invocation;
  wire  [7:0]        scan_out;

  always #(CLK_HALF_NS) clk = !clk;

  // stream 0 only, bound to both ports
  gsoa_merge dut (
    .clk                     (clk),
    .rst                     (rst),
    .slice0_valid            (slice_valid[0]),
    .slice0_ready            (slice_ready[0]),
    .slice0_vertices         (slice_entry[0][479:0]),
    .slice0_stream           (slice_entry[0][481:480]),
    .slice0_first_invocation (slice_entry[0][482]),
    .slice0_first_strip      (slice_entry[0][483]),
    .slice0_odd              (slice_entry[0][484]),
    .slice0_tag              (slice_entry[0][498:485]),
    .slice0_last             (slice_entry[0][499]),
    .slice0_marker           (slice_entry[0][500]),
    .slice0_trailing         (slice_entry[0][501]),
    .slice0_trailing_tag     (slice_entry[0][515:502]),
    .slice1_valid            (slice_valid[1]),
    .slice1_ready            (slice_ready[1]),
    .slice1_vertices         (slice_entry[1][479:0]),
    .slice1_stream           (slice_entry[1][481:480]),
    .slice1_first_invocation (slice_entry[1][482]),
    .slice1_first_strip      (slice_entry[1][483]),
    .slice1_odd              (slice_entry[1][484]),
    .slice1_tag              (slice_entry[1][498:485]),
    .slice1_last             (slice_entry[1][499]),
    .slice1_marker           (slice_entry[1][500]),
    .slice1_trailing         (slice_entry[1][501]),
    .slice1_trailing_tag     (slice_entry[1][515:502]),
    .slice2_valid            (slice_valid[2]),
    .slice2_ready            (slice_ready[2]),
    .slice2_vertices         (slice_entry[2][479:0]),
    .slice2_stream           (slice_entry[2][481:480]),
    .slice2_first_invocation (slice_entry[2][482]),
    .slice2_first_strip      (slice_entry[2][483]),
    .slice2_odd              (slice_entry[2][484]),
    .slice2_tag              (slice_entry[2][498:485]),
    .slice2_last             (slice_entry[2][499]),
    .slice2_marker           (slice_entry[2][500]),
    .slice2_trailing         (slice_entry[2][501]),
    .slice2_trailing_tag     (slice_entry[2][515:502]),
    .slice3_valid            (slice_valid[3]),
    .slice3_ready            (slice_ready[3]),
    .slice3_vertices         (slice_entry[3][479:0]),
    .slice3_stream           (slice_entry[3][481:480]),
    .slice3_first_invocation (slice_entry[3][482]),
    .slice3_first_strip      (slice_entry[3][483]),
    .slice3_odd              (slice_entry[3][484]),
    .slice3_tag              (slice_entry[3][498:485]),
    .slice3_last             (slice_entry[3][499]),
    .slice3_marker           (slice_entry[3][500]),
    .slice3_trailing         (slice_entry[3][501]),
    .slice3_trailing_tag     (slice_entry[3][515:502]),
    .token_valid             (token_valid),
    .token_ready             (token_ready),
    .token_data              (token_data),
    .setup_valid             (setup_valid),
    .setup_ready             (setup_ready),
    .setup_data              (setup_data),
    .so_valid                (so_valid),
    .so_ready                (so_ready),
    .so_data                 (so_data),
    .raster_enable           (1'b1),
    .raster_stream           (2'd0),
    .so_enable               (4'b0001),
    .stopped                 (stopped),
    .event_setup             (event_setup),
    .event_so                (event_so),
    .event_unbound           (event_unbound),
    .event_invocation        (event_invocation),
    .scan_en                 (1'b0),
    .test_mode               (1'b0),
    .scan_in                 (8'd0),
    .scan_out                (scan_out)
  );

  int          cycle = 0;
  slice_item_t slice_queue[4][$];
  token_item_t token_queue[$];
  // port 0 is setup, port 1 stream-out
  triangle_t   expected[2][$];
  bit          mismatched_ids[int];
  int          setup_cycles[int];
  bit          holding = 1'b1;
  bit          checking = 1'b0;
  bit          sinks_open = 1'b1;
  bit          stop_expected = 1'b0;
  bit          stop_seen = 1'b0;
  int          retires = 0;
  int          retires_ahead = -1;
  // cycles after the retire of the invocation ahead by which the stop is due
  int          stop_lag = 0;
  int          ahead_cycle = -1;
  int          errors = 0;
  int          case_errors = 0;
  string       case_name = "reset";
  int          next_id = 1;
  int          next_tag = 16;

  function automatic void fail(string message);
    $display("ERROR %s: %s at cycle %0d", case_name, message, cycle);
    errors++;
  endfunction

  // slice buses, token port and sinks
  // Each bus offers its head from the item's cycle on and holds it until it
  // is taken, as a slice does. The sinks' readies never look at valid.
  always @(posedge clk) begin
    cycle <= cycle + 1;

    for (int s = 0; s < 4; s++) begin
      if (slice_valid[s] && slice_ready[s] && slice_queue[s].size() > 0)
        void'(slice_queue[s].pop_front());
      slice_valid[s] <= !holding && slice_queue[s].size() > 0 && slice_queue[s][0].offer <= cycle + 1;
      slice_entry[s] <= slice_queue[s].size() > 0 ? slice_queue[s][0].entry : '0;
    end

    if (token_valid && token_ready && token_queue.size() > 0)
      void'(token_queue.pop_front());
    token_valid <= !holding && token_queue.size() > 0 && token_queue[0].offer <= cycle + 1;
    token_data <= token_queue.size() > 0 ? token_queue[0].token : '0;

    setup_ready <= sinks_open;
    so_ready <= sinks_open;
  end

  // scoreboard in token order
  function automatic void take(int port, logic [495:0] data);
    string name;
    int    id;

    name = port == 0 ? "setup" : "stream-out";
    id = int'(data[31:0]);
    if (port == 0)
      setup_cycles[id] = cycle;
    if (mismatched_ids.exists(id)) begin
      fail($sformatf("%s took triangle %0d of the mismatched invocation", name, id));
    end else if (expected[port].size() == 0) begin
      fail($sformatf("%s took triangle %0d, none expected", name, id));
    end else begin
      if (data !== expected[port][0].data)
        fail($sformatf("%s took triangle %0d from slice %0d, expected %0d from slice %0d", name, id, data[486:485],
                       expected[port][0].id, expected[port][0].slice));
      void'(expected[port].pop_front());
    end
  endfunction

  always @(posedge clk) begin
    if (checking) begin
      if (setup_valid && setup_ready)
        take(0, setup_data);
      if (so_valid && so_ready)
        take(1, so_data);

      // The entry behind a looked-through marker is checked in the cycle in
      // which the marker is taken, so the stop must be seen with the retire
      // event of the marker's invocation, not a cycle after it.
      if (event_invocation) begin
        retires++;
        if (retires == retires_ahead)
          ahead_cycle = cycle;
        if (retires == retires_ahead && stop_lag == 0 && !stopped)
          fail("not stopped at the retire of the invocation ahead of the mismatch");
        if (retires_ahead >= 0 && retires > retires_ahead)
          fail("the mismatched invocation retired");
      end

      // a mismatched marker is checked as the head in the cycle after the
      // triangle that carried it loads, where its retire would have been
      if (stop_lag > 0 && retires == retires_ahead && cycle == ahead_cycle + stop_lag && !stopped)
        fail($sformatf("not stopped %0d cycle after the retire of the invocation ahead of the mismatch", stop_lag));

      if (stopped && !stop_expected && !stop_seen) begin
        fail("the merge stopped");
        stop_seen = 1'b1;
      end
    end
  end

  // cycles with a port not ready
  // A timing check leaves these out of the idle cycles at setup, since the
  // base load rule stalls the whole merge for them.
  bit ports_held[int];

  always @(posedge clk) begin
    if (checking && !(setup_ready && so_ready))
      ports_held[cycle] = 1'b1;
  end

  // no transfer into a full buffer
  // A full buffer takes a marker that joins the triangle in the slot written
  // last, which must not keep a marker already, or any entry while its head
  // marker is popped in the same cycle. That entry must be found in the
  // popped marker's slot in the next cycle.
  logic [3:0][1:0] trailing;

  for (genvar s = 0; s < 4; s++) begin : g_buffer
    bit           refill = 1'b0;
    bit           refill_slot;
    logic [500:0] refill_entry;
    bit           head_slot;

    assign trailing[s] = dut.g_input[s].u_input.trailing;

    always @(posedge clk) begin
      if (refill && (!dut.occupied[s][refill_slot] || dut.entries[s][refill_slot] !== refill_entry))
        fail($sformatf("slice %0d's entry taken as its head marker popped is not in slot %0d", s, refill_slot));
      refill = 1'b0;

      if (checking && slice_valid[s] && slice_ready[s] && &dut.occupied[s]) begin
        head_slot = dut.read_pointer[s];
        if (slice_entry[s][500] && !dut.slot_marker[s][!head_slot] && !trailing[s][!head_slot]) begin
          // joins the tail
        end else if (dut.slot_marker[s][head_slot] && dut.pop_marker[s]) begin
          refill = 1'b1;
          refill_slot = head_slot;
          refill_entry = slice_entry[s][500:0];
        end else if (dut.u_selector.stop) begin
          // the ready leaves out the tag check, and once the merge stops no buffer is read before a core reset
        end else if (!slice_entry[s][500]) begin
          fail($sformatf("slice %0d took a triangle into a full buffer", s));
        end else begin
          fail($sformatf("slice %0d took a marker into a full buffer that cannot keep it", s));
        end
      end
    end
  end

  // stimulus helpers
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // flags are odd, first of its strip and first of its invocation
  function automatic logic [500:0] triangle_entry(logic [13:0] tag, int id, bit last, logic [2:0] flags = 3'b000);
    logic [500:0] entry;

    entry = '0;
    entry[479:0] = {15{id}};
    entry[484:482] = flags;
    entry[498:485] = tag;
    entry[499] = last;
    return entry;
  endfunction

  function automatic logic [500:0] marker_entry(logic [13:0] tag);
    logic [500:0] entry;

    entry = '0;
    entry[498:485] = tag;
    entry[499] = 1'b1;
    entry[500] = 1'b1;
    return entry;
  endfunction

  function automatic void offer(int s, logic [515:0] entry, int delay = 1);
    slice_queue[s].push_back('{cycle + delay, entry});
  endfunction

  // offers a triangle and, unless it is to be lost, expects it at both ports
  function automatic int send_triangle(int s, logic [13:0] tag, bit last, bit delivered = 1'b1, int delay = 1,
                                      logic [2:0] flags = 3'b000, bit trailing = 1'b0,
                                      logic [13:0] trailing_tag = '0);
    logic [515:0] entry;
    int           id;

    id = next_id++;
    entry = triangle_entry(tag, id, last, flags);
    entry[501] = trailing;
    entry[515:502] = trailing_tag;
    offer(s, entry, delay);
    if (delivered) begin
      for (int port = 0; port < 2; port++)
        expected[port].push_back('{id, s, {entry[493:485], 2'(s), entry[484:0]}});
    end
    return id;
  endfunction

  function automatic void send_token(int s, logic [13:0] tag);
    token_queue.push_back('{cycle + 1, {tag, 2'(s)}});
  endfunction

  function automatic logic [13:0] new_tag();
    return 14'(next_tag++);
  endfunction

  task automatic wait_delivered();
    int waited;

    waited = 0;
    while ((expected[0].size() > 0 || expected[1].size() > 0) && waited < DELIVERY_CYCLES) begin
      cycles(1);
      waited++;
    end
    if (expected[0].size() > 0 || expected[1].size() > 0)
      fail($sformatf("triangles left undelivered: %0d at setup, %0d at stream-out", expected[0].size(),
                     expected[1].size()));
  endtask

  task automatic wait_full(int s);
    int waited;

    waited = 0;
    while (dut.occupied[s] != 2'b11 && waited < 20) begin
      cycles(1);
      waited++;
    end
    if (dut.occupied[s] != 2'b11)
      fail($sformatf("slice %0d's buffer never filled", s));
  endtask

  // core reset between cases
  // The slices and the token intake lose their items with the merge, so the
  // buses stay idle until the merge's readies come back.
  task automatic start_case(string name);
    @(negedge clk);
    checking = 1'b0;
    holding = 1'b1;
    rst = 1'b1;
    for (int s = 0; s < 4; s++)
      slice_queue[s].delete();
    token_queue.delete();
    expected[0].delete();
    expected[1].delete();
    mismatched_ids.delete();
    setup_cycles.delete();
    sinks_open = 1'b1;
    stop_expected = 1'b0;
    stop_seen = 1'b0;
    retires = 0;
    retires_ahead = -1;
    stop_lag = 0;
    ahead_cycle = -1;
    cycles(4);
    rst = 1'b0;
    cycles(3);
    case_name = name;
    case_errors = errors;
    holding = 1'b0;
    checking = 1'b1;
    if (stopped)
      fail("stopped is still set after the core reset");
  endtask

  task automatic finish_case();
    if (errors == case_errors)
      $display("CASE %s: pass", case_name);
    else
      $display("CASE %s: FAIL, errors: %0d", case_name, errors - case_errors);
  endtask

  // moves the slice's head to slot 1
  task automatic prime(int s);
    logic [13:0] tag;

    tag = new_tag();
    void'(send_triangle(s, tag, 1'b1));
    send_token(s, tag);
    wait_delivered();
    cycles(2);
    if (dut.read_pointer[s] !== 1'b1 || dut.occupied[s] !== 2'b00)
      fail($sformatf("slice %0d's buffer did not drain to head slot 1", s));
  endtask

  // Two triangles fill the buffer ahead of their token, the bus idles for a
  // cycle, and the third triangle must wait on the bus until a slot frees.
  task automatic idle_full(int s, int head);
    logic [13:0] tag;

    start_case($sformatf("idle_full slice %0d head %0d", s, head));
    if (head == 1)
      prime(s);
    tag = new_tag();
    void'(send_triangle(s, tag, 1'b0));
    void'(send_triangle(s, tag, 1'b0));
    wait_full(s);
    void'(send_triangle(s, tag, 1'b1));
    cycles(8);
    send_token(s, tag);
    wait_delivered();
    finish_case();
  endtask

  // A marker joins the last triangle of a full buffer through the one-cycle
  // ready, and the next invocation's first triangle must wait behind it.
  task automatic join_full(int s, int head);
    logic [13:0] first;
    logic [13:0] second;
    int          waited;

    start_case($sformatf("join_full slice %0d head %0d", s, head));
    if (head == 1)
      prime(s);
    first = new_tag();
    second = new_tag();
    void'(send_triangle(s, first, 1'b0));
    void'(send_triangle(s, first, 1'b0));
    offer(s, marker_entry(first));
    void'(send_triangle(s, second, 1'b0));
    void'(send_triangle(s, second, 1'b1));

    waited = 0;
    while (trailing[s] == 2'b00 && waited < 20) begin
      cycles(1);
      waited++;
    end
    if (trailing[s] == 2'b00 || dut.occupied[s] != 2'b11)
      fail("the marker did not join the full buffer");
    cycles(8);
    send_token(s, first);
    send_token(s, second);
    wait_delivered();
    finish_case();
  endtask

  // A marker is looked through while the entry behind it, in slice s at the
  // given slot, carries another tag than the next token. The invocation ahead
  // of the marker is delivered and retired, and nothing of the next one.
  task automatic behind_wrong(int s, int slot, bit same);
    int          ahead;
    logic [13:0] ahead_tag;
    logic [13:0] behind_tag;
    int          id;

    start_case($sformatf("behind_wrong slice %0d slot %0d %s", s, slot, same ? "same slice" : "other slice"));
    ahead = same ? s : (s + 1) % 4;
    if (same ? slot == 0 : slot == 1)
      prime(s);

    // hold the sinks so that both tokens reach their registers first
    sinks_open = 1'b0;
    ahead_tag = new_tag();
    behind_tag = new_tag();
    void'(send_triangle(ahead, ahead_tag, 1'b0));
    offer(ahead, marker_entry(ahead_tag));
    id = send_triangle(s, behind_tag ^ WRONG_TAG, 1'b1, 1'b0);
    mismatched_ids[id] = 1'b1;
    send_token(ahead, ahead_tag);
    send_token(s, behind_tag);
    cycles(12);
    if (!dut.occupied[s][slot] || dut.slot_tag[s][slot] != (behind_tag ^ WRONG_TAG))
      fail($sformatf("the mismatched entry is not in slot %0d", slot));

    stop_expected = 1'b1;
    retires_ahead = retires + 1;
    sinks_open = 1'b1;
    cycles(30);
    if (!stopped)
      fail("the merge did not stop");
    if (expected[0].size() > 0 || expected[1].size() > 0)
      fail("the invocation ahead of the mismatch was not delivered");
    if (retires != retires_ahead)
      fail($sformatf("%0d invocations retired, expected %0d", retires, retires_ahead));
    finish_case();
  endtask

  // the triangles of one strip as its slice forms them
  function automatic void send_strip(int s, logic [13:0] tag, int vertices, bit first, bit closes);
    for (int index = 0; index + 2 < vertices; index++)
      void'(send_triangle(s, tag, closes && index + 3 == vertices, 1'b1, 1,
                          {index % 2 == 1, index == 0, first && index == 0}));
  endfunction

  // Invocation A on slice a, B and D on slice c, and E on slice f wait with
  // the sinks closed. The shape sets the markers between B and D: the empty
  // invocation C alone, a one-vertex strip that closes B, or both. When the
  // sinks open, every triangle must reach setup in the cycle after the one
  // before it, except that the second marker at the switch from B to D may
  // cost one idle cycle before D's first triangle.
  typedef enum {EMPTY, CLOSED, CLOSED_EMPTY} shape_t;

  task automatic marker_switch(int c, int head, shape_t shape, bit same);
    string       shape_name;
    int          a;
    int          f;
    int          d;
    logic [13:0] tag_a;
    logic [13:0] tag_b;
    logic [13:0] tag_c;
    logic [13:0] tag_d;
    logic [13:0] tag_e;
    int          first_id;
    int          d_first_id;
    int          last_id;
    int          allowed;
    int          idle;
    int          tokens;

    shape_name = shape == EMPTY ? "empty" : shape == CLOSED ? "closed" : "closed empty";
    start_case($sformatf("marker_switch %s slice %0d head %0d %s", shape_name, c, head,
                         same ? "same slice" : "other slice"));
    a = (c + 1) % 4;
    f = (c + 2) % 4;
    d = same ? c : (c + 3) % 4;
    if (head == 1)
      prime(c);
    sinks_open = 1'b0;
    cycles(2);

    tag_a = new_tag();
    tag_b = new_tag();
    tag_c = new_tag();
    tag_d = new_tag();
    tag_e = new_tag();
    first_id = next_id;

    send_strip(a, tag_a, 10, 1'b1, 1'b1);
    case (shape)
      EMPTY: begin
        send_strip(c, tag_b, 3, 1'b1, 1'b1);
        offer(c, marker_entry(tag_c));
      end
      CLOSED: begin
        send_strip(c, tag_b, 4, 1'b1, 1'b0);
        offer(c, marker_entry(tag_b));
      end
      default: begin
        send_strip(c, tag_b, 3, 1'b1, 1'b0);
        offer(c, marker_entry(tag_b));
        offer(c, marker_entry(tag_c));
      end
    endcase
    d_first_id = next_id;
    send_strip(d, tag_d, shape == CLOSED ? 8 : 4, 1'b1, 1'b1);
    send_strip(f, tag_e, 8, 1'b1, 1'b1);
    last_id = next_id - 1;

    send_token(a, tag_a);
    send_token(c, tag_b);
    if (shape != CLOSED)
      send_token(c, tag_c);
    send_token(d, tag_d);
    send_token(f, tag_e);
    tokens = retires + (shape == CLOSED ? 4 : 5);

    cycles(16);
    if (token_queue.size() > 0)
      fail($sformatf("%0d tokens not taken with the sinks closed", token_queue.size()));
    if (trailing[c] === 2'b00 || (dut.occupied[c] !== 2'b11 && (same || shape != EMPTY)))
      fail($sformatf("slice %0d's buffer does not hold B with a marker behind it", c));

    sinks_open = 1'b1;
    wait_delivered();
    cycles(4);

    allowed = shape == CLOSED_EMPTY ? 1 : 0;
    for (int id = first_id + 1; id <= last_id; id++) begin
      if (!setup_cycles.exists(id) || !setup_cycles.exists(id - 1)) begin
        fail($sformatf("no setup cycle to time triangle %0d against the one before it", id));
        break;
      end
      idle = setup_cycles[id] - setup_cycles[id - 1] - 1;
      if (idle > (id == d_first_id ? allowed : 0))
        fail($sformatf("triangle %0d reached setup after %0d idle cycles, %0d allowed (D's first is %0d)", id, idle,
                       id == d_first_id ? allowed : 0, d_first_id));
    end
    if (retires != tokens)
      fail($sformatf("%0d invocations retired, expected %0d", retires, tokens));
    finish_case();
  endtask

  // every triangle from first to last reaches setup in the cycle after the one
  // before it
  function automatic void check_no_idle(int first, int last);
    int idle;

    for (int id = first + 1; id <= last; id++) begin
      if (!setup_cycles.exists(id) || !setup_cycles.exists(id - 1)) begin
        fail($sformatf("no setup cycle to time triangle %0d against the one before it", id));
        break;
      end
      idle = setup_cycles[id] - setup_cycles[id - 1] - 1;
      if (idle > 0)
        fail($sformatf("triangle %0d reached setup after %0d idle cycles, none allowed", id, idle));
    end
  endfunction

  // the triangles of an invocation in one strip, the last carrying the marker
  // of an empty invocation when a trailing tag is given
  function automatic void send_trailing_strip(int s, logic [13:0] tag, int triangles, bit trailing = 1'b0,
                                              logic [13:0] trailing_tag = '0);
    for (int index = 0; index < triangles; index++)
      void'(send_triangle(s, tag, index + 1 == triangles, 1'b1, 1, {index % 2 == 1, index == 0, index == 0},
                          trailing && index + 1 == triangles, trailing_tag));
  endfunction

  // The merge serves A on slice a while slice c's buffer fills with X, whose
  // last triangle carries the marker of the empty invocation E, and D follows
  // on c or on slice d. The turn of c starts with its buffer full, so its
  // first bus cycle is lost, and still every triangle from A on must reach
  // setup one a cycle.
  task automatic trailing_switch(int c, int head, int triangles, bit same);
    int          a;
    int          d;
    logic [13:0] tag_a;
    logic [13:0] tag_x;
    logic [13:0] tag_e;
    logic [13:0] tag_d;
    int          first_id;
    int          a_last_id;
    int          tokens;

    start_case($sformatf("trailing_switch x%0d slice %0d head %0d %s", triangles, c, head,
                         same ? "same slice" : "other slice"));
    a = (c + 1) % 4;
    d = same ? c : (c + 3) % 4;
    if (head == 1)
      prime(c);

    tag_a = new_tag();
    tag_x = new_tag();
    tag_e = new_tag();
    tag_d = new_tag();
    first_id = next_id;
    send_strip(a, tag_a, 12, 1'b1, 1'b1);
    a_last_id = next_id - 1;
    send_trailing_strip(c, tag_x, triangles, 1'b1, tag_e);
    send_trailing_strip(d, tag_d, 4);

    send_token(a, tag_a);
    send_token(c, tag_x);
    send_token(c, tag_e);
    send_token(d, tag_d);
    tokens = retires + 4;

    wait_full(c);
    if (setup_cycles.exists(a_last_id))
      fail($sformatf("A was delivered before slice %0d's buffer filled", c));
    wait_delivered();
    cycles(4);
    check_no_idle(first_id, next_id - 1);
    if (retires != tokens)
      fail($sformatf("%0d invocations retired, expected %0d", retires, tokens));
    finish_case();
  endtask

  // X on slice c carries the marker of the empty invocation E on its last
  // triangle, and Y on another slice comes between them in token order. The
  // marker waits in c's buffer through Y and is looked through when E's turn
  // comes, on to D on c or on a third slice, with no idle cycle anywhere.
  task automatic trailing_elsewhere(int c, int head, bit same);
    int          y;
    int          d;
    logic [13:0] tag_x;
    logic [13:0] tag_y;
    logic [13:0] tag_e;
    logic [13:0] tag_d;
    int          first_id;
    int          tokens;

    start_case($sformatf("trailing_elsewhere slice %0d head %0d %s", c, head, same ? "same slice" : "other slice"));
    y = (c + 1) % 4;
    d = same ? c : (c + 3) % 4;
    if (head == 1)
      prime(c);
    sinks_open = 1'b0;
    cycles(2);

    tag_x = new_tag();
    tag_y = new_tag();
    tag_e = new_tag();
    tag_d = new_tag();
    first_id = next_id;
    send_trailing_strip(c, tag_x, 2, 1'b1, tag_e);
    send_trailing_strip(y, tag_y, 5);
    send_trailing_strip(d, tag_d, 4);

    send_token(c, tag_x);
    send_token(y, tag_y);
    send_token(c, tag_e);
    send_token(d, tag_d);
    tokens = retires + 4;

    cycles(16);
    if (token_queue.size() > 0)
      fail($sformatf("%0d tokens not taken with the sinks closed", token_queue.size()));
    if (trailing[c] === 2'b00)
      fail($sformatf("slice %0d's buffer does not keep X's trailing marker", c));

    sinks_open = 1'b1;
    wait_delivered();
    cycles(4);
    check_no_idle(first_id, next_id - 1);
    if (retires != tokens)
      fail($sformatf("%0d invocations retired, expected %0d", retires, tokens));
    if (dut.occupied[c] !== 2'b00)
      fail($sformatf("slice %0d's buffer is not empty at the end", c));
    finish_case();
  endtask

  // X's last triangle on slice c carries a marker whose tag is not E's. X is
  // delivered and retires, and the merge stops when the marker is the head
  // that E's token selects, so neither E nor D (on c or another slice)
  // retires or delivers.
  task automatic trailing_wrong(int c, int head, bit same);
    int          d;
    logic [13:0] tag_x;
    logic [13:0] tag_e;
    logic [13:0] tag_d;
    int          id;

    start_case($sformatf("trailing_wrong slice %0d head %0d %s", c, head, same ? "same slice" : "other slice"));
    d = same ? c : (c + 1) % 4;
    if (head == 1)
      prime(c);

    sinks_open = 1'b0;
    tag_x = new_tag();
    tag_e = new_tag();
    tag_d = new_tag();
    send_trailing_strip(c, tag_x, 2, 1'b1, tag_e ^ WRONG_TAG);
    for (int index = 0; index < 2; index++) begin
      id = send_triangle(d, tag_d, index == 1, 1'b0);
      mismatched_ids[id] = 1'b1;
    end
    send_token(c, tag_x);
    send_token(c, tag_e);
    send_token(d, tag_d);
    cycles(12);
    if (trailing[c] === 2'b00)
      fail($sformatf("slice %0d's buffer does not keep X's trailing marker", c));

    stop_expected = 1'b1;
    retires_ahead = retires + 1;
    stop_lag = 1;
    sinks_open = 1'b1;
    cycles(30);
    if (!stopped)
      fail("the merge did not stop");
    if (setup_valid || so_valid)
      fail($sformatf("stopped with setup_valid %b and so_valid %b", setup_valid, so_valid));
    if (expected[0].size() > 0 || expected[1].size() > 0)
      fail("the invocation ahead of the mismatch was not delivered");
    if (retires != retires_ahead)
      fail($sformatf("%0d invocations retired, expected %0d", retires, retires_ahead));
    finish_case();
  endtask

  // X's last triangle on slice c carries E's marker with E's tag, and D's
  // first triangle, on c or another slice, carries another tag than D's
  // token. The marker is looked through, and the merge must stop with E's
  // retire, as for a marker on its own.
  task automatic behind_trailing_wrong(int c, int head, bit same);
    int          d;
    logic [13:0] tag_x;
    logic [13:0] tag_e;
    logic [13:0] tag_d;
    int          id;

    start_case($sformatf("behind_trailing_wrong slice %0d head %0d %s", c, head, same ? "same slice" : "other slice"));
    d = same ? c : (c + 1) % 4;
    if (head == 1)
      prime(c);

    sinks_open = 1'b0;
    tag_x = new_tag();
    tag_e = new_tag();
    tag_d = new_tag();
    send_trailing_strip(c, tag_x, 2, 1'b1, tag_e);
    id = send_triangle(d, tag_d ^ WRONG_TAG, 1'b1, 1'b0);
    mismatched_ids[id] = 1'b1;
    send_token(c, tag_x);
    send_token(c, tag_e);
    send_token(d, tag_d);
    cycles(12);
    if (trailing[c] === 2'b00)
      fail($sformatf("slice %0d's buffer does not keep X's trailing marker", c));

    stop_expected = 1'b1;
    retires_ahead = retires + 2;
    sinks_open = 1'b1;
    cycles(30);
    if (!stopped)
      fail("the merge did not stop");
    if (setup_valid || so_valid)
      fail($sformatf("stopped with setup_valid %b and so_valid %b", setup_valid, so_valid));
    if (expected[0].size() > 0 || expected[1].size() > 0)
      fail("the invocation ahead of the mismatch was not delivered");
    if (retires != retires_ahead)
      fail($sformatf("%0d invocations retired, expected %0d", retires, retires_ahead));
    finish_case();
  endtask

  // A on slice a ends in a triangle that keeps A's closing marker. Slice c's
  // buffer holds the marker of the empty invocation E at its head and X's only
  // triangle T behind it. The sinks drop their readies in the cycle in which
  // A's marker is looked through to c, and in that same cycle X's closing
  // marker joins T from c's bus. Y's first triangle on c must be taken in the
  // next cycle, since E's marker is popped then, so that it follows T at
  // setup without a gap.
  task automatic join_at_switch(int c, int head);
    int          a;
    logic [13:0] tag_a;
    logic [13:0] tag_e;
    logic [13:0] tag_x;
    logic [13:0] tag_y;
    int          first_id;
    int          x_id;
    int          y_first_id;
    int          last_id;
    int          tokens;
    int          held;
    int          idle;
    int          allowed;

    start_case($sformatf("join_at_switch slice %0d head %0d", c, head));
    a = (c + 1) % 4;
    if (head == 1)
      prime(c);
    sinks_open = 1'b0;
    cycles(2);

    tag_a = new_tag();
    tag_e = new_tag();
    tag_x = new_tag();
    tag_y = new_tag();
    first_id = next_id;
    send_strip(a, tag_a, 4, 1'b1, 1'b0);
    offer(a, marker_entry(tag_a));
    offer(c, marker_entry(tag_e));
    x_id = next_id;
    send_strip(c, tag_x, 3, 1'b1, 1'b0);

    send_token(a, tag_a);
    send_token(c, tag_e);
    send_token(c, tag_x);
    send_token(c, tag_y);
    tokens = retires + 4;

    cycles(16);
    if (token_queue.size() > 0)
      fail($sformatf("%0d tokens not taken with the sinks closed", token_queue.size()));
    if (dut.occupied[a] !== 2'b11 || trailing[a] === 2'b00)
      fail($sformatf("slice %0d's buffer does not hold A's last triangle with its closing marker", a));
    if (dut.occupied[c] !== 2'b11 || dut.slot_marker[c][dut.read_pointer[c]] !== 1'b1
        || dut.slot_marker[c][!dut.read_pointer[c]] !== 1'b0 || trailing[c] !== 2'b00)
      fail($sformatf("slice %0d's buffer does not hold E's marker ahead of an open T", c));

    // A's two triangles load in the first two cycles with the sinks open, and
    // X's closing marker is first offered in the second, so that it is taken
    // in the third, the one cycle with the readies low
    sinks_open = 1'b1;
    offer(c, marker_entry(tag_x), 2);
    y_first_id = next_id;
    send_strip(c, tag_y, 5, 1'b1, 1'b1);
    last_id = next_id - 1;
    cycles(2);
    sinks_open = 1'b0;
    cycles(1);
    if (dut.pop_marker[a] !== 1'b1 || setup_ready !== 1'b0
        || !(slice_valid[c] && slice_ready[c] && slice_entry[c][500]))
      fail($sformatf("A's marker is not looked through to slice %0d with the readies low as X's marker joins T", c));
    sinks_open = 1'b1;

    wait_delivered();
    cycles(4);

    // the second marker at the switch from A to X may cost a cycle
    for (int id = first_id + 1; id <= last_id; id++) begin
      if (!setup_cycles.exists(id) || !setup_cycles.exists(id - 1)) begin
        fail($sformatf("no setup cycle to time triangle %0d against the one before it", id));
        break;
      end
      held = 0;
      for (int k = setup_cycles[id - 1] + 1; k < setup_cycles[id]; k++)
        held += ports_held.exists(k);
      idle = setup_cycles[id] - setup_cycles[id - 1] - 1 - held;
      allowed = id == x_id ? 1 : 0;
      if (idle > allowed)
        fail($sformatf("triangle %0d reached setup after %0d idle cycles with the ports ready, %0d allowed (Y's first is %0d)",
                       id, idle, allowed, y_first_id));
    end
    if (retires != tokens)
      fail($sformatf("%0d invocations retired, expected %0d", retires, tokens));
    finish_case();
  endtask

  initial begin
    for (int s = 0; s < 4; s++) begin
      for (int head = 0; head < 2; head++) begin
        idle_full(s, head);
        join_full(s, head);
      end
    end
    for (int s = 0; s < 4; s++) begin
      for (int head = 0; head < 2; head++) begin
        for (int same = 1; same >= 0; same--) begin
          marker_switch(s, head, EMPTY, same);
          marker_switch(s, head, CLOSED, same);
          marker_switch(s, head, CLOSED_EMPTY, same);
        end
      end
    end
    for (int s = 0; s < 4; s++) begin
      for (int slot = 0; slot < 2; slot++) begin
        behind_wrong(s, slot, 1'b0);
        behind_wrong(s, slot, 1'b1);
      end
    end
    for (int s = 0; s < 4; s++) begin
      for (int head = 0; head < 2; head++) begin
        for (int same = 1; same >= 0; same--) begin
          trailing_switch(s, head, 3, same);
          trailing_switch(s, head, 4, same);
          trailing_elsewhere(s, head, same);
          trailing_wrong(s, head, same);
          behind_trailing_wrong(s, head, same);
        end
      end
    end
    for (int s = 0; s < 4; s++) begin
      for (int head = 0; head < 2; head++)
        join_at_switch(s, head);
    end

    if (errors == 0) begin
      $display("MERGE INPUT PASS");
      $finish;
    end
    $display("MERGE INPUT FAIL: %0d errors", errors);
    $fatal(1);
  end

  initial begin
    repeat (TIMEOUT_CYCLES) @(posedge clk);
    $display("ERROR time-out after %0d cycles", TIMEOUT_CYCLES);
    $display("MERGE INPUT FAIL: time-out");
    $fatal(1);
  end

endmodule
