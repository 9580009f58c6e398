module gsoa_slice (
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

  output logic         event_record,
  output logic         event_drop,
  output logic         event_stray,
  output logic         event_unclosed,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out
);
endmodule
