// Address generator of one slot

module tsu_agen #(
  parameter int SLOTS = 8
) (
  input  logic             gclk,
  input  logic             rst_n,
  output logic             clock_enable,

  input  logic             next_valid,
  output logic             next_take,
  input  logic [31:0]      next_start,
  input  logic [3:0][31:0] next_inc,
  input  logic [7:0]       next_icb_m1,
  input  logic [15:0]      next_w_m1,
  input  logic [15:0]      next_h_m1,
  input  logic [7:0]       next_ocb_m1,

  output logic             as_valid,
  output logic [31:0]      as_addr,
  input  logic             as_ready,

  output logic             tile_issued,
  output logic             near_end
);

  assign clock_enable = 1'b0;
  assign next_take = 1'b0;
  assign as_valid = 1'b0;
  assign as_addr = 32'h0;
  assign tile_issued = 1'b0;
  assign near_end = 1'b1;

endmodule
