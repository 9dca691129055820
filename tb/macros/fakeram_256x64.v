// Overlap cache single-port memory model

module fakeram_256x64 (
  input             clk,
  input      [7:0]  addr_in,
  input             ce_in,
  input             we_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] mem [0:255];

  // Write or read one word at the edge
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
