// Ring buffer register file model

module fakeregfile_128x64 (
  input             wclk,
  input      [6:0]  waddr_in,
  input             wen_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             rclk,
  input      [6:0]  raddr_in,
  input             ren_in,
  output reg [63:0] rdata_out
);

  reg [63:0] mem [0:127];

  // Write the masked bits
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read at the edge, and hold the output between reads
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  // The macro gives no defined result for a read and a write of one word at one edge, and the
  // design must never issue them. This check assumes that both clock pins share one clock.
  always @(posedge rclk) begin
    if (ren_in && wen_in && raddr_in == waddr_in) begin
      $error("fakeregfile_128x64 %m: read and write of word %0d at one edge", raddr_in);
    end
  end

endmodule
