module gsoa_merge_selector (
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  current_valid,
  input  logic [1:0]            current_cluster,
  input  logic [13:0]           current_tag,
  input  logic                  next_valid,
  input  logic [1:0]            next_cluster,
  input  logic [13:0]           next_tag,

  input  logic [3:0]            read_pointer,
  input  logic [3:0][1:0]       occupied,
  input  logic [3:0][1:0]       slot_marker,
  input  logic [3:0][1:0]       slot_last,
  input  logic [3:0][1:0][13:0] slot_tag,
  input  logic [3:0][1:0][1:0]  slot_stream,

  input  logic                  raster_enable,
  input  logic [1:0]            raster_stream,
  input  logic [3:0]            so_enable,

  output logic [3:0][1:0]       select,
  output logic [3:0][1:0]       load_select,
  output logic                  loadable,
  output logic                  bound_setup,
  output logic                  bound_so,
  output logic [3:0]            pop_marker,
  output logic                  retire_marker,
  output logic                  retire_candidate,
  output logic                  stopped
);

  // slot selects
  // head_select names the head slot of the current token's slice. behind_select
  // names the entry that follows a marker there: the second slot of the same
  // slice when both tokens name it, or else the head slot of the next token's
  // slice. Both come from registers in two gates.
  logic            same_slice;
  logic [3:0][1:0] head_select;
  logic [3:0][1:0] behind_select;

  assign same_slice = next_cluster == current_cluster;

  for (genvar slice = 0; slice < 4; slice++) begin : g_select
    logic behind_pointer;

    assign behind_pointer = read_pointer[slice] ^ same_slice;
    assign head_select[slice][0] = (current_cluster == 2'(slice)) & ~read_pointer[slice];
    assign head_select[slice][1] = (current_cluster == 2'(slice)) & read_pointer[slice];
    assign behind_select[slice][0] = (next_cluster == 2'(slice)) & ~behind_pointer;
    assign behind_select[slice][1] = (next_cluster == 2'(slice)) & behind_pointer;
  end

  // conditions per slot
  // Every slot is compared with both tokens straight from its flops, and the
  // one-hot selects pick the results, so no pointer mux sits in front of the
  // comparators.
  logic       raster_enable_q;
  logic [1:0] raster_stream_q;
  logic [3:0] so_enable_q;

  always_ff @(posedge clk) begin
    raster_enable_q <= raster_enable;
    raster_stream_q <= raster_stream;
    so_enable_q <= so_enable;
  end

  logic [3:0][1:0] slot_head_load;
  logic [3:0][1:0] slot_head_marker;
  logic [3:0][1:0] slot_head_wrong;
  logic [3:0][1:0] slot_behind_load;
  logic [3:0][1:0] slot_behind_wrong;
  logic [3:0][1:0] slot_setup;
  logic [3:0][1:0] slot_so;

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    for (genvar index = 0; index < 2; index++) begin : g_slot
      logic current_equal;
      logic next_equal;
      logic triangle;

      assign current_equal = slot_tag[slice][index] == current_tag;
      assign next_equal = slot_tag[slice][index] == next_tag;
      assign triangle = occupied[slice][index] & ~slot_marker[slice][index];
      assign slot_head_load[slice][index] = triangle & current_equal;
      assign slot_head_marker[slice][index] = occupied[slice][index] & slot_marker[slice][index] & current_equal;
      assign slot_head_wrong[slice][index] = occupied[slice][index] & ~current_equal;
      assign slot_behind_load[slice][index] = triangle & next_equal;
      // deliberate fault: slice 3's slot 0 never fails the check behind a marker
      if (slice == 3 && index == 0)
        assign slot_behind_wrong[slice][index] = 1'b0;
      else
        assign slot_behind_wrong[slice][index] = occupied[slice][index] & ~next_equal;
      assign slot_setup[slice][index] = raster_enable_q & (slot_stream[slice][index] == raster_stream_q);
      assign slot_so[slice][index] = so_enable_q[slot_stream[slice][index]];
    end
  end

  // marker look-through
  // A marker at the current slice's head is popped without a load slot, and
  // the candidate of the same cycle is the entry behind it. The select and the
  // candidate's own fields follow the head's marker bit alone, which differs
  // from the exact look-through only when nothing can load.
  logic marker_ahead;
  logic look_through;

  assign marker_ahead = |(head_select & slot_marker);
  assign look_through = current_valid & |(head_select & occupied & slot_marker);
  assign select = marker_ahead ? behind_select : head_select;

  // candidate fields
  logic candidate_last;

  assign candidate_last = |(select & slot_last);
  assign bound_setup = |(select & slot_setup);
  assign bound_so = |(select & slot_so);

  // tag check and load decision
  logic head_load;
  logic head_marker;
  logic head_mismatch;
  logic behind_load;
  logic candidate_mismatch;
  logic stop;

  assign head_load = |(head_select & slot_head_load);
  assign head_marker = |(head_select & slot_head_marker);
  assign head_mismatch = current_valid & |(head_select & slot_head_wrong);
  assign behind_load = |(behind_select & slot_behind_load);
  assign candidate_mismatch = look_through & next_valid & |(behind_select & slot_behind_wrong);
  assign stop = stopped | head_mismatch | candidate_mismatch;
  assign loadable = ~stopped & current_valid & (head_load | head_marker & next_valid & behind_load);

  always_ff @(posedge clk) begin
    if (reset)
      stopped <= 1'b0;
    else
      stopped <= stop;
  end

  // pops and retires
  // A marker whose own tag matches is consumed even when the entry behind it
  // stops the merge, because its invocation has ended and counts as retired.
  assign retire_marker = look_through & ~stopped & ~head_mismatch;
  assign retire_candidate = loadable & candidate_last;
  assign load_select = loadable ? select : '0;

  for (genvar slice = 0; slice < 4; slice++) begin : g_pop
    assign pop_marker[slice] = retire_marker & (current_cluster == 2'(slice));
  end

endmodule
