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

  // core reset
  logic reset;

  always_ff @(posedge clk)
    reset <= rst;

  assign scan_out = '0;

  // slice entries
  logic [3:0]        slice_valid;
  logic [3:0]        slice_ready;
  logic [3:0][500:0] slice_entry;
  logic [3:0]        slice_trailing;
  logic [3:0][13:0]  slice_trailing_tag;

  assign slice_valid = {slice3_valid, slice2_valid, slice1_valid, slice0_valid};
  assign slice_entry[0] = {slice0_marker, slice0_last, slice0_tag, slice0_odd, slice0_first_strip, slice0_first_invocation, slice0_stream, slice0_vertices};
  assign slice_entry[1] = {slice1_marker, slice1_last, slice1_tag, slice1_odd, slice1_first_strip, slice1_first_invocation, slice1_stream, slice1_vertices};
  assign slice_entry[2] = {slice2_marker, slice2_last, slice2_tag, slice2_odd, slice2_first_strip, slice2_first_invocation, slice2_stream, slice2_vertices};
  assign slice_entry[3] = {slice3_marker, slice3_last, slice3_tag, slice3_odd, slice3_first_strip, slice3_first_invocation, slice3_stream, slice3_vertices};
  assign slice_trailing = {slice3_trailing, slice2_trailing, slice1_trailing, slice0_trailing};
  assign slice_trailing_tag = {slice3_trailing_tag, slice2_trailing_tag, slice1_trailing_tag, slice0_trailing_tag};
  assign slice0_ready = slice_ready[0];
  assign slice1_ready = slice_ready[1];
  assign slice2_ready = slice_ready[2];
  assign slice3_ready = slice_ready[3];

  // input buffers
  logic [3:0][1:0][500:0] entries;
  logic [3:0][1:0][493:0] entry_triangles;
  logic [3:0][1:0]        occupied;
  logic [3:0]             read_pointer;
  logic [3:0][1:0]        slot_marker;
  logic [3:0][1:0]        slot_last;
  logic [3:0][1:0][13:0]  slot_tag;
  logic [3:0][1:0][1:0]   slot_stream;
  logic [3:0]             pop_marker;
  logic [3:0]             served_hold;
  logic [3:0]             served_load;
  logic [3:0][1:0]        select;
  logic [3:0][1:0]        load_select;
  logic                   ports_ready;

  for (genvar slice = 0; slice < 4; slice++) begin : g_input
    gsoa_merge_input u_input (
      .clk             (clk),
      .reset           (reset),
      .scan_en         (scan_en),
      .in_valid        (slice_valid[slice]),
      .in_ready        (slice_ready[slice]),
      .in_entry        (slice_entry[slice]),
      .in_trailing     (slice_trailing[slice]),
      .in_trailing_tag (slice_trailing_tag[slice]),
      .pop_marker      (pop_marker[slice]),
      .served_hold     (served_hold[slice]),
      .served_load     (served_load[slice]),
      .ports_ready     (ports_ready),
      .load_select     (load_select[slice]),
      .entries         (entries[slice]),
      .occupied        (occupied[slice]),
      .read_pointer    (read_pointer[slice])
    );

    for (genvar index = 0; index < 2; index++) begin : g_slot
      assign entry_triangles[slice][index] = entries[slice][index][493:0];
      assign slot_marker[slice][index] = entries[slice][index][500];
      assign slot_last[slice][index] = entries[slice][index][499];
      assign slot_tag[slice][index] = entries[slice][index][498:485];
      assign slot_stream[slice][index] = entries[slice][index][481:480];
    end
  end

  // token FIFO
  logic        current_valid;
  logic [1:0]  current_cluster;
  logic [13:0] current_tag;
  logic        next_valid;
  logic [1:0]  next_cluster;
  logic [13:0] next_tag;
  logic        retire_marker;
  logic        retire_candidate;
  logic        current_valid_hold;
  logic [1:0]  current_cluster_hold;
  logic        current_valid_load;
  logic [1:0]  current_cluster_load;

  gsoa_merge_tokens u_tokens (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .token_valid          (token_valid),
    .token_ready          (token_ready),
    .token_data           (token_data),
    .current_valid        (current_valid),
    .current_cluster      (current_cluster),
    .current_tag          (current_tag),
    .next_valid           (next_valid),
    .next_cluster         (next_cluster),
    .next_tag             (next_tag),
    .current_valid_hold   (current_valid_hold),
    .current_cluster_hold (current_cluster_hold),
    .current_valid_load   (current_valid_load),
    .current_cluster_load (current_cluster_load),
    .retire_marker        (retire_marker),
    .retire_candidate     (retire_candidate),
    .ports_ready          (ports_ready),
    .event_invocation     (event_invocation)
  );

  // the slice that the next cycle's current token names, without a load and
  // with one, which retires a token only when the candidate is the last
  for (genvar slice = 0; slice < 4; slice++) begin : g_served
    logic served_retired;

    assign served_hold[slice] = current_valid_hold & (current_cluster_hold == 2'(slice));
    assign served_retired = current_valid_load & (current_cluster_load == 2'(slice));
    assign served_load[slice] = retire_candidate ? served_retired : served_hold[slice];
  end

  // ordered selector
  logic            loadable;
  logic            bound_setup;
  logic            bound_so;

  gsoa_merge_selector u_selector (
    .clk              (clk),
    .reset            (reset),
    .current_valid    (current_valid),
    .current_cluster  (current_cluster),
    .current_tag      (current_tag),
    .next_valid       (next_valid),
    .next_cluster     (next_cluster),
    .next_tag         (next_tag),
    .read_pointer     (read_pointer),
    .occupied         (occupied),
    .slot_marker      (slot_marker),
    .slot_last        (slot_last),
    .slot_tag         (slot_tag),
    .slot_stream      (slot_stream),
    .raster_enable    (raster_enable),
    .raster_stream    (raster_stream),
    .so_enable        (so_enable),
    .select           (select),
    .load_select      (load_select),
    .loadable         (loadable),
    .bound_setup      (bound_setup),
    .bound_so         (bound_so),
    .pop_marker       (pop_marker),
    .retire_marker    (retire_marker),
    .retire_candidate (retire_candidate),
    .stopped          (stopped)
  );

  // output stage
  gsoa_merge_output u_output (
    .clk              (clk),
    .reset            (reset),
    .entries          (entry_triangles),
    .select           (select),
    .loadable         (loadable),
    .bound_setup      (bound_setup),
    .bound_so         (bound_so),
    .ports_ready      (ports_ready),
    .setup_valid      (setup_valid),
    .setup_ready      (setup_ready),
    .setup_data       (setup_data),
    .so_valid         (so_valid),
    .so_ready         (so_ready),
    .so_data          (so_data),
    .event_setup      (event_setup),
    .event_so         (event_so),
    .event_unbound    (event_unbound)
  );

endmodule
