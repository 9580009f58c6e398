module gsoa_merge_tokens (
  input  logic        clk,
  input  logic        reset,

  input  logic        token_valid,
  output logic        token_ready,
  input  logic [15:0] token_data,

  output logic        current_valid,
  output logic [1:0]  current_cluster,
  output logic [13:0] current_tag,
  output logic        next_valid,
  output logic [1:0]  next_cluster,
  output logic [13:0] next_tag,

  input  logic        retire_marker,
  input  logic        retire_candidate,
  input  logic        retire_load,
  output logic        event_invocation
);

  logic [15:0] current_token;
  logic [15:0] next_token;
  logic [6:0]  write_address;
  logic [6:0]  read_address;
  logic [7:0]  stored;
  logic        read_valid;
  logic        read_enable;
  logic [6:0]  read_row;
  logic [63:0] read_data;
  logic        push;

  assign push = token_valid & token_ready;
  assign current_cluster = current_token[1:0];
  assign current_tag = current_token[15:2];
  assign next_cluster = next_token[1:0];
  assign next_tag = next_token[15:2];

  // token memory
  // Every accepted token is written to its row, and a token that goes straight
  // to the flops frees that row in the same cycle. This keeps the write port
  // independent of the output readies.
  gsoa_ram_128x64 u_ram (
    .clk           (clk),
    .write_enable  (push),
    .write_address (write_address),
    .write_data    ({48'd0, token_data}),
    .read_enable   (read_enable),
    .read_address  (read_row),
    .read_data     (read_data)
  );

  // oldest token outside the flops
  // read_valid is set while the macro output holds row read_address. With no
  // stored row, an arriving token bypasses the macro.
  logic        incoming_valid;
  logic [15:0] incoming_token;
  logic        stored_none;
  logic        stored_several;

  assign stored_none = stored == 8'd0;
  assign stored_several = stored > 8'd1;
  assign incoming_valid = read_valid | (push & stored_none);
  assign incoming_token = read_valid ? read_data[15:0] : token_data;

  // next state without a retiring load
  logic [1:0]  occupancy;
  logic [1:0]  remaining_hold;
  logic        current_valid_hold;
  logic [15:0] current_token_hold;
  logic        next_valid_hold;
  logic [15:0] next_token_hold;
  logic        taken_hold;

  assign occupancy = {1'b0, current_valid} + {1'b0, next_valid};
  assign remaining_hold = occupancy - {1'b0, retire_marker};
  assign current_valid_hold = remaining_hold != 2'd0 || incoming_valid;
  assign current_token_hold = remaining_hold == 2'd0 ? incoming_token : (retire_marker ? next_token : current_token);
  assign next_valid_hold = remaining_hold == 2'd2 || (remaining_hold == 2'd1 && incoming_valid);
  assign next_token_hold = remaining_hold == 2'd2 ? next_token : incoming_token;
  assign taken_hold = incoming_valid && remaining_hold != 2'd2;

  // next state with a retiring load
  logic [1:0]  remaining_load;
  logic        current_valid_load;
  logic [15:0] current_token_load;
  logic        next_valid_load;

  assign remaining_load = remaining_hold - 2'd1;
  assign current_valid_load = remaining_load != 2'd0 || incoming_valid;
  assign current_token_load = remaining_load == 2'd0 ? incoming_token : next_token;
  assign next_valid_load = remaining_load == 2'd1 && incoming_valid;

  // read port
  // The macro pins never wait for the readies. When the candidate would retire
  // its token, the next row is read as if the candidate loads. If it stalls
  // instead, the oldest row is read again in the next cycle.
  logic [6:0] read_address_after;
  logic       read_after;

  assign read_address_after = read_address + 7'd1;
  assign read_after = read_valid & (retire_candidate | taken_hold);
  assign read_enable = read_valid ? read_after & stored_several : ~stored_none;
  assign read_row = read_after ? read_address_after : read_address;

  // row count
  // push follows the token port late in the cycle, so the count is formed for
  // both cases and push only selects.
  logic       slot_free;
  logic       taken;
  logic [7:0] stored_above;
  logic [7:0] stored_below;
  logic [7:0] stored_idle;
  logic [7:0] stored_pushed;
  logic [7:0] stored_next;
  logic       read_valid_next;

  assign slot_free = retire_load | remaining_hold != 2'd2;
  assign taken = incoming_valid & slot_free;
  assign stored_above = stored + 8'd1;
  assign stored_below = stored - 8'd1;
  assign stored_idle = read_valid & slot_free ? stored_below : stored;
  assign stored_pushed = (read_valid | stored_none) & slot_free ? stored : stored_above;
  assign stored_next = push ? stored_pushed : stored_idle;
  assign read_valid_next = read_enable ? read_after == taken : read_valid & ~taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid <= 1'b0;
      next_valid <= 1'b0;
      write_address <= 7'd0;
      read_address <= 7'd0;
      stored <= 8'd0;
      read_valid <= 1'b0;
      token_ready <= 1'b0;
    end else begin
      current_valid <= retire_load ? current_valid_load : current_valid_hold;
      next_valid <= retire_load ? next_valid_load : next_valid_hold;
      write_address <= write_address + {6'd0, push};
      read_address <= taken ? read_address_after : read_address;
      stored <= stored_next;
      read_valid <= read_valid_next;
      token_ready <= ~stored_next[7];
    end
  end

  always_ff @(posedge clk) begin
    current_token <= retire_load ? current_token_load : current_token_hold;
    next_token <= retire_load ? incoming_token : next_token_hold;
  end

  // retire events
  // A marker and a load can retire two tokens in one cycle, and the second
  // pulse is sent in a later cycle. The owed count stays below four, because
  // two retires need both flops full and at most one token enters them a cycle.
  logic [1:0] owed;
  logic [2:0] owed_total;
  logic       owed_any;

  assign owed_total = {1'b0, owed} + {2'd0, retire_marker} + {2'd0, retire_load};
  assign owed_any = owed_total != 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      owed <= 2'd0;
      event_invocation <= 1'b0;
    end else begin
      owed <= 2'(owed_total - {2'd0, owed_any});
      event_invocation <= owed_any;
    end
  end

endmodule
