module gsoa_merge_output (
  input  logic                   clk,
  input  logic                   reset,

  input  logic [3:0][1:0][493:0] entries,
  input  logic [3:0][1:0]        select,
  input  logic                   loadable,
  input  logic                   bound_setup,
  input  logic                   bound_so,
  output logic                   ports_ready,

  output logic                   setup_valid,
  input  logic                   setup_ready,
  output logic [495:0]           setup_data,

  output logic                   so_valid,
  input  logic                   so_ready,
  output logic [495:0]           so_data,

  output logic                   event_setup,
  output logic                   event_so,
  output logic                   event_unbound
);

  // candidate triangle
  logic [495:0] candidate;

  always_comb begin
    candidate = '0;
    for (int slice = 0; slice < 4; slice++) begin
      for (int entry = 0; entry < 2; entry++) begin
        candidate = candidate | ({496{select[slice][entry]}} & {entries[slice][entry][493:485], 2'(slice), entries[slice][entry][484:0]});
      end
    end
  end

  // load enables
  // ports_ready is formed once. It meets the load decision and the binding,
  // which are settled from registers, in the last gate before each enable
  // tree, and the pops and retires take it the same way. Only a bound port
  // loads, which the ports cannot tell from loading both, so the two
  // registers have their own enable trees.
  logic advance;
  logic setup_loadable;
  logic so_loadable;
  logic load_setup;
  logic load_so;

  assign ports_ready = setup_ready & so_ready;
  assign setup_loadable = loadable & bound_setup;
  assign so_loadable = loadable & bound_so;
  assign advance = loadable & ports_ready;
  assign load_setup = setup_loadable & ports_ready;
  assign load_so = so_loadable & ports_ready;

  // output registers
  always_ff @(posedge clk) begin
    if (load_setup)
      setup_data <= candidate;
    if (load_so)
      so_data <= candidate;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      setup_valid <= 1'b0;
      so_valid <= 1'b0;
    end else begin
      if (load_setup)
        setup_valid <= 1'b1;
      else if (setup_ready)
        setup_valid <= 1'b0;
      if (load_so)
        so_valid <= 1'b1;
      else if (so_ready)
        so_valid <= 1'b0;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (reset) begin
      event_setup <= 1'b0;
      event_so <= 1'b0;
      event_unbound <= 1'b0;
    end else begin
      event_setup <= setup_valid & setup_ready;
      event_so <= so_valid & so_ready;
      event_unbound <= advance & ~bound_setup & ~bound_so;
    end
  end

endmodule
