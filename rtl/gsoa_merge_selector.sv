module gsoa_merge_selector (
  input  logic             clk,
  input  logic             reset,

  input  logic             current_valid,
  input  logic [1:0]       current_cluster,
  input  logic [13:0]      current_tag,
  input  logic             next_valid,
  input  logic [1:0]       next_cluster,
  input  logic [13:0]      next_tag,

  input  logic [3:0]       read_pointer,
  input  logic [3:0]       head_valid,
  input  logic [3:0]       head_marker,
  input  logic [3:0]       head_last,
  input  logic [3:0][13:0] head_tag,
  input  logic [3:0][1:0]  head_stream,
  input  logic [3:0]       second_valid,
  input  logic [3:0]       second_marker,
  input  logic [3:0]       second_last,
  input  logic [3:0][13:0] second_tag,
  input  logic [3:0][1:0]  second_stream,

  input  logic             raster_enable,
  input  logic [1:0]       raster_stream,
  input  logic [3:0]       so_enable,

  input  logic             advance,
  output logic [3:0][1:0]  select,
  output logic             loadable,
  output logic             bound_setup,
  output logic             bound_so,
  output logic [3:0]       pop_marker,
  output logic [3:0]       pop_load,
  output logic             retire_marker,
  output logic             retire_candidate,
  output logic             retire_load,
  output logic             stopped
);

  // marker look-through
  // A marker at the current slice's head is popped without a load slot. The
  // candidate of the same cycle comes from the next token's slice, or from the
  // entry behind the marker when both tokens name one slice.
  logic       same_slice;
  logic       look_through;
  logic       use_second;
  logic [1:0] candidate_slice;

  assign same_slice = next_cluster == current_cluster;
  assign look_through = current_valid & head_valid[current_cluster] & head_marker[current_cluster];
  assign use_second = look_through & same_slice;
  assign candidate_slice = look_through ? next_cluster : current_cluster;

  // candidate
  logic candidate_last;
  logic behind_last;

  assign behind_last = same_slice ? second_last[current_cluster] : head_last[next_cluster];
  assign candidate_last = look_through ? behind_last : head_last[current_cluster];

  for (genvar slice = 0; slice < 4; slice++) begin : g_select
    logic slice_selected;
    logic second_selected;

    assign slice_selected = candidate_slice == 2'(slice);
    assign second_selected = read_pointer[slice] ^ use_second;
    assign select[slice][0] = slice_selected & ~second_selected;
    assign select[slice][1] = slice_selected & second_selected;
  end

  // conditions per slice
  // Every head is compared with both tokens, and each case is formed for every
  // slice before the token clusters select one. This keeps the load decision a
  // few gates from the registers, ahead of setup_ready.
  logic [3:0] direct_load;
  logic [3:0] marker_match;
  logic [3:0] head_wrong;
  logic [3:0] other_load;
  logic [3:0] other_wrong;
  logic [3:0] second_load;
  logic [3:0] second_wrong;

  for (genvar slice = 0; slice < 4; slice++) begin : g_case
    logic head_current_equal;
    logic head_next_equal;
    logic second_next_equal;

    assign head_current_equal = head_tag[slice] == current_tag;
    assign head_next_equal = head_tag[slice] == next_tag;
    assign second_next_equal = second_tag[slice] == next_tag;
    assign direct_load[slice] = head_valid[slice] & ~head_marker[slice] & head_current_equal;
    assign marker_match[slice] = head_valid[slice] & head_marker[slice] & head_current_equal;
    assign head_wrong[slice] = head_valid[slice] & ~head_current_equal;
    assign other_load[slice] = head_valid[slice] & ~head_marker[slice] & head_next_equal;
    assign other_wrong[slice] = head_valid[slice] & ~head_next_equal;
    assign second_load[slice] = second_valid[slice] & ~second_marker[slice] & second_next_equal;
    assign second_wrong[slice] = second_valid[slice] & ~second_next_equal;
  end

  // binding
  // The configuration is registered here and every head is bound before the
  // clusters select, so that the bound ports are known ahead of setup_ready.
  logic       raster_enable_q;
  logic [1:0] raster_stream_q;
  logic [3:0] so_enable_q;
  logic [3:0] head_setup;
  logic [3:0] head_so;
  logic [3:0] second_setup;
  logic [3:0] second_so;
  logic       behind_setup;
  logic       behind_so;

  always_ff @(posedge clk) begin
    raster_enable_q <= raster_enable;
    raster_stream_q <= raster_stream;
    so_enable_q <= so_enable;
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_bind
    assign head_setup[slice] = raster_enable_q & (head_stream[slice] == raster_stream_q);
    assign head_so[slice] = so_enable_q[head_stream[slice]];
    assign second_setup[slice] = raster_enable_q & (second_stream[slice] == raster_stream_q);
    assign second_so[slice] = so_enable_q[second_stream[slice]];
  end

  assign behind_setup = same_slice ? second_setup[current_cluster] : head_setup[next_cluster];
  assign behind_so = same_slice ? second_so[current_cluster] : head_so[next_cluster];
  assign bound_setup = look_through ? behind_setup : head_setup[current_cluster];
  assign bound_so = look_through ? behind_so : head_so[current_cluster];

  // tag check and load decision
  logic behind_load;
  logic behind_wrong;
  logic head_mismatch;
  logic candidate_mismatch;
  logic stop;

  assign behind_load = same_slice ? second_load[current_cluster] : other_load[next_cluster];
  assign behind_wrong = same_slice ? second_wrong[current_cluster] : other_wrong[next_cluster];
  assign head_mismatch = current_valid & head_wrong[current_cluster];
  assign candidate_mismatch = look_through & next_valid & behind_wrong;
  assign stop = stopped | head_mismatch | candidate_mismatch;
  assign loadable = ~stopped & current_valid & (direct_load[current_cluster] | marker_match[current_cluster] & next_valid & behind_load);

  always_ff @(posedge clk) begin
    if (reset)
      stopped <= 1'b0;
    else
      stopped <= stop;
  end

  // pops and retires
  assign retire_marker = look_through & ~stop;
  assign retire_candidate = loadable & candidate_last;
  assign retire_load = advance & candidate_last;

  for (genvar slice = 0; slice < 4; slice++) begin : g_pop
    assign pop_marker[slice] = retire_marker & (current_cluster == 2'(slice));
    assign pop_load[slice] = advance & (candidate_slice == 2'(slice));
  end

endmodule
