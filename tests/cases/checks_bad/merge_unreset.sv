module gsoa_merge (
  input  logic         clk,
  input  logic         rst,

  input  logic         slice0_valid,
  output logic         slice0_ready,
  input  logic [479:0] slice0_vertices,
  input  logic [1:0]   slice0_stream,
  input  logic         slice0_first_invocation,
  input  logic         slice0_first_strip,
  input  logic         slice0_odd,
  input  logic [13:0]  slice0_tag,
  input  logic         slice0_last,
  input  logic         slice0_marker,
  input  logic         slice0_trailing,
  input  logic [13:0]  slice0_trailing_tag,

  input  logic         slice1_valid,
  output logic         slice1_ready,
  input  logic [479:0] slice1_vertices,
  input  logic [1:0]   slice1_stream,
  input  logic         slice1_first_invocation,
  input  logic         slice1_first_strip,
  input  logic         slice1_odd,
  input  logic [13:0]  slice1_tag,
  input  logic         slice1_last,
  input  logic         slice1_marker,
  input  logic         slice1_trailing,
  input  logic [13:0]  slice1_trailing_tag,

  input  logic         slice2_valid,
  output logic         slice2_ready,
  input  logic [479:0] slice2_vertices,
  input  logic [1:0]   slice2_stream,
  input  logic         slice2_first_invocation,
  input  logic         slice2_first_strip,
  input  logic         slice2_odd,
  input  logic [13:0]  slice2_tag,
  input  logic         slice2_last,
  input  logic         slice2_marker,
  input  logic         slice2_trailing,
  input  logic [13:0]  slice2_trailing_tag,

  input  logic         slice3_valid,
  output logic         slice3_ready,
  input  logic [479:0] slice3_vertices,
  input  logic [1:0]   slice3_stream,
  input  logic         slice3_first_invocation,
  input  logic         slice3_first_strip,
  input  logic         slice3_odd,
  input  logic [13:0]  slice3_tag,
  input  logic         slice3_last,
  input  logic         slice3_marker,
  input  logic         slice3_trailing,
  input  logic [13:0]  slice3_trailing_tag,

  input  logic         token_valid,
  output logic         token_ready,
  input  logic [15:0]  token_data,

  output logic         setup_valid,
  input  logic         setup_ready,
  output logic [495:0] setup_data,

  output logic         so_valid,
  input  logic         so_ready,
  output logic [495:0] so_data,

  input  logic         raster_enable,
  input  logic [1:0]   raster_stream,
  input  logic [3:0]   so_enable,

  output logic         stopped,
  output logic         event_setup,
  output logic         event_so,
  output logic         event_unbound,
  output logic         event_invocation,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // deliberate fault: the output valid has no reset, so it stays unknown after reset
  logic pending;

  always_ff @(posedge clk) begin
    if (setup_ready) begin
      pending <= pending;
    end
  end

  assign setup_valid = pending;
  assign so_valid = 1'b0;
  assign setup_data = '0;
  assign so_data = '0;
  assign slice0_ready = !rst;
  assign slice1_ready = !rst;
  assign slice2_ready = !rst;
  assign slice3_ready = !rst;
  assign token_ready = !rst;
  assign stopped = 1'b0;
  assign event_setup = 1'b0;
  assign event_so = 1'b0;
  assign event_unbound = 1'b0;
  assign event_invocation = 1'b0;
  assign scan_out = scan_in;

endmodule
