module gsoa_token_intake (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [15:0] in_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [15:0] out_data
);

  logic        tail_valid;
  logic [15:0] tail_data;
  logic        push;
  logic        pop;
  logic        tail_valid_next;

  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;
  assign tail_valid_next = !pop & (tail_valid | (out_valid & push));

  // occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      tail_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= tail_valid | push | (out_valid & !pop);
      tail_valid <= tail_valid_next;
      in_ready <= !tail_valid_next;
    end
  end

  // head and tail entries
  always_ff @(posedge clk) begin
    if (!out_valid | pop) begin
      out_data <= tail_valid ? tail_data : in_data;
    end
    if (push) begin
      tail_data <= in_data;
    end
  end

endmodule
