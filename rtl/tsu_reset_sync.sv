// Reset synchronizer

module tsu_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic reset_meta;
  logic reset_out;

  // Assert asynchronously, release through two flops
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      reset_meta <= 1'b0;
      reset_out <= 1'b0;
    end else begin
      reset_meta <= 1'b1;
      reset_out <= reset_meta;
    end
  end

  // Bypass in test mode so that the reset pin controls every register
  assign rst_n = test_mode ? rst_pin_n : reset_out;

endmodule
