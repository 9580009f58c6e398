module gsoa_merge_input (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              in_valid,
  output logic              in_ready,
  input  logic [500:0]      in_entry,

  input  logic              pop_marker,
  input  logic              pop_load,

  output logic [1:0][500:0] entries,
  output logic              read_pointer,
  output logic              head_valid,
  output logic              head_marker,
  output logic              head_last,
  output logic [13:0]       head_tag,
  output logic [1:0]        head_stream,
  output logic              second_valid,
  output logic              second_marker,
  output logic              second_last,
  output logic [13:0]       second_tag,
  output logic [1:0]        second_stream
);

  logic       write_pointer;
  logic [1:0] count;
  logic       push;
  logic [1:0] write_select;

  assign push = in_valid & in_ready;
  assign write_select[0] = push & ~write_pointer;
  assign write_select[1] = push & write_pointer;

  // entry storage
  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic         entry_clk;
    logic [500:0] entry;

    gsoa_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_select[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= in_entry;

    assign entries[index] = entry;
  end

  // head and second entry
  assign head_valid = count != 2'd0;
  assign second_valid = count[1];
  assign head_marker = entries[read_pointer][500];
  assign head_last = entries[read_pointer][499];
  assign head_tag = entries[read_pointer][498:485];
  assign head_stream = entries[read_pointer][481:480];
  assign second_marker = entries[~read_pointer][500];
  assign second_last = entries[~read_pointer][499];
  assign second_tag = entries[~read_pointer][498:485];
  assign second_stream = entries[~read_pointer][481:480];

  // pops
  // pop_load follows setup_ready and push follows the slice port, both late in
  // the cycle. The counts are formed first and these two only select among them.
  logic [1:0] count_after_marker;
  logic [1:0] count_below;
  logic [1:0] count_above;
  logic [1:0] count_hold;
  logic [1:0] count_load;
  logic [1:0] count_next;
  logic       read_pointer_hold;
  logic       read_pointer_next;

  assign count_after_marker = count - {1'b0, pop_marker};
  assign count_below = count_after_marker - 2'd1;
  assign count_above = count_after_marker + 2'd1;
  assign count_hold = push ? count_above : count_after_marker;
  assign count_load = push ? count_after_marker : count_below;
  assign read_pointer_hold = read_pointer ^ pop_marker;
  assign count_next = pop_load ? count_load : count_hold;
  assign read_pointer_next = pop_load ? ~read_pointer_hold : read_pointer_hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      read_pointer <= read_pointer_next;
      write_pointer <= write_pointer ^ push;
      in_ready <= ~count_next[1];
    end
  end

endmodule
