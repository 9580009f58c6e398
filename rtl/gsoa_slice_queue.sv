module gsoa_slice_queue #(
  parameter int DEPTH = 2
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         load,
  input  logic         push,
  input  logic [479:0] push_vertices,
  input  logic [1:0]   push_stream,
  input  logic         push_first_invocation,
  input  logic         push_first_strip,
  input  logic         push_odd,
  input  logic [13:0]  push_tag,
  input  logic         push_last,
  input  logic         push_marker,
  output logic         space,

  output logic         tri_valid,
  input  logic         tri_ready,
  output logic [479:0] tri_vertices,
  output logic [1:0]   tri_stream,
  output logic         tri_first_invocation,
  output logic         tri_first_strip,
  output logic         tri_odd,
  output logic [13:0]  tri_tag,
  output logic         tri_last,
  output logic         tri_marker
);

  localparam int WIDTH = 500;

  logic [WIDTH-1:0] push_entry;
  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] valid_above;
  logic [DEPTH-1:0] kept;
  logic [DEPTH-1:0] kept_below;
  logic [DEPTH-1:0] newest;
  logic [DEPTH-1:0] last;
  logic [DEPTH-1:0] last_above;
  logic [DEPTH-1:0] last_kept;
  logic [DEPTH-1:0] last_next;
  logic             pop;
  logic             fold;

  assign push_entry = {push_marker, push_tag, push_odd, push_first_strip, push_first_invocation, push_stream, push_vertices};

  // occupancy
  assign pop = valid[0] & tri_ready;
  assign valid_above = {1'b0, valid[DEPTH-1:1]};
  assign kept = pop ? valid_above : valid;
  assign kept_below = {kept[DEPTH-2:0], 1'b1};
  assign space = ~valid[DEPTH-1];

  // closing markers
  // A marker that closes the invocation of the newest entry is not queued
  // while that triangle is still here: the triangle takes the last bit
  // instead. Every marker has its last bit set, so a newest entry without one
  // is a triangle of the invocation that the marker closes. The marker would
  // otherwise take a cycle of the bus to the merge, which the merge cannot
  // make up when its buffer for this slice was full as the slice's turn came.
  // The head's last bit may therefore rise while the merge holds it off.
  assign newest = kept & ~{1'b0, kept[DEPTH-1:1]};
  assign fold = push & push_marker & |(newest & ~last_kept);

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= kept | ({DEPTH{push & ~fold}} & kept_below);
    end
  end

  // last bits
  assign last_above = {push_last, last[DEPTH-1:1]};

  for (genvar index = 0; index < DEPTH; index++) begin : g_last
    always_comb begin
      if (pop) begin
        last_kept[index] = valid_above[index] & last_above[index];
      end else begin
        last_kept[index] = valid[index] & last[index];
      end
      if (~kept[index]) begin
        last_next[index] = push_last;
      end else begin
        last_next[index] = last_kept[index] | (fold & newest[index]);
      end
    end
  end

  always_ff @(posedge clk) begin
    last <= last_next;
  end

  // entries shift toward the head
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_next;
    logic [WIDTH-1:0] stored;

    gsoa_clock_gate u_gate (
      .clk         (clk),
      .enable      (pop | (load & ~valid[index])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    if (index == DEPTH - 1) begin : g_last
      assign entry_next = push_entry;
    end else begin : g_inner
      assign entry_next = valid[index + 1] ? entry[index + 1] : push_entry;
    end

    always_ff @(posedge entry_clk) begin
      stored <= entry_next;
    end

    assign entry[index] = stored;
  end

  // head
  assign tri_valid = valid[0];
  assign {tri_marker, tri_tag, tri_odd, tri_first_strip, tri_first_invocation, tri_stream, tri_vertices} = entry[0];
  assign tri_last = last[0];

endmodule
