// TSU top level

module tsu #(
  parameter int SLOTS = 6
) (
  input  logic                  clk_core,
  input  logic                  core_rst_n,
  input  logic                  pclk,
  input  logic                  presetn,

  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  input  logic [3:0]            apb_pstrb,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  input  logic                  cmd_valid,
  input  logic [47:0]           cmd_data,
  output logic                  cmd_ready,
  output logic                  done_valid,
  output logic [15:0]           done_data,
  input  logic                  done_ready,

  input  logic [3:0]            arr_wr_valid,
  input  logic [43:0]           arr_wr_addr,
  input  logic [255:0]          arr_wr_data,
  output logic [3:0]            arr_wr_ready,
  input  logic [3:0]            arr_rd_valid,
  input  logic [43:0]           arr_rd_addr,
  output logic [3:0]            arr_rd_ready,
  output logic [3:0]            arr_rd_rvalid,
  output logic [255:0]          arr_rd_rdata,

  output logic [SLOTS-1:0]      as_valid,
  output logic [32*SLOTS-1:0]   as_addr,
  input  logic [SLOTS-1:0]      as_ready,

  input  logic                  scan_en,
  input  logic                  test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // Read only by the scan chains, which are stitched after synthesis
  input  logic [16:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]           scan_out
);

  localparam int LANES = 4;
  localparam int CACHES = 4;
  localparam int WRITE_DEPTH = 4;

  // Synchronized resets
  logic rst_n;
  logic prst_n;

  // APB crossing
  logic        req;
  logic        req_write;
  logic [9:0]  req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_strb;
  logic        ack;
  logic [31:0] ack_rdata;

  // Registers
  logic [3:0]                  last_slot;
  logic [15:0]                 tile_w;
  logic [15:0]                 tile_h;
  logic [15:0]                 out_w;
  logic [15:0]                 out_h;
  logic [SLOTS-1:0][1:0]       slot_stride_log2;
  logic [SLOTS-1:0][3:0]       slot_pad;
  logic [SLOTS-1:0][15:0]      slot_kspan;
  logic [SLOTS-1:0]            slot_reuse_x;
  logic [SLOTS-1:0]            slot_reuse_y;
  logic [SLOTS-1:0][7:0]       slot_icb_m1;
  logic [SLOTS-1:0][7:0]       slot_ocb_m1;
  logic [SLOTS-1:0][15:0]      slot_in_w;
  logic [SLOTS-1:0][15:0]      slot_in_h;
  logic [SLOTS-1:0][3:0]       slot_ring_rows_m1;
  logic [SLOTS-1:0][7:0]       slot_col_base;
  logic [SLOTS-1:0][7:0]       slot_col_half;
  logic [SLOTS-1:0][7:0]       slot_row_base;
  logic [SLOTS-1:0][7:0]       slot_row_step;
  logic [SLOTS-1:0][31:0]      slot_base;
  logic [SLOTS-1:0][3:0][31:0] slot_stride;

  // Tile sequencing
  logic                        descriptor_write;
  logic                        busy;
  logic                        tile_in_flight;
  logic [1:0]                  command_count;
  logic                        walk_start;
  logic [15:0]                 walk_x0;
  logic [15:0]                 walk_y0;
  logic [7:0]                  walk_tcol;
  logic                        walk_pending;
  logic [SLOTS-1:0]            stream_issued;
  logic [SLOTS-1:0]            stream_near_end;

  // Next tile of each generator
  logic [SLOTS-1:0]            next_valid;
  logic [SLOTS-1:0]            next_take;
  logic [SLOTS-1:0][31:0]      next_start;
  logic [SLOTS-1:0][3:1][31:0] next_inc;
  logic [SLOTS-1:0][15:0]      next_w_m1;
  logic [SLOTS-1:0][15:0]      next_h_m1;

  // Ring geometry
  logic [SLOTS-1:0]            geom_valid;
  logic [SLOTS-1:0]            geom_take;
  logic [SLOTS-1:0][7:0]       geom_width;
  logic [SLOTS-1:0][15:0]      geom_height;
  logic [SLOTS-1:0][4:0]       geom_ring_rows;
  logic [SLOTS-1:0][7:0]       geom_rx;
  logic [SLOTS-1:0][7:0]       geom_sx;
  logic [SLOTS-1:0][7:0]       geom_ry;
  logic [SLOTS-1:0][7:0]       geom_sy;
  logic [SLOTS-1:0][7:0]       geom_col_save_base;
  logic [SLOTS-1:0][7:0]       geom_col_restore_base;
  logic [SLOTS-1:0][7:0]       geom_row_base;
  logic [SLOTS-1:0]            ring_done;
  logic                        slot_error;

  // Ring buffer ports
  logic [SLOTS-1:0]            ring_wr_en;
  logic [SLOTS-1:0][6:0]       ring_wr_addr;
  logic [SLOTS-1:0][63:0]      ring_wr_data;
  logic [SLOTS-1:0]            ring_wr_restore;
  logic [SLOTS-1:0][1:0]       ring_wr_tag;
  logic [SLOTS-1:0][1:0]       ring_tile_number;
  logic [SLOTS-1:0]            plain_queued;
  logic [SLOTS-1:0]            ring_rd_en;
  logic [SLOTS-1:0][6:0]       ring_rd_addr;
  logic [SLOTS-1:0][63:0]      ring_rd_data;

  // Row tracking and restores
  logic [SLOTS-1:0]            ring_hold;
  logic [SLOTS-1:0]            row_end_hold;
  logic [SLOTS-1:0]            row_active;
  logic [SLOTS-1:0][6:0]       row_first_word;
  logic [SLOTS-1:0][6:0]       row_last_word;
  logic [SLOTS-1:0][6:0]       row_next_first_word;
  logic [SLOTS-1:0][6:0]       row_next_last_word;
  logic [SLOTS-1:0]            row_lead;
  logic [SLOTS-1:0]            row_final;
  logic [SLOTS-1:0]            row_next_final;
  logic [CACHES-1:0]           restore_valid;
  logic [CACHES-1:0][3:0]      restore_slot;
  logic [CACHES-1:0][6:0]      restore_word;
  logic [CACHES-1:0][63:0]     restore_data;
  logic [CACHES-1:0]           restore_row_end;
  logic [CACHES-1:0]           restore_grant;
  logic [SLOTS-1:0]            restore_span_valid;
  logic [SLOTS-1:0][6:0]       restore_span_first;
  logic [SLOTS-1:0][6:0]       restore_span_last;
  logic [SLOTS-1:0]            next_span_valid;
  logic [SLOTS-1:0][6:0]       next_span_first;
  logic [SLOTS-1:0][6:0]       next_span_last;
  logic [SLOTS-1:0]            ring_read_wait;

  // Write queue contents for the read ordering
  logic [LANES*WRITE_DEPTH-1:0]       wr_queue_valid;
  logic [LANES*WRITE_DEPTH-1:0][10:0] wr_queue_addr;
  logic [LANES*WRITE_DEPTH-1:0]       wr_queue_push;
  logic [LANES-1:0][10:0]             wr_in_addr;
  logic [SLOTS-1:0]                   wr_row_end;
  logic                               wr_slot_error;

  // Overlap cache ports
  logic [CACHES-1:0]           cache_en;
  logic [CACHES-1:0]           cache_we;
  logic [CACHES-1:0][7:0]      cache_addr;
  logic [CACHES-1:0][63:0]     cache_wdata;
  logic [CACHES-1:0][63:0]     cache_rdata;

  // Clock gates
  logic regs_enable;
  logic regs_gclk;
  logic extent_enable;
  logic extent_gclk;
  logic [SLOTS-1:0] agen_enable;
  logic [SLOTS-1:0] agen_gclk;
  logic xbar_wr_enable;
  logic xbar_wr_gclk;
  logic xbar_rd_enable;
  logic xbar_rd_gclk;
  logic overlap_enable;
  logic overlap_gclk;

  // Reset synchronizers
  tsu_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_pin_n (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  tsu_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_pin_n (presetn),
    .test_mode (test_mode),
    .rst_n     (prst_n)
  );

  // APB bridge
  tsu_apb u_apb (
    .pclk        (pclk),
    .rst_n       (prst_n),
    .core_rst_n  (rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req         (req),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_strb    (req_strb),
    .ack         (ack),
    .ack_rdata   (ack_rdata)
  );

  // Descriptor table
  tsu_clock_gate u_regs_gate (
    .clk         (clk_core),
    .enable      (regs_enable | ~rst_n),
    .test_enable (scan_en),
    .gclk        (regs_gclk)
  );

  tsu_regs #(.SLOTS(SLOTS)) u_regs (
    .clk               (clk_core),
    .gclk              (regs_gclk),
    .rst_n             (rst_n),
    .clock_enable      (regs_enable),
    .req               (req),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .req_strb          (req_strb),
    .ack               (ack),
    .ack_rdata         (ack_rdata),
    .descriptor_write  (descriptor_write),
    .busy              (busy),
    .slot_error        (slot_error),
    .last_slot         (last_slot),
    .tile_w            (tile_w),
    .tile_h            (tile_h),
    .out_w             (out_w),
    .out_h             (out_h),
    .slot_stride_log2  (slot_stride_log2),
    .slot_pad          (slot_pad),
    .slot_kspan        (slot_kspan),
    .slot_reuse_x      (slot_reuse_x),
    .slot_reuse_y      (slot_reuse_y),
    .slot_icb_m1       (slot_icb_m1),
    .slot_ocb_m1       (slot_ocb_m1),
    .slot_in_w         (slot_in_w),
    .slot_in_h         (slot_in_h),
    .slot_ring_rows_m1 (slot_ring_rows_m1),
    .slot_col_base     (slot_col_base),
    .slot_col_half     (slot_col_half),
    .slot_row_base     (slot_row_base),
    .slot_row_step     (slot_row_step),
    .slot_base         (slot_base),
    .slot_stride       (slot_stride)
  );

  // Command intake and done status
  tsu_cmd #(.SLOTS(SLOTS)) u_cmd (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .cmd_valid       (cmd_valid),
    .cmd_data        (cmd_data),
    .cmd_ready       (cmd_ready),
    .done_valid      (done_valid),
    .done_data       (done_data),
    .done_ready      (done_ready),
    .last_slot       (last_slot),
    .walk_start      (walk_start),
    .walk_x0         (walk_x0),
    .walk_y0         (walk_y0),
    .walk_tcol       (walk_tcol),
    .walk_pending    (walk_pending),
    .stream_issued   (stream_issued),
    .stream_near_end (stream_near_end),
    .ring_done       (ring_done),
    .tile_in_flight  (tile_in_flight),
    .command_count   (command_count),
    .busy            (busy)
  );

  // Extent engine
  tsu_clock_gate u_extent_gate (
    .clk         (clk_core),
    .enable      (extent_enable | ~rst_n),
    .test_enable (scan_en),
    .gclk        (extent_gclk)
  );

  tsu_extent #(.SLOTS(SLOTS)) u_extent (
    .clk                   (clk_core),
    .gclk                  (extent_gclk),
    .rst_n                 (rst_n),
    .clock_enable          (extent_enable),
    .descriptor_write      (descriptor_write),
    .walk_start            (walk_start),
    .walk_x0               (walk_x0),
    .walk_y0               (walk_y0),
    .walk_tcol             (walk_tcol),
    .walk_pending          (walk_pending),
    .last_slot             (last_slot),
    .tile_w                (tile_w),
    .tile_h                (tile_h),
    .out_w                 (out_w),
    .out_h                 (out_h),
    .slot_stride_log2      (slot_stride_log2),
    .slot_pad              (slot_pad),
    .slot_kspan            (slot_kspan),
    .slot_reuse_x          (slot_reuse_x),
    .slot_reuse_y          (slot_reuse_y),
    .slot_icb_m1           (slot_icb_m1),
    .slot_in_w             (slot_in_w),
    .slot_in_h             (slot_in_h),
    .slot_ring_rows_m1     (slot_ring_rows_m1),
    .slot_col_base         (slot_col_base),
    .slot_col_half         (slot_col_half),
    .slot_row_base         (slot_row_base),
    .slot_row_step         (slot_row_step),
    .slot_base             (slot_base),
    .slot_stride           (slot_stride),
    .next_valid            (next_valid),
    .next_take             (next_take),
    .next_start            (next_start),
    .next_inc              (next_inc),
    .next_w_m1             (next_w_m1),
    .next_h_m1             (next_h_m1),
    .geom_valid            (geom_valid),
    .geom_take             (geom_take),
    .geom_width            (geom_width),
    .geom_height           (geom_height),
    .geom_ring_rows        (geom_ring_rows),
    .geom_rx               (geom_rx),
    .geom_sx               (geom_sx),
    .geom_ry               (geom_ry),
    .geom_sy               (geom_sy),
    .geom_col_save_base    (geom_col_save_base),
    .geom_col_restore_base (geom_col_restore_base),
    .geom_row_base         (geom_row_base)
  );

  // Address generators
  for (genvar s = 0; s < SLOTS; s++) begin : u_agen
    tsu_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (agen_enable[s] | ~rst_n),
      .test_enable (scan_en),
      .gclk        (agen_gclk[s])
    );

    tsu_agen #(.SLOTS(SLOTS)) u_stream (
      .gclk         (agen_gclk[s]),
      .rst_n        (rst_n),
      .clock_enable (agen_enable[s]),
      .stride0      (slot_stride[s][0]),
      .icb_m1       (slot_icb_m1[s]),
      .ocb_m1       (slot_ocb_m1[s]),
      .next_valid   (next_valid[s]),
      .next_take    (next_take[s]),
      .next_start   (next_start[s]),
      .next_inc     (next_inc[s]),
      .next_w_m1    (next_w_m1[s]),
      .next_h_m1    (next_h_m1[s]),
      .as_valid     (as_valid[s]),
      .as_addr      (as_addr[32*s +: 32]),
      .as_ready     (as_ready[s]),
      .tile_issued  (stream_issued[s]),
      .near_end     (stream_near_end[s])
    );
  end

  // Write crossbar
  tsu_clock_gate u_xbar_wr_gate (
    .clk         (clk_core),
    .enable      (xbar_wr_enable | ~rst_n),
    .test_enable (scan_en),
    .gclk        (xbar_wr_gclk)
  );

  tsu_xbar_wr #(.SLOTS(SLOTS), .LANES(LANES), .WRITE_DEPTH(WRITE_DEPTH)) u_xbar_wr (
    .clk                (clk_core),
    .gclk               (xbar_wr_gclk),
    .rst_n              (rst_n),
    .clock_enable       (xbar_wr_enable),
    .arr_wr_valid       (arr_wr_valid),
    .arr_wr_addr        (arr_wr_addr),
    .arr_wr_data        (arr_wr_data),
    .arr_wr_ready       (arr_wr_ready),
    .ring_wr_en         (ring_wr_en),
    .ring_wr_addr       (ring_wr_addr),
    .ring_wr_data       (ring_wr_data),
    .ring_wr_restore    (ring_wr_restore),
    .ring_wr_tag        (ring_wr_tag),
    .command_count      (command_count),
    .ring_hold          (ring_hold),
    .row_end_hold       (row_end_hold),
    .row_active         (row_active),
    .row_first_word     (row_first_word),
    .row_last_word      (row_last_word),
    .row_next_first_word (row_next_first_word),
    .row_next_last_word (row_next_last_word),
    .row_final          (row_final),
    .row_next_final     (row_next_final),
    .row_lead           (row_lead),
    .tile_number        (ring_tile_number),
    .plain_queued       (plain_queued),
    .restore_valid      (restore_valid),
    .restore_slot       (restore_slot),
    .restore_word       (restore_word),
    .restore_data       (restore_data),
    .restore_row_end    (restore_row_end),
    .restore_grant      (restore_grant),
    .wr_queue_valid     (wr_queue_valid),
    .wr_queue_addr      (wr_queue_addr),
    .wr_queue_push      (wr_queue_push),
    .wr_in_addr         (wr_in_addr),
    .wr_row_end         (wr_row_end),
    .wr_slot_error      (wr_slot_error)
  );

  // Read crossbar
  tsu_clock_gate u_xbar_rd_gate (
    .clk         (clk_core),
    .enable      (xbar_rd_enable | ~rst_n),
    .test_enable (scan_en),
    .gclk        (xbar_rd_gclk)
  );

  tsu_xbar_rd #(.SLOTS(SLOTS), .LANES(LANES), .WRITE_DEPTH(WRITE_DEPTH)) u_xbar_rd (
    .clk                (clk_core),
    .gclk               (xbar_rd_gclk),
    .rst_n              (rst_n),
    .clock_enable       (xbar_rd_enable),
    .arr_rd_valid       (arr_rd_valid),
    .arr_rd_addr        (arr_rd_addr),
    .arr_rd_ready       (arr_rd_ready),
    .arr_rd_rvalid      (arr_rd_rvalid),
    .arr_rd_rdata       (arr_rd_rdata),
    .ring_rd_en         (ring_rd_en),
    .ring_rd_addr       (ring_rd_addr),
    .ring_rd_data       (ring_rd_data),
    .wr_queue_valid     (wr_queue_valid),
    .wr_queue_addr      (wr_queue_addr),
    .wr_queue_push      (wr_queue_push),
    .wr_in_addr         (wr_in_addr),
    .wr_row_end         (wr_row_end),
    .wr_slot_error      (wr_slot_error),
    .restore_span_valid (restore_span_valid),
    .restore_span_first (restore_span_first),
    .restore_span_last  (restore_span_last),
    .next_span_valid    (next_span_valid),
    .next_span_first    (next_span_first),
    .next_span_last     (next_span_last),
    .ring_read_wait     (ring_read_wait),
    .slot_error         (slot_error)
  );

  // Overlap controller
  tsu_clock_gate u_overlap_gate (
    .clk         (clk_core),
    .enable      (overlap_enable | ~rst_n),
    .test_enable (scan_en),
    .gclk        (overlap_gclk)
  );

  tsu_overlap #(.SLOTS(SLOTS)) u_overlap (
    .clk                   (clk_core),
    .gclk                  (overlap_gclk),
    .rst_n                 (rst_n),
    .clock_enable          (overlap_enable),
    .last_slot             (last_slot),
    .slot_reuse_x          (slot_reuse_x),
    .slot_reuse_y          (slot_reuse_y),
    .tile_in_flight        (tile_in_flight),
    .walk_start            (walk_start),
    .command_count         (command_count),
    .geom_valid            (geom_valid),
    .geom_width            (geom_width),
    .geom_height           (geom_height),
    .geom_ring_rows        (geom_ring_rows),
    .geom_rx               (geom_rx),
    .geom_sx               (geom_sx),
    .geom_ry               (geom_ry),
    .geom_sy               (geom_sy),
    .geom_col_save_base    (geom_col_save_base),
    .geom_col_restore_base (geom_col_restore_base),
    .geom_row_base         (geom_row_base),
    .geom_take             (geom_take),
    .ring_done             (ring_done),
    .ring_wr_en            (ring_wr_en),
    .ring_wr_addr          (ring_wr_addr),
    .ring_wr_data          (ring_wr_data),
    .ring_wr_restore       (ring_wr_restore),
    .ring_wr_tag           (ring_wr_tag),
    .plain_queued          (plain_queued),
    .ring_tile_number      (ring_tile_number),
    .ring_hold             (ring_hold),
    .row_end_hold          (row_end_hold),
    .row_active            (row_active),
    .row_first_word        (row_first_word),
    .row_last_word         (row_last_word),
    .row_next_first_word   (row_next_first_word),
    .row_next_last_word    (row_next_last_word),
    .row_lead              (row_lead),
    .row_final             (row_final),
    .row_next_final        (row_next_final),
    .restore_valid         (restore_valid),
    .restore_slot          (restore_slot),
    .restore_word          (restore_word),
    .restore_data          (restore_data),
    .restore_row_end       (restore_row_end),
    .restore_grant         (restore_grant),
    .restore_span_valid    (restore_span_valid),
    .restore_span_first    (restore_span_first),
    .restore_span_last     (restore_span_last),
    .next_span_valid       (next_span_valid),
    .next_span_first       (next_span_first),
    .next_span_last        (next_span_last),
    .ring_read_wait        (ring_read_wait),
    .cache_en              (cache_en),
    .cache_we              (cache_we),
    .cache_addr            (cache_addr),
    .cache_wdata           (cache_wdata),
    .cache_rdata           (cache_rdata)
  );

  // Ring buffers on the ungated clock
  for (genvar s = 0; s < SLOTS; s++) begin : u_ring
    tsu_ring_ram u_ram (
      .clk     (clk_core),
      .wr_en   (ring_wr_en[s]),
      .wr_addr (ring_wr_addr[s]),
      .wr_data (ring_wr_data[s]),
      .rd_en   (ring_rd_en[s]),
      .rd_addr (ring_rd_addr[s]),
      .rd_data (ring_rd_data[s])
    );
  end

  // Overlap caches on the ungated clock
  for (genvar c = 0; c < CACHES; c++) begin : u_cache
    tsu_cache_ram u_ram (
      .clk   (clk_core),
      .en    (cache_en[c]),
      .we    (cache_we[c]),
      .addr  (cache_addr[c]),
      .wdata (cache_wdata[c]),
      .rdata (cache_rdata[c])
    );
  end

  // Chains are stitched after synthesis
  assign scan_out = 17'h0;

endmodule
