module gsoa (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         emit0_valid,
  output logic         emit0_ready,
  input  logic [191:0] emit0_data,
  // emit1_*, emit2_*, emit3_* alike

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
endmodule
