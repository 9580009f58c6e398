`timescale 1ns/100fs

module ahb_reset_tb;

  localparam real CLK_PERIOD = 0.889;
  localparam real HCLK_PERIOD = 2.5;
  localparam real CLK_FIRST = 0.4445;
  localparam real HCLK_FIRST = 1.25;
  // Every fall, release and offset ends in 0.37 ps, so none of them meets a clock edge exactly.
  localparam real APART = 0.0037;
  localparam real STEP = 0.1;
  // a fall this close to a clk edge may be taken at that edge or the next
  localparam real EDGE_WINDOW = 0.03;
  localparam real PHASE_TOLERANCE = 0.025;
  localparam real PHASE_BOUNDARY = 0.722;
  localparam int  TIMEOUT_EDGES = 64;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [31:0] ID_VALUE = 32'h47534F41;
  localparam logic [31:0] CONTROL_RESET = 32'h00000001;
  localparam logic [31:0] CONTROL_BITS = 32'h000000F7;
  localparam logic [31:0] NEW_VALUE = 32'h00000021;
  localparam logic [31:0] OLD_VALUES [2] = '{32'h00000001, 32'h00000094};
  // what the master drives once its own reset has reached its data register
  localparam logic [31:0] LATE_DATA = 32'h0000019F;

  localparam int  PHASE_COUNT = 10;
  localparam real PHASES [PHASE_COUNT] = '{0.04, 0.13, 0.22, 0.31, 0.40, 0.49, 0.58, 0.67, 0.76, 0.85};
  localparam real RELEASE_DELAYS [3] = '{0.0537, 0.6037, 1.2437};
  localparam int  READBACK_EDGES [4] = '{1, 3, 6, 9};
  localparam string ROUNDS [3] = '{"write", "read", "nonword"};
  // 0 holds rst_n low until the edge before H1
  localparam int  LOW_CYCLES [3] = '{1, 8, 0};

  localparam logic [31:0] STOP_OLD_VALUE = 32'h00000083;
  localparam logic [31:0] STOP_NEW_VALUE = 32'h000000C3;
  localparam real FALL_DELAYS [4] = '{0.0537, 1.6037, 3.3537, 5.1037};
  localparam int  PULSE_EDGES [4] = '{3, 4, 6, 10};
  // -1 runs clk again while hresetn is still low
  localparam int  RESUME_EDGES [9] = '{-1, 0, 1, 2, 4, 9, 20, 35, 50};
  localparam real RESUME_OFFSETS [4] = '{0.1037, 0.7537, 1.4037, 2.0537};
  // Wait states after a stopped clk are not specified, so only a bound is checked. It covers the core half's
  // settling once clk runs, with a wide margin.
  localparam int  STOP_TIMEOUT_EDGES = 24;

  typedef struct {
    logic        write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
    bit          data_driven;
    int          address_edge;
    realtime     address_time;
    bit          done;
    bit          interrupted;
    int          end_edge;
    realtime     end_time;
    logic        response;
    logic [31:0] read_data;
    int          executions;
    realtime     execution_time;
  } access_t;

  logic         clk = 1'b0;
  logic         clk_grid = 1'b0;
  bit           clk_running = 1'b1;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic         master_reset = 1'b0;
  logic         m_hsel = 1'b0;
  logic [11:0]  m_haddr = '0;
  logic [1:0]   m_htrans = 2'b00;
  logic         m_hwrite = 1'b0;
  logic [2:0]   m_hsize = 3'd2;
  logic [31:0]  m_hwdata = '0;

  // the master's outputs as its own reset leaves them
  wire          ahb_hsel = m_hsel & !master_reset;
  wire  [1:0]   ahb_htrans = master_reset ? 2'b00 : m_htrans;
  wire  [31:0]  ahb_hwdata = master_reset ? LATE_DATA : m_hwdata;

  wire          emit0_ready;
  wire          emit1_ready;
  wire          emit2_ready;
  wire          emit3_ready;
  wire          token_ready;
  wire          setup_valid;
  wire [495:0]  setup_data;
  wire          so_valid;
  wire [495:0]  so_data;
  wire [31:0]   ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire [33:0]   scan_out;

  // clk stops low and runs again on the grid, so that next_clk still holds while it runs
  always #(CLK_PERIOD / 2.0) begin
    clk_grid = !clk_grid;
    clk = clk_grid & clk_running;
  end
  always #(HCLK_PERIOD / 2.0) hclk = !hclk;

  gsoa dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .emit0_valid   (1'b0),
    .emit0_ready   (emit0_ready),
    .emit0_data    (192'd0),
    .emit1_valid   (1'b0),
    .emit1_ready   (emit1_ready),
    .emit1_data    (192'd0),
    .emit2_valid   (1'b0),
    .emit2_ready   (emit2_ready),
    .emit2_data    (192'd0),
    .emit3_valid   (1'b0),
    .emit3_ready   (emit3_ready),
    .emit3_data    (192'd0),
    .token_valid   (1'b0),
    .token_ready   (token_ready),
    .token_data    (16'd0),
    .setup_valid   (setup_valid),
    .setup_ready   (1'b1),
    .setup_data    (setup_data),
    .so_valid      (so_valid),
    .so_ready      (1'b1),
    .so_data       (so_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (m_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (m_hwrite),
    .ahb_hsize     (m_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (34'd0),
    .scan_out      (scan_out)
  );

  string       case_name = "power_up";
  int          point = 0;
  int          errors = 0;
  int          case_errors = 0;
  int          case_points = 0;
  // write outcomes that the fall allows: kept, taken, either; and requests raised after the fall
  int          outcomes [4];
  // H1 in the core reset's ERROR window, between it and the OKAY window, in the OKAY window
  int          windows [3];
  bit          watching = 1'b0;
  bit          core_watching = 1'b0;
  int          edge_count = 0;
  int          release_edge = 0;
  realtime     fall_time = -1.0;
  realtime     release_time = -1.0;
  access_t     accesses [$];
  int          open_access = -1;
  bit          phase_reset = 1'b0;
  bit          reset_since_edge = 1'b0;
  logic        last_ready = 1'b1;
  logic        last_response = 1'b0;
  realtime     request_rises [$];
  bit          request_edge_due = 1'b0;
  bit          request_vetoed = 1'b0;
  logic [31:0] control_now = CONTROL_RESET;
  int          executed_index = -1;
  // cut access executed in the core, not executed, ended before the fall
  int          stop_counts [3];
  int          longest_wait = 0;

  function automatic void fail(string message);
    errors++;
    case_errors++;
    $display("ERROR %s point %0d at %.4f ns: %s", case_name, point, $realtime, message);
  endfunction

  function automatic realtime next_clk(realtime moment);
    return CLK_FIRST + ($floor((moment - CLK_FIRST) / CLK_PERIOD) + 1.0) * CLK_PERIOD;
  endfunction

  function automatic realtime next_hclk(realtime moment);
    return HCLK_FIRST + ($floor((moment - HCLK_FIRST) / HCLK_PERIOD) + 1.0) * HCLK_PERIOD;
  endfunction

  function automatic real phase_at(realtime edge_time);
    return next_clk(edge_time) - edge_time;
  endfunction

  // bus responses, from the values present before each edge
  always @(posedge hclk) begin
    logic ready;
    logic response;
    access_t item;

    ready = ahb_hreadyout;
    response = ahb_hresp;
    edge_count++;
    if (watching) begin
      if ($isunknown({ready, response})) begin
        fail($sformatf("ahb_hreadyout %b, ahb_hresp %b at edge %0d", ready, response, edge_count));
      end else begin
        if (open_access < 0 && (ready !== 1'b1 || response !== 1'b0)) begin
          fail($sformatf("the slave answers with ahb_hreadyout %b, ahb_hresp %b at edge %0d without an access in its data phase",
                         ready, response, edge_count));
        end
        if (hresetn === 1'b0 && (ready !== 1'b1 || response !== 1'b0)) begin
          fail($sformatf("ahb_hreadyout %b, ahb_hresp %b at edge %0d while hresetn is low", ready, response, edge_count));
        end
        if (response && ready && !(last_response && !last_ready)) begin
          fail($sformatf("ahb_hresp and ahb_hreadyout are high at edge %0d without a first ERROR cycle", edge_count));
        end
        if (!reset_since_edge && last_response && !last_ready && !(response && ready)) begin
          fail($sformatf("the ERROR response is not completed at edge %0d", edge_count));
        end
      end
    end

    if (open_access >= 0 && ready === 1'b1) begin
      accesses[open_access].done = 1'b1;
      accesses[open_access].end_edge = edge_count;
      accesses[open_access].end_time = $realtime;
      accesses[open_access].response = response;
      accesses[open_access].read_data = ahb_hrdata;
      accesses[open_access].interrupted = phase_reset || !hresetn;
      open_access = -1;
    end
    if (ready === 1'b1 && ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1) begin
      item = '{write: m_hwrite, address: m_haddr, size: m_hsize, data: 'x, data_driven: 1'b0, address_edge: edge_count,
               address_time: $realtime, done: 1'b0, interrupted: 1'b0, end_edge: 0, end_time: 0.0, response: 1'bx,
               read_data: 'x, executions: 0, execution_time: 0.0};
      accesses.push_back(item);
      open_access = accesses.size() - 1;
      phase_reset = !hresetn;
    end else if (open_access >= 0 && !hresetn) begin
      phase_reset = 1'b1;
    end

    last_ready = ready;
    last_response = response;
    reset_since_edge = !hresetn;
  end

  always @(negedge hresetn) begin
    fall_time = $realtime;
    reset_since_edge = 1'b1;
    if (open_access >= 0) phase_reset = 1'b1;
    #0.001;
    if (watching && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      fail($sformatf("ahb_hreadyout %b, ahb_hresp %b 1 ps after hresetn falls", ahb_hreadyout, ahb_hresp));
    end
  end

  always @(negedge hclk) begin
    if (watching && hresetn === 1'b0 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      fail($sformatf("ahb_hreadyout %b, ahb_hresp %b between edges while hresetn is low", ahb_hreadyout, ahb_hresp));
    end
  end

  // requests to the core, read from the hierarchy to judge each execution by the first clk edge after its request
  always @(posedge dut.request) begin
    if (watching && dut.request === 1'b1) begin
      request_rises.push_back($realtime);
      request_edge_due = 1'b1;
    end
  end

  // hresetn at the first clk edge after the latest request, away from the edge's window
  always @(posedge clk) begin
    if (request_edge_due) begin
      request_vetoed = hresetn === 1'b0 && fall_time < $realtime - EDGE_WINDOW;
      request_edge_due = 1'b0;
    end
  end

  // accesses executed at the register interface of the core
  always @(negedge clk) begin
    if (core_watching) begin
      if ($isunknown(dut.access_valid)) begin
        fail($sformatf("the core's access valid is %b", dut.access_valid));
      end else if (dut.access_valid) begin
        note_execution(dut.access_write, dut.access_address, dut.access_data);
      end
    end
  end

  // An execution takes effect at the next rising clk edge, which a stopped clk delays.
  always @(posedge clk) begin
    if (executed_index >= 0 && executed_index < accesses.size()) accesses[executed_index].execution_time = $realtime;
    executed_index = -1;
  end

  // An execution must carry one access of the master whole, with write data that the master drove before its reset.
  function automatic void note_execution(logic write, logic [9:0] word, logic [9:0] data);
    int found = -1;

    if ($isunknown({write, word}) || (write && $isunknown(data))) begin
      fail($sformatf("the core executed write %b, word %h, data %h", write, word, data));
      return;
    end
    for (int index = accesses.size() - 1; index >= 0 && found < 0; index--) begin
      if (accesses[index].write === write && accesses[index].size === 3'd2 && accesses[index].address[1:0] === 2'b00 &&
          accesses[index].address[11:2] === word && (!write || (accesses[index].data_driven && accesses[index].data[9:0] === data))) begin
        found = index;
      end
    end
    if (request_vetoed) begin
      fail($sformatf("the core executed a %s of word %h whose request found hresetn low at its first clk edge",
                     write ? "write" : "read", word));
    end
    if (found < 0) begin
      fail($sformatf("the core executed a %s of word %h with data %h that no access of the master carried whole before its reset",
                     write ? "write" : "read", word, data));
    end else begin
      accesses[found].executions++;
      accesses[found].execution_time = $realtime + CLK_PERIOD / 2.0;
      executed_index = found;
      if (accesses[found].executions > 1) begin
        fail($sformatf("the %s of address %h is executed %0d times", write ? "write" : "read", accesses[found].address,
                       accesses[found].executions));
      end
    end
  endfunction

  // Master tasks start and return at a falling edge of hclk.
  task automatic drive_address(logic write, logic [11:0] address, logic [2:0] size);
    m_hsel = 1'b1;
    m_haddr = address;
    m_htrans = 2'b10;
    m_hwrite = write;
    m_hsize = size;
  endtask

  task automatic drive_idle();
    m_hsel = 1'b0;
    m_htrans = 2'b00;
  endtask

  task automatic drive_data(int index, logic [31:0] data);
    m_hwdata = data;
    accesses[index].data = data;
    accesses[index].data_driven = !master_reset;
  endtask

  task automatic wait_taken(int index, output bit taken);
    taken = 1'b0;
    for (int waited = 0; waited <= TIMEOUT_EDGES; waited++) begin
      @(negedge hclk);
      if (accesses.size() > index) begin
        taken = 1'b1;
        return;
      end
      if (master_reset) return;
    end
    fail($sformatf("the address phase of the access to %h is not taken", m_haddr));
  endtask

  task automatic wait_done(int index);
    for (int waited = 0; waited <= TIMEOUT_EDGES; waited++) begin
      if (accesses[index].done || master_reset) return;
      @(negedge hclk);
    end
    fail($sformatf("the access to %h is not answered", accesses[index].address));
  endtask

  task automatic bus_access(logic write, logic [11:0] address, logic [2:0] size, logic [31:0] data, output int index);
    bit taken;

    index = accesses.size();
    drive_address(write, address, size);
    wait_taken(index, taken);
    drive_idle();
    if (!taken) begin
      index = -1;
      return;
    end
    if (write) drive_data(index, data);
    wait_done(index);
  endtask

  // waits until the hclk edge `ahead` edges after the next one has the phase wanted
  task automatic wait_phase(real target, int ahead);
    realtime edge_time;

    for (int waited = 0; waited < 200; waited++) begin
      edge_time = $realtime + HCLK_PERIOD / 2.0 + ahead * HCLK_PERIOD;
      if (phase_at(edge_time) > target - PHASE_TOLERANCE && phase_at(edge_time) < target + PHASE_TOLERANCE) return;
      @(negedge hclk);
    end
    fail($sformatf("no hclk edge with clk phase %.3f ns", target));
  endtask

  function automatic int waits_of(int index);
    return accesses[index].end_edge - accesses[index].address_edge - 1;
  endfunction

  // an access completed in normal operation; waits < 0 takes any count
  function automatic void expect_okay(int index, string what, int waits);
    if (index < 0 || !accesses[index].done) begin
      fail($sformatf("%s is not answered", what));
    end else if (accesses[index].response !== 1'b0) begin
      fail($sformatf("%s is answered with ahb_hresp %b", what, accesses[index].response));
    end else begin
      if (waits >= 0 && waits_of(index) != waits) begin
        fail($sformatf("%s takes %0d wait states, not %0d", what, waits_of(index), waits));
      end
      if (accesses[index].size == 3'd2 && accesses[index].address[1:0] == 2'b00) begin
        if (accesses[index].executions != 1) begin
          fail($sformatf("%s is answered OKAY and executed %0d times", what, accesses[index].executions));
        end else if (accesses[index].execution_time > accesses[index].end_time) begin
          fail($sformatf("%s takes effect in the core %.3f ns after its data phase ends", what,
                         accesses[index].execution_time - accesses[index].end_time));
        end
      end
    end
  endfunction

  function automatic void expect_error(int index, string what);
    if (index < 0 || !accesses[index].done) begin
      fail($sformatf("%s is not answered", what));
    end else if (accesses[index].response !== 1'b1) begin
      fail($sformatf("%s is answered OKAY inside the ERROR window of the core reset", what));
    end
    if (index >= 0 && accesses[index].executions != 0) begin
      fail($sformatf("%s is executed inside the ERROR window of the core reset", what));
    end
  endfunction

  task automatic set_control(logic [31:0] value);
    int index;

    if (control_now === (value & CONTROL_BITS)) return;
    bus_access(1'b1, CONTROL_ADDRESS, 3'd2, value, index);
    expect_okay(index, "the CONTROL write before the case", -1);
    control_now = value & CONTROL_BITS;
  endtask

  task automatic read_control(string what, int waits, output logic [31:0] value);
    int index;

    bus_access(1'b0, CONTROL_ADDRESS, 3'd2, 32'd0, index);
    expect_okay(index, what, waits);
    value = index >= 0 ? accesses[index].read_data : 'x;
    control_now = value;
  endtask

  // a CONTROL write of NEW_VALUE that the master's own reset may cut off, index -1 when its address phase is lost
  task automatic cut_write(output int index);
    bit taken;

    index = accesses.size();
    drive_address(1'b1, CONTROL_ADDRESS, 3'd2);
    wait_taken(index, taken);
    drive_idle();
    if (taken) begin
      drive_data(index, NEW_VALUE);
      wait_done(index);
    end else begin
      index = -1;
    end
    if (master_reset) m_hwdata = LATE_DATA;
  endtask

  // hresetn falls at `fall_at`, stays low across `edges` rising edges and rises `release_delay` after the last.
  // The master's own reset reaches its outputs at the fall or just after the first edge in reset.
  task automatic fabric_reset(realtime fall_at, bit data_at_fall, int edges, real release_delay);
    if (fall_at <= $realtime) fail("the fall is scheduled in the past");
    #(fall_at - $realtime);
    hresetn = 1'b0;
    if (data_at_fall) master_reset = 1'b1;
    @(posedge hclk);
    if (!data_at_fall) begin
      #(STEP);
      master_reset = 1'b1;
    end
    repeat (edges - 1) @(posedge hclk);
    #(release_delay);
    hresetn = 1'b1;
    master_reset = 1'b0;
    release_time = $realtime;
    release_edge = edge_count + 1;
  endtask

  // waits for the falling edge before edge H<number>, counting H1 as the first edge with hresetn high
  task automatic wait_before_edge(int number);
    while (edge_count < release_edge + number - 2) @(negedge hclk);
    if (edge_count != release_edge + number - 2) fail($sformatf("the bench is past edge H%0d", number));
  endtask

  // wait states of a word access after the release, by the edge of its address phase: its request rises at the
  // first edge of its data phase from H7 on, and the data phase ends five edges later
  function automatic int waits_after_release(int number);
    return (number + 1 > 7 ? number + 1 : 7) + 5 - number - 1;
  endfunction

  task automatic begin_point();
    repeat (4) @(negedge hclk);
    if (open_access >= 0) fail("an access is still in its data phase between points");
    accesses.delete();
    request_rises.delete();
    open_access = -1;
    executed_index = -1;
    point++;
    case_points++;
  endtask

  task automatic begin_case(string name);
    case_name = name;
    case_errors = 0;
    case_points = 0;
    outcomes = '{0, 0, 0, 0};
    windows = '{0, 0, 0};
    stop_counts = '{0, 0, 0};
    longest_wait = 0;
  endtask

  task automatic end_case();
    string counts;

    counts = $sformatf("%0d points", case_points);
    if (outcomes.sum() > 0) begin
      counts = $sformatf("%s, write kept %0d, executed %0d, either %0d, request raised after the fall %0d", counts, outcomes[0],
                         outcomes[1], outcomes[2], outcomes[3]);
    end
    if (windows.sum() > 0) begin
      counts = $sformatf("%s, H1 in the ERROR window %0d, at its end %0d, after it %0d", counts, windows[0], windows[1],
                         windows[2]);
    end
    if (stop_counts.sum() > 0) begin
      counts = $sformatf("%s, cut access executed %0d, not executed %0d, ended before the fall %0d", counts, stop_counts[0],
                         stop_counts[1], stop_counts[2]);
      counts = $sformatf("%s, longest data phase %0d edges after clk runs", counts, longest_wait);
    end
    if (case_errors == 0) begin
      $display("CASE %s: pass (%s)", case_name, counts);
    end else begin
      $display("CASE %s: FAIL, %0d errors (%s)", case_name, case_errors, counts);
    end
  endtask

  // The write of NEW_VALUE at access `index` (-1 when its address phase was never taken) against the fall, from
  // the rule that the core half executes a request only if hresetn was high at the first clk edge after it rose.
  function automatic void judge_write(int index, bit followed, logic [31:0] old_value, logic [31:0] value);
    realtime request_time = -1.0;
    realtime owned_until;
    realtime first_edge;
    int      rises = 0;
    int      edges_after;
    bit      keep = 1'b0;
    bit      take = 1'b0;
    string   reason = "";

    // A completed write owns the requests of its data phase. After a fall, the one behind it may raise the second.
    if (index >= 0) begin
      owned_until = accesses[index].done && !accesses[index].interrupted ? accesses[index].end_time : release_time;
      foreach (request_rises[rise]) begin
        if (request_rises[rise] > accesses[index].address_time && request_rises[rise] < owned_until) begin
          rises++;
          if (request_time < 0.0) request_time = request_rises[rise];
        end
      end
    end
    if (rises > (followed && owned_until == release_time ? 2 : 1)) fail($sformatf("the write raises its request %0d times", rises));

    if (request_time > fall_time) begin
      outcomes[3]++;
      edges_after = $rtoi((request_time - next_hclk(fall_time)) / HCLK_PERIOD + 0.5) + 1;
      if (edges_after >= 3) fail($sformatf("the fabric half raises a request at edge %0d after hresetn falls", edges_after));
    end

    if (index >= 0 && accesses[index].done && !accesses[index].interrupted) begin
      take = 1'b1;
      reason = "its data phase ended before the fall";
    end else if (request_time < 0.0) begin
      keep = 1'b1;
      reason = "its request never rose";
    end else begin
      first_edge = next_clk(request_time);
      if (fall_time < first_edge - EDGE_WINDOW) begin
        keep = 1'b1;
        reason = $sformatf("hresetn fell %.3f ns before the first clk edge after its request", first_edge - fall_time);
      end else if (fall_time > first_edge + EDGE_WINDOW) begin
        take = 1'b1;
        reason = $sformatf("hresetn fell %.3f ns after the first clk edge after its request", fall_time - first_edge);
      end
    end

    outcomes[keep ? 0 : take ? 1 : 2]++;
    if (value !== (old_value & CONTROL_BITS) && value !== (NEW_VALUE & CONTROL_BITS)) begin
      fail($sformatf("CONTROL reads %h, neither its old value %h nor the written %h (fall %.3f ns, request %.3f ns)", value,
                     old_value & CONTROL_BITS, NEW_VALUE & CONTROL_BITS, fall_time, request_time));
    end
    if (keep && value !== (old_value & CONTROL_BITS)) begin
      fail($sformatf("the write was executed although %s (fall %.3f ns, request %.3f ns)", reason, fall_time, request_time));
    end else if (take && value !== (NEW_VALUE & CONTROL_BITS)) begin
      fail($sformatf("the write was dropped although %s (fall %.3f ns, request %.3f ns)", reason, fall_time, request_time));
    end
    if (index >= 0 && (value === (NEW_VALUE & CONTROL_BITS)) != (accesses[index].executions == 1)) begin
      fail($sformatf("CONTROL reads %h, but the core executed the write %0d times", value, accesses[index].executions));
    end
  endfunction

  // A CONTROL write back to back behind an ID read, or alone after idle cycles, with hresetn falling
  // `offset` after the predicted edge of the write's address phase.
  task automatic interrupted_write(bit back_to_back, bit followed, real phase, real offset, bit data_at_fall, int edges,
                                   real release_delay, int readback_edge);
    logic [31:0] old_value;
    logic [31:0] value;
    realtime     write_edge;
    real         phase_e;
    int          read_index;
    int          write_index;
    int          next_index;
    bit          taken;

    begin_point();
    old_value = OLD_VALUES[point % 2];
    set_control(old_value);
    repeat (4) @(negedge hclk);
    wait_phase(phase, back_to_back ? 5 : 1);
    write_edge = $realtime + HCLK_PERIOD / 2.0 + (back_to_back ? 6 : 0) * HCLK_PERIOD;
    read_index = -1;
    write_index = -1;
    next_index = -1;
    fork
      fabric_reset(write_edge + offset, data_at_fall, edges, release_delay);
      begin
        taken = 1'b1;
        if (back_to_back) begin
          read_index = accesses.size();
          drive_address(1'b0, ID_ADDRESS, 3'd2);
          wait_taken(read_index, taken);
          if (!taken) read_index = -1;
        end
        if (taken) begin
          write_index = accesses.size();
          drive_address(1'b1, CONTROL_ADDRESS, 3'd2);
          wait_taken(write_index, taken);
          if (!taken) write_index = -1;
        end
        if (taken && followed) begin
          // a STATUS read waits in its address phase behind the write
          next_index = accesses.size();
          drive_address(1'b0, STATUS_ADDRESS, 3'd2);
          drive_data(write_index, NEW_VALUE);
          wait_taken(next_index, taken);
          drive_idle();
          if (taken) begin
            wait_done(next_index);
          end else begin
            next_index = -1;
          end
        end else begin
          drive_idle();
          if (taken) begin
            drive_data(write_index, NEW_VALUE);
            wait_done(write_index);
          end
        end
        if (master_reset) m_hwdata = LATE_DATA;
      end
    join
    @(negedge hclk);

    // the ID read and the write, where they ended before the fall
    if (read_index >= 0 && accesses[read_index].done && !accesses[read_index].interrupted) begin
      expect_okay(read_index, "the ID read", 5);
      if (accesses[read_index].read_data !== ID_VALUE) begin
        fail($sformatf("the ID read returns %h", accesses[read_index].read_data));
      end
    end
    if (write_index >= 0 && accesses[write_index].done && !accesses[write_index].interrupted) begin
      if (!back_to_back) begin
        expect_okay(write_index, "the CONTROL write", 5);
      end else begin
        phase_e = phase_at(accesses[read_index].end_time - HCLK_PERIOD);
        if (phase_e < EDGE_WINDOW || phase_e > CLK_PERIOD - EDGE_WINDOW ||
            (phase_e > PHASE_BOUNDARY - EDGE_WINDOW && phase_e < PHASE_BOUNDARY + EDGE_WINDOW)) begin
          expect_okay(write_index, "the CONTROL write", -1);
          if (waits_of(write_index) != 6 && waits_of(write_index) != 7) begin
            fail($sformatf("the back to back write takes %0d wait states at phase %.3f ns", waits_of(write_index), phase_e));
          end
        end else begin
          expect_okay(write_index, $sformatf("the back to back write at phase %.3f ns", phase_e),
                      phase_e < PHASE_BOUNDARY ? 6 : 7);
        end
      end
    end

    if (next_index >= 0 && accesses[next_index].done && !accesses[next_index].interrupted) begin
      expect_okay(next_index, "the STATUS read behind the write", -1);
      if (accesses[next_index].read_data !== 32'd0) begin
        fail($sformatf("the STATUS read behind the write returns %h", accesses[next_index].read_data));
      end
    end

    // the read back after the release
    wait_before_edge(readback_edge);
    read_control($sformatf("the CONTROL read at edge H%0d", readback_edge), waits_after_release(readback_edge), value);
    judge_write(write_index, followed, old_value, value);
  endtask

  // hresetn low across exactly three edges, with an access at H1, the first edge at which it is high again.
  task automatic short_pulse(string round, real phase, real offset, bit data_at_fall, real release_delay, int variant);
    logic [31:0] old_value;
    logic [31:0] value;
    int          open_index;
    int          index;
    bit          nonword_write;

    begin_point();
    old_value = OLD_VALUES[point % 2];
    if (round != "read") set_control(old_value);
    repeat (4) @(negedge hclk);
    wait_phase(phase, 0);
    open_index = -1;
    fork
      fabric_reset($realtime + HCLK_PERIOD / 2.0 + offset, data_at_fall, 3, release_delay);
      if (round == "open") cut_write(open_index);
    join
    @(negedge hclk);
    if (edge_count != release_edge - 1) fail("the bench is past the edge before H1");

    if (round == "write") begin
      bus_access(1'b1, CONTROL_ADDRESS, 3'd2, NEW_VALUE, index);
      expect_okay(index, "the CONTROL write at H1", waits_after_release(1));
      repeat (3) @(negedge hclk);
      read_control("the CONTROL read after the write at H1", 5, value);
      if (value !== (NEW_VALUE & CONTROL_BITS)) fail($sformatf("CONTROL reads %h after the write at H1", value));
    end else if (round == "read") begin
      bus_access(1'b0, ID_ADDRESS, 3'd2, 32'd0, index);
      expect_okay(index, "the ID read at H1", waits_after_release(1));
      if (index >= 0 && accesses[index].read_data !== ID_VALUE) begin
        fail($sformatf("the ID read at H1 returns %h", accesses[index].read_data));
      end
    end else if (round == "nonword") begin
      nonword_write = variant % 2 == 0;
      if (nonword_write) begin
        bus_access(1'b1, CONTROL_ADDRESS, 3'd0, NEW_VALUE, index);
      end else begin
        bus_access(1'b0, ID_ADDRESS, 3'd1, 32'd0, index);
      end
      expect_okay(index, nonword_write ? "the byte write of CONTROL at H1" : "the halfword read of ID at H1", 4);
      if (!nonword_write && index >= 0 && accesses[index].read_data !== 32'd0) begin
        fail($sformatf("the halfword read of ID at H1 returns %h", accesses[index].read_data));
      end
      repeat (3) @(negedge hclk);
      read_control("the CONTROL read after the access at H1", -1, value);
      if (value !== (old_value & CONTROL_BITS)) fail($sformatf("CONTROL reads %h after a non-word access at H1", value));
    end else begin
      bus_access(1'b0, ID_ADDRESS, 3'd2, 32'd0, index);
      expect_okay(index, "the ID read at H1", waits_after_release(1));
      if (index >= 0 && accesses[index].read_data !== ID_VALUE) begin
        fail($sformatf("the ID read at H1 returns %h", accesses[index].read_data));
      end
      repeat (3) @(negedge hclk);
      read_control("the CONTROL read after the open write", -1, value);
      if (open_index >= 0 && accesses[open_index].done && !accesses[open_index].interrupted) begin
        expect_okay(open_index, "the CONTROL write that ended before the fall", 5);
      end
      judge_write(open_index, 1'b0, old_value, value);
    end
  endtask

  // the same pulse with a core reset, a CONTROL write inside its ERROR window open at the fall
  task automatic refused_access(real phase, real offset, bit data_at_fall, real release_delay, int low_cycles);
    realtime core_fall;
    realtime core_rise;
    realtime error_from;
    realtime error_until;
    realtime okay_from;
    realtime first_edge;
    realtime seen_edge;
    logic [31:0] value;
    int          write_index;
    int          index;

    begin_point();
    repeat (4) @(negedge hclk);
    wait_phase(phase, 0);
    #(APART);
    rst_n = 1'b0;
    core_fall = $realtime;
    error_from = next_hclk(next_clk(core_fall) + 2.0 * CLK_PERIOD) + 3.0 * HCLK_PERIOD;
    if (low_cycles > 0) begin
      repeat (low_cycles) @(posedge clk);
      #(0.2);
      rst_n = 1'b1;
      core_rise = $realtime;
      error_until = core_rise + 20.0 * CLK_PERIOD;
      okay_from = next_hclk(error_until) + 3.0 * HCLK_PERIOD;
    end
    @(negedge hclk);
    while ($realtime + HCLK_PERIOD / 2.0 < error_from) @(negedge hclk);
    if (low_cycles > 0 && $realtime + HCLK_PERIOD / 2.0 > error_until) fail("the refused write misses the ERROR window");

    write_index = -1;
    fork
      fabric_reset($realtime + HCLK_PERIOD / 2.0 + offset, data_at_fall, 3, release_delay);
      cut_write(write_index);
    join
    if (low_cycles == 0) begin
      #(0.2);
      rst_n = 1'b1;
      core_rise = $realtime;
      error_until = core_rise + 20.0 * CLK_PERIOD;
      okay_from = next_hclk(error_until) + 3.0 * HCLK_PERIOD;
    end
    if (write_index < 0) begin
      fail("the address phase of the refused write is not taken");
    end else begin
      if (accesses[write_index].done && !accesses[write_index].interrupted) begin
        expect_error(write_index, "the CONTROL write in the core reset");
      end else if (accesses[write_index].executions != 0) begin
        fail("the CONTROL write in the core reset is executed");
      end
    end

    // H1 by the core reset's windows, which it meets as if its address phase were at H4, or at H5 after a late
    // release
    @(negedge hclk);
    first_edge = $realtime + HCLK_PERIOD / 2.0;
    seen_edge = first_edge + 3.0 * HCLK_PERIOD;
    bus_access(1'b0, ID_ADDRESS, 3'd2, 32'd0, index);
    windows[seen_edge >= okay_from ? 2 : seen_edge >= error_from && seen_edge + HCLK_PERIOD <= error_until ? 0 : 1]++;
    if (seen_edge >= okay_from) begin
      expect_okay(index, "the ID read at H1 after the core reset", waits_after_release(1));
    end else if (seen_edge >= error_from && seen_edge + HCLK_PERIOD <= error_until) begin
      expect_error(index, $sformatf("the ID read at H1, H4 %.3f ns after rst_n rises and %.3f ns before the ERROR window ends,",
                                    seen_edge - core_rise, error_until - seen_edge));
    end else if (index >= 0 && accesses[index].done && accesses[index].response === 1'b1) begin
      expect_error(index, "the ID read at H1 at the end of the core reset");
    end else begin
      expect_okay(index, "the ID read at H1 at the end of the core reset", -1);
    end
    if (index >= 0 && accesses[index].done && accesses[index].response === 1'b0 && accesses[index].read_data !== ID_VALUE) begin
      fail($sformatf("the ID read at H1 returns %h", accesses[index].read_data));
    end

    while ($realtime < okay_from + HCLK_PERIOD) @(negedge hclk);
    read_control("the CONTROL read after the core reset", -1, value);
    if (value !== CONTROL_RESET) fail($sformatf("CONTROL reads %h after the core reset", value));
  endtask

  // CONTROL as the core's executions left it before `moment`, from the value set at the start of the point
  function automatic logic [31:0] control_at(realtime moment);
    logic [31:0] value = STOP_OLD_VALUE & CONTROL_BITS;
    realtime     latest = -1.0;

    foreach (accesses[index]) begin
      if (accesses[index].write && accesses[index].address == CONTROL_ADDRESS && accesses[index].executions == 1 &&
          accesses[index].execution_time < moment && accesses[index].execution_time > latest) begin
        latest = accesses[index].execution_time;
        value = accesses[index].data & CONTROL_BITS;
      end
    end
    return value;
  endfunction

  // waits until access `index` is taken, or has ended when `ended`, and fails past `deadline`
  task automatic wait_until(int index, bit ended, realtime deadline, string what, output bit reached);
    reached = 1'b0;
    while (accesses.size() <= index || (ended && !accesses[index].done)) begin
      if ($realtime > deadline) begin
        fail($sformatf("%s is not %s within %0d hclk edges after clk runs again", what, ended ? "answered" : "taken",
                       STOP_TIMEOUT_EDGES));
        return;
      end
      @(negedge hclk);
    end
    reached = 1'b1;
  endtask

  function automatic realtime stop_deadline(realtime address_time, realtime restart);
    return (address_time > restart ? address_time : restart) + STOP_TIMEOUT_EDGES * HCLK_PERIOD;
  endfunction

  // a word access after the release, made while clk may still be stopped
  function automatic void judge_after_stop(int index, string what, realtime restart);
    realtime from;

    expect_okay(index, what, -1);
    if (index < 0 || !accesses[index].done) return;
    if (accesses[index].address_time < restart && accesses[index].end_time < restart) begin
      fail($sformatf("%s made while clk is stopped ends at %.3f ns, before clk runs again at %.3f ns", what,
                     accesses[index].end_time, restart));
    end
    from = accesses[index].address_time > restart ? accesses[index].address_time : restart;
    if ($ceil((accesses[index].end_time - from) / HCLK_PERIOD) > longest_wait) begin
      longest_wait = $rtoi($ceil((accesses[index].end_time - from) / HCLK_PERIOD));
    end
    if (!accesses[index].write && accesses[index].executions == 1 &&
        accesses[index].read_data !== control_at(accesses[index].execution_time)) begin
      fail($sformatf("%s returns %h, but CONTROL held %h when the core executed it", what, accesses[index].read_data,
                     control_at(accesses[index].execution_time)));
    end
  endfunction

  // An ID read or CONTROL write raises its request at H, and clk stops low after `stop_edge` rising edges from H.
  // hresetn falls `fall_delay` after the stop, or after H when clk stopped before it, and clk runs again `resume_edges`
  // hclk periods after the release (-1 while hresetn is low). The first access after the release is a CONTROL write
  // with a CONTROL read waiting behind it, or that read alone.
  task automatic stopped_clock(bit cut_write, int stop_edge, bit followed, real phase, real fall_delay, int edges,
                               real release_delay, int first_edge, int resume_edges, real resume_offset, bit data_at_fall);
    realtime     request_edge;
    realtime     stop_time;
    realtime     fall_at;
    realtime     release_at;
    realtime     resume_at;
    realtime     restart;
    realtime     deadline;
    logic [31:0] value;
    int          cut_index;
    int          write_index;
    int          read_index;
    int          index;
    bit          taken;
    bit          reached;
    bit          raised;

    begin_point();
    set_control(STOP_OLD_VALUE);
    repeat (4) @(negedge hclk);
    wait_phase(phase, 1);
    request_edge = $realtime + 1.5 * HCLK_PERIOD;
    stop_time = next_clk(request_edge) + stop_edge * CLK_PERIOD - CLK_PERIOD / 2.0;
    fall_at = (stop_time > request_edge ? stop_time : request_edge) + fall_delay;
    release_at = next_hclk(fall_at) + (edges - 1) * HCLK_PERIOD + release_delay;
    if (resume_edges < 0) begin
      resume_at = next_hclk(fall_at) + HCLK_PERIOD + resume_offset;
    end else begin
      resume_at = release_at + resume_edges * HCLK_PERIOD + resume_offset;
    end
    restart = next_clk(resume_at);
    cut_index = -1;
    write_index = -1;
    read_index = -1;

    fork
      begin
        #(stop_time + APART - $realtime);
        clk_running = 1'b0;
        #(resume_at - $realtime);
        if (clk_grid) @(negedge clk_grid);
        clk_running = 1'b1;
      end
      begin
        fork
          fabric_reset(fall_at, data_at_fall, edges, release_delay);
          begin
            cut_index = accesses.size();
            drive_address(cut_write, cut_write ? CONTROL_ADDRESS : ID_ADDRESS, 3'd2);
            wait_taken(cut_index, taken);
            drive_idle();
            if (taken) begin
              if (cut_write) drive_data(cut_index, NEW_VALUE);
              wait_done(cut_index);
            end else begin
              cut_index = -1;
            end
            if (master_reset) m_hwdata = LATE_DATA;
          end
        join
        @(negedge hclk);
        wait_before_edge(first_edge);

        if (followed) begin
          write_index = accesses.size();
          drive_address(1'b1, CONTROL_ADDRESS, 3'd2);
          wait_until(write_index, 1'b0, $realtime + HCLK_PERIOD, "the CONTROL write after the release", reached);
          if (!reached) begin
            write_index = -1;
          end else begin
            deadline = stop_deadline(accesses[write_index].address_time, restart);
            read_index = accesses.size();
            drive_address(1'b0, CONTROL_ADDRESS, 3'd2);
            drive_data(write_index, STOP_NEW_VALUE);
            wait_until(read_index, 1'b0, deadline, "the CONTROL read behind the write", reached);
          end
        end else begin
          read_index = accesses.size();
          drive_address(1'b0, CONTROL_ADDRESS, 3'd2);
          wait_until(read_index, 1'b0, $realtime + HCLK_PERIOD, "the CONTROL read after the release", reached);
        end
        drive_idle();
        if (read_index >= 0 && !reached) read_index = -1;
        if (read_index >= 0) begin
          wait_until(read_index, 1'b1, stop_deadline(accesses[read_index].address_time, restart),
                     followed ? "the CONTROL read behind the write" : "the CONTROL read after the release", reached);
        end
      end
    join
    raised = 1'b0;
    foreach (request_rises[rise]) begin
      if (request_rises[rise] > request_edge - 0.1 && request_rises[rise] < request_edge + 0.1) raised = 1'b1;
    end
    if (!raised) fail("the request of the cut access does not rise at the first edge of its data phase");

    // the access cut off by the reset
    if (cut_index < 0) begin
      fail("the address phase of the cut access is not taken");
    end else if (accesses[cut_index].done && !accesses[cut_index].interrupted) begin
      stop_counts[2]++;
      expect_okay(cut_index, cut_write ? "the CONTROL write that ended before the fall" :
                  "the ID read that ended before the fall", -1);
      if (!cut_write && accesses[cut_index].read_data !== ID_VALUE) begin
        fail($sformatf("the ID read that ended before the fall returns %h", accesses[cut_index].read_data));
      end
    end else begin
      stop_counts[accesses[cut_index].executions > 0 ? 0 : 1]++;
    end

    // the first accesses after the release
    if (followed) begin
      judge_after_stop(write_index, "the CONTROL write after the release", restart);
      judge_after_stop(read_index, "the CONTROL read behind the write", restart);
      if (read_index >= 0 && accesses[read_index].done &&
          accesses[read_index].read_data !== (STOP_NEW_VALUE & CONTROL_BITS)) begin
        fail($sformatf("the CONTROL read behind the write returns %h, not %h", accesses[read_index].read_data,
                       STOP_NEW_VALUE & CONTROL_BITS));
      end
    end else begin
      judge_after_stop(read_index, "the CONTROL read after the release", restart);
    end

    // CONTROL once every execution has taken effect
    @(negedge hclk);
    bus_access(1'b0, CONTROL_ADDRESS, 3'd2, 32'd0, index);
    expect_okay(index, "the CONTROL read after clk runs", -1);
    if (index >= 0 && accesses[index].done) begin
      value = accesses[index].read_data;
      if (accesses[index].executions == 1 && value !== control_at(accesses[index].execution_time)) begin
        fail($sformatf("CONTROL reads %h after clk runs, but the core's executions leave %h", value,
                       control_at(accesses[index].execution_time)));
      end
      control_now = value;
    end else begin
      control_now = 'x;
    end
  endtask

  initial begin
    int         index;
    int         number;
    logic [31:0] value;

    // both resets, then the slave's first accesses once the core status has ended
    #(0.2);
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(0.1);
    watching = 1'b1;
    repeat (24) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_watching = 1'b1;
    repeat (3) @(posedge hclk);
    #(0.3037);
    hresetn = 1'b1;
    release_time = $realtime;
    release_edge = edge_count + 1;
    repeat (20) @(negedge hclk);
    begin_case("power_up");
    begin_point();
    bus_access(1'b0, ID_ADDRESS, 3'd2, 32'd0, index);
    expect_okay(index, "the first ID read", -1);
    if (index >= 0 && accesses[index].read_data !== ID_VALUE) fail($sformatf("ID reads %h", accesses[index].read_data));
    read_control("the first CONTROL read", 5, value);
    if (value !== CONTROL_RESET) fail($sformatf("CONTROL reads %h after reset", value));
    end_case();

    // back to back behind an ID read, the master's data changing after the first edge in reset, then at the fall
    for (int at_fall = 0; at_fall < 2; at_fall++) begin
      begin_case(at_fall ? "back_to_back_data_at_fall" : "back_to_back_data_after_edge");
      number = 0;
      for (int phase = 0; phase < PHASE_COUNT; phase++) begin
        for (int step = -25; step <= 210; step++) begin
          interrupted_write(1'b1, (number / 6) % 2, PHASES[phase], step * STEP + APART, at_fall, 3 + number % 2,
                            RELEASE_DELAYS[number % 3], READBACK_EDGES[(number / 2) % 4]);
          number++;
        end
      end
      end_case();
    end

    // a single write after idle cycles, falls around its first data-phase cycle
    begin_case("single_write_data_at_fall");
    number = 0;
    for (int phase = 0; phase < PHASE_COUNT; phase++) begin
      for (int step = -5; step <= 50; step++) begin
        interrupted_write(1'b0, 1'b0, PHASES[phase], step * STEP + APART, 1'b1, 3 + number % 2, RELEASE_DELAYS[number % 3],
                          READBACK_EDGES[(number / 2) % 4]);
        number++;
      end
    end
    end_case();

    // shortest pulse, fall offsets through one hclk period and one just before the next edge
    for (int round = 0; round < 3; round++) begin
      begin_case({"short_pulse_", ROUNDS[round]});
      number = 0;
      for (int phase = 0; phase < PHASE_COUNT; phase++) begin
        for (int step = 0; step <= 25; step++) begin
          short_pulse(ROUNDS[round], PHASES[phase], step < 25 ? step * STEP + APART : HCLK_PERIOD - APART, number % 2,
                      RELEASE_DELAYS[number % 3], number / 3);
          number++;
        end
      end
      end_case();
    end

    // shortest pulse, a write whose data phase is open at the fall
    begin_case("short_pulse_open_write");
    number = 0;
    for (int phase = 0; phase < PHASE_COUNT; phase++) begin
      for (int step = 0; step < 60; step++) begin
        short_pulse("open", PHASES[phase], step * STEP + APART, number % 2, RELEASE_DELAYS[number % 3], number / 3);
        number++;
      end
    end
    end_case();

    // shortest pulse, that write refused with ERROR during a core reset
    begin_case("short_pulse_refused_write");
    number = 0;
    for (int phase = 0; phase < PHASE_COUNT; phase += 3) begin
      for (int step = 0; step < 80; step++) begin
        refused_access(PHASES[phase], step * STEP + APART, number % 2, RELEASE_DELAYS[number % 3], LOW_CYCLES[(number / 3) % 3]);
        number++;
      end
    end
    end_case();

    // clk stopped low between the start of an access and its acknowledge, hresetn pulsed while it is stopped
    begin_case("stopped_clock_in_access");
    number = 0;
    for (int round = 0; round < 2; round++) begin
      for (int cut = 0; cut < 2; cut++) begin
        for (int phase = 0; phase < PHASE_COUNT; phase++) begin
          for (int resume = 0; resume < 9; resume++) begin
            stopped_clock(cut, 3, round == 0, PHASES[phase], FALL_DELAYS[number % 4], PULSE_EDGES[(number / 4) % 4],
                          RELEASE_DELAYS[number % 3], 1 + (number / 2) % 3, RESUME_EDGES[resume],
                          RESUME_OFFSETS[(number / 3) % 4], (number / 5) % 2);
            number++;
          end
        end
      end
    end
    end_case();

    // clk stopped at every edge from before the request until after the acknowledge has fallen
    for (int round = 0; round < 2; round++) begin
      begin_case(round == 0 ? "stopped_clock_write_read" : "stopped_clock_read");
      number = 0;
      for (int cut = 0; cut < 2; cut++) begin
        for (int stop = -2; stop <= 20; stop++) begin
          for (int resume = 0; resume < 9; resume++) begin
            stopped_clock(cut, stop, round == 0, PHASES[number % PHASE_COUNT], FALL_DELAYS[(number / 3) % 4],
                          PULSE_EDGES[(number / 2) % 4], RELEASE_DELAYS[number % 3], 1 + (number / 4) % 3,
                          RESUME_EDGES[resume], RESUME_OFFSETS[(number / 5) % 4], (number / 7) % 2);
            number++;
          end
        end
      end
      end_case();
    end

    if (errors == 0) begin
      $display("AHB RESET PASS");
      $finish;
    end else begin
      $display("AHB RESET FAIL: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
