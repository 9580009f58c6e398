`timescale 1ns/1ps

module slice_queue_bench #(
  parameter int DEPTH = 4
) (
  input  logic start,
  output logic done,
  output int   errors
);

  localparam real CLK_HALF_NS = 0.4445;
  localparam int  WAIT_CYCLES = 40;
  localparam int  RANDOM_CYCLES = 6000;

  // flags are odd, first of its strip and first of its invocation
  typedef struct {
    logic         marker;
    logic         last;
    logic [479:0] vertices;
    logic [1:0]   stream;
    logic [2:0]   flags;
    logic [13:0]  tag;
    logic         trailing;
    logic [13:0]  trailing_tag;
  } entry_t;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         load = 1'b0;
  logic         push = 1'b0;
  entry_t       pushed;
  wire          space;
  wire          tri_valid;
  logic         tri_ready = 1'b0;
  wire  [479:0] tri_vertices;
  wire  [1:0]   tri_stream;
  wire          tri_first_invocation;
  wire          tri_first_strip;
  wire          tri_odd;
  wire  [13:0]  tri_tag;
  wire          tri_last;
  wire          tri_marker;
  wire          tri_trailing;
  wire  [13:0]  tri_trailing_tag;

  always #(CLK_HALF_NS) clk = !clk;

  gsoa_slice_queue #(
    .DEPTH (DEPTH)
  ) dut (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (1'b0),
    .load                  (load),
    .push                  (push),
    .push_vertices         (pushed.vertices),
    .push_stream           (pushed.stream),
    .push_first_invocation (pushed.flags[0]),
    .push_first_strip      (pushed.flags[1]),
    .push_odd              (pushed.flags[2]),
    .push_tag              (pushed.tag),
    .push_last             (pushed.last),
    .push_marker           (pushed.marker),
    .space                 (space),
    .tri_valid             (tri_valid),
    .tri_ready             (tri_ready),
    .tri_vertices          (tri_vertices),
    .tri_stream            (tri_stream),
    .tri_first_invocation  (tri_first_invocation),
    .tri_first_strip       (tri_first_strip),
    .tri_odd               (tri_odd),
    .tri_tag               (tri_tag),
    .tri_last              (tri_last),
    .tri_marker            (tri_marker),
    .tri_trailing          (tri_trailing),
    .tri_trailing_tag      (tri_trailing_tag)
  );

  int     cycle = 0;
  entry_t reference[$];
  string  departed[$];
  bit     checking = 1'b0;
  int     case_errors = 0;
  string  case_name = "reset";
  int     next_id = 1;
  // space seen high in a full queue as its head leaves
  bit     space_popping = 1'b0;

  // what the reference did with each marker
  typedef enum {
    CLOSED, CLOSED_POPPING, CLOSED_HEAD, TRAILING, TRAILING_POPPING, TRAILING_HEAD,
    QUEUED_EMPTY, QUEUED_LEAVING, QUEUED_BEHIND_MARKER, QUEUED_BEHIND_TRAILING
  } fate_t;
  localparam int FATES = 10;
  int fates[FATES];

  initial begin
    errors = 0;
    done = 1'b0;
    pushed = '{default: '0};
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(string message);
    $display("ERROR %s: %s at cycle %0d", case_name, message, cycle);
    errors++;
  endfunction

  function automatic string describe(entry_t entry);
    string text;

    if (entry.marker)
      return $sformatf("M%0d", entry.tag);
    text = $sformatf("T%0d", entry.vertices[31:0]);
    if (entry.last)
      text = {text, "L"};
    if (entry.trailing)
      text = {text, $sformatf("+%0d", entry.trailing_tag)};
    return text;
  endfunction

  function automatic entry_t head();
    entry_t entry;

    entry.marker = tri_marker;
    entry.last = tri_last;
    entry.vertices = tri_vertices;
    entry.stream = tri_stream;
    entry.flags = {tri_odd, tri_first_strip, tri_first_invocation};
    entry.tag = tri_tag;
    entry.trailing = tri_trailing;
    entry.trailing_tag = tri_trailing_tag;
    return entry;
  endfunction

  // A marker's vertices, stream and flags carry nothing, and a trailing tag
  // is read only with its bit.
  function automatic void compare(entry_t seen, entry_t wanted);
    string fields;

    fields = "";
    if (seen.marker !== wanted.marker)
      fields = {fields, " marker"};
    if (seen.last !== wanted.last)
      fields = {fields, " last"};
    if (seen.tag !== wanted.tag)
      fields = {fields, " tag"};
    if (seen.trailing !== wanted.trailing)
      fields = {fields, " trailing"};
    if (wanted.trailing && seen.trailing_tag !== wanted.trailing_tag)
      fields = {fields, " trailing_tag"};
    if (!wanted.marker) begin
      if (seen.vertices !== wanted.vertices)
        fields = {fields, " vertices"};
      if (seen.stream !== wanted.stream)
        fields = {fields, " stream"};
      if (seen.flags !== wanted.flags)
        fields = {fields, " flags"};
    end
    if (fields != "")
      fail($sformatf("%s left, expected %s (differs in%s)", describe(seen), describe(wanted), fields));
  endfunction

  // reference queue
  // The bus and the converter's inputs are sampled before the edge. A marker
  // is folded into the newest entry that stays, or queued.
  always @(posedge clk) begin
    bit     popping;
    int     staying;
    entry_t entry;

    if (checking) begin
      popping = tri_valid === 1'b1 && tri_ready === 1'b1;

      if (tri_valid !== (reference.size() > 0))
        fail($sformatf("tri_valid is %b with %0d entries queued", tri_valid, reference.size()));
      if (space !== 1'b1 && reference.size() < DEPTH)
        fail($sformatf("space is %b with %0d of %0d slots taken", space, reference.size(), DEPTH));
      if (space !== 1'b0 && reference.size() >= DEPTH && !popping)
        fail($sformatf("space is %b in a full queue that does not pop", space));
      if (space === 1'b1 && reference.size() >= DEPTH && popping)
        space_popping = 1'b1;
      if ((load || push) && space !== 1'b1)
        fail("the bench loaded without space");
      if (push && !load)
        fail("the bench pushed without load");

      if (popping) begin
        entry = head();
        departed.push_back(describe(entry));
        if (reference.size() == 0)
          fail($sformatf("%s left an empty queue", describe(entry)));
        else
          compare(entry, reference[0]);
      end

      staying = reference.size() - int'(popping);
      if (push) begin
        entry = pushed;
        entry.trailing = 1'b0;
        if (!entry.marker) begin
          reference.push_back(entry);
        end else if (staying > 0 && !reference[$].marker && !reference[$].last) begin
          reference[$].last = 1'b1;
          fates[popping ? CLOSED_POPPING : staying == 1 ? CLOSED_HEAD : CLOSED]++;
        end else if (staying > 0 && !reference[$].marker && !reference[$].trailing) begin
          reference[$].trailing = 1'b1;
          reference[$].trailing_tag = entry.tag;
          fates[popping ? TRAILING_POPPING : staying == 1 ? TRAILING_HEAD : TRAILING]++;
        end else begin
          if (reference.size() == 0)
            fates[QUEUED_EMPTY]++;
          else if (staying == 0)
            fates[QUEUED_LEAVING]++;
          else if (reference[$].marker)
            fates[QUEUED_BEHIND_MARKER]++;
          else
            fates[QUEUED_BEHIND_TRAILING]++;
          reference.push_back(entry);
        end
      end
      if (popping && reference.size() > 0)
        void'(reference.pop_front());
    end
  end

  // stimulus helpers
  // Each step starts at a falling edge and ends at the next. The bus ready is
  // set first, so a space that counts the pop is seen before the converter
  // decides. Unblocking raises the ready in a full queue for one pop.
  task automatic step(bit ready, bit unblock, bit loading, bit pushing, entry_t entry, output bit taken);
    tri_ready = ready;
    #0.1;
    if (unblock && space !== 1'b1) begin
      tri_ready = 1'b1;
      #0.1;
    end
    taken = 1'b0;
    if ((loading || pushing) && space === 1'b1) begin
      load = 1'b1;
      push = pushing;
      pushed = entry;
      taken = 1'b1;
    end
    @(negedge clk);
    load = 1'b0;
    push = 1'b0;
  endtask

  // waits for space, with the ready low unless given
  task automatic put(entry_t entry, bit ready = 1'b0);
    bit taken;
    int waited;

    waited = 0;
    do begin
      step(ready, 1'b1, 1'b1, 1'b1, entry, taken);
      waited++;
    end while (!taken && waited < WAIT_CYCLES);
    if (!taken)
      fail($sformatf("no space for %s in %0d cycles", describe(entry), WAIT_CYCLES));
  endtask

  // the entry must be written in this very cycle
  task automatic put_now(entry_t entry, bit ready);
    bit taken;

    step(ready, 1'b0, 1'b1, 1'b1, entry, taken);
    if (!taken)
      fail($sformatf("no space for %s in the cycle it was due", describe(entry)));
  endtask

  task automatic hold(int count, bit ready = 1'b0);
    bit taken;

    repeat (count)
      step(ready, 1'b0, 1'b0, 1'b0, pushed, taken);
  endtask

  task automatic drain();
    int waited;

    waited = 0;
    while ((reference.size() > 0 || tri_valid !== 1'b0) && waited < WAIT_CYCLES) begin
      hold(1, 1'b1);
      waited++;
    end
    if (reference.size() > 0 || tri_valid !== 1'b0)
      fail($sformatf("queue not drained: %0d entries left, tri_valid %b", reference.size(), tri_valid));
  endtask

  function automatic entry_t triangle(logic [13:0] tag, bit last = 1'b0);
    entry_t entry;

    for (int word = 0; word < 15; word++)
      entry.vertices[32 * word +: 32] = $urandom();
    entry.vertices[31:0] = next_id++;
    entry.stream = 2'($urandom());
    entry.flags = 3'($urandom());
    entry.tag = tag;
    entry.last = last;
    entry.marker = 1'b0;
    entry.trailing = 1'b0;
    entry.trailing_tag = '0;
    return entry;
  endfunction

  // the converter drives a marker's other fields with whatever it holds
  function automatic entry_t marker(logic [13:0] tag);
    entry_t entry;

    entry = triangle(tag, 1'b1);
    next_id--;
    entry.marker = 1'b1;
    return entry;
  endfunction

  function automatic void expect_departures(string wanted);
    string seen;

    seen = "";
    foreach (departed[index])
      seen = index == 0 ? departed[index] : {seen, " ", departed[index]};
    if (seen != wanted)
      fail($sformatf("entries left as '%s', expected '%s'", seen, wanted));
  endfunction

  // reset between cases, and ids from 1 in each
  task automatic start_case(string name);
    @(negedge clk);
    checking = 1'b0;
    reset = 1'b1;
    tri_ready = 1'b0;
    load = 1'b0;
    push = 1'b0;
    reference.delete();
    departed.delete();
    next_id = 1;
    repeat (3) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    case_name = $sformatf("%s depth %0d", name, DEPTH);
    case_errors = errors;
    checking = 1'b1;
    if (tri_valid !== 1'b0 || space !== 1'b1)
      fail($sformatf("after reset tri_valid is %b and space %b", tri_valid, space));
  endtask

  task automatic finish_case();
    if (errors == case_errors)
      $display("CASE %s: pass", case_name);
    else
      $display("CASE %s: fail, %0d errors", case_name, errors - case_errors);
  endtask

  // three or four triangles and the marker that closes them, with the ready
  // low (a shallow queue lets one entry go when it is full)
  task automatic close_held(int triangles);
    string wanted;

    start_case(triangles == 3 ? "close_three" : "close_four");
    wanted = "";
    for (int index = 1; index <= triangles; index++) begin
      put(triangle(1));
      wanted = {wanted, $sformatf(index == triangles ? "T%0dL" : "T%0d ", index)};
    end
    put(marker(1));
    hold(2);
    if (triangles < DEPTH && departed.size() != 0)
      fail("an entry left with the ready low");
    drain();
    expect_departures(wanted);
    finish_case();
  endtask

  // the only triangle leaves as the marker behind it is written
  task automatic close_leaving();
    start_case("close_leaving");
    put(triangle(1));
    put_now(marker(1), 1'b1);
    drain();
    expect_departures("T1 M1");
    finish_case();
  endtask

  task automatic trailing_leaving();
    start_case("trailing_leaving");
    put(triangle(1, 1'b1));
    put_now(marker(2), 1'b1);
    drain();
    expect_departures("T1L M2");
    finish_case();
  endtask

  // the marker of an empty invocation behind a triangle pushed as last, and
  // behind one that took its last bit from a close marker
  task automatic trailing_empty();
    start_case("trailing_empty");
    put(triangle(1, 1'b1));
    put(marker(2));
    hold(1);
    put(triangle(3));
    put(triangle(3));
    put(marker(3));
    put(marker(4));
    drain();
    expect_departures("T1L+2 T2 T3L+4");
    finish_case();
  endtask

  // a triangle keeps one trailing marker, then markers queue behind it and
  // behind each other
  task automatic trailing_second();
    start_case("trailing_second");
    put(triangle(1, 1'b1));
    put(marker(2));
    put(marker(3));
    put(marker(4));
    drain();
    expect_departures("T1L+2 M3 M4");
    finish_case();
  endtask

  task automatic marker_empty();
    start_case("marker_empty");
    put(marker(1));
    drain();
    put(marker(2), 1'b1);
    drain();
    expect_departures("M1 M2");
    finish_case();
  endtask

  // a marker behind a marker, then a triangle behind them that folds its own
  task automatic marker_behind_marker();
    start_case("marker_behind_marker");
    put(marker(1));
    put(marker(2));
    put(triangle(3));
    put(marker(3));
    drain();
    expect_departures("M1 M2 T1L");
    finish_case();
  endtask

  // The head pops in the cycle in which a marker folds into the newest
  // triangle behind it. In a full queue this needs a space that counts the
  // pop, and without one the marker is written a cycle later with the ready
  // low, which gives the same entries.
  task automatic fold_popping(entry_t entry);
    bit taken;
    int left_before;

    left_before = departed.size();
    step(1'b1, 1'b0, 1'b1, 1'b1, entry, taken);
    if (departed.size() != left_before + 1)
      fail($sformatf("%0d entries left in the cycle of the fold, expected 1", departed.size() - left_before));
    if (!taken) begin
      if (reference.size() + 1 < DEPTH)
        fail($sformatf("no space for %s in the cycle it was due", describe(entry)));
      $display("NOTE %s: space stays low in a full queue that pops, so %s folds a cycle later", case_name,
               describe(entry));
      put(entry);
    end
  endtask

  task automatic fold_shift();
    string wanted;
    int    triangles;

    start_case("fold_shift");
    triangles = DEPTH == 2 ? 2 : DEPTH - 1;
    wanted = "";
    for (int index = 1; index <= triangles; index++) begin
      put(triangle(1));
      wanted = {wanted, $sformatf(index == triangles ? "T%0dL " : "T%0d ", index)};
    end
    fold_popping(marker(1));
    drain();
    for (int index = 1; index <= triangles; index++) begin
      put(triangle(2, index == triangles));
      wanted = {wanted, $sformatf(index == triangles ? "T%0dL+3" : "T%0d ", triangles + index)};
    end
    fold_popping(marker(3));
    drain();
    expect_departures(wanted);
    finish_case();
  endtask

  // The merge holds the head while markers fold into it, and reads its last
  // and trailing bits only when it takes it.
  task automatic head_fold();
    start_case("head_fold");
    put(triangle(1));
    hold(2);
    put(marker(1));
    if (tri_valid !== 1'b1 || tri_last !== 1'b1 || tri_trailing !== 1'b0)
      fail($sformatf("held head after the close marker: valid %b last %b trailing %b", tri_valid, tri_last,
                     tri_trailing));
    hold(1);
    put(marker(2));
    if (tri_valid !== 1'b1 || tri_last !== 1'b1 || tri_trailing !== 1'b1 || tri_trailing_tag !== 14'd2)
      fail($sformatf("held head after the empty marker: valid %b last %b trailing %b tag %0d", tri_valid, tri_last,
                     tri_trailing, tri_trailing_tag));
    hold(2);
    drain();
    expect_departures("T1L+2");
    finish_case();
  endtask

  // load without push, as for the first two vertices of a strip, changes nothing
  task automatic load_only();
    bit taken;

    start_case("load_only");
    put(triangle(1));
    step(1'b0, 1'b0, 1'b1, 1'b0, marker(1), taken);
    step(1'b0, 1'b0, 1'b1, 1'b0, triangle(7), taken);
    next_id--;
    put(marker(1));
    step(1'b0, 1'b0, 1'b1, 1'b0, marker(2), taken);
    drain();
    expect_departures("T1L");
    finish_case();
  endtask

  // invocations as the converter sends them: triangles in order, the last
  // either pushed as last or closed by a marker, and empty ones as a marker
  entry_t plan[$];

  function automatic void plan_invocation(logic [13:0] tag);
    int triangles;

    triangles = $urandom_range(3) == 0 ? 0 : $urandom_range(1, 6);
    if (triangles == 0) begin
      plan.push_back(marker(tag));
      return;
    end
    if ($urandom_range(2) == 0) begin
      for (int index = 1; index <= triangles; index++)
        plan.push_back(triangle(tag, index == triangles));
    end else begin
      for (int index = 1; index <= triangles; index++)
        plan.push_back(triangle(tag));
      plan.push_back(marker(tag));
    end
  endfunction

  task automatic random_run();
    logic [13:0] tag;
    int          chance;
    int          phase;
    int          action;
    bit          taken;
    string       names[FATES];

    start_case("random");
    plan.delete();
    foreach (fates[index])
      fates[index] = 0;
    tag = 14'd1;
    chance = 100;
    phase = 0;
    for (int count = 0; count < RANDOM_CYCLES; count++) begin
      if (phase == 0) begin
        phase = $urandom_range(10, 150);
        case ($urandom_range(4))
          0: chance = 0;
          1: chance = 25;
          2: chance = 50;
          3: chance = 80;
          default: chance = 100;
        endcase
      end
      phase--;
      if (plan.size() == 0) begin
        plan_invocation(tag);
        tag = tag + 14'd1;
      end
      action = $urandom_range(9);
      step($urandom_range(99) < chance, 1'b0, action < 8, action < 6, plan[0], taken);
      if (taken && action < 6)
        void'(plan.pop_front());
    end
    drain();

    names = '{"closed", "closed popping", "closed head", "trailing", "trailing popping", "trailing head",
              "queued empty", "queued leaving", "queued behind marker", "queued behind trailing"};
    foreach (fates[index]) begin
      $display("FATE %s: %s %0d", case_name, names[index], fates[index]);
      if (fates[index] == 0 && !(DEPTH == 2 && (index == CLOSED || index == TRAILING)) &&
          !(DEPTH == 2 && !space_popping && (index == CLOSED_POPPING || index == TRAILING_POPPING)))
        fail($sformatf("no marker %s in the random run", names[index]));
    end
    finish_case();
  endtask

  initial begin
    int seed;

    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed + DEPTH));
    wait (start);
    close_held(3);
    close_held(4);
    close_leaving();
    trailing_leaving();
    trailing_empty();
    trailing_second();
    marker_empty();
    marker_behind_marker();
    fold_shift();
    head_fold();
    load_only();
    random_run();
    checking = 1'b0;
    done = 1'b1;
  end

endmodule

module slice_queue_tb;

  localparam int TIMEOUT_NS = 40000;

  logic start_deep = 1'b0;
  logic start_shallow = 1'b0;
  wire  done_deep;
  wire  done_shallow;
  int   errors_deep;
  int   errors_shallow;

  slice_queue_bench #(.DEPTH(4)) u_deep (.start(start_deep), .done(done_deep), .errors(errors_deep));
  slice_queue_bench #(.DEPTH(2)) u_shallow (.start(start_shallow), .done(done_shallow), .errors(errors_shallow));

  initial begin
    start_deep = 1'b1;
    wait (done_deep);
    start_shallow = 1'b1;
    wait (done_shallow);
    if (errors_deep + errors_shallow == 0) begin
      $display("SLICE QUEUE PASS");
      $finish;
    end
    $display("SLICE QUEUE FAIL: %0d errors", errors_deep + errors_shallow);
    $fatal(1);
  end

  initial begin
    #(TIMEOUT_NS);
    $display("ERROR time-out after %0d ns", TIMEOUT_NS);
    $display("SLICE QUEUE FAIL: time-out");
    $fatal(1);
  end

endmodule
