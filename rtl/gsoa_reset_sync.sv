module gsoa_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset_n_sync
);

  logic capture;
  logic release_n;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      capture <= 1'b0;
      release_n <= 1'b0;
    end else begin
      capture <= 1'b1;
      release_n <= capture;
    end
  end

  // scan controls the reset directly in test mode
  assign reset_n_sync = test_mode ? reset_n : release_n;

endmodule
