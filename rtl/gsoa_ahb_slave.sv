module gsoa_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        test_mode,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic        ahb_transfer,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [9:0]  ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        core_status,
  input  logic        acknowledge,
  input  logic [31:0] read_hold,
  output logic        request,
  output logic [9:0]  bus_address,
  output logic        bus_write,
  output logic [9:0]  bus_data
);

  logic       reset_n_sync;
  logic       reset_stage;
  logic       fabric_reset;
  logic       core_busy;
  logic       acknowledged;
  logic       accept;
  logic       take;
  logic [9:0] phase_address;
  logic       phase_write;
  logic       phase_word;
  logic       waiting;
  logic       holding;
  logic       active;
  logic       fail;
  logic       local_done;
  logic       core_done;
  logic       launch;
  logic [1:0] settle;

  gsoa_reset_sync u_reset_sync (
    .clk          (hclk),
    .reset_n      (hresetn),
    .test_mode    (test_mode),
    .reset_n_sync (reset_n_sync)
  );

  // the synchronizer output falls asynchronously, so it reaches reset_stage only
  always_ff @(posedge hclk) begin
    reset_stage <= !reset_n_sync;
    fabric_reset <= reset_stage;
  end

  // crossings from the core
  gsoa_sync u_status_sync (
    .clk      (hclk),
    .data_in  (core_status),
    .data_out (core_busy)
  );

  gsoa_sync u_acknowledge_sync (
    .clk      (hclk),
    .data_in  (acknowledge),
    .data_out (acknowledged)
  );

  // Address phase, taken also while the slave is still in reset. The slave
  // ignores ahb_hready while its own data phase holds the bus, because the
  // bus then returns ahb_hreadyout, which hresetn can raise at any time.
  assign accept = ahb_hready & !(holding & !fabric_reset);
  assign take = accept & ahb_hsel & ahb_transfer;

  always_ff @(posedge hclk) begin
    if (accept) begin
      phase_address <= ahb_haddr[11:2];
      phase_write <= ahb_hwrite;
      phase_word <= (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);
    end
  end

  // The core half holds its acknowledge from the fall of hresetn until its
  // own reset has ended, and launching waits for it to fall. At the specified
  // clocks that fall is seen by the fifth edge at which hresetn is high, and
  // launching also waits two edges after fabric_reset falls, which puts the
  // first request after a release at the seventh such edge at every phase.
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      settle <= 2'd2;
    end else if (settle != 2'd0) begin
      settle <= settle - 2'd1;
    end
  end

  // data phase
  assign active = waiting & !fabric_reset;
  assign fail = active & core_busy;
  assign local_done = active & !core_busy & !phase_word;
  assign core_done = active & !core_busy & request & acknowledged;
  assign launch = active & !core_busy & phase_word & !request & !acknowledged & (settle == 2'd0);

  // data phase state, which hresetn reaches only through the synchronizer
  always_ff @(posedge hclk) begin
    if (accept) begin
      waiting <= take;
      holding <= take;
    end else if (fail) begin
      waiting <= 1'b0;
    end else if (local_done | core_done | !waiting) begin
      waiting <= 1'b0;
      holding <= 1'b0;
    end
  end

  // hresetn itself forces an OKAY response with ahb_hreadyout high, because
  // the bus needs that for as long as hresetn is low. No other register reads
  // these two. The release is synchronous to hclk on the bus, so the first
  // address phase after it can hold ahb_hreadyout low while the rest of the
  // slave is still in reset.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else if (accept) begin
      ahb_hreadyout <= !take;
      ahb_hresp <= 1'b0;
    end else if (fail) begin
      ahb_hresp <= 1'b1;
    end else if (local_done | core_done) begin
      ahb_hreadyout <= 1'b1;
    end else if (ahb_hresp) begin
      ahb_hreadyout <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      ahb_hrdata <= 32'd0;
    end else if (core_done) begin
      ahb_hrdata <= read_hold;
    end else if (local_done) begin
      ahb_hrdata <= 32'd0;
    end
  end

  // request to the core, withdrawn while the core is in reset
  always_ff @(posedge hclk) begin
    if (fabric_reset | core_busy) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (core_done) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (launch) begin
      bus_address <= phase_address;
      bus_write <= phase_write;
      bus_data <= ahb_hwdata;
    end
  end

endmodule
