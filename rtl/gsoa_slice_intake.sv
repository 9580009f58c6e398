module gsoa_slice_intake (
  input  logic         clk,
  input  logic         reset,

  input  logic         emit_valid,
  output logic         emit_ready,
  input  logic [191:0] emit_data,

  output logic         ring_write_enable,
  output logic [6:0]   ring_write_address,
  output logic [191:0] ring_write_data,
  input  logic         ring_release,

  input  logic [5:0]   table_entries,
  output logic         table_write_enable,
  output logic [45:0]  table_write_data,

  output logic         open_valid,
  output logic [10:0]  open_count,
  output logic [13:0]  open_tag,

  output logic         event_record,
  output logic         event_drop,
  output logic         event_stray,
  output logic         event_unclosed
);

  logic [1:0]   buffer_valid;
  logic [1:0]   buffer_kept;
  logic [1:0]   buffer_valid_next;
  logic [191:0] buffer_head;
  logic [191:0] buffer_tail;
  logic         push;
  logic         accept;

  // skid buffer
  assign push = emit_valid & emit_ready;
  assign buffer_kept = accept ? {1'b0, buffer_valid[1]} : buffer_valid;
  assign buffer_valid_next[0] = buffer_kept[0] | push;
  assign buffer_valid_next[1] = buffer_kept[1] | (push & buffer_kept[0]);

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_valid <= 2'b00;
      emit_ready <= 1'b0;
    end else begin
      buffer_valid <= buffer_valid_next;
      emit_ready <= ~buffer_valid_next[1];
    end
  end

  always_ff @(posedge clk) begin
    if (accept | ~buffer_valid[0]) begin
      buffer_head <= buffer_valid[1] ? buffer_tail : emit_data;
    end
    if (accept | ~buffer_valid[1]) begin
      buffer_tail <= emit_data;
    end
  end

  // record at the head
  logic        head_valid;
  logic        head_first;
  logic        head_last;
  logic        head_empty;
  logic        head_opens;
  logic [9:0]  head_max;
  logic [13:0] head_tag;

  assign head_valid = buffer_valid[0];
  assign head_first = buffer_head[163];
  assign head_last = buffer_head[164];
  assign head_empty = buffer_head[165];
  assign head_opens = head_first | head_empty;
  assign head_max = buffer_head[175:166];
  assign head_tag = buffer_head[189:176];

  // admission
  logic [7:0] ring_free;
  logic [6:0] write_pointer;
  logic [6:0] open_base;
  logic [9:0] open_max;
  logic       open_full;
  logic       ring_room;
  logic       table_room;
  logic       unclosed;
  logic       start;
  logic       stray;
  logic       drop;
  logic       append;
  logic       write_vertex;
  logic       close;

  assign table_room = table_entries != 6'd32;

  // A first or empty record that finds an invocation open only closes it in
  // this cycle and stays at the head, because the table takes one write a cycle.
  assign unclosed = head_valid & head_opens & open_valid;
  assign start = head_valid & head_opens & ~open_valid & table_room & (head_empty | ring_room);
  assign stray = head_valid & ~head_opens & ~open_valid;
  assign drop = head_valid & ~head_opens & open_valid & open_full;
  assign append = head_valid & ~head_opens & open_valid & ~open_full & ring_room;

  assign write_vertex = append | (start & ~head_empty);
  assign accept = start | stray | drop | append;
  assign close = unclosed | (start & (head_empty | head_last)) | ((append | drop) & head_last);

  // ring write
  assign ring_write_enable = write_vertex;
  assign ring_write_address = write_pointer;
  assign ring_write_data = buffer_head;

  // invocation as it stands after this record
  logic [6:0]  invocation_base;
  logic [10:0] invocation_count;
  logic [10:0] counted;
  logic [10:0] counted_more;
  logic [9:0]  invocation_max;
  logic [13:0] invocation_tag;

  assign invocation_base = open_valid ? open_base : write_pointer;
  assign counted = open_valid ? open_count : 11'd0;
  assign counted_more = open_valid ? open_count + 11'd1 : 11'd1;
  assign invocation_count = write_vertex ? counted_more : counted;
  assign invocation_max = open_valid ? open_max : head_max;
  assign invocation_tag = open_valid ? open_tag : head_tag;

  assign table_write_enable = close;
  assign table_write_data = {4'd0, invocation_tag, invocation_max, invocation_count, invocation_base};

  // write and release come late, so they only select among counts formed from the registers
  logic [7:0] ring_free_less;
  logic [7:0] ring_free_more;
  logic       full_after_start;
  logic       full_after_append;

  assign ring_free_less = ring_free - 8'd1;
  assign ring_free_more = ring_free + 8'd1;
  assign full_after_start = head_max == 10'd0;
  assign full_after_append = open_count >= {1'b0, open_max};

  always_ff @(posedge clk) begin
    if (reset) begin
      open_valid <= 1'b0;
      open_count <= 11'd0;
      open_full <= 1'b0;
      write_pointer <= 7'd0;
      ring_free <= 8'd128;
      ring_room <= 1'b1;
    end else begin
      open_valid <= (open_valid | start) & ~close;
      if (start | append) begin
        open_count <= invocation_count;
      end
      if (start) begin
        open_full <= full_after_start;
      end else if (append) begin
        open_full <= full_after_append;
      end
      if (write_vertex) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (write_vertex & ~ring_release) begin
        ring_free <= ring_free_less;
        ring_room <= ring_free != 8'd1;
      end else if (ring_release & ~write_vertex) begin
        ring_free <= ring_free_more;
        ring_room <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      open_base <= write_pointer;
      open_max <= head_max;
      open_tag <= head_tag;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (reset) begin
      event_record <= 1'b0;
      event_drop <= 1'b0;
      event_stray <= 1'b0;
      event_unclosed <= 1'b0;
    end else begin
      event_record <= push;
      event_drop <= drop;
      event_stray <= stray;
      event_unclosed <= unclosed;
    end
  end

endmodule
