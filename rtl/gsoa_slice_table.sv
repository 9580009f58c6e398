module gsoa_slice_table (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        write_enable,
  input  logic [45:0] write_data,

  input  logic        pop,
  output logic [5:0]  entries,
  output logic        pending,
  output logic        head_valid,
  output logic [10:0] head_count,
  output logic [13:0] head_tag
);

  logic [5:0]  write_pointer;
  logic [5:0]  fetch_pointer;
  logic        in_flight;
  logic        next_valid;
  logic [10:0] next_count;
  logic [13:0] next_tag;
  logic        stored;
  logic        room;
  logic        fetch;
  logic        bypass;
  logic [45:0] read_data;

  // Every closed invocation is written to the macro. When nothing older is
  // waiting there, it also goes straight to the head registers, so that the
  // read side sees the close of the invocation it is working on in the next cycle.
  assign stored = write_pointer != fetch_pointer;
  assign room = ({1'b0, head_valid} + {1'b0, next_valid} + {1'b0, in_flight}) <= {1'b0, pop} + 2'd1;
  assign fetch = stored & room;
  assign bypass = write_enable & ~stored & ~in_flight & room;

  gsoa_ram_32x46 u_table (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_pointer[4:0]),
    .write_data    (write_data),
    .read_enable   (fetch),
    .read_address  (fetch_pointer[4:0]),
    .read_data     (read_data)
  );

  // head and next registers
  logic        load;
  logic [10:0] load_count;
  logic [13:0] load_tag;
  logic        head_kept;
  logic        next_kept;
  logic [20:0] table_unused;

  assign load = in_flight | bypass;
  assign load_count = in_flight ? read_data[17:7] : write_data[17:7];
  assign load_tag = in_flight ? read_data[41:28] : write_data[41:28];
  assign head_kept = pop ? next_valid : head_valid;
  assign next_kept = next_valid & ~pop;
  assign table_unused = {read_data[45:42], read_data[27:18], read_data[6:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= 1'b0;
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      in_flight <= fetch;
      head_valid <= head_kept | load;
      next_valid <= next_kept | (load & head_kept);
    end
  end

  always_ff @(posedge clk) begin
    if (pop | ~head_valid) begin
      head_count <= next_valid ? next_count : load_count;
      head_tag <= next_valid ? next_tag : load_tag;
    end
    if (pop | ~next_valid) begin
      next_count <= load_count;
      next_tag <= load_tag;
    end
  end

  // pointers and count
  logic [5:0] entries_more;
  logic [5:0] entries_less;

  assign entries_more = entries + 6'd1;
  assign entries_less = entries - 6'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 6'd0;
      fetch_pointer <= 6'd0;
      entries <= 6'd0;
      pending <= 1'b0;
    end else begin
      if (write_enable) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (fetch | bypass) begin
        fetch_pointer <= fetch_pointer + 6'd1;
      end
      if (write_enable & ~pop) begin
        entries <= entries_more;
        pending <= 1'b1;
      end else if (pop & ~write_enable) begin
        entries <= entries_less;
        pending <= entries != 6'd1;
      end
    end
  end

endmodule
