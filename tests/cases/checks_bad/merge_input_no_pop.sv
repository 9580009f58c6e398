module gsoa_merge_input (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              in_valid,
  output logic              in_ready,
  input  logic [500:0]      in_entry,
  input  logic              in_trailing,
  input  logic [13:0]       in_trailing_tag,

  input  logic              pop_marker,
  input  logic              served_hold,
  input  logic              served_load,
  input  logic              ports_ready,
  input  logic [1:0]        load_select,

  output logic [1:0][500:0] entries,
  output logic [1:0]        occupied,
  output logic              read_pointer
);

  // The write slot follows the head and the occupancy, so a transfer moves no
  // pointer of its own. The tail is the slot written last.
  logic write_pointer;
  logic tail;
  logic full;

  assign write_pointer = read_pointer ^ occupied[0] ^ occupied[1];
  assign tail = ~write_pointer;
  assign full = occupied[0] & occupied[1];

  // trailing markers
  // A marker that arrives behind a triangle is kept with that triangle's slot
  // instead of a slot of its own, and the slot turns into the marker when the
  // triangle loads. The other slot is then free for the next invocation's
  // first triangle, so the first marker at a switch costs no cycle in one
  // slice as between slices. A triangle can also arrive with its trailing
  // marker, which the slice folded into it.
  logic [1:0]       trailing;
  logic [1:0][13:0] trailing_tag;
  logic [1:0][15:0] fields;
  logic [1:0]       open;
  logic [1:0]       joinable;
  logic [1:0]       joined;
  logic             marker_in;
  logic             joining;

  for (genvar index = 0; index < 2; index++) begin : g_open
    assign open[index] = occupied[index] & ~fields[index][15] & ~trailing[index];
    assign joinable[index] = in_ready & open[index] & (tail == 1'(index));
  end

  // The bus valid and marker bit arrive late from the pins, so every next
  // state below is formed from registers and the readies for each of their
  // values, and they select last.
  assign marker_in = in_valid & in_entry[500];
  assign joined = {2{marker_in}} & joinable;
  assign joining = marker_in & |joinable;

  // entry storage
  // The free slot at the write pointer takes the bus in every cycle, so its
  // clock gate is enabled from registers alone and in_valid only marks the
  // slot occupied. In a full buffer the write pointer names the head, and a
  // marker there holds no triangle, so it takes the bus as well, but its
  // fields are read until the cycle in which it is popped (popping). The
  // marker, last and tag fields are held by a mux, because a load that turns
  // the slot into its marker is known only with the readies. A joinable slot
  // that loads turns into the bus's marker whether or not one arrives, since
  // without one the slot is freed and its fields are not read.
  logic [1:0] capture;
  logic       popping;

  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic         entry_clk;
    logic [484:0] triangle;
    logic         turn;
    logic [13:0]  turn_tag;

    assign capture[index] = (write_pointer == 1'(index)) & (~occupied[index] | (full & fields[index][15]));

    gsoa_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      triangle <= in_entry[484:0];

    assign turn = ports_ready & load_select[index] & (trailing[index] | joinable[index]);
    assign turn_tag = trailing[index] ? trailing_tag[index] : in_entry[498:485];

    always_ff @(posedge clk) begin
      if (capture[index] & (~occupied[index] | popping)) begin
        fields[index] <= in_entry[500:485];
      end else if (turn) begin
        fields[index] <= {2'b11, turn_tag};
      end
    end

    // the tag is taken whenever the slot could be joined or written, and is used only once it trails
    always_ff @(posedge clk) begin
      if (joinable[index]) begin
        trailing_tag[index] <= in_entry[498:485];
      end else if (capture[index]) begin
        trailing_tag[index] <= in_trailing_tag;
      end
    end

    assign entries[index] = {fields[index], triangle};
  end

  // next state
  // A load frees its slot unless the slot turns into its trailing marker, and
  // a marker that joins the tail takes no slot.
  logic [1:0] kept;
  logic [1:0] written;
  logic [1:0] freed;
  logic [1:0] freed_joined;
  logic [1:0] hold_none;
  logic [1:0] hold_triangle;
  logic [1:0] hold_joined;
  logic [1:0] load_none;
  logic [1:0] load_triangle;
  logic [1:0] load_joined;
  logic [1:0] occupied_hold;
  logic [1:0] occupied_load;
  logic       advance;
  logic       advance_joined;

  for (genvar index = 0; index < 2; index++) begin : g_slot
    assign kept[index] = occupied[index] & ~(pop_marker & (read_pointer == 1'(index)));
    assign written[index] = in_ready & capture[index];
    assign freed[index] = load_select[index] & ~trailing[index];
    assign freed_joined[index] = freed[index] & ~joinable[index];
    assign hold_none[index] = kept[index];
    assign hold_triangle[index] = kept[index] | written[index];
    assign hold_joined[index] = kept[index];
    assign load_none[index] = kept[index] & ~freed[index];
    assign load_triangle[index] = (kept[index] & ~freed[index]) | written[index];
    assign load_joined[index] = kept[index] & ~freed_joined[index];
  end

  always_comb begin
    occupied_hold = hold_none;
    occupied_load = load_none;
    if (in_valid) begin
      occupied_hold = joining ? hold_joined : hold_triangle;
      occupied_load = joining ? load_joined : load_triangle;
    end
  end

  assign advance = |freed;
  assign advance_joined = |freed_joined;

  // A load only frees slots, so each state under a load is contained in the
  // state without one, and the readies enter the last gate alone. The bus
  // valid and marker bit select the two states just before it. A full buffer
  // still takes a marker that waits at the slice's head, because the slice
  // holds its head until it is taken and the tail stays open while the buffer
  // stays full.
  // A full buffer is also ready when its head will be a marker and the
  // current token will name this slice, since that marker is then popped
  // whatever the readies do, or else the merge stops. The next invocation's
  // triangles then follow the one behind the marker without a gap.
  logic       read_pointer_hold;
  logic       read_pointer_load;
  logic       read_pointer_joined;
  logic [1:0] marker_load;
  logic [1:0] marker_joined;
  logic       popping_hold;
  logic       popping_load;
  logic       popping_joined;
  logic       popping_next_load;
  logic       ready_hold;
  logic       ready_load;
  logic       grant;

  assign read_pointer_hold = read_pointer ^ pop_marker;
  assign read_pointer_load = read_pointer_hold ^ advance;
  assign read_pointer_joined = read_pointer_hold ^ advance_joined;
  assign grant = ~in_ready & full & open[tail];

  // head marker after a load, without a joining marker and with one
  for (genvar index = 0; index < 2; index++) begin : g_marker
    assign marker_load[index] = fields[index][15] | (load_select[index] & trailing[index]);
    assign marker_joined[index] = fields[index][15] | (load_select[index] & (trailing[index] | joinable[index]));
  end

  assign popping_hold = 1'b0;
  assign popping_load = 1'b0;
  assign popping_joined = 1'b0;

  always_comb begin
    ready_hold = ~&hold_none | popping_hold;
    ready_load = ~&load_none | popping_load;
    popping_next_load = popping_load;
    if (in_valid) begin
      ready_hold = joining ? ~&hold_joined | popping_hold : ~&hold_triangle | (in_entry[500] & grant) | popping_hold;
      ready_load = joining ? ~&load_joined | popping_joined : ~&load_triangle | (in_entry[500] & grant) | popping_load;
      popping_next_load = joining ? popping_joined : popping_load;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= 2'b00;
      read_pointer <= 1'b0;
      in_ready <= 1'b0;
      popping <= 1'b0;
      trailing <= 2'b00;
    end else begin
      occupied <= occupied_hold & ~({2{ports_ready}} & ~occupied_load);
      read_pointer <= read_pointer_hold ^ (ports_ready & (joining ? advance_joined : advance));
      in_ready <= ready_hold | (ports_ready & ready_load);
      popping <= popping_hold | (ports_ready & popping_next_load);
      // The slot that takes the bus takes its trailing bit whether or not the
      // bus is valid, which keeps the late valid off this register. Nothing
      // reads the bit of a free slot.
      for (int index = 0; index < 2; index++) begin
        if (written[index]) begin
          trailing[index] <= in_trailing;
        end else begin
          trailing[index] <= (trailing[index] | joined[index]) & ~(ports_ready & load_select[index]);
        end
      end
    end
  end

endmodule
