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
  // slice1_*, slice2_*, slice3_* alike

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
endmodule
