// Write crossbar

module tsu_xbar_wr #(
  parameter int SLOTS = 8,
  parameter int LANES = 4,
  parameter int WRITE_DEPTH = 4
) (
  input  logic                                clk,
  input  logic                                gclk,
  input  logic                                rst_n,
  output logic                                clock_enable,

  input  logic [LANES-1:0]                    arr_wr_valid,
  input  logic [11*LANES-1:0]                 arr_wr_addr,
  input  logic [64*LANES-1:0]                 arr_wr_data,
  output logic [LANES-1:0]                    arr_wr_ready,

  output logic [SLOTS-1:0]                    ring_wr_en,
  output logic [SLOTS-1:0][6:0]               ring_wr_addr,
  output logic [SLOTS-1:0][63:0]              ring_wr_data,
  output logic [SLOTS-1:0]                    ring_wr_restore,

  input  logic [SLOTS-1:0]                    ring_hold,
  input  logic [SLOTS-1:0]                    row_active,
  input  logic [SLOTS-1:0][6:0]               row_last_word,
  input  logic [SLOTS-1:0][6:0]               row_next_last_word,
  input  logic [SLOTS-1:0]                    row_final,
  input  logic [SLOTS-1:0]                    row_next_final,

  input  logic [3:0]                          restore_valid,
  input  logic [3:0][3:0]                     restore_slot,
  input  logic [3:0][6:0]                     restore_word,
  input  logic [3:0][63:0]                    restore_data,
  input  logic [3:0]                          restore_row_end,
  output logic [3:0]                          restore_grant,

  output logic [LANES*WRITE_DEPTH-1:0]        wr_queue_valid,
  output logic [LANES*WRITE_DEPTH-1:0][10:0]  wr_queue_addr,
  output logic [SLOTS-1:0]                    wr_row_end,
  output logic                                wr_slot_error
);

  assign clock_enable = 1'b0;
  assign arr_wr_ready = '0;
  assign ring_wr_en = '0;
  assign ring_wr_addr = '0;
  assign ring_wr_data = '0;
  assign ring_wr_restore = '0;
  assign restore_grant = '0;
  assign wr_queue_valid = '0;
  assign wr_queue_addr = '0;
  assign wr_row_end = '0;
  assign wr_slot_error = 1'b0;

endmodule
