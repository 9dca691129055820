// Extent walk, ring geometry and stream parameters

module tsu_extent #(
  parameter int SLOTS = 8
) (
  input  logic                        clk,
  input  logic                        gclk,
  input  logic                        rst_n,
  output logic                        clock_enable,

  input  logic                        descriptor_write,

  input  logic                        walk_start,
  input  logic [15:0]                 walk_x0,
  input  logic [15:0]                 walk_y0,
  input  logic [7:0]                  walk_tcol,
  output logic                        walk_pending,

  /* verilator lint_off UNUSEDSIGNAL */
  // Already clamped below SLOTS
  input  logic [3:0]                  last_slot,
  /* verilator lint_on UNUSEDSIGNAL */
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
  output logic [SLOTS-1:0][3:1][31:0] next_inc,
  output logic [SLOTS-1:0][15:0]      next_w_m1,
  output logic [SLOTS-1:0][15:0]      next_h_m1,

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

  localparam int SLOT_BITS = $clog2(SLOTS);

  // Output range of one direction: a and r may carry a pending +1
  typedef struct packed {
    logic signed [15:0] a;
    logic               a_plus;
    logic signed [15:0] b;
    logic signed [15:0] l;
    logic signed [15:0] r;
    logic               r_plus;
  } range_t;

  // Per-slot constants of one direction, prepared a cycle ahead of the step
  typedef struct packed {
    logic [3:0]         shift;
    logic signed [4:0]  start_offset;
    logic signed [4:0]  start_offset_plus;
    logic signed [16:0] end_offset;
    logic signed [17:0] end_excess;
    logic [15:0]        size_m1;
  } step_t;

  typedef struct packed {
    logic signed [15:0] ws;
    logic signed [15:0] we;
    logic signed [15:0] lw;
    logic signed [15:0] rw;
  } window_t;

  typedef logic [31:0] word_t;

  // Select the shifted coordinate with a one-hot stride to keep the select shallow
  function automatic logic signed [19:0] scaled(logic signed [15:0] value, logic [3:0] shift);
    logic signed [19:0] wide;
    logic signed [19:0] result;
    wide = 20'(value);
    result = '0;
    for (int k = 0; k < 4; k++) begin
      result = result | ((wide <<< k) & {20{shift[k]}});
    end
    return result;
  endfunction

  function automatic step_t prepare(logic [1:0] shift, logic [3:0] pad, logic [15:0] kspan,
                                    logic [15:0] size);
    step_t k;
    k.shift = 4'b0001 << shift;
    k.start_offset = -5'(pad);
    k.start_offset_plus = 5'(5'd1 << shift) - 5'(pad);
    k.end_offset = 17'(kspan) - 17'(pad);
    k.end_excess = 18'(kspan) - 18'(pad) - 18'(size) + 18'sd1;
    k.size_m1 = size - 16'd1;
    return k;
  endfunction

  // One walk step: shift select, one add, clamp
  /* verilator lint_off UNUSEDSIGNAL */
  // Only the sign and the low 16 bits of each sum are used
  function automatic window_t window_of(range_t r, step_t k);
    window_t w;
    logic signed [19:0] start_sum;
    logic signed [19:0] end_sum;
    logic signed [19:0] end_over;
    logic signed [19:0] left_sum;
    logic signed [19:0] left_over;
    logic signed [19:0] right_sum;
    start_sum = scaled(r.a, k.shift) + 20'(r.a_plus ? k.start_offset_plus : k.start_offset);
    end_sum = scaled(r.b, k.shift) + 20'(k.end_offset);
    end_over = scaled(r.b, k.shift) + 20'(k.end_excess);
    left_sum = scaled(r.l, k.shift) + 20'(k.end_offset);
    left_over = scaled(r.l, k.shift) + 20'(k.end_excess);
    right_sum = scaled(r.r, k.shift) + 20'(r.r_plus ? k.start_offset_plus : k.start_offset);
    w.ws = start_sum[19] ? 16'sd0 : start_sum[15:0];
    w.we = end_over[19] ? end_sum[15:0] : k.size_m1;
    w.lw = left_over[19] ? left_sum[15:0] : k.size_m1;
    w.rw = right_sum[19] ? 16'sd0 : right_sum[15:0];
    return w;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Ranges of the slot before: halos reused there shrink its output range
  function automatic range_t range_before(window_t w, logic reuse, logic first);
    range_t r;
    r.b = w.we;
    r.l = w.lw;
    r.a = (reuse && !first) ? w.lw : w.ws;
    r.a_plus = reuse && !first;
    r.r = reuse ? w.we : w.rw;
    r.r_plus = reuse;
    return r;
  endfunction

  // Halo size limited to 0 .. limit
  function automatic logic [15:0] halo_clamp(logic signed [16:0] size, logic [15:0] limit);
    if (size[16]) begin
      return 16'h0;
    end else if (size[15:0] > limit) begin
      return limit;
    end else begin
      return size[15:0];
    end
  endfunction

  function automatic int rows_after(int rows, int levels);
    int n;
    n = rows;
    for (int l = 0; l < levels; l++) begin
      n = 2 * (n / 3) + n % 3;
    end
    return n;
  endfunction

  // Position of the tile in the image
  logic                     first_col;
  logic                     first_row;
  logic                     last_col;
  logic                     last_row;
  logic [7:0]               tcol;

  // Descriptor fetch and step constants
  logic [SLOT_BITS-1:0]     fetch_slot;
  logic [1:0]               fetch_shift;
  logic [3:0]               fetch_pad;
  logic [15:0]              fetch_kspan;
  logic [15:0]              fetch_in_w;
  logic [15:0]              fetch_in_h;
  logic                     fetch_reuse_x;
  logic                     fetch_reuse_y;
  logic                     step_valid;
  logic [SLOT_BITS-1:0]     step_slot;
  step_t                    step_x;
  step_t                    step_y;

  // Walk state and its windows
  range_t                   range_x;
  range_t                   range_y;
  window_t                  window_x;
  window_t                  window_y;
  logic                     window_valid;
  logic [SLOT_BITS-1:0]     window_slot;
  window_t                  win_x;
  window_t                  win_y;

  // Fields of the window's slot for the multipliers
  word_t                    field_base;
  word_t                    field_stride0;
  word_t                    field_stride1;
  word_t                    field_stride2;
  word_t                    field_stride3;
  logic [7:0]               field_icb_m1;

  // Fields of the ring below the window's slot for the geometry
  logic                     ring_valid;
  logic [SLOT_BITS-1:0]     ring_slot;
  logic                     ring_reuse_x;
  logic                     ring_reuse_y;
  logic [3:0]               ring_rows_m1;
  logic [7:0]               ring_col_base;
  logic [7:0]               ring_col_half;
  logic [7:0]               ring_row_base;
  logic [7:0]               ring_row_step;

  // Geometry stages
  logic                     geo_valid;
  logic [SLOT_BITS-1:0]     geo_slot;
  logic [15:0]              geo_width;
  logic [15:0]              geo_height;
  logic signed [16:0]       geo_rx;
  logic signed [16:0]       geo_sx;
  logic signed [16:0]       geo_ry;
  logic signed [16:0]       geo_sy;
  logic [4:0]               geo_ring_rows;
  logic [7:0]               geo_col_save_base;
  logic [7:0]               geo_col_restore_base;
  logic [7:0]               geo_row_offset;
  logic [7:0]               geo_row_base;

  // Multiplier stages
  localparam int START_ROWS = 33;
  localparam int START_LEVELS1 = 4;
  localparam int START_ROWS1 = rows_after(START_ROWS, START_LEVELS1);
  localparam int START_LEVELS2 = 4;
  localparam int COLUMN_ROWS = 18;
  localparam int COLUMN_LEVELS1 = 2;
  localparam int COLUMN_ROWS1 = rows_after(COLUMN_ROWS, COLUMN_LEVELS1);
  localparam int COLUMN_LEVELS2 = 5;
  localparam int ROW_ROWS = 20;
  localparam int ROW_LEVELS1 = 2;
  localparam int ROW_ROWS1 = rows_after(ROW_ROWS, ROW_LEVELS1);
  localparam int ROW_LEVELS2 = 5;
  localparam int CHANNEL_ROWS = 9;
  localparam int CHANNEL_LEVELS1 = 4;

  logic                     m1_valid;
  logic [SLOT_BITS-1:0]     m1_slot;
  word_t                    m1_start [START_ROWS1];
  word_t                    m1_column [COLUMN_ROWS1];
  word_t                    m1_row [ROW_ROWS1];
  word_t                    m1_channel [2];
  word_t                    m1_stride1;
  logic [15:0]              m1_w_m1;
  logic [15:0]              m1_h_m1;

  logic                     m2_valid;
  logic [SLOT_BITS-1:0]     m2_slot;
  word_t                    m2_start [2];
  word_t                    m2_column [2];
  word_t                    m2_total [2];
  word_t                    m2_inc1 [2];
  logic [15:0]              m2_w_m1;
  logic [15:0]              m2_h_m1;

  // Sequence the walk from slot LAST_SLOT down to 0
  //
  // The fetch and step registers are kept primed with slots LAST_SLOT - 1 and LAST_SLOT, so
  // the walk starts in the cycle after the command is taken. They are primed again after every
  // walk and every register write, and they load every cycle while the core is in reset, so
  // that they are primed with the reset values when the reset ends.
  logic                     prime_wanted;
  logic                     prime_fetch;
  logic                     prime_step;
  logic                     primed;
  logic                     walk_end;
  logic [SLOT_BITS-1:0]     first_slot;

  assign first_slot = SLOT_BITS'(last_slot);
  assign walk_end = step_valid && step_slot == '0;
  assign primed = !prime_wanted && !prime_fetch && !prime_step;

  // A walk waits while the registers are primed, and priming waits while a walk steps
  logic                     walk_waiting;
  logic                     walk_go;

  assign walk_go = (walk_start || walk_waiting) && primed;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      prime_wanted <= 1'b0;
      prime_fetch <= 1'b0;
      prime_step <= 1'b0;
      walk_waiting <= 1'b0;
      step_valid <= 1'b0;
      window_valid <= 1'b0;
      ring_valid <= 1'b0;
      geo_valid <= 1'b0;
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
    end else begin
      prime_wanted <= (prime_wanted && step_valid) || descriptor_write || walk_end;
      prime_fetch <= prime_wanted && !step_valid;
      prime_step <= prime_fetch;
      walk_waiting <= (walk_start || walk_waiting) && !walk_go;
      step_valid <= walk_go || (step_valid && !walk_end);
      window_valid <= step_valid;
      ring_valid <= step_valid && step_slot != '0;
      geo_valid <= ring_valid;
      m1_valid <= window_valid;
      m2_valid <= m1_valid;
    end
  end

  // Fetch the fields of the slot after the next step
  logic                     fetch_load;
  logic [SLOT_BITS-1:0]     fetch_next;

  assign fetch_load = !rst_n || prime_fetch || prime_step || (step_valid && step_slot != '0);
  assign fetch_next = (!rst_n || prime_fetch) ? first_slot : fetch_slot - 1'b1;

  always_ff @(posedge gclk) begin
    if (fetch_load) begin
      fetch_slot <= fetch_next;
      fetch_shift <= slot_stride_log2[fetch_next];
      fetch_pad <= slot_pad[fetch_next];
      fetch_kspan <= slot_kspan[fetch_next];
      fetch_in_w <= slot_in_w[fetch_next];
      fetch_in_h <= slot_in_h[fetch_next];
      fetch_reuse_x <= slot_reuse_x[fetch_next];
      fetch_reuse_y <= slot_reuse_y[fetch_next];
    end
  end

  // Prepare the step constants
  always_ff @(posedge gclk) begin
    if (!rst_n || prime_step || (step_valid && step_slot != '0)) begin
      step_slot <= fetch_slot;
      step_x <= prepare(fetch_shift, fetch_pad, fetch_kspan, fetch_in_w);
      step_y <= prepare(fetch_shift, fetch_pad, fetch_kspan, fetch_in_h);
    end
  end

  // Start the tile's ranges from its position in the image
  //
  // The tile and image sizes minus one are registered while priming, so that the ranges
  // take one adder each in the cycle of walk_start.
  logic [15:0]        tile_w_m1;
  logic [15:0]        tile_h_m1;
  logic [15:0]        out_w_m1;
  logic [15:0]        out_h_m1;
  /* verilator lint_off UNUSEDSIGNAL */
  // Only the sign of each difference is used
  logic signed [17:0] x_over;
  logic signed [17:0] y_over;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]        x_last;
  logic [15:0]        y_last;

  always_ff @(posedge gclk) begin
    if (!rst_n || prime_fetch) begin
      tile_w_m1 <= tile_w - 16'd1;
      tile_h_m1 <= tile_h - 16'd1;
      out_w_m1 <= out_w - 16'd1;
      out_h_m1 <= out_h - 16'd1;
    end
  end

  assign x_over = 18'(walk_x0) + 18'(tile_w_m1) - 18'(out_w_m1);
  assign y_over = 18'(walk_y0) + 18'(tile_h_m1) - 18'(out_h_m1);
  assign x_last = x_over[17] ? walk_x0 + tile_w_m1 : out_w_m1;
  assign y_last = y_over[17] ? walk_y0 + tile_h_m1 : out_h_m1;

  always_ff @(posedge gclk) begin
    if (walk_start) begin
      first_col <= walk_x0 == 16'h0;
      first_row <= walk_y0 == 16'h0;
      last_col <= !x_over[17];
      last_row <= !y_over[17];
      tcol <= walk_tcol;
    end
  end

  // Walk one slot per cycle
  assign window_x = window_of(range_x, step_x);
  assign window_y = window_of(range_y, step_y);

  always_ff @(posedge gclk) begin
    if (walk_start) begin
      range_x.a <= walk_x0;
      range_x.a_plus <= 1'b0;
      range_x.b <= x_last;
      range_x.l <= walk_x0 - 16'd1;
      range_x.r <= walk_x0 + tile_w;
      range_x.r_plus <= 1'b0;
      range_y.a <= walk_y0;
      range_y.a_plus <= 1'b0;
      range_y.b <= y_last;
      range_y.l <= walk_y0 - 16'd1;
      range_y.r <= walk_y0 + tile_h;
      range_y.r_plus <= 1'b0;
    end else if (step_valid) begin
      range_x <= range_before(window_x, fetch_reuse_x, first_col);
      range_y <= range_before(window_y, fetch_reuse_y, first_row);
    end
  end

  // Register the windows with the slot's own fields and the fields of the ring below it
  logic [SLOTS-1:0][31:0] slot_stride0;
  logic [SLOTS-1:0][31:0] slot_stride1;
  logic [SLOTS-1:0][31:0] slot_stride2;
  logic [SLOTS-1:0][31:0] slot_stride3;

  for (genvar s = 0; s < SLOTS; s++) begin : strides
    assign slot_stride0[s] = slot_stride[s][0];
    assign slot_stride1[s] = slot_stride[s][1];
    assign slot_stride2[s] = slot_stride[s][2];
    assign slot_stride3[s] = slot_stride[s][3];
  end

  always_ff @(posedge gclk) begin
    logic [SLOT_BITS-1:0] below;
    below = step_slot - 1'b1;
    if (step_valid) begin
      window_slot <= step_slot;
      win_x <= window_x;
      win_y <= window_y;
      field_base <= slot_base[step_slot];
      field_stride0 <= slot_stride0[step_slot];
      field_stride1 <= slot_stride1[step_slot];
      field_stride2 <= slot_stride2[step_slot];
      field_stride3 <= slot_stride3[step_slot];
      field_icb_m1 <= slot_icb_m1[step_slot];
      ring_slot <= below;
      ring_reuse_x <= slot_reuse_x[below];
      ring_reuse_y <= slot_reuse_y[below];
      ring_rows_m1 <= slot_ring_rows_m1[below];
      ring_col_base <= slot_col_base[below];
      ring_col_half <= slot_col_half[below];
      ring_row_base <= slot_row_base[below];
      ring_row_step <= slot_row_step[below];
    end
  end

  // Derive the ring geometry from the window of the slot above the ring
  always_ff @(posedge gclk) begin
    if (ring_valid) begin
      geo_slot <= ring_slot;
      geo_width <= win_x.we - win_x.ws + 16'd1;
      geo_height <= win_y.we - win_y.ws + 16'd1;
      geo_rx <= (ring_reuse_x && !first_col) ? 17'(win_x.lw) - 17'(win_x.ws) + 17'sd1 : 17'sd0;
      geo_sx <= (ring_reuse_x && !last_col) ? 17'(win_x.we) - 17'(win_x.rw) + 17'sd1 : 17'sd0;
      geo_ry <= (ring_reuse_y && !first_row) ? 17'(win_y.lw) - 17'(win_y.ws) + 17'sd1 : 17'sd0;
      geo_sy <= (ring_reuse_y && !last_row) ? 17'(win_y.we) - 17'(win_y.rw) + 17'sd1 : 17'sd0;
      geo_ring_rows <= 5'(ring_rows_m1) + 5'd1;
      geo_col_save_base <= ring_col_base + (tcol[0] ? ring_col_half : 8'h0);
      geo_col_restore_base <= ring_col_base + (tcol[0] ? 8'h0 : ring_col_half);
      geo_row_offset <= tcol * ring_row_step;
      geo_row_base <= ring_row_base;
    end
  end

  // Hold each ring's geometry until the overlap controller takes it
  always_ff @(posedge gclk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (geo_valid && geo_slot == SLOT_BITS'(s)) begin
        geom_width[s] <= geo_width[7:0];
        geom_height[s] <= geo_height;
        geom_ring_rows[s] <= geo_ring_rows;
        geom_rx[s] <= 8'(halo_clamp(geo_rx, geo_width));
        geom_sx[s] <= 8'(halo_clamp(geo_sx, geo_width));
        geom_ry[s] <= 8'(halo_clamp(geo_ry, geo_height));
        geom_sy[s] <= 8'(halo_clamp(geo_sy, geo_height));
        geom_col_save_base[s] <= geo_col_save_base;
        geom_col_restore_base[s] <= geo_col_restore_base;
        geom_row_base[s] <= geo_row_base + geo_row_offset;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      geom_valid <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (geo_valid && geo_slot == SLOT_BITS'(s)) begin
          geom_valid[s] <= 1'b1;
        end else if (geom_take[s]) begin
          geom_valid[s] <= 1'b0;
        end
      end
    end
  end

  // First multiplier stage: partial products and the first carry-save levels
  //   start   = BASE + ws * STRIDE1 + ws_y * STRIDE2
  //   column  = STRIDE2 - (W - 1) * STRIDE1            (inc2 once the channel term is added)
  //   row     = STRIDE3 - STRIDE2 - (H - 1) * STRIDE2  (inc3 - inc2)
  //   channel = -ICB_M1 * STRIDE0
  // A product with a negated stride n * -S is formed as the rows of n * ~S plus n itself,
  // so that no adder sits in front of the partial products.
  logic [15:0] w_m1;
  logic [15:0] h_m1;
  word_t start_tree [START_LEVELS1 + 1][START_ROWS] /* verilator split_var */;
  word_t column_tree [COLUMN_LEVELS1 + 1][COLUMN_ROWS] /* verilator split_var */;
  word_t row_tree [ROW_LEVELS1 + 1][ROW_ROWS] /* verilator split_var */;
  word_t channel_tree [CHANNEL_LEVELS1 + 1][CHANNEL_ROWS] /* verilator split_var */;

  assign w_m1 = win_x.we - win_x.ws;
  assign h_m1 = win_y.we - win_y.ws;

  for (genvar j = 0; j < 16; j++) begin : partial
    assign start_tree[0][j] = win_x.ws[j] ? field_stride1 << j : 32'h0;
    assign start_tree[0][16 + j] = win_y.ws[j] ? field_stride2 << j : 32'h0;
    assign column_tree[0][j] = w_m1[j] ? ~field_stride1 << j : 32'h0;
    assign row_tree[0][j] = h_m1[j] ? ~field_stride2 << j : 32'h0;
  end
  for (genvar j = 0; j < 8; j++) begin : channel_partial
    assign channel_tree[0][j] = field_icb_m1[j] ? ~field_stride0 << j : 32'h0;
  end
  assign start_tree[0][32] = field_base;
  assign column_tree[0][16] = 32'(w_m1);
  assign column_tree[0][17] = field_stride2;
  assign row_tree[0][16] = 32'(h_m1);
  assign row_tree[0][17] = field_stride3;
  assign row_tree[0][18] = ~field_stride2;
  assign row_tree[0][19] = 32'd1;
  assign channel_tree[0][8] = 32'(field_icb_m1);

  // Each carry-save level turns every three rows into two
  for (genvar l = 0; l < START_LEVELS1; l++) begin : start_level
    localparam int N = rows_after(START_ROWS, l);
    for (genvar g = 0; g < N / 3; g++) begin : adder
      assign start_tree[l + 1][2 * g] = start_tree[l][3 * g] ^ start_tree[l][3 * g + 1] ^ start_tree[l][3 * g + 2];
      assign start_tree[l + 1][2 * g + 1] = ((start_tree[l][3 * g] & start_tree[l][3 * g + 1])
                                           | (start_tree[l][3 * g + 2] & (start_tree[l][3 * g] | start_tree[l][3 * g + 1]))) << 1;
    end
    for (genvar g = 0; g < N % 3; g++) begin : pass
      assign start_tree[l + 1][2 * (N / 3) + g] = start_tree[l][3 * (N / 3) + g];
    end
    for (genvar g = rows_after(N, 1); g < START_ROWS; g++) begin : unused
      assign start_tree[l + 1][g] = 32'h0;
    end
  end

  for (genvar l = 0; l < COLUMN_LEVELS1; l++) begin : column_level
    localparam int N = rows_after(COLUMN_ROWS, l);
    for (genvar g = 0; g < N / 3; g++) begin : adder
      assign column_tree[l + 1][2 * g] = column_tree[l][3 * g] ^ column_tree[l][3 * g + 1] ^ column_tree[l][3 * g + 2];
      assign column_tree[l + 1][2 * g + 1] = ((column_tree[l][3 * g] & column_tree[l][3 * g + 1])
                                            | (column_tree[l][3 * g + 2] & (column_tree[l][3 * g] | column_tree[l][3 * g + 1]))) << 1;
    end
    for (genvar g = 0; g < N % 3; g++) begin : pass
      assign column_tree[l + 1][2 * (N / 3) + g] = column_tree[l][3 * (N / 3) + g];
    end
    for (genvar g = rows_after(N, 1); g < COLUMN_ROWS; g++) begin : unused
      assign column_tree[l + 1][g] = 32'h0;
    end
  end

  for (genvar l = 0; l < ROW_LEVELS1; l++) begin : row_level
    localparam int N = rows_after(ROW_ROWS, l);
    for (genvar g = 0; g < N / 3; g++) begin : adder
      assign row_tree[l + 1][2 * g] = row_tree[l][3 * g] ^ row_tree[l][3 * g + 1] ^ row_tree[l][3 * g + 2];
      assign row_tree[l + 1][2 * g + 1] = ((row_tree[l][3 * g] & row_tree[l][3 * g + 1])
                                         | (row_tree[l][3 * g + 2] & (row_tree[l][3 * g] | row_tree[l][3 * g + 1]))) << 1;
    end
    for (genvar g = 0; g < N % 3; g++) begin : pass
      assign row_tree[l + 1][2 * (N / 3) + g] = row_tree[l][3 * (N / 3) + g];
    end
    for (genvar g = rows_after(N, 1); g < ROW_ROWS; g++) begin : unused
      assign row_tree[l + 1][g] = 32'h0;
    end
  end

  for (genvar l = 0; l < CHANNEL_LEVELS1; l++) begin : channel_level
    localparam int N = rows_after(CHANNEL_ROWS, l);
    for (genvar g = 0; g < N / 3; g++) begin : adder
      assign channel_tree[l + 1][2 * g] = channel_tree[l][3 * g] ^ channel_tree[l][3 * g + 1] ^ channel_tree[l][3 * g + 2];
      assign channel_tree[l + 1][2 * g + 1] = ((channel_tree[l][3 * g] & channel_tree[l][3 * g + 1])
                                             | (channel_tree[l][3 * g + 2] & (channel_tree[l][3 * g] | channel_tree[l][3 * g + 1]))) << 1;
    end
    for (genvar g = 0; g < N % 3; g++) begin : pass
      assign channel_tree[l + 1][2 * (N / 3) + g] = channel_tree[l][3 * (N / 3) + g];
    end
    for (genvar g = rows_after(N, 1); g < CHANNEL_ROWS; g++) begin : unused
      assign channel_tree[l + 1][g] = 32'h0;
    end
  end

  for (genvar i = 0; i < START_ROWS1; i++) begin : start_hold
    always_ff @(posedge gclk) begin
      if (window_valid) begin
        m1_start[i] <= start_tree[START_LEVELS1][i];
      end
    end
  end

  for (genvar i = 0; i < COLUMN_ROWS1; i++) begin : column_hold
    always_ff @(posedge gclk) begin
      if (window_valid) begin
        m1_column[i] <= column_tree[COLUMN_LEVELS1][i];
      end
    end
  end

  for (genvar i = 0; i < ROW_ROWS1; i++) begin : row_hold
    always_ff @(posedge gclk) begin
      if (window_valid) begin
        m1_row[i] <= row_tree[ROW_LEVELS1][i];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (window_valid) begin
      m1_slot <= window_slot;
      m1_channel[0] <= channel_tree[CHANNEL_LEVELS1][0];
      m1_channel[1] <= channel_tree[CHANNEL_LEVELS1][1];
      m1_stride1 <= field_stride1;
      m1_w_m1 <= w_m1;
      m1_h_m1 <= h_m1;
    end
  end

  // Second multiplier stage: finish the carry-save trees down to two rows
  localparam int START_IN2 = START_ROWS1;
  localparam int COLUMN_IN2 = COLUMN_ROWS1 + 2;
  localparam int ROW_IN2 = ROW_ROWS1;
  word_t start_tree2 [START_LEVELS2 + 1][START_IN2] /* verilator split_var */;
  word_t column_tree2 [COLUMN_LEVELS2 + 1][COLUMN_IN2] /* verilator split_var */;
  word_t row_tree2 [ROW_LEVELS2 + 1][ROW_IN2] /* verilator split_var */;
  word_t inc1_sum;
  word_t inc1_carry;
  word_t total_sum;
  word_t total_carry;
  word_t total_sum2;
  word_t total_carry2;

  for (genvar i = 0; i < START_IN2; i++) begin : start_in2
    assign start_tree2[0][i] = m1_start[i];
  end
  for (genvar i = 0; i < COLUMN_ROWS1; i++) begin : column_in2
    assign column_tree2[0][i] = m1_column[i];
  end
  assign column_tree2[0][COLUMN_ROWS1] = m1_channel[0];
  assign column_tree2[0][COLUMN_ROWS1 + 1] = m1_channel[1];
  for (genvar i = 0; i < ROW_IN2; i++) begin : row_in2
    assign row_tree2[0][i] = m1_row[i];
  end

  for (genvar l = 0; l < START_LEVELS2; l++) begin : start_level2
    localparam int N = rows_after(START_IN2, l);
    for (genvar g = 0; g < N / 3; g++) begin : adder
      assign start_tree2[l + 1][2 * g] = start_tree2[l][3 * g] ^ start_tree2[l][3 * g + 1] ^ start_tree2[l][3 * g + 2];
      assign start_tree2[l + 1][2 * g + 1] = ((start_tree2[l][3 * g] & start_tree2[l][3 * g + 1])
                                            | (start_tree2[l][3 * g + 2] & (start_tree2[l][3 * g] | start_tree2[l][3 * g + 1]))) << 1;
    end
    for (genvar g = 0; g < N % 3; g++) begin : pass
      assign start_tree2[l + 1][2 * (N / 3) + g] = start_tree2[l][3 * (N / 3) + g];
    end
    for (genvar g = rows_after(N, 1); g < START_IN2; g++) begin : unused
      assign start_tree2[l + 1][g] = 32'h0;
    end
  end

  for (genvar l = 0; l < COLUMN_LEVELS2; l++) begin : column_level2
    localparam int N = rows_after(COLUMN_IN2, l);
    for (genvar g = 0; g < N / 3; g++) begin : adder
      assign column_tree2[l + 1][2 * g] = column_tree2[l][3 * g] ^ column_tree2[l][3 * g + 1] ^ column_tree2[l][3 * g + 2];
      assign column_tree2[l + 1][2 * g + 1] = ((column_tree2[l][3 * g] & column_tree2[l][3 * g + 1])
                                             | (column_tree2[l][3 * g + 2] & (column_tree2[l][3 * g] | column_tree2[l][3 * g + 1]))) << 1;
    end
    for (genvar g = 0; g < N % 3; g++) begin : pass
      assign column_tree2[l + 1][2 * (N / 3) + g] = column_tree2[l][3 * (N / 3) + g];
    end
    for (genvar g = rows_after(N, 1); g < COLUMN_IN2; g++) begin : unused
      assign column_tree2[l + 1][g] = 32'h0;
    end
  end

  for (genvar l = 0; l < ROW_LEVELS2; l++) begin : row_level2
    localparam int N = rows_after(ROW_IN2, l);
    for (genvar g = 0; g < N / 3; g++) begin : adder
      assign row_tree2[l + 1][2 * g] = row_tree2[l][3 * g] ^ row_tree2[l][3 * g + 1] ^ row_tree2[l][3 * g + 2];
      assign row_tree2[l + 1][2 * g + 1] = ((row_tree2[l][3 * g] & row_tree2[l][3 * g + 1])
                                          | (row_tree2[l][3 * g + 2] & (row_tree2[l][3 * g] | row_tree2[l][3 * g + 1]))) << 1;
    end
    for (genvar g = 0; g < N % 3; g++) begin : pass
      assign row_tree2[l + 1][2 * (N / 3) + g] = row_tree2[l][3 * (N / 3) + g];
    end
    for (genvar g = rows_after(N, 1); g < ROW_IN2; g++) begin : unused
      assign row_tree2[l + 1][g] = 32'h0;
    end
  end

  // inc1 = STRIDE1 - ICB_M1 * STRIDE0 from the channel term
  assign inc1_sum = m1_stride1 ^ m1_channel[0] ^ m1_channel[1];
  assign inc1_carry = ((m1_stride1 & m1_channel[0]) | (m1_channel[1] & (m1_stride1 | m1_channel[0]))) << 1;

  // inc3 = column + row, still in carry-save form
  word_t column_final [2];
  word_t row_final [2];

  assign column_final[0] = column_tree2[COLUMN_LEVELS2][0];
  assign column_final[1] = column_tree2[COLUMN_LEVELS2][1];
  assign row_final[0] = row_tree2[ROW_LEVELS2][0];
  assign row_final[1] = row_tree2[ROW_LEVELS2][1];
  assign total_sum = column_final[0] ^ column_final[1] ^ row_final[0];
  assign total_carry = ((column_final[0] & column_final[1]) | (row_final[0] & (column_final[0] | column_final[1]))) << 1;
  assign total_sum2 = total_sum ^ total_carry ^ row_final[1];
  assign total_carry2 = ((total_sum & total_carry) | (row_final[1] & (total_sum | total_carry))) << 1;

  always_ff @(posedge gclk) begin
    if (m1_valid) begin
      m2_slot <= m1_slot;
      m2_start[0] <= start_tree2[START_LEVELS2][0];
      m2_start[1] <= start_tree2[START_LEVELS2][1];
      m2_column[0] <= column_final[0];
      m2_column[1] <= column_final[1];
      m2_total[0] <= total_sum2;
      m2_total[1] <= total_carry2;
      m2_inc1[0] <= inc1_sum;
      m2_inc1[1] <= inc1_carry;
      m2_w_m1 <= m1_w_m1;
      m2_h_m1 <= m1_h_m1;
    end
  end

  // Third stage: final adds into the slot's next-tile registers
  word_t start_sum;
  word_t inc1_total;
  word_t inc2_total;
  word_t inc3_total;

  assign start_sum = m2_start[0] + m2_start[1];
  assign inc1_total = m2_inc1[0] + m2_inc1[1];
  assign inc2_total = m2_column[0] + m2_column[1];
  assign inc3_total = m2_total[0] + m2_total[1];

  for (genvar s = 0; s < SLOTS; s++) begin : next_tile
    always_ff @(posedge gclk) begin
      if (m2_valid && m2_slot == SLOT_BITS'(s)) begin
        next_start[s] <= start_sum;
        next_inc[s][1] <= inc1_total;
        next_inc[s][2] <= inc2_total;
        next_inc[s][3] <= inc3_total;
        next_w_m1[s] <= m2_w_m1;
        next_h_m1[s] <= m2_h_m1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (m2_valid && m2_slot == SLOT_BITS'(s)) begin
          next_valid[s] <= 1'b1;
        end else if (next_take[s]) begin
          next_valid[s] <= 1'b0;
        end
      end
    end
  end

  // A tile waits from its walk until every generator has taken it, and none is taken while priming
  assign walk_pending = !primed || walk_waiting || step_valid || window_valid || m1_valid || m2_valid || (|next_valid);
  assign clock_enable = walk_start || descriptor_write || !primed || walk_waiting || step_valid || window_valid || ring_valid
                        || geo_valid || m1_valid || m2_valid;

endmodule
