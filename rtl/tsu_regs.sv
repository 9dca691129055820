// Descriptor table and control registers

module tsu_regs #(
  parameter int SLOTS = 8
) (
  input  logic                          clk,
  input  logic                          gclk,
  input  logic                          rst_n,
  output logic                          clock_enable,

  input  logic                          req,
  input  logic                          req_write,
  input  logic [9:0]                    req_addr,
  input  logic [31:0]                   req_wdata,
  input  logic [3:0]                    req_strb,
  output logic                          ack,
  output logic [31:0]                   ack_rdata,
  output logic                          descriptor_write,

  input  logic                          busy,
  input  logic                          slot_error,

  output logic [3:0]                    last_slot,
  output logic [15:0]                   tile_w,
  output logic [15:0]                   tile_h,
  output logic [15:0]                   out_w,
  output logic [15:0]                   out_h,

  output logic [SLOTS-1:0][1:0]         slot_stride_log2,
  output logic [SLOTS-1:0][3:0]         slot_pad,
  output logic [SLOTS-1:0][15:0]        slot_kspan,
  output logic [SLOTS-1:0]              slot_reuse_x,
  output logic [SLOTS-1:0]              slot_reuse_y,
  output logic [SLOTS-1:0][7:0]         slot_icb_m1,
  output logic [SLOTS-1:0][7:0]         slot_ocb_m1,
  output logic [SLOTS-1:0][15:0]        slot_in_w,
  output logic [SLOTS-1:0][15:0]        slot_in_h,
  output logic [SLOTS-1:0][3:0]         slot_ring_rows_m1,
  output logic [SLOTS-1:0][7:0]         slot_col_base,
  output logic [SLOTS-1:0][7:0]         slot_col_half,
  output logic [SLOTS-1:0][7:0]         slot_row_base,
  output logic [SLOTS-1:0][7:0]         slot_row_step,
  output logic [SLOTS-1:0][31:0]        slot_base,
  output logic [SLOTS-1:0][3:0][31:0]   slot_stride
);

  localparam int WORDS = 10;

  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_TILE = 10'h002;
  localparam logic [9:0] ADDR_OUT = 10'h003;

  localparam int WORD_KERNEL = 0;
  localparam int WORD_CHANNELS = 1;
  localparam int WORD_IN_SIZE = 2;
  localparam int WORD_RING = 3;
  localparam int WORD_CACHE = 4;
  localparam int WORD_BASE = 5;
  localparam int WORD_STRIDE0 = 6;
  localparam int WORD_KSPAN = 10;

  // Writable bits of each slot word
  function automatic logic [31:0] slot_mask(int word);
    case (word)
      WORD_KERNEL: return 32'h0003_3fff;
      WORD_CHANNELS: return 32'h0000_ffff;
      WORD_RING: return 32'h0000_000f;
      default: return 32'hffff_ffff;
    endcase
  endfunction

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    UPDATE,
    HOLD
  } phase_t;

  phase_t                          phase;
  logic                            req_seen;
  logic                            slot_err;

  logic                            access_write;
  logic [9:0]                      access_addr;
  logic [31:0]                     access_wdata;
  logic [3:0]                      access_strb;
  logic [31:0]                     byte_mask;
  logic                            access_slot_hit;
  logic [3:0]                      access_slot;
  logic [3:0]                      access_word;

  logic [3:0]                      ctrl_last_slot;
  logic [31:0]                     tile_reg;
  logic [31:0]                     out_reg;
  logic [31:0]                     slot_reg [SLOTS][WORDS];
  logic [15:0]                     kspan_reg [SLOTS];
  logic [31:0]                     read_value;
  logic [31:0]                     rdata_hold;

  // Bring the request level into the core
  tsu_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_seen)
  );

  // Sequence the acknowledge side of the handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      ack <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (req_seen) begin
            phase <= EXECUTE;
          end
        end
        EXECUTE: begin
          ack <= 1'b1;
          phase <= UPDATE;
        end
        UPDATE: begin
          phase <= HOLD;
        end
        HOLD: begin
          if (!req_seen) begin
            ack <= 1'b0;
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  assign clock_enable = (phase == IDLE && req_seen) || phase == EXECUTE || phase == UPDATE;

  // Capture the held request fields
  always_ff @(posedge gclk) begin
    if (phase == IDLE && req_seen) begin
      access_write <= req_write;
      access_addr <= req_addr;
      access_wdata <= req_wdata;
      access_strb <= req_strb;
    end
  end

  assign byte_mask = {{8{access_strb[3]}}, {8{access_strb[2]}}, {8{access_strb[1]}}, {8{access_strb[0]}}};

  // Decode the slot window at 0x100 + 0x40 * slot
  always_comb begin
    access_slot = access_addr[7:4] - 4'd4;
    access_word = access_addr[3:0];
    access_slot_hit = access_addr[9:8] == 2'b00 && access_addr[7:4] >= 4'd4
                      && access_slot < 4'(SLOTS);
  end

  // Write control registers
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      ctrl_last_slot <= 4'h0;
      tile_reg <= 32'h0;
      out_reg <= 32'h0;
    end else if (phase == EXECUTE && access_write) begin
      if (access_addr == ADDR_CTRL) begin
        ctrl_last_slot <= (ctrl_last_slot & ~byte_mask[3:0]) | (access_wdata[3:0] & byte_mask[3:0]);
      end
      if (access_addr == ADDR_TILE) begin
        tile_reg <= (tile_reg & ~byte_mask) | (access_wdata & byte_mask);
      end
      if (access_addr == ADDR_OUT) begin
        out_reg <= (out_reg & ~byte_mask) | (access_wdata & byte_mask);
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : slot
    logic selected;

    assign selected = access_slot_hit && access_slot == 4'(s);

    // Write the descriptor words
    for (genvar w = 0; w < WORDS; w++) begin : word
      localparam logic [31:0] MASK = slot_mask(w);

      always_ff @(posedge gclk) begin
        if (!rst_n) begin
          slot_reg[s][w] <= 32'h0;
        end else if (phase == EXECUTE && access_write && selected && access_word == 4'(w)) begin
          slot_reg[s][w] <= (slot_reg[s][w] & ~(byte_mask & MASK)) | (access_wdata & byte_mask & MASK);
        end
      end
    end

    // Compute KSPAN one cycle after KERNEL is written
    /* verilator lint_off UNUSEDSIGNAL */
    // Reserved bits of these words are never written and stay zero
    logic [31:0] kernel;

    assign kernel = slot_reg[s][WORD_KERNEL];

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        kspan_reg[s] <= 16'h0;
      end else if (phase == UPDATE && access_write && selected && access_word == 4'(WORD_KERNEL)) begin
        kspan_reg[s] <= (16'(kernel[3:0]) - 16'd1) * 16'(kernel[7:4]);
      end
    end

    // Export the fields
    logic [31:0] channels;
    logic [31:0] in_size;
    logic [31:0] ring;
    logic [31:0] cache;
    /* verilator lint_on UNUSEDSIGNAL */

    assign channels = slot_reg[s][WORD_CHANNELS];
    assign in_size = slot_reg[s][WORD_IN_SIZE];
    assign ring = slot_reg[s][WORD_RING];
    assign cache = slot_reg[s][WORD_CACHE];
    assign slot_stride_log2[s] = kernel[13:12];
    assign slot_pad[s] = kernel[11:8];
    assign slot_reuse_x[s] = kernel[16];
    assign slot_reuse_y[s] = kernel[17];
    assign slot_kspan[s] = kspan_reg[s];
    assign slot_icb_m1[s] = channels[7:0];
    assign slot_ocb_m1[s] = channels[15:8];
    assign slot_in_w[s] = in_size[15:0];
    assign slot_in_h[s] = in_size[31:16];
    assign slot_ring_rows_m1[s] = ring[3:0];
    assign slot_col_base[s] = cache[7:0];
    assign slot_col_half[s] = cache[15:8];
    assign slot_row_base[s] = cache[23:16];
    assign slot_row_step[s] = cache[31:24];
    assign slot_base[s] = slot_reg[s][WORD_BASE];
    for (genvar k = 0; k < 4; k++) begin : stride
      assign slot_stride[s][k] = slot_reg[s][WORD_STRIDE0 + k];
    end
  end

  // Set and clear the slot error flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_err <= 1'b0;
    end else if (slot_error) begin
      slot_err <= 1'b1;
    end else if (phase == EXECUTE && access_write && access_addr == ADDR_STATUS
                 && access_strb[0] && access_wdata[1]) begin
      slot_err <= 1'b0;
    end
  end

  // Select the read data
  always_comb begin
    read_value = 32'h0;
    case (access_addr)
      ADDR_CTRL: read_value = {28'h0, ctrl_last_slot};
      ADDR_STATUS: read_value = {16'h0, 8'(SLOTS), 6'h0, slot_err, busy};
      ADDR_TILE: read_value = tile_reg;
      ADDR_OUT: read_value = out_reg;
      default: read_value = 32'h0;
    endcase
    for (int s = 0; s < SLOTS; s++) begin
      for (int w = 0; w < WORDS; w++) begin
        if (access_slot_hit && access_slot == 4'(s) && access_word == 4'(w)) begin
          read_value = slot_reg[s][w];
        end
      end
      if (access_slot_hit && access_slot == 4'(s) && access_word == 4'(WORD_KSPAN)) begin
        read_value = {16'h0, kspan_reg[s]};
      end
    end
  end

  // Hold the read data without reset, changing only while a request is served
  always_ff @(posedge gclk) begin
    if (phase == EXECUTE) begin
      rdata_hold <= read_value;
    end
  end

  assign ack_rdata = rdata_hold;

  // Tell the extent engine that its primed fields may have changed
  assign descriptor_write = phase == UPDATE && access_write;

  // Clamp LAST_SLOT and export the fields
  assign last_slot = ctrl_last_slot >= 4'(SLOTS) ? 4'(SLOTS - 1) : ctrl_last_slot;
  assign tile_w = tile_reg[15:0];
  assign tile_h = tile_reg[31:16];
  assign out_w = out_reg[15:0];
  assign out_h = out_reg[31:16];

endmodule
