// Address generator of one slot

module tsu_agen #(
  parameter int SLOTS = 8
) (
  input  logic             gclk,
  input  logic             rst_n,
  output logic             clock_enable,

  input  logic [31:0]      stride0,
  input  logic [7:0]       icb_m1,
  input  logic [7:0]       ocb_m1,

  input  logic             next_valid,
  output logic             next_take,
  input  logic [31:0]      next_start,
  input  logic [3:1][31:0] next_inc,
  input  logic [15:0]      next_w_m1,
  input  logic [15:0]      next_h_m1,

  output logic             as_valid,
  output logic [31:0]      as_addr,
  input  logic             as_ready,

  output logic             tile_issued,
  output logic             near_end
);

  // Loop counters count down to zero, innermost first
  typedef struct packed {
    logic [7:0]  i;
    logic [15:0] x;
    logic [15:0] y;
    logic [7:0]  o;
  } count_t;

  // Which increment leads from a position to the next one
  function automatic logic [2:0] step_of(count_t left);
    if (left.i != '0) begin
      return 3'd0;
    end else if (left.x != '0) begin
      return 3'd1;
    end else if (left.y != '0) begin
      return 3'd2;
    end else if (left.o != '0) begin
      return 3'd3;
    end else begin
      return 3'd4;
    end
  endfunction

  // The outermost counter never reloads: the tile ends when it reaches zero
  // The channel step is the descriptor's STRIDE0, which stays fixed while a tile is in flight
  function automatic logic [31:0] increment(logic [2:0] step, logic [3:1][31:0] wraps);
    case (step)
      3'd0: return stride0;
      3'd1: return wraps[1];
      3'd2: return wraps[2];
      3'd3: return wraps[3];
      default: return 32'h0;
    endcase
  endfunction

  function automatic count_t advance(count_t left, logic [7:0] bound_i, logic [15:0] bound_x,
                                     logic [15:0] bound_y);
    count_t next;
    next = left;
    if (left.i != '0) begin
      next.i = left.i - 8'd1;
    end else begin
      next.i = bound_i;
      if (left.x != '0) begin
        next.x = left.x - 16'd1;
      end else begin
        next.x = bound_x;
        if (left.y != '0) begin
          next.y = left.y - 16'd1;
        end else begin
          next.y = bound_y;
          next.o = left.o - 8'd1;
        end
      end
    end
    return next;
  endfunction

  logic [15:0]      bound_x;
  logic [15:0]      bound_y;
  count_t           left;
  count_t           next_bound;
  logic [3:1][31:0] inc;
  logic             gen_valid;
  logic [31:0]      addr;
  logic [31:0]      addr_inc;
  logic             addr_last;
  logic [2:0]       step;
  logic [2:0]       first_step;
  logic             fire;
  logic             load;

  logic             out_valid;
  logic [31:0]      out_addr;
  logic             out_last;
  logic             skid_valid;
  logic [31:0]      skid_addr;
  logic             skid_last;
  logic             pop;
  logic             issued;
  logic             near;

  assign next_bound = {icb_m1, next_w_m1, next_h_m1, ocb_m1};
  assign step = step_of(left);
  assign first_step = step_of(next_bound);

  // The generator pushes only while the skid register is empty, so as_ready never reaches it
  assign fire = gen_valid && !skid_valid;
  assign load = next_valid && (!gen_valid || (fire && addr_last));
  assign next_take = load;

  // Walk the nest with one add per cycle
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      gen_valid <= 1'b0;
    end else if (load) begin
      gen_valid <= 1'b1;
    end else if (fire && addr_last) begin
      gen_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (load) begin
      bound_x <= next_w_m1;
      bound_y <= next_h_m1;
      inc <= next_inc;
      addr <= next_start;
      addr_inc <= increment(first_step, next_inc);
      addr_last <= first_step[2];
      left <= advance(next_bound, icb_m1, next_w_m1, next_h_m1);
    end else if (fire) begin
      addr <= addr + addr_inc;
      addr_inc <= increment(step, inc);
      addr_last <= step[2];
      left <= advance(left, icb_m1, bound_x, bound_y);
    end
  end

  // Two-entry output buffer
  assign pop = out_valid && as_ready;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (pop || !out_valid) begin
      if (skid_valid) begin
        out_valid <= 1'b1;
        skid_valid <= 1'b0;
      end else begin
        out_valid <= fire;
      end
    end else if (fire) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (pop || !out_valid) begin
      if (skid_valid) begin
        out_addr <= skid_addr;
        out_last <= skid_last;
      end else if (fire) begin
        out_addr <= addr;
        out_last <= addr_last;
      end
    end else if (fire) begin
      skid_addr <= addr;
      skid_last <= addr_last;
    end
  end

  // Flag the last address of a tile once it is taken
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      issued <= 1'b0;
    end else begin
      issued <= pop && out_last;
    end
  end

  // Addresses left to issue: the generator's own, its register and the buffer
  localparam int THRESHOLD = SLOTS;
  logic        tail;
  logic [9:0]  row_rest;
  logic [9:0]  remaining;

  always_comb begin
    tail = left.o == '0 && left.y == '0
           && (left.x == '0 || (left.x < 16'd16 && icb_m1 < 8'd15));
    row_rest = 10'(left.x[3:0]) * 10'(icb_m1[3:0] + 4'd1) + 10'(left.i);
    remaining = 10'(out_valid) + 10'(skid_valid);
    if (gen_valid) begin
      remaining = remaining + (addr_last ? 10'd1 : row_rest + 10'd2);
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      near <= 1'b1;
    end else if (load) begin
      near <= 1'b0;
    end else begin
      near <= (!gen_valid || addr_last || tail) && remaining <= 10'(THRESHOLD);
    end
  end

  assign clock_enable = gen_valid || next_valid || out_valid || skid_valid || issued;
  assign as_valid = out_valid && rst_n;
  assign as_addr = out_addr;
  assign tile_issued = issued;
  assign near_end = near;

endmodule
