// Two-flop level synchronizer

module tsu_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_meta;
  logic [WIDTH-1:0] sync_out;

  // No reset, so that the first stage samples nothing but the foreign level
  always_ff @(posedge clk) begin
    sync_meta <= d;
    sync_out <= sync_meta;
  end

  assign q = sync_out;

endmodule
