// ----------------------------------------------------------------------------
// cal_sram_acc.sv  Accumulator macro wrapper
// ----------------------------------------------------------------------------

module cal_sram_acc (
  input  logic              clk,
  input  logic              req,
  input  logic              we,
  input  logic [6:0]        addr,
  input  logic [63:0]       wdata,
  output logic [63:0]       rdata
);

  logic              ram_ce;
  logic              ram_we;
  logic [6:0]        ram_addr;
  logic [63:0]       ram_wdata;
  logic [63:0]       ram_rdata;

  // The macro takes its inputs straight from the engine on the rising
  // edge. Hold at its pins is met by clocking it ahead of the engine's
  // registers in the clock tree, because the falling edge of a gated clk_q
  // pulse comes only 0.5 ns after the rising one.
  assign ram_ce    = req;
  assign ram_we    = we;
  assign ram_addr  = addr;
  assign ram_wdata = wdata;

  fakeram7_128x64 u_ram (
    .rd_out  (ram_rdata),
    .addr_in (ram_addr),
    .we_in   (ram_we),
    .wd_in   (ram_wdata),
    .clk     (clk),
    .ce_in   (ram_ce)
  );

  always_ff @(posedge clk) begin
    rdata <= ram_rdata;
  end

endmodule
