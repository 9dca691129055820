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

  // Arm the same-word check once either enable has been low at eight edges in a row. The macro has
  // no reset pin, and until the design's core reset has acted the enables and addresses hold their
  // start state, which may collide. The macro clock is not gated, and a core reset lasts at least
  // eight of its periods and clears both enables, so every core reset arms the check.
  reg [2:0] read_idle_edges = 3'd0;
  reg [2:0] write_idle_edges = 3'd0;
  reg armed = 1'b0;

  // Check every edge once armed. This assumes that both clock pins share one clock.
  always @(posedge rclk) begin
    if (armed && ren_in && wen_in && raddr_in == waddr_in) begin
      $error("fakeregfile_128x64 %m: read and write of word %0d at one edge", raddr_in);
    end
  end

  // Count the idle edges of each enable
  always @(posedge rclk) begin
    if (!ren_in) begin
      read_idle_edges <= read_idle_edges + 3'd1;
      if (read_idle_edges == 3'd7) begin
        armed <= 1'b1;
      end
    end else begin
      read_idle_edges <= 3'd0;
    end
    if (!wen_in) begin
      write_idle_edges <= write_idle_edges + 3'd1;
      if (write_idle_edges == 3'd7) begin
        armed <= 1'b1;
      end
    end else begin
      write_idle_edges <= 3'd0;
    end
  end

endmodule
