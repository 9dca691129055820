// APB slave and request side of the core crossing

module tsu_apb (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits 1:0 of the byte address are ignored
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        req,
  output logic        req_write,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_strb,
  input  logic        ack,
  input  logic [31:0] ack_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RESPOND,
    CORE_RESET
  } state_t;

  state_t      state;
  logic        ack_seen;
  logic        core_in_reset_n;
  logic        access_phase;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  // Synchronize the acknowledge and the core reset
  tsu_sync #(.WIDTH(1)) u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_seen)
  );

  tsu_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk (pclk),
    .d   (core_rst_n),
    .q   (core_in_reset_n)
  );

  assign access_phase = apb_psel && apb_penable;

  // Run the access and the four-phase request
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state <= IDLE;
      req <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= 32'h0;
    end else begin
      case (state)
        IDLE: begin
          pready_q <= 1'b0;
          pslverr_q <= 1'b0;
          prdata_q <= 32'h0;
          if (!core_in_reset_n) begin
            if (access_phase) begin
              state <= CORE_RESET;
            end
          end else if (apb_psel && !ack_seen) begin
            req <= 1'b1;
            state <= REQUEST;
          end
        end

        REQUEST: begin
          if (!core_in_reset_n) begin
            req <= 1'b0;
            state <= CORE_RESET;
          end else if (ack_seen) begin
            req <= 1'b0;
            pready_q <= 1'b1;
            prdata_q <= req_write ? 32'h0 : ack_rdata;
            state <= RESPOND;
          end
        end

        // The transfer completes at the next edge unless the core reset is seen first
        RESPOND: begin
          pready_q <= 1'b0;
          pslverr_q <= 1'b0;
          prdata_q <= 32'h0;
          if (core_in_reset_n) begin
            state <= IDLE;
          end else begin
            state <= CORE_RESET;
          end
        end

        // Hold the access until the core is out of reset and its acknowledge is low
        CORE_RESET: begin
          pready_q <= 1'b0;
          prdata_q <= 32'h0;
          if (core_in_reset_n && !ack_seen) begin
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
            state <= RESPOND;
          end
        end

      endcase
    end
  end

  // Capture the request fields in the setup phase and hold them while the request is up
  always_ff @(posedge pclk) begin
    if (state == IDLE && apb_psel && core_in_reset_n && !ack_seen) begin
      req_write <= apb_pwrite;
      req_addr <= apb_paddr[11:2];
      req_wdata <= apb_pwdata;
      req_strb <= apb_pstrb;
    end
  end

  // Keep PREADY low while the core reset is seen
  assign apb_pready = pready_q && rst_n && core_in_reset_n;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata = prdata_q;

endmodule
