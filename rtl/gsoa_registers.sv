module gsoa_registers (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [9:0]  access_address,
  input  logic [9:0]  access_data,
  output logic [31:0] read_data,

  input  logic [3:0]  event_record,
  input  logic [3:0]  event_drop,
  input  logic [3:0]  event_stray,
  input  logic [3:0]  event_unclosed,
  input  logic        stopped,
  input  logic        event_setup,
  input  logic        event_so,
  input  logic        event_unbound,
  input  logic        event_invocation,

  output logic        raster_enable,
  output logic [1:0]  raster_stream,
  output logic [3:0]  so_enable
);

  localparam logic [31:0] BLOCK_ID = 32'h4753_4F41;
  localparam int          COUNTERS = 10;

  // word addresses
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CONTROL_WORD = 10'h001;
  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam logic [9:0] ERROR_WORD = 10'h003;
  localparam logic [9:0] CLEAR_WORD = 10'h004;
  localparam logic [9:0] COUNTER_WORD = 10'h008;

  logic [3:0]          record_seen;
  logic [3:0]          drop_seen;
  logic [3:0]          stray_seen;
  logic [3:0]          unclosed_seen;
  logic                stopped_seen;
  logic                stopped_before;
  logic                setup_seen;
  logic                so_seen;
  logic                unbound_seen;
  logic                invocation_seen;
  logic [2:0]          drop_total;
  logic [2:0]          stray_total;
  logic                control_write;
  logic                error_write;
  logic                clear_write;
  logic [COUNTERS-1:0] count_clear;
  logic [8:0]          error_clear;
  logic [8:0]          error_set;
  logic [8:0]          error_flags;
  logic                control_clk;
  logic [2:0]          count_step [COUNTERS];
  logic [31:0]         count_value [COUNTERS];

  // partition events
  always_ff @(posedge clk) begin
    if (rst) begin
      record_seen <= 4'd0;
      drop_seen <= 4'd0;
      stray_seen <= 4'd0;
      unclosed_seen <= 4'd0;
      stopped_seen <= 1'b0;
      stopped_before <= 1'b0;
      setup_seen <= 1'b0;
      so_seen <= 1'b0;
      unbound_seen <= 1'b0;
      invocation_seen <= 1'b0;
    end else begin
      record_seen <= event_record;
      drop_seen <= event_drop;
      stray_seen <= event_stray;
      unclosed_seen <= event_unclosed;
      stopped_seen <= stopped;
      stopped_before <= stopped_seen;
      setup_seen <= event_setup;
      so_seen <= event_so;
      unbound_seen <= event_unbound;
      invocation_seen <= event_invocation;
    end
  end

  // write strobes
  assign control_write = access_valid & access_write & (access_address == CONTROL_WORD);
  assign error_write = access_valid & access_write & (access_address == ERROR_WORD);
  assign clear_write = access_valid & access_write & (access_address == CLEAR_WORD);
  assign count_clear = clear_write ? access_data[COUNTERS-1:0] : '0;
  assign error_clear = error_write ? access_data[8:0] : '0;

  // CONTROL
  gsoa_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (rst | control_write),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      raster_enable <= 1'b1;
      raster_stream <= 2'd0;
      so_enable <= 4'd0;
    end else begin
      raster_enable <= access_data[0];
      raster_stream <= access_data[2:1];
      so_enable <= access_data[7:4];
    end
  end

  // ERROR, a new error wins over the clear
  assign error_set = {stopped_seen & !stopped_before, stray_seen, unclosed_seen};

  always_ff @(posedge clk) begin
    if (rst) begin
      error_flags <= 9'd0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | error_set;
    end
  end

  // statistics counters, in COUNT_CLEAR bit order
  assign drop_total = {2'd0, drop_seen[0]} + {2'd0, drop_seen[1]} + {2'd0, drop_seen[2]} + {2'd0, drop_seen[3]};
  assign stray_total = {2'd0, stray_seen[0]} + {2'd0, stray_seen[1]} + {2'd0, stray_seen[2]} + {2'd0, stray_seen[3]};

  assign count_step[0] = {2'd0, record_seen[0]};
  assign count_step[1] = {2'd0, record_seen[1]};
  assign count_step[2] = {2'd0, record_seen[2]};
  assign count_step[3] = {2'd0, record_seen[3]};
  assign count_step[4] = {2'd0, setup_seen};
  assign count_step[5] = {2'd0, so_seen};
  assign count_step[6] = {2'd0, invocation_seen};
  assign count_step[7] = drop_total;
  assign count_step[8] = stray_total;
  assign count_step[9] = {2'd0, unbound_seen};

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    gsoa_counter u_counter (
      .clk         (clk),
      .rst         (rst),
      .test_enable (test_enable),
      .clear       (count_clear[k]),
      .step        (count_step[k]),
      .count       (count_value[k])
    );
  end

  // read mux
  always_comb begin
    read_data = 32'd0;
    case (access_address)
      ID_WORD: read_data = BLOCK_ID;
      CONTROL_WORD: read_data = {24'd0, so_enable, 1'b0, raster_stream, raster_enable};
      STATUS_WORD: read_data = {31'd0, stopped_seen};
      ERROR_WORD: read_data = {23'd0, error_flags};
      default: begin
        for (int k = 0; k < COUNTERS; k++) begin
          if (access_address == COUNTER_WORD + 10'(k)) begin
            read_data = count_value[k];
          end
        end
      end
    endcase
  end

endmodule
