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
  output logic         tri_marker,
  output logic         tri_trailing,
  output logic [13:0]  tri_trailing_tag
);

  localparam int WIDTH = 500;

  logic [WIDTH-1:0] push_entry;
  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] valid_above;
  logic [DEPTH-1:0] kept;
  logic [DEPTH-1:0] kept_below;
  logic             pop;

  assign push_entry = {push_marker, push_tag, push_odd, push_first_strip, push_first_invocation, push_stream, push_vertices};

  // occupancy
  assign pop = valid[0] & tri_ready;
  assign valid_above = {1'b0, valid[DEPTH-1:1]};
  assign kept = pop ? valid_above : valid;
  assign kept_below = {kept[DEPTH-2:0], 1'b1};
  assign space = ~valid[DEPTH-1];

  // markers folded into the newest triangle
  // A marker costs a cycle of the bus to the merge, which the merge cannot make
  // up when its buffer for this slice was full as the slice's turn came. So a
  // marker whose newest entry here is a triangle is not queued. When that
  // triangle's invocation is still open, the marker closes it and the triangle
  // takes the last bit. Otherwise the marker is that of an invocation with no
  // triangle, and the triangle carries it with its tag as a trailing marker,
  // one at most. The head's last and trailing bits may therefore rise while the
  // merge holds it off.
  logic [DEPTH-1:0]       newest;
  logic [DEPTH-1:0]       marker;
  logic [DEPTH-1:0]       last;
  logic [DEPTH-1:0]       trailing;
  logic [DEPTH-1:0][13:0] trailing_tag;
  logic [DEPTH-1:0]       marker_kept;
  logic [DEPTH-1:0]       last_kept;
  logic [DEPTH-1:0]       trailing_kept;
  logic [DEPTH-1:0][13:0] trailing_tag_kept;
  logic                   fold_close;
  logic                   fold_trailing;

  for (genvar index = 0; index < DEPTH; index++) begin : g_kept
    assign marker[index] = entry[index][WIDTH-1];

    if (index == DEPTH - 1) begin : g_top
      assign marker_kept[index] = ~pop & valid[index] & marker[index];
      assign last_kept[index] = ~pop & valid[index] & last[index];
      assign trailing_kept[index] = ~pop & valid[index] & trailing[index];
      assign trailing_tag_kept[index] = trailing_tag[index];
    end else begin : g_below
      assign marker_kept[index] = pop ? valid[index + 1] & marker[index + 1] : valid[index] & marker[index];
      assign last_kept[index] = pop ? valid[index + 1] & last[index + 1] : valid[index] & last[index];
      assign trailing_kept[index] = pop ? valid[index + 1] & trailing[index + 1] : valid[index] & trailing[index];
      assign trailing_tag_kept[index] = pop ? trailing_tag[index + 1] : trailing_tag[index];
    end
  end

  assign newest = kept & ~{1'b0, kept[DEPTH-1:1]};
  // deliberate fault: every marker is queued on its own, so no triangle takes a last bit or a trailing marker
  assign fold_close = 1'b0;
  assign fold_trailing = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= kept | ({DEPTH{push & ~fold_close & ~fold_trailing}} & kept_below);
    end
  end

  // A free place takes the push's bits in every cycle, as the entries do on a
  // load, and a folded marker sets them on the newest entry. The trailing tag
  // follows the push's tag there too, so that no bit keeps its power-up value
  // past the reset.
  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (~kept[index]) begin
        last[index] <= push_last;
        trailing[index] <= 1'b0;
      end else begin
        last[index] <= last_kept[index] | (fold_close & newest[index]);
        trailing[index] <= trailing_kept[index] | (fold_trailing & newest[index]);
      end
      if (~kept[index] | (fold_trailing & newest[index])) begin
        trailing_tag[index] <= push_tag;
      end else if (pop) begin
        trailing_tag[index] <= trailing_tag_kept[index];
      end
    end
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
  assign tri_trailing = trailing[0];
  assign tri_trailing_tag = trailing_tag[0];

endmodule
