module gsoa_merge_input (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              in_valid,
  output logic              in_ready,
  input  logic [500:0]      in_entry,

  input  logic              pop_marker,
  input  logic              ports_ready,
  input  logic [1:0]        load_select,

  output logic [1:0][500:0] entries,
  output logic [1:0]        occupied,
  output logic              read_pointer
);

  // The write slot follows the head and the occupancy, so a transfer moves no
  // pointer of its own.
  logic write_pointer;

  assign write_pointer = read_pointer ^ occupied[0] ^ occupied[1];

  // entry storage
  // The free slot at the write pointer takes the bus in every cycle, so its
  // clock gate is enabled from registers alone and in_valid only marks the
  // slot occupied.
  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic         capture;
    logic         entry_clk;
    logic [500:0] entry;

    assign capture = ~occupied[index] & (write_pointer == 1'(index));

    gsoa_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= in_entry;

    assign entries[index] = entry;
  end

  // next state
  // The next state is formed from registers for every case of ports_ready and
  // in_valid, which arrive late and enter only the last gate. A load pop of
  // this slice always leaves a free slot, so ports_ready can only raise the
  // ready.
  logic [1:0] kept;
  logic [1:0] written;
  logic       loading;
  logic       full_idle;
  logic       full_push;

  for (genvar index = 0; index < 2; index++) begin : g_slot
    assign kept[index] = occupied[index] & ~(pop_marker & (read_pointer == 1'(index)));
    assign written[index] = in_ready & (write_pointer == 1'(index));
  end

  assign loading = |load_select;
  assign full_idle = kept[0] & kept[1];
  assign full_push = in_ready ? kept[0] | kept[1] : full_idle;

  logic read_pointer_hold;

  assign read_pointer_hold = read_pointer ^ pop_marker;

  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= 2'b00;
      read_pointer <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      occupied[0] <= (in_valid & written[0]) | (kept[0] & ~(ports_ready & load_select[0]));
      occupied[1] <= (in_valid & written[1]) | (kept[1] & ~(ports_ready & load_select[1]));
      read_pointer <= read_pointer_hold ^ (ports_ready & loading);
      in_ready <= (ports_ready & loading) | ~(in_valid ? full_push : full_idle);
    end
  end

endmodule
