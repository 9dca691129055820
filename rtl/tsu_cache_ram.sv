// Overlap cache macro

module tsu_cache_ram (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  fakeram_256x64 u_macro (
    .clk     (clk),
    .addr_in (addr),
    .ce_in   (en),
    .we_in   (we),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
