// Ring buffer macro

module tsu_ring_ram (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data
);

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .waddr_in  (wr_addr),
    .wen_in    (wr_en),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .raddr_in  (rd_addr),
    .ren_in    (rd_en),
    .rdata_out (rd_data)
  );

endmodule
