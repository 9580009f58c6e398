module gsoa_merge_tokens (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        token_valid,
  output logic        token_ready,
  input  logic [15:0] token_data,

  output logic        current_valid,
  output logic [1:0]  current_cluster,
  output logic [13:0] current_tag,
  output logic        next_valid,
  output logic [1:0]  next_cluster,
  output logic [13:0] next_tag,

  output logic        current_valid_hold,
  output logic [1:0]  current_cluster_hold,
  output logic        current_valid_load,
  output logic [1:0]  current_cluster_load,

  input  logic        retire_marker,
  input  logic        retire_candidate,
  input  logic        ports_ready,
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

  assign current_cluster = current_token[1:0];
  assign current_tag = current_token[15:2];
  assign next_cluster = next_token[1:0];
  assign next_tag = next_token[15:2];

  // arrival register
  // The port ends in this register, so token_valid and token_data reach no
  // decision in the cycle they arrive.
  logic        arrival_valid;
  logic [15:0] arrival_token;

  always_ff @(posedge clk) begin
    if (reset)
      arrival_valid <= 1'b0;
    else
      arrival_valid <= token_valid & token_ready;
  end

  always_ff @(posedge clk)
    arrival_token <= token_data;

  // token memory
  // Every arriving token is written to its row, and a token that goes straight
  // to the flops frees that row in the same cycle. This keeps the write port
  // independent of the output readies.
  gsoa_ram_128x64 u_ram (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (arrival_valid),
    .write_address (write_address),
    .write_data    ({48'd0, arrival_token}),
    .read_enable   (read_enable),
    .read_address  (read_row),
    .read_data     (read_data)
  );

  // oldest token outside the flops
  // read_valid is set while the macro output holds row read_address. With no
  // stored row, the arriving token bypasses the macro.
  logic        incoming_valid;
  logic [15:0] incoming_token;
  logic        stored_none;
  logic        stored_several;

  assign stored_none = stored == 8'd0;
  assign stored_several = stored > 8'd1;
  assign incoming_valid = read_valid | (arrival_valid & stored_none);
  assign incoming_token = read_valid ? read_data[15:0] : arrival_token;

  // next state without a retiring load
  logic [1:0]  occupancy;
  logic [1:0]  remaining_hold;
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
  logic [15:0] current_token_load;
  logic        next_valid_load;
  logic        taken_load;

  assign remaining_load = remaining_hold - 2'd1;
  assign current_valid_load = remaining_load != 2'd0 || incoming_valid;
  assign current_token_load = remaining_load == 2'd0 ? incoming_token : next_token;
  assign next_valid_load = remaining_load == 2'd1 && incoming_valid;
  assign taken_load = incoming_valid;

  // the input buffers see which slice the next cycle serves in both cases
  assign current_cluster_hold = current_token_hold[1:0];
  assign current_cluster_load = current_token_load[1:0];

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

  // row count and read state for both cases of the retiring load
  logic [7:0] stored_arrived;
  logic [7:0] stored_hold;
  logic [7:0] stored_load;
  logic       read_valid_hold;
  logic       read_valid_load;

  assign stored_arrived = stored + {7'd0, arrival_valid};
  assign stored_hold = stored_arrived - {7'd0, taken_hold};
  assign stored_load = stored_arrived - {7'd0, taken_load};
  assign read_valid_hold = read_enable ? read_after == taken_hold : read_valid & ~taken_hold;
  assign read_valid_load = read_enable ? read_after == taken_load : read_valid & ~taken_load;

  // retire_load arrives late and only selects between the two cases, so no
  // arithmetic follows it
  logic       retire_load;
  logic [6:0] read_address_hold;

  assign retire_load = ports_ready & retire_candidate;
  assign read_address_hold = taken_hold ? read_address_after : read_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid <= 1'b0;
      next_valid <= 1'b0;
      write_address <= 7'd0;
      read_address <= 7'd0;
      stored <= 8'd0;
      read_valid <= 1'b0;
    end else begin
      current_valid <= retire_load ? current_valid_load : current_valid_hold;
      next_valid <= retire_load ? next_valid_load : next_valid_hold;
      write_address <= write_address + {6'd0, arrival_valid};
      read_address <= retire_load & taken_load ? read_address_after : read_address_hold;
      stored <= retire_load ? stored_load : stored_hold;
      read_valid <= retire_load ? read_valid_load : read_valid_hold;
    end
  end

  always_ff @(posedge clk) begin
    current_token <= retire_load ? current_token_load : current_token_hold;
    next_token <= retire_load ? incoming_token : next_token_hold;
  end

  // port ready
  // Every token taken at the port must find a free row when it leaves the
  // arrival register. The ready counts the stored rows, the arrival register
  // and a transfer of this cycle, which selects between the two limits at the
  // end. Retires are not waited for.
  always_ff @(posedge clk) begin
    if (reset)
      token_ready <= 1'b0;
    else
      token_ready <= token_valid & token_ready ? stored_arrived < 8'd127 : stored_arrived < 8'd128;
  end

  // retire events
  // A marker and a load can retire two tokens in one cycle, and the second
  // pulse is sent in a later cycle. The owed count stays below four, because
  // two retires need both flops full and at most one token enters them a cycle.
  logic [1:0] owed;
  logic [2:0] owed_hold;
  logic [1:0] owed_next_hold;
  logic       owed_any_hold;

  assign owed_hold = {1'b0, owed} + {2'd0, retire_marker};
  assign owed_any_hold = owed_hold != 3'd0;
  assign owed_next_hold = 2'(owed_hold - {2'd0, owed_any_hold});

  always_ff @(posedge clk) begin
    if (reset) begin
      owed <= 2'd0;
      event_invocation <= 1'b0;
    end else begin
      owed <= retire_load ? owed_hold[1:0] : owed_next_hold;
      event_invocation <= retire_load | owed_any_hold;
    end
  end

endmodule
