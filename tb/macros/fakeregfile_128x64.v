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

  // Read at the edge, and hold the output between reads. The macro gives no defined result for a
  // read and a write of one word at one edge, so the model returns unknown data then.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && raddr_in == waddr_in) begin
        rdata_out <= {64{1'bx}};
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

  // Arm the collision check at the first edge after the design's first core reset. Before that,
  // the registered enables and addresses hold the start state and may collide. The macro has no
  // reset pin, so the model watches the reset pin of the tsu instance above it by an upward name.
  reg reset_seen = 1'b0;
  reg armed = 1'b0;

  always @(negedge tsu.core_rst_n) begin
    reset_seen <= 1'b1;
  end

  // The design must never read and write one word at one edge, from the end of its first core reset
  // on. This check assumes that both clock pins share one clock.
  always @(posedge rclk) begin
    if (reset_seen && tsu.core_rst_n) begin
      armed = 1'b1;
    end
    if (armed && ren_in && wen_in && raddr_in == waddr_in) begin
      $error("fakeregfile_128x64 %m: read and write of word %0d at one edge", raddr_in);
    end
  end

endmodule
