module gsoa_slice_converter (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         table_pending,
  input  logic         table_valid,
  input  logic [10:0]  table_count,
  input  logic [13:0]  table_tag,
  output logic         table_pop,

  input  logic         open_valid,
  input  logic [10:0]  open_count,
  input  logic [13:0]  open_tag,

  output logic         ring_read_enable,
  output logic [6:0]   ring_read_address,
  input  logic [162:0] ring_read_data,
  output logic         ring_release,

  input  logic         queue_space,
  output logic         queue_load,
  output logic         queue_push,
  output logic [479:0] queue_vertices,
  output logic [1:0]   queue_stream,
  output logic         queue_first_invocation,
  output logic         queue_first_strip,
  output logic         queue_odd,
  output logic [13:0]  queue_tag,
  output logic         queue_last,
  output logic         queue_marker
);

  logic        slot_valid;
  logic        slot_marker;
  logic        slot_final;
  logic        slot_first;
  logic [13:0] slot_tag;
  logic        take;
  logic        slot_free;

  // The slot is the read held at the ring output, with its address kept and its
  // entry not yet released. It is taken only when the queue has room, and the
  // next read is issued in the cycle it is taken.
  assign take = slot_valid & queue_space;
  assign slot_free = ~slot_valid | queue_space;

  // oldest unfinished invocation
  logic        source_valid;
  logic [13:0] source_tag;
  logic [10:0] issued;
  logic [10:0] issued_more;
  logic        remaining;
  logic        final_vertex;
  logic        issue_read;
  logic        issue_marker;
  logic        issue;

  assign source_valid = table_pending ? table_valid : open_valid;
  assign source_tag = table_pending ? table_tag : open_tag;
  assign remaining = table_pending ? issued != table_count : issued != open_count;
  assign final_vertex = table_pending & (issued_more == table_count);

  // read or marker issue
  assign issue_read = slot_free & source_valid & remaining;
  assign issue_marker = slot_free & table_pending & source_valid & ~remaining;
  assign issue = issue_read | issue_marker;
  assign table_pop = issue_marker | (issue_read & final_vertex);

  logic [6:0] read_pointer;
  logic [6:0] held_address;

  assign ring_read_enable = issue_read;
  assign ring_read_address = issue_read ? read_pointer : held_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= 7'd0;
      issued <= 11'd0;
      issued_more <= 11'd1;
      slot_valid <= 1'b0;
      slot_marker <= 1'b0;
      slot_final <= 1'b0;
      slot_first <= 1'b0;
    end else begin
      if (issue_read) begin
        read_pointer <= read_pointer + 7'd1;
      end
      if (table_pop) begin
        issued <= 11'd0;
        issued_more <= 11'd1;
      end else if (issue_read) begin
        issued <= issued_more;
        issued_more <= issued_more + 11'd1;
      end
      slot_valid <= issue | (slot_valid & ~queue_space);
      if (issue) begin
        slot_marker <= issue_marker;
        slot_final <= table_pop;
        slot_first <= issued == 11'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read) begin
      held_address <= read_pointer;
    end
    if (issue) begin
      slot_tag <= source_tag;
    end
  end

  // strip state
  logic [1:0] read_stream;
  logic       read_cut;
  logic       take_vertex;
  logic       strip_open;
  logic       strip_pair;
  logic [1:0] strip_stream;
  logic       strip_odd;
  logic       strip_fresh;
  logic       invocation_fresh;
  logic       continues;
  logic       forms;

  assign read_stream = ring_read_data[161:160];
  assign read_cut = ring_read_data[162];
  assign take_vertex = take & ~slot_marker;
  assign continues = strip_open & ~slot_first & (read_stream == strip_stream);
  assign forms = continues & strip_pair;
  assign ring_release = take_vertex;

  always_ff @(posedge clk) begin
    if (reset) begin
      strip_open <= 1'b0;
      strip_pair <= 1'b0;
      strip_stream <= 2'd0;
      strip_odd <= 1'b0;
      strip_fresh <= 1'b0;
      invocation_fresh <= 1'b0;
    end else if (take_vertex) begin
      strip_open <= ~read_cut;
      strip_pair <= continues & ~read_cut;
      strip_stream <= read_stream;
      strip_odd <= forms & ~strip_odd;
      strip_fresh <= ~forms & (~continues | strip_fresh);
      invocation_fresh <= slot_first | (invocation_fresh & ~forms);
    end
  end

  // window
  logic         window_clk;
  logic [159:0] window_older;
  logic [159:0] window_newer;

  gsoa_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (take_vertex),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_older <= window_newer;
    window_newer <= ring_read_data[159:0];
  end

  // triangle or marker to the queue
  assign queue_load = take;
  assign queue_push = take & (slot_marker | slot_final | forms);
  assign queue_vertices[159:0] = strip_odd ? window_newer : window_older;
  assign queue_vertices[319:160] = strip_odd ? window_older : window_newer;
  assign queue_vertices[479:320] = ring_read_data[159:0];
  assign queue_stream = strip_stream;
  assign queue_first_invocation = invocation_fresh;
  assign queue_first_strip = strip_fresh;
  assign queue_odd = strip_odd;
  assign queue_tag = slot_tag;
  assign queue_last = slot_final;
  assign queue_marker = slot_marker | ~forms;

endmodule
