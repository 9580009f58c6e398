module gsoa_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        clear,
  input  logic [2:0]  step,
  output logic [31:0] count
);

  logic enable;
  logic gated_clk;

  assign enable = rst | clear | (step != 3'd0);

  gsoa_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // clear wins over a step of the same cycle
  always_ff @(posedge gated_clk) begin
    if (rst | clear) begin
      count <= 32'd0;
    end else begin
      count <= count + {29'd0, step};
    end
  end

endmodule
