module gsoa (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         emit0_valid,
  output logic         emit0_ready,
  input  logic [191:0] emit0_data,

  input  logic         emit1_valid,
  output logic         emit1_ready,
  input  logic [191:0] emit1_data,

  input  logic         emit2_valid,
  output logic         emit2_ready,
  input  logic [191:0] emit2_data,

  input  logic         emit3_valid,
  output logic         emit3_ready,
  input  logic [191:0] emit3_data,

  input  logic         token_valid,
  output logic         token_ready,
  input  logic [15:0]  token_data,

  output logic         setup_valid,
  input  logic         setup_ready,
  output logic [495:0] setup_data,

  output logic         so_valid,
  input  logic         so_ready,
  output logic [495:0] so_data,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [33:0]  scan_in,
  output logic [33:0]  scan_out
);

  logic                core_reset;
  logic [6:0]          port_block;
  logic                core_status;
  logic [3:0]          emit_ready;
  logic [3:0]          tri_valid;
  logic [3:0]          tri_ready;
  logic [3:0][479:0]   tri_vertices;
  logic [3:0][1:0]     tri_stream;
  logic [3:0]          tri_first_invocation;
  logic [3:0]          tri_first_strip;
  logic [3:0]          tri_odd;
  logic [3:0][13:0]    tri_tag;
  logic [3:0]          tri_last;
  logic [3:0]          tri_marker;
  logic [3:0]          tri_trailing;
  logic [3:0][13:0]    tri_trailing_tag;
  logic [3:0]          event_record;
  logic [3:0]          event_drop;
  logic [3:0]          event_stray;
  logic [3:0]          event_unclosed;
  logic                intake_ready;
  logic                merge_token_valid;
  logic                merge_token_ready;
  logic [15:0]         merge_token_data;
  logic                merge_setup_valid;
  logic                merge_so_valid;
  logic                raster_enable;
  logic [1:0]          raster_stream;
  logic [3:0]          so_enable;
  logic                stopped;
  logic                event_setup;
  logic                event_so;
  logic                event_unbound;
  logic                event_invocation;
  logic                request;
  logic [9:0]          bus_address;
  logic                bus_write;
  logic [9:0]          bus_data;
  logic                acknowledge;
  logic [31:0]         read_hold;
  logic                access_valid;
  logic                access_write;
  logic [9:0]          access_address;
  logic [9:0]          access_data;
  logic [31:0]         read_data;
  logic                unused_inputs;

  // core reset, port gating and reset status
  gsoa_core_reset u_core_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .core_reset  (core_reset),
    .port_block  (port_block),
    .core_status (core_status)
  );

  // gated handshakes
  assign emit0_ready = emit_ready[0] & !port_block[0];
  assign emit1_ready = emit_ready[1] & !port_block[1];
  assign emit2_ready = emit_ready[2] & !port_block[2];
  assign emit3_ready = emit_ready[3] & !port_block[3];
  assign token_ready = intake_ready & !port_block[4];
  assign setup_valid = merge_setup_valid & !port_block[5];
  assign so_valid = merge_so_valid & !port_block[6];

  // ring slices, one per cluster
  gsoa_slice u_slice0 (
    .clk                  (clk),
    .rst                  (core_reset),
    .emit_valid           (emit0_valid & !port_block[0]),
    .emit_ready           (emit_ready[0]),
    .emit_data            (emit0_data),
    .tri_valid            (tri_valid[0]),
    .tri_ready            (tri_ready[0]),
    .tri_vertices         (tri_vertices[0]),
    .tri_stream           (tri_stream[0]),
    .tri_first_invocation (tri_first_invocation[0]),
    .tri_first_strip      (tri_first_strip[0]),
    .tri_odd              (tri_odd[0]),
    .tri_tag              (tri_tag[0]),
    .tri_last             (tri_last[0]),
    .tri_marker           (tri_marker[0]),
    .tri_trailing         (tri_trailing[0]),
    .tri_trailing_tag     (tri_trailing_tag[0]),
    .event_record         (event_record[0]),
    .event_drop           (event_drop[0]),
    .event_stray          (event_stray[0]),
    .event_unclosed       (event_unclosed[0]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[5:0]),
    .scan_out             (scan_out[5:0])
  );

  gsoa_slice u_slice1 (
    .clk                  (clk),
    .rst                  (core_reset),
    .emit_valid           (emit1_valid & !port_block[1]),
    .emit_ready           (emit_ready[1]),
    .emit_data            (emit1_data),
    .tri_valid            (tri_valid[1]),
    .tri_ready            (tri_ready[1]),
    .tri_vertices         (tri_vertices[1]),
    .tri_stream           (tri_stream[1]),
    .tri_first_invocation (tri_first_invocation[1]),
    .tri_first_strip      (tri_first_strip[1]),
    .tri_odd              (tri_odd[1]),
    .tri_tag              (tri_tag[1]),
    .tri_last             (tri_last[1]),
    .tri_marker           (tri_marker[1]),
    .tri_trailing         (tri_trailing[1]),
    .tri_trailing_tag     (tri_trailing_tag[1]),
    .event_record         (event_record[1]),
    .event_drop           (event_drop[1]),
    .event_stray          (event_stray[1]),
    .event_unclosed       (event_unclosed[1]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[11:6]),
    .scan_out             (scan_out[11:6])
  );

  gsoa_slice u_slice2 (
    .clk                  (clk),
    .rst                  (core_reset),
    .emit_valid           (emit2_valid & !port_block[2]),
    .emit_ready           (emit_ready[2]),
    .emit_data            (emit2_data),
    .tri_valid            (tri_valid[2]),
    .tri_ready            (tri_ready[2]),
    .tri_vertices         (tri_vertices[2]),
    .tri_stream           (tri_stream[2]),
    .tri_first_invocation (tri_first_invocation[2]),
    .tri_first_strip      (tri_first_strip[2]),
    .tri_odd              (tri_odd[2]),
    .tri_tag              (tri_tag[2]),
    .tri_last             (tri_last[2]),
    .tri_marker           (tri_marker[2]),
    .tri_trailing         (tri_trailing[2]),
    .tri_trailing_tag     (tri_trailing_tag[2]),
    .event_record         (event_record[2]),
    .event_drop           (event_drop[2]),
    .event_stray          (event_stray[2]),
    .event_unclosed       (event_unclosed[2]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[17:12]),
    .scan_out             (scan_out[17:12])
  );

  gsoa_slice u_slice3 (
    .clk                  (clk),
    .rst                  (core_reset),
    .emit_valid           (emit3_valid & !port_block[3]),
    .emit_ready           (emit_ready[3]),
    .emit_data            (emit3_data),
    .tri_valid            (tri_valid[3]),
    .tri_ready            (tri_ready[3]),
    .tri_vertices         (tri_vertices[3]),
    .tri_stream           (tri_stream[3]),
    .tri_first_invocation (tri_first_invocation[3]),
    .tri_first_strip      (tri_first_strip[3]),
    .tri_odd              (tri_odd[3]),
    .tri_tag              (tri_tag[3]),
    .tri_last             (tri_last[3]),
    .tri_marker           (tri_marker[3]),
    .tri_trailing         (tri_trailing[3]),
    .tri_trailing_tag     (tri_trailing_tag[3]),
    .event_record         (event_record[3]),
    .event_drop           (event_drop[3]),
    .event_stray          (event_stray[3]),
    .event_unclosed       (event_unclosed[3]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[23:18]),
    .scan_out             (scan_out[23:18])
  );

  // token intake
  gsoa_token_intake u_token_intake (
    .clk       (clk),
    .rst       (core_reset),
    .in_valid  (token_valid & !port_block[4]),
    .in_ready  (intake_ready),
    .in_data   (token_data),
    .out_valid (merge_token_valid),
    .out_ready (merge_token_ready),
    .out_data  (merge_token_data)
  );

  // merge
  gsoa_merge u_merge (
    .clk                     (clk),
    .rst                     (core_reset),
    .slice0_valid            (tri_valid[0]),
    .slice0_ready            (tri_ready[0]),
    .slice0_vertices         (tri_vertices[0]),
    .slice0_stream           (tri_stream[0]),
    .slice0_first_invocation (tri_first_invocation[0]),
    .slice0_first_strip      (tri_first_strip[0]),
    .slice0_odd              (tri_odd[0]),
    .slice0_tag              (tri_tag[0]),
    .slice0_last             (tri_last[0]),
    .slice0_marker           (tri_marker[0]),
    .slice0_trailing         (tri_trailing[0]),
    .slice0_trailing_tag     (tri_trailing_tag[0]),
    .slice1_valid            (tri_valid[1]),
    .slice1_ready            (tri_ready[1]),
    .slice1_vertices         (tri_vertices[1]),
    .slice1_stream           (tri_stream[1]),
    .slice1_first_invocation (tri_first_invocation[1]),
    .slice1_first_strip      (tri_first_strip[1]),
    .slice1_odd              (tri_odd[1]),
    .slice1_tag              (tri_tag[1]),
    .slice1_last             (tri_last[1]),
    .slice1_marker           (tri_marker[1]),
    .slice1_trailing         (tri_trailing[1]),
    .slice1_trailing_tag     (tri_trailing_tag[1]),
    .slice2_valid            (tri_valid[2]),
    .slice2_ready            (tri_ready[2]),
    .slice2_vertices         (tri_vertices[2]),
    .slice2_stream           (tri_stream[2]),
    .slice2_first_invocation (tri_first_invocation[2]),
    .slice2_first_strip      (tri_first_strip[2]),
    .slice2_odd              (tri_odd[2]),
    .slice2_tag              (tri_tag[2]),
    .slice2_last             (tri_last[2]),
    .slice2_marker           (tri_marker[2]),
    .slice2_trailing         (tri_trailing[2]),
    .slice2_trailing_tag     (tri_trailing_tag[2]),
    .slice3_valid            (tri_valid[3]),
    .slice3_ready            (tri_ready[3]),
    .slice3_vertices         (tri_vertices[3]),
    .slice3_stream           (tri_stream[3]),
    .slice3_first_invocation (tri_first_invocation[3]),
    .slice3_first_strip      (tri_first_strip[3]),
    .slice3_odd              (tri_odd[3]),
    .slice3_tag              (tri_tag[3]),
    .slice3_last             (tri_last[3]),
    .slice3_marker           (tri_marker[3]),
    .slice3_trailing         (tri_trailing[3]),
    .slice3_trailing_tag     (tri_trailing_tag[3]),
    .token_valid             (merge_token_valid),
    .token_ready             (merge_token_ready),
    .token_data              (merge_token_data),
    .setup_valid             (merge_setup_valid),
    .setup_ready             (setup_ready),
    .setup_data              (setup_data),
    .so_valid                (merge_so_valid),
    .so_ready                (so_ready),
    .so_data                 (so_data),
    .raster_enable           (raster_enable),
    .raster_stream           (raster_stream),
    .so_enable               (so_enable),
    .stopped                 (stopped),
    .event_setup             (event_setup),
    .event_so                (event_so),
    .event_unbound           (event_unbound),
    .event_invocation        (event_invocation),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .scan_in                 (scan_in[31:24]),
    .scan_out                (scan_out[31:24])
  );

  // AHB-Lite slave and fabric half of the bridge
  gsoa_ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .test_mode     (test_mode),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_transfer  (ahb_htrans[1]),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata[9:0]),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .core_status   (core_status),
    .acknowledge   (acknowledge),
    .read_hold     (read_hold),
    .request       (request),
    .bus_address   (bus_address),
    .bus_write     (bus_write),
    .bus_data      (bus_data)
  );

  // core half of the bridge
  gsoa_bridge_core u_bridge_core (
    .clk            (clk),
    .rst            (core_reset),
    .core_status    (core_status),
    .hresetn        (hresetn),
    .test_mode      (test_mode),
    .request        (request),
    .bus_address    (bus_address),
    .bus_write      (bus_write),
    .bus_data       (bus_data),
    .acknowledge    (acknowledge),
    .read_hold      (read_hold),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .read_data      (read_data)
  );

  // registers and counters
  gsoa_registers u_registers (
    .clk              (clk),
    .rst              (core_reset),
    .test_enable      (scan_en),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .read_data        (read_data),
    .event_record     (event_record),
    .event_drop       (event_drop),
    .event_stray      (event_stray),
    .event_unclosed   (event_unclosed),
    .stopped          (stopped),
    .event_setup      (event_setup),
    .event_so         (event_so),
    .event_unbound    (event_unbound),
    .event_invocation (event_invocation),
    .raster_enable    (raster_enable),
    .raster_stream    (raster_stream),
    .so_enable        (so_enable)
  );

  // The top's own chains are stitched in the layout. HTRANS[0] only tells
  // SEQ from NONSEQ, which the slave treats alike, and no register has
  // writable bits above bit 9.
  assign scan_out[33:32] = 2'b00;
  assign unused_inputs = ^{scan_in[33:32], ahb_htrans[0], ahb_hwdata[31:10]};

endmodule
