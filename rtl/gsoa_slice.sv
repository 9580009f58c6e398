module gsoa_slice #(
  parameter int TRI_QUEUE_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         emit_valid,
  output logic         emit_ready,
  input  logic [191:0] emit_data,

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
  output logic [13:0]  tri_trailing_tag,

  output logic         event_record,
  output logic         event_drop,
  output logic         event_stray,
  output logic         event_unclosed,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out
);

  logic reset;

  always_ff @(posedge clk) begin
    reset <= rst;
  end

  // emit intake
  logic         ring_write_enable;
  logic [6:0]   ring_write_address;
  logic [191:0] ring_write_data;
  logic         ring_release;
  logic [5:0]   table_entries;
  logic         table_write_enable;
  logic [45:0]  table_write_data;
  logic         open_valid;
  logic [10:0]  open_count;
  logic [13:0]  open_tag;

  gsoa_slice_intake u_intake (
    .clk                (clk),
    .reset              (reset),
    .emit_valid         (emit_valid),
    .emit_ready         (emit_ready),
    .emit_data          (emit_data),
    .ring_write_enable  (ring_write_enable),
    .ring_write_address (ring_write_address),
    .ring_write_data    (ring_write_data),
    .ring_release       (ring_release),
    .table_entries      (table_entries),
    .table_write_enable (table_write_enable),
    .table_write_data   (table_write_data),
    .open_valid         (open_valid),
    .open_count         (open_count),
    .open_tag           (open_tag),
    .event_record       (event_record),
    .event_drop         (event_drop),
    .event_stray        (event_stray),
    .event_unclosed     (event_unclosed)
  );

  // ring
  logic         ring_read_enable;
  logic [6:0]   ring_read_address;
  logic [191:0] ring_read_data;
  logic [28:0]  ring_unused;

  assign ring_unused = ring_read_data[191:163];

  gsoa_slice_ring u_ring (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (ring_write_enable),
    .write_address (ring_write_address),
    .write_data    (ring_write_data),
    .read_enable   (ring_read_enable),
    .read_address  (ring_read_address),
    .read_data     (ring_read_data)
  );

  // invocation table
  logic        table_pop;
  logic        table_pending;
  logic        table_valid;
  logic [10:0] table_count;
  logic [13:0] table_tag;

  gsoa_slice_table u_table (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .write_enable (table_write_enable),
    .write_data   (table_write_data),
    .pop          (table_pop),
    .entries      (table_entries),
    .pending      (table_pending),
    .head_valid   (table_valid),
    .head_count   (table_count),
    .head_tag     (table_tag)
  );

  // strip converter
  logic         queue_space;
  logic         queue_load;
  logic         queue_push;
  logic [479:0] queue_vertices;
  logic [1:0]   queue_stream;
  logic         queue_first_invocation;
  logic         queue_first_strip;
  logic         queue_odd;
  logic [13:0]  queue_tag;
  logic         queue_last;
  logic         queue_marker;

  gsoa_slice_converter u_converter (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .table_pending          (table_pending),
    .table_valid            (table_valid),
    .table_count            (table_count),
    .table_tag              (table_tag),
    .table_pop              (table_pop),
    .open_valid             (open_valid),
    .open_count             (open_count),
    .open_tag               (open_tag),
    .ring_read_enable       (ring_read_enable),
    .ring_read_address      (ring_read_address),
    .ring_read_data         (ring_read_data[162:0]),
    .ring_release           (ring_release),
    .queue_space            (queue_space),
    .queue_load             (queue_load),
    .queue_push             (queue_push),
    .queue_vertices         (queue_vertices),
    .queue_stream           (queue_stream),
    .queue_first_invocation (queue_first_invocation),
    .queue_first_strip      (queue_first_strip),
    .queue_odd              (queue_odd),
    .queue_tag              (queue_tag),
    .queue_last             (queue_last),
    .queue_marker           (queue_marker)
  );

  // triangle queue
  gsoa_slice_queue #(
    .DEPTH (TRI_QUEUE_DEPTH)
  ) u_queue (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .load                  (queue_load),
    .push                  (queue_push),
    .push_vertices         (queue_vertices),
    .push_stream           (queue_stream),
    .push_first_invocation (queue_first_invocation),
    .push_first_strip      (queue_first_strip),
    .push_odd              (queue_odd),
    .push_tag              (queue_tag),
    .push_last             (queue_last),
    .push_marker           (queue_marker),
    .space                 (queue_space),
    .tri_valid             (tri_valid),
    .tri_ready             (tri_ready),
    .tri_vertices          (tri_vertices),
    .tri_stream            (tri_stream),
    .tri_first_invocation  (tri_first_invocation),
    .tri_first_strip       (tri_first_strip),
    .tri_odd               (tri_odd),
    .tri_tag               (tri_tag),
    .tri_last              (tri_last),
    .tri_marker            (tri_marker),
    .tri_trailing          (tri_trailing),
    .tri_trailing_tag      (tri_trailing_tag)
  );

  // scan chains are stitched in the layout
  logic scan_unused;

  assign scan_unused = ^{scan_in, test_mode};
  assign scan_out = '0;

endmodule
