module gsoa_slice_ring (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [191:0] write_data,

  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [191:0] read_data
);

  // banks hold bits 63:0, 127:64 and 191:128
  for (genvar bank = 0; bank < 3; bank++) begin : g_bank
    gsoa_ram_128x64 u_bank (
      .clk           (clk),
      .scan_en       (scan_en),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[bank * 64 +: 64]),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[bank * 64 +: 64])
    );
  end

endmodule
