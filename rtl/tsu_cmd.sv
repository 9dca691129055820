// Tile command intake and done status

module tsu_cmd #(
  parameter int SLOTS = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             cmd_valid,
  input  logic [47:0]      cmd_data,
  output logic             cmd_ready,
  output logic             done_valid,
  output logic [15:0]      done_data,
  input  logic             done_ready,

  input  logic [3:0]       last_slot,

  output logic             walk_start,
  output logic [15:0]      walk_x0,
  output logic [15:0]      walk_y0,
  output logic [7:0]       walk_tcol,
  input  logic             walk_pending,

  input  logic [SLOTS-1:0] stream_issued,
  input  logic [SLOTS-1:0] stream_near_end,
  input  logic [SLOTS-1:0] ring_done,

  output logic             tile_in_flight,
  output logic             busy
);

  assign cmd_ready = 1'b0;
  assign done_valid = 1'b0;
  assign done_data = 16'h0;
  assign walk_start = 1'b0;
  assign walk_x0 = 16'h0;
  assign walk_y0 = 16'h0;
  assign walk_tcol = 8'h0;
  assign tile_in_flight = 1'b0;
  assign busy = 1'b0;

endmodule
