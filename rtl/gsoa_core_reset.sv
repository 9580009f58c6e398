module gsoa_core_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic core_reset,
  output logic [6:0] port_block,
  output logic core_status
);

  logic       reset_n_sync;
  logic       reset_stage;
  logic [4:0] status_count;

  gsoa_reset_sync u_reset_sync (
    .clk          (clk),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .reset_n_sync (reset_n_sync)
  );

  // The synchronizer output falls asynchronously, so it reaches only
  // reset_stage. Everything else resets from core_reset, one flop later.
  always_ff @(posedge clk) begin
    reset_stage <= !reset_n_sync;
    core_reset <= reset_stage;
  end

  // port gating, core_reset or its previous cycle
  // One copy per port group (emit 0 to 3, token, setup, stream-out), so that
  // no single register has to reach ports on different edges of the die.
  always_ff @(posedge clk) begin
    port_block <= {7{reset_stage | core_reset}};
  end

  // reset status for the bridge, stretched 16 cycles past the release
  always_ff @(posedge clk) begin
    if (core_reset) begin
      status_count <= 5'd16;
    end else if (status_count != 5'd0) begin
      status_count <= status_count - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    core_status <= core_reset | (status_count != 5'd0);
  end

endmodule
