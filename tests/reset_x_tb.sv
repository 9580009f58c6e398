`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_HALF_NS = 0.4445;
  localparam real HCLK_HALF_NS = 1.25;
  // The handshake outputs are gated from the synchronizer's assertion on,
  // and every register behind them is reset by the eighth clk edge.
  localparam int SETTLE_CYCLES = 8;
  localparam int RESET_CYCLES = 24;
  localparam int RUN_CYCLES = 200;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  // one per copy of the design
  logic [2:0]   hresetn = 3'b000;
  logic         setup_ready = 1'b1;
  logic         so_ready = 1'b1;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         checking = 1'b0;
  int           cycle = 0;
  int           unknowns = 0;
  logic [31:0]  read_value;
  logic         read_response;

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

  always #(CLK_HALF_NS) clk = !clk;
  always #(HCLK_HALF_NS) hclk = !hclk;

  // every input known and idle, every register starting unknown
  gsoa dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn[0]),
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
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (34'd0),
    .scan_out      (scan_out)
  );

`ifndef NETLIST
  // Two more copies serve the torn access case as references. In copy 1
  // hresetn falls just after the edge, and in copy 2 just before it with the
  // outputs of both reset synchronizers on hresetn held over the edge.
  for (genvar copy = 1; copy < 3; copy++) begin : g_reference
    wire        hreadyout;
    wire [33:0] scan_out;

    gsoa dut (
      .clk           (clk),
      .rst_n         (rst_n),
      .hclk          (hclk),
      .hresetn       (hresetn[copy]),
      .emit0_valid   (1'b0),
      .emit0_ready   (),
      .emit0_data    (192'd0),
      .emit1_valid   (1'b0),
      .emit1_ready   (),
      .emit1_data    (192'd0),
      .emit2_valid   (1'b0),
      .emit2_ready   (),
      .emit2_data    (192'd0),
      .emit3_valid   (1'b0),
      .emit3_ready   (),
      .emit3_data    (192'd0),
      .token_valid   (1'b0),
      .token_ready   (),
      .token_data    (16'd0),
      .setup_valid   (),
      .setup_ready   (setup_ready),
      .setup_data    (),
      .so_valid      (),
      .so_ready      (so_ready),
      .so_data       (),
      .ahb_hsel      (ahb_hsel),
      .ahb_haddr     (ahb_haddr),
      .ahb_htrans    (ahb_htrans),
      .ahb_hwrite    (ahb_hwrite),
      .ahb_hsize     (ahb_hsize),
      .ahb_hwdata    (ahb_hwdata),
      .ahb_hready    (hreadyout),
      .ahb_hrdata    (),
      .ahb_hreadyout (hreadyout),
      .ahb_hresp     (),
      .scan_en       (1'b0),
      .test_mode     (1'b0),
      .scan_in       (34'd0),
      .scan_out      (scan_out)
    );
  end
`endif

  // core handshakes at the ports and between the partitions
  wire [35:0] core_controls = {
    emit0_ready, emit1_ready, emit2_ready, emit3_ready, token_ready, setup_valid, so_valid,
    dut.u_slice0.emit_ready, dut.u_slice0.tri_valid, dut.u_slice0.tri_ready,
    dut.u_slice1.emit_ready, dut.u_slice1.tri_valid, dut.u_slice1.tri_ready,
    dut.u_slice2.emit_ready, dut.u_slice2.tri_valid, dut.u_slice2.tri_ready,
    dut.u_slice3.emit_ready, dut.u_slice3.tri_valid, dut.u_slice3.tri_ready,
    dut.u_merge.slice0_valid, dut.u_merge.slice0_ready, dut.u_merge.slice1_valid, dut.u_merge.slice1_ready,
    dut.u_merge.slice2_valid, dut.u_merge.slice2_ready, dut.u_merge.slice3_valid, dut.u_merge.slice3_ready,
    dut.u_merge.token_valid, dut.u_merge.token_ready, dut.u_merge.setup_valid, dut.u_merge.so_valid,
    dut.u_merge.stopped, dut.u_slice0.emit_valid, dut.u_slice1.emit_valid, dut.u_slice2.emit_valid,
    dut.u_slice3.emit_valid
  };

  localparam string CORE_NAMES [36] = '{
    "emit0_ready", "emit1_ready", "emit2_ready", "emit3_ready", "token_ready", "setup_valid", "so_valid",
    "u_slice0.emit_ready", "u_slice0.tri_valid", "u_slice0.tri_ready",
    "u_slice1.emit_ready", "u_slice1.tri_valid", "u_slice1.tri_ready",
    "u_slice2.emit_ready", "u_slice2.tri_valid", "u_slice2.tri_ready",
    "u_slice3.emit_ready", "u_slice3.tri_valid", "u_slice3.tri_ready",
    "u_merge.slice0_valid", "u_merge.slice0_ready", "u_merge.slice1_valid", "u_merge.slice1_ready",
    "u_merge.slice2_valid", "u_merge.slice2_ready", "u_merge.slice3_valid", "u_merge.slice3_ready",
    "u_merge.token_valid", "u_merge.token_ready", "u_merge.setup_valid", "u_merge.so_valid",
    "u_merge.stopped", "u_slice0.emit_valid", "u_slice1.emit_valid", "u_slice2.emit_valid",
    "u_slice3.emit_valid"
  };

  // sampled between edges, once the reset has reached every register
  always @(negedge clk) begin
    if (checking) begin
      for (int index = 0; index < 36; index++) begin
        if ($isunknown(core_controls[35 - index])) begin
          unknowns++;
          if (unknowns <= 20) begin
            $error("%s is %b at clk cycle %0d", CORE_NAMES[index], core_controls[35 - index], cycle);
          end
        end
      end
    end
  end

  always @(negedge hclk) begin
    if (checking && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      unknowns++;
      if (unknowns <= 20) begin
        $error("ahb_hreadyout %b, ahb_hresp %b at clk cycle %0d", ahb_hreadyout, ahb_hresp, cycle);
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // one AHB access, returned at the edge that ends its data phase
  task automatic ahb_access(logic write, logic [11:0] address, logic [31:0] data, output logic [31:0] value,
                            output logic response);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1) @(posedge hclk);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1) @(posedge hclk);
    value = ahb_hrdata;
    response = ahb_hresp;
  endtask

`ifndef NETLIST
  // accesses that reach the core half in the torn access case
  import "DPI-C" function int copy_differences(input string under, input string other);
  import "DPI-C" function int edge_unknowns(input string under, input string late, input string held,
                                            input int settle_new);

  localparam string UNDER = "reset_x_tb.dut";
  localparam string LATE = "reset_x_tb.g_reference[1].dut";
  localparam string HELD = "reset_x_tb.g_reference[2].dut";

  bit watching = 1'b0;
  int writes_seen = 0;
  int reads_seen = 0;

  always @(negedge hclk) begin
    if (watching && $isunknown(dut.u_bridge_core.request)) begin
      unknowns++;
      if (unknowns <= 20) begin
        $error("the request to the core is %b at clk cycle %0d", dut.u_bridge_core.request, cycle);
      end
    end
  end

  always @(negedge clk) begin
    if (watching && dut.u_bridge_core.access_valid !== 1'b0) begin
      note_access(dut.u_bridge_core.access_valid, dut.u_bridge_core.access_write, dut.u_bridge_core.access_address,
                  dut.u_bridge_core.access_data);
    end
  end

  // the CONTROL write (0x21), the RECORDS[0] read and the CONTROL read that checks the write
  function automatic void note_access(logic valid, logic write, logic [9:0] address, logic [9:0] data);
    if (valid !== 1'b1 || $isunknown({write, address}) || (write && $isunknown(data))) begin
      unknowns++;
      $error("an access reaches the core with valid %b, write %b, address %h, data %h at clk cycle %0d", valid, write,
             address, data, cycle);
    end else if (write && address == 10'h001 && data == 10'h021) begin
      writes_seen++;
    end else if (!write && address == 10'h008) begin
      reads_seen++;
    end else if (write || address != 10'h001) begin
      unknowns++;
      $error("a mixed access reaches the core: write %b, address %h, data %h at clk cycle %0d", write, address, data,
             cycle);
    end
  endfunction

  // whether edge h lies at least 0.1 ns from every clk edge
  function automatic bit clear_of_clk(realtime edge_time);
    real phase = edge_time - CLK_HALF_NS - 2.0 * CLK_HALF_NS * $floor((edge_time - CLK_HALF_NS) / (2.0 * CLK_HALF_NS));
    return phase > 0.1 && phase < 2.0 * CLK_HALF_NS - 0.1;
  endfunction

  // A word write of CONTROL completes, and the address phase of a word read
  // of RECORDS[0] is taken at the edge before edge h. Well after the write
  // the read is launched at h, and right behind it the read still waits at h
  // for the write's acknowledge to fall. hresetn falls 1 ps before h in the
  // copy under test and 1 ps after h in copy 1. A bit that then differs
  // between the two goes unknown after h, as in a timing simulation, unless
  // copy 2 agrees with copy 1. Such a bit changed only through a reset
  // synchronizer's output, in the register behind the fabric half's
  // synchronizer or in the acknowledge synchronizer, which the core half's
  // synchronizer sets, and settles to one value instead.
  task automatic torn_access(int settle_new, bit behind_write);
    logic [31:0] value;
    logic        response;
    int          writes;
    int          differences;
    int          driven;

    watching = 1'b1;
    writes_seen = 0;
    reads_seen = 0;
    writes = 0;
    forever begin
      @(negedge hclk);
      ahb_hsel = 1'b1;
      ahb_haddr = 12'h004;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b1;
      @(posedge hclk);
      while (ahb_hreadyout !== 1'b1) @(posedge hclk);
      @(negedge hclk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = 32'h21;
      do @(negedge hclk); while (ahb_hreadyout !== 1'b1);
      writes++;
      if (ahb_hresp !== 1'b0) begin
        unknowns++;
        $error("the CONTROL write before the torn access case ended with ahb_hresp %b", ahb_hresp);
      end
      if (behind_write) begin
        if (clear_of_clk($realtime + 3 * HCLK_HALF_NS)) break;
        repeat (8) @(posedge hclk);
      end else begin
        repeat (8) @(posedge hclk);
        do @(negedge hclk); while (!clear_of_clk($realtime + 3 * HCLK_HALF_NS));
        break;
      end
    end
    ahb_hsel = 1'b1;
    ahb_haddr = 12'h020;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'd0;
    @(posedge hclk);
    if (ahb_hreadyout !== 1'b1) begin
      unknowns++;
      $error("the address phase of the RECORDS[0] read was not taken");
    end
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;

    #(HCLK_HALF_NS - 0.003);
    differences = copy_differences(UNDER, LATE);
    if (differences < 0) begin
      unknowns++;
      $error("the copy under test and copy 1 cannot be compared");
    end else if (differences != 0) begin
      unknowns++;
      $error("the copy under test and copy 1 differ in %0d bits before hresetn falls", differences);
    end
    differences = copy_differences(UNDER, HELD);
    if (differences < 0) begin
      unknowns++;
      $error("the copy under test and copy 2 cannot be compared");
    end else if (differences != 0) begin
      unknowns++;
      $error("the copy under test and copy 2 differ in %0d bits before hresetn falls", differences);
    end
    #0.001;
    force g_reference[2].dut.u_ahb_slave.u_reset_sync.reset_n_sync = 1'b1;
    force g_reference[2].dut.u_bridge_core.u_fabric_sync.reset_n_sync = 1'b1;
    #0.001;
    hresetn[0] = 1'b0;
    hresetn[2] = 1'b0;
    #0.002;
    hresetn[1] = 1'b0;
    release g_reference[2].dut.u_ahb_slave.u_reset_sync.reset_n_sync;
    release g_reference[2].dut.u_bridge_core.u_fabric_sync.reset_n_sync;
    #0.001;
    if (g_reference[1].dut.u_bridge_core.request !== !behind_write) begin
      unknowns++;
      $error("copy 1 has request %b after edge h, so the case misses its aim", g_reference[1].dut.u_bridge_core.request);
    end
    // An unknown enable holds a register in the RTL rather than making it
    // unknown, so a bit driven unknown fails the case by itself too.
    driven = edge_unknowns(UNDER, LATE, HELD, settle_new);
    if (driven < 0) begin
      unknowns++;
      $error("the copies could not be compared after edge h");
    end else if (driven > 0) begin
      unknowns++;
      $error("%0d bits of the copy under test sampled hresetn's fall at edge h", driven);
    end

    // a short fabric reset, then the CONTROL read once the slave has settled
    repeat (3) @(posedge hclk);
    #0.3;
    hresetn = 3'b111;
    repeat (12) @(posedge hclk);
    ahb_access(1'b0, 12'h004, 32'd0, value, response);
    if (response !== 1'b0 || value !== 32'h21) begin
      unknowns++;
      $error("CONTROL reads %h with ahb_hresp %b after the torn access case", value, response);
    end
    repeat (8) @(posedge hclk);
    watching = 1'b0;
    if (writes_seen != writes || reads_seen > 1) begin
      unknowns++;
      $error("the core executed %0d CONTROL writes of %0d and the RECORDS[0] read %0d times", writes_seen, writes,
             reads_seen);
    end
    $display("RESET X TORN: read %s, registers behind the synchronizers settled to their %s values, %0d bits unknown, %0d of %0d writes and %0d reads executed",
             behind_write ? "behind the write" : "launched at the edge", settle_new ? "new" : "old", driven, writes_seen,
             writes, reads_seen);
  endtask
`endif

  initial begin
    // both resets from time zero, the clocks running
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 3'b111;

    // one register read once the status has fallen, then idle
    repeat (40) @(posedge clk);
    ahb_access(1'b0, 12'h004, 32'd0, read_value, read_response);
    if (read_response !== 1'b0) begin
      $error("the CONTROL read after reset ended with ahb_hresp %b", read_response);
      unknowns++;
    end
    if ($isunknown(read_value)) begin
      $error("the CONTROL read after reset returned %h", read_value);
      unknowns++;
    end
    repeat (RUN_CYCLES) @(posedge clk);

    // A fabric reset at the edge that launches a read or just before it, once
    // for each value that the registers behind the synchronizers can settle to.
    // The top's netlist is flat, so the case runs on the RTL only.
`ifndef NETLIST
    for (int behind_write = 0; behind_write < 2; behind_write++) begin
      torn_access(0, behind_write);
      torn_access(1, behind_write);
    end
`else
    $display("RESET X NOTE: the torn access case is left out on the netlists");
`endif

    if (unknowns == 0) begin
      $display("RESET X PASS: no control output unknown from clk cycle %0d to %0d", SETTLE_CYCLES, cycle);
    end else begin
      $display("RESET X FAIL: %0d unknown samples", unknowns);
    end
    $finish;
  end

endmodule
