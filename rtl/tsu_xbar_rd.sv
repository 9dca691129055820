// Read crossbar

module tsu_xbar_rd #(
  parameter int SLOTS = 8,
  parameter int LANES = 4,
  parameter int WRITE_DEPTH = 4
) (
  input  logic                                clk,
  input  logic                                gclk,
  input  logic                                rst_n,
  output logic                                clock_enable,

  input  logic [LANES-1:0]                    arr_rd_valid,
  input  logic [11*LANES-1:0]                 arr_rd_addr,
  output logic [LANES-1:0]                    arr_rd_ready,
  output logic [LANES-1:0]                    arr_rd_rvalid,
  output logic [64*LANES-1:0]                 arr_rd_rdata,

  output logic [SLOTS-1:0]                    ring_rd_en,
  output logic [SLOTS-1:0][6:0]               ring_rd_addr,
  input  logic [SLOTS-1:0][63:0]              ring_rd_data,

  input  logic [LANES*WRITE_DEPTH-1:0]        wr_queue_valid,
  input  logic [LANES*WRITE_DEPTH-1:0][10:0]  wr_queue_addr,
  input  logic [SLOTS-1:0]                    wr_row_end,
  input  logic                                wr_slot_error,

  input  logic [SLOTS-1:0]                    restore_span_valid,
  input  logic [SLOTS-1:0][6:0]               restore_span_first,
  input  logic [SLOTS-1:0][6:0]               restore_span_last,
  input  logic [SLOTS-1:0]                    next_span_valid,
  input  logic [SLOTS-1:0][6:0]               next_span_first,
  input  logic [SLOTS-1:0][6:0]               next_span_last,

  output logic                                slot_error
);

  assign clock_enable = 1'b0;
  assign arr_rd_ready = '0;
  assign arr_rd_rvalid = '0;
  assign arr_rd_rdata = '0;
  assign ring_rd_en = '0;
  assign ring_rd_addr = '0;
  assign slot_error = 1'b0;

endmodule
