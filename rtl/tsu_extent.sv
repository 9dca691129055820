// Extent walk, ring geometry and stream parameters

module tsu_extent #(
  parameter int SLOTS = 8
) (
  input  logic                        clk,
  input  logic                        gclk,
  input  logic                        rst_n,
  output logic                        clock_enable,

  input  logic                        walk_start,
  input  logic [15:0]                 walk_x0,
  input  logic [15:0]                 walk_y0,
  input  logic [7:0]                  walk_tcol,
  output logic                        walk_pending,

  input  logic [3:0]                  last_slot,
  input  logic [15:0]                 tile_w,
  input  logic [15:0]                 tile_h,
  input  logic [15:0]                 out_w,
  input  logic [15:0]                 out_h,

  input  logic [SLOTS-1:0][1:0]       slot_stride_log2,
  input  logic [SLOTS-1:0][3:0]       slot_pad,
  input  logic [SLOTS-1:0][15:0]      slot_kspan,
  input  logic [SLOTS-1:0]            slot_reuse_x,
  input  logic [SLOTS-1:0]            slot_reuse_y,
  input  logic [SLOTS-1:0][7:0]       slot_icb_m1,
  input  logic [SLOTS-1:0][7:0]       slot_ocb_m1,
  input  logic [SLOTS-1:0][15:0]      slot_in_w,
  input  logic [SLOTS-1:0][15:0]      slot_in_h,
  input  logic [SLOTS-1:0][3:0]       slot_ring_rows_m1,
  input  logic [SLOTS-1:0][7:0]       slot_col_base,
  input  logic [SLOTS-1:0][7:0]       slot_col_half,
  input  logic [SLOTS-1:0][7:0]       slot_row_base,
  input  logic [SLOTS-1:0][7:0]       slot_row_step,
  input  logic [SLOTS-1:0][31:0]      slot_base,
  input  logic [SLOTS-1:0][3:0][31:0] slot_stride,

  output logic [SLOTS-1:0]            next_valid,
  input  logic [SLOTS-1:0]            next_take,
  output logic [SLOTS-1:0][31:0]      next_start,
  output logic [SLOTS-1:0][3:0][31:0] next_inc,
  output logic [SLOTS-1:0][7:0]       next_icb_m1,
  output logic [SLOTS-1:0][15:0]      next_w_m1,
  output logic [SLOTS-1:0][15:0]      next_h_m1,
  output logic [SLOTS-1:0][7:0]       next_ocb_m1,

  output logic [SLOTS-1:0]            geom_valid,
  input  logic [SLOTS-1:0]            geom_take,
  output logic [SLOTS-1:0][7:0]       geom_width,
  output logic [SLOTS-1:0][15:0]      geom_height,
  output logic [SLOTS-1:0][4:0]       geom_ring_rows,
  output logic [SLOTS-1:0][7:0]       geom_rx,
  output logic [SLOTS-1:0][7:0]       geom_sx,
  output logic [SLOTS-1:0][7:0]       geom_ry,
  output logic [SLOTS-1:0][7:0]       geom_sy,
  output logic [SLOTS-1:0][7:0]       geom_col_save_base,
  output logic [SLOTS-1:0][7:0]       geom_col_restore_base,
  output logic [SLOTS-1:0][7:0]       geom_row_base
);

  assign clock_enable = 1'b0;
  assign walk_pending = 1'b0;
  assign next_valid = '0;
  assign next_start = '0;
  assign next_inc = '0;
  assign next_icb_m1 = '0;
  assign next_w_m1 = '0;
  assign next_h_m1 = '0;
  assign next_ocb_m1 = '0;
  assign geom_valid = '0;
  assign geom_width = '0;
  assign geom_height = '0;
  assign geom_ring_rows = '0;
  assign geom_rx = '0;
  assign geom_sx = '0;
  assign geom_ry = '0;
  assign geom_sy = '0;
  assign geom_col_save_base = '0;
  assign geom_col_restore_base = '0;
  assign geom_row_base = '0;

endmodule
