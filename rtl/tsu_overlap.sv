// Overlap controller

module tsu_overlap #(
  parameter int SLOTS = 8
) (
  input  logic                    clk,
  input  logic                    gclk,
  input  logic                    rst_n,
  output logic                    clock_enable,

  input  logic [3:0]              last_slot,
  input  logic                    tile_in_flight,
  input  logic [SLOTS-1:0]        geom_valid,
  input  logic [SLOTS-1:0][7:0]   geom_width,
  input  logic [SLOTS-1:0][15:0]  geom_height,
  input  logic [SLOTS-1:0][4:0]   geom_ring_rows,
  input  logic [SLOTS-1:0][7:0]   geom_rx,
  input  logic [SLOTS-1:0][7:0]   geom_sx,
  input  logic [SLOTS-1:0][7:0]   geom_ry,
  input  logic [SLOTS-1:0][7:0]   geom_sy,
  input  logic [SLOTS-1:0][7:0]   geom_col_save_base,
  input  logic [SLOTS-1:0][7:0]   geom_col_restore_base,
  input  logic [SLOTS-1:0][7:0]   geom_row_base,
  output logic [SLOTS-1:0]        geom_take,
  output logic [SLOTS-1:0]        ring_done,

  input  logic [SLOTS-1:0]        ring_wr_en,
  input  logic [SLOTS-1:0][6:0]   ring_wr_addr,
  input  logic [SLOTS-1:0][63:0]  ring_wr_data,
  input  logic [SLOTS-1:0]        ring_wr_restore,

  output logic [SLOTS-1:0]        ring_hold,
  output logic [SLOTS-1:0]        row_active,
  output logic [SLOTS-1:0][6:0]   row_last_word,
  output logic [SLOTS-1:0][6:0]   row_next_last_word,
  output logic [SLOTS-1:0]        row_final,
  output logic [SLOTS-1:0]        row_next_final,

  output logic [3:0]              restore_valid,
  output logic [3:0][3:0]         restore_slot,
  output logic [3:0][6:0]         restore_word,
  output logic [3:0][63:0]        restore_data,
  output logic [3:0]              restore_row_end,
  input  logic [3:0]              restore_grant,

  output logic [SLOTS-1:0]        restore_span_valid,
  output logic [SLOTS-1:0][6:0]   restore_span_first,
  output logic [SLOTS-1:0][6:0]   restore_span_last,
  output logic [SLOTS-1:0]        next_span_valid,
  output logic [SLOTS-1:0][6:0]   next_span_first,
  output logic [SLOTS-1:0][6:0]   next_span_last,

  output logic [3:0]              cache_en,
  output logic [3:0]              cache_we,
  output logic [3:0][7:0]         cache_addr,
  output logic [3:0][63:0]        cache_wdata,
  input  logic [3:0][63:0]        cache_rdata
);

  assign clock_enable = 1'b0;
  assign geom_take = '0;
  assign ring_done = '0;
  assign ring_hold = '0;
  assign row_active = '0;
  assign row_last_word = '0;
  assign row_next_last_word = '0;
  assign row_final = '0;
  assign row_next_final = '0;
  assign restore_valid = '0;
  assign restore_slot = '0;
  assign restore_word = '0;
  assign restore_data = '0;
  assign restore_row_end = '0;
  assign restore_span_valid = '0;
  assign restore_span_first = '0;
  assign restore_span_last = '0;
  assign next_span_valid = '0;
  assign next_span_first = '0;
  assign next_span_last = '0;
  assign cache_en = '0;
  assign cache_we = '0;
  assign cache_addr = '0;
  assign cache_wdata = '0;

endmodule
