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
  logic         hresetn = 1'b0;
  logic         setup_ready = 1'b1;
  logic         so_ready = 1'b1;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic         checking = 1'b0;
  int           cycle = 0;
  int           unknowns = 0;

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
    .ahb_hwdata    (32'd0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (34'd0),
    .scan_out      (scan_out)
  );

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

  initial begin
    // both resets from time zero, the clocks running
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;

    // one register read once the status has fallen, then idle
    repeat (40) @(posedge clk);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = 12'h004;
    ahb_htrans = 2'b10;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1) @(posedge hclk);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1) @(posedge hclk);
    if (ahb_hresp !== 1'b0) begin
      $error("the CONTROL read after reset ended with ahb_hresp %b", ahb_hresp);
      unknowns++;
    end
    if ($isunknown(ahb_hrdata)) begin
      $error("the CONTROL read after reset returned %h", ahb_hrdata);
      unknowns++;
    end

    repeat (RUN_CYCLES) @(posedge clk);
    if (unknowns == 0) begin
      $display("RESET X PASS: no control output unknown from clk cycle %0d to %0d", SETTLE_CYCLES, cycle);
    end else begin
      $display("RESET X FAIL: %0d unknown samples", unknowns);
    end
    $finish;
  end

endmodule
