module gsoa_bridge_core (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_status,
  input  logic        hresetn,
  input  logic        test_mode,

  input  logic        request,
  input  logic [9:0]  bus_address,
  input  logic        bus_write,
  input  logic [9:0]  bus_data,
  output logic        acknowledge,
  output logic [31:0] read_hold,

  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [9:0]  access_data,
  input  logic [31:0] read_data
);

  logic       request_seen;
  logic       armed;
  logic       start;
  logic       fabric_n_sync;
  logic       fabric_stage;
  logic       fabric_reset;
  logic [2:0] quiet;
  logic       settled;

  gsoa_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  // fabric reset as the core sees it
  // A request raised at the first edge of a data phase cannot know of an
  // hresetn fall in that cycle, after which the master's write data is free.
  // The fall reaches fabric_reset by the second clk edge after the request
  // rose, before the access would start, so such a request never starts.
  gsoa_reset_sync u_fabric_sync (
    .clk          (clk),
    .reset_n      (hresetn),
    .test_mode    (test_mode),
    .reset_n_sync (fabric_n_sync)
  );

  always_ff @(posedge clk) begin
    fabric_stage <= !fabric_n_sync;
    fabric_reset <= fabric_stage;
  end

  // While clk is stopped the core half's view of hresetn goes stale, so a
  // request raised after the release can first be seen with fabric_reset
  // still high. No request starts, and none is disarmed, until fabric_reset
  // has been low for seven cycles. By then the fabric half has withdrawn
  // every request raised after the fall, and the core half has seen it low,
  // since hresetn stays low across three hclk edges.
  always_ff @(posedge clk) begin
    if (fabric_reset) begin
      quiet <= 3'd0;
    end else if (quiet != 3'd7) begin
      quiet <= quiet + 3'd1;
    end
  end

  assign settled = !fabric_reset & (quiet == 3'd7);

  // A request that stayed high through the reset status may be one that the
  // fabric half has answered with ERROR, so only a rising edge seen outside
  // the status starts an access.
  assign start = armed & request_seen;

  always_ff @(posedge clk) begin
    if (rst | core_status) begin
      armed <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      armed <= settled ? !request_seen : armed | !request_seen;
      access_valid <= start;
    end
  end

  // The acknowledge is set as soon as hresetn falls, also with clk stopped,
  // and held until fabric_reset has fallen and the request has been seen
  // low. The fabric half launches nothing while it is high, so no answer of
  // an access started before the fall can be taken for a request raised
  // after it. A request seen before settled waits, armed, for settled.
  always_ff @(posedge clk or negedge fabric_n_sync) begin
    if (!fabric_n_sync) begin
      acknowledge <= 1'b1;
    end else if (fabric_reset) begin
      acknowledge <= 1'b1;
    end else if (rst | core_status) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= access_valid | (acknowledge & request_seen);
    end
  end

  // held bus, stable while the request is high
  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= bus_write;
      access_address <= bus_address;
      access_data <= bus_data;
    end
  end

  // no reset, so the fabric half never samples it changing
  always_ff @(posedge clk) begin
    if (access_valid) begin
      read_hold <= read_data;
    end
  end

endmodule
