// Four-state check of the control outputs after reset

`timescale 1ns/1ps

module tsu_fourstate_tb;

  localparam integer SLOTS = 8;
  localparam real CORE_PERIOD = 1.2195;
  localparam real PCLK_PERIOD = 5.0;

  reg                  clk_core = 1'b0;
  reg                  pclk = 1'b0;
  reg                  core_rst_n = 1'b1;
  reg                  presetn = 1'b1;
  reg                  apb_psel = 1'b0;
  reg                  apb_penable = 1'b0;
  reg                  apb_pwrite = 1'b0;
  reg  [11:0]          apb_paddr = 12'h0;
  reg  [31:0]          apb_pwdata = 32'h0;
  reg  [3:0]           apb_pstrb = 4'h0;
  wire [31:0]          apb_prdata;
  wire                 apb_pready;
  wire                 apb_pslverr;
  reg                  cmd_valid = 1'b0;
  reg  [47:0]          cmd_data = 48'h0;
  wire                 cmd_ready;
  wire                 done_valid;
  wire [15:0]          done_data;
  reg                  done_ready = 1'b1;
  reg  [3:0]           arr_wr_valid = 4'h0;
  reg  [43:0]          arr_wr_addr = 44'h0;
  reg  [255:0]         arr_wr_data = 256'h0;
  wire [3:0]           arr_wr_ready;
  reg  [3:0]           arr_rd_valid = 4'h0;
  reg  [43:0]          arr_rd_addr = 44'h0;
  wire [3:0]           arr_rd_ready;
  wire [3:0]           arr_rd_rvalid;
  wire [255:0]         arr_rd_rdata;
  wire [SLOTS-1:0]     as_valid;
  wire [32*SLOTS-1:0]  as_addr;
  reg  [SLOTS-1:0]     as_ready = {SLOTS{1'b1}};
  reg                  scan_en = 1'b0;
  reg                  test_mode = 1'b0;
  reg  [16:0]          scan_in = 17'h0;
  wire [16:0]          scan_out;

  integer errors = 0;
  integer checked = 0;
  reg checking = 1'b0;

  tsu dut (
    .clk_core(clk_core), .core_rst_n(core_rst_n), .pclk(pclk), .presetn(presetn),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_pstrb(apb_pstrb), .apb_prdata(apb_prdata), .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr), .cmd_valid(cmd_valid), .cmd_data(cmd_data), .cmd_ready(cmd_ready),
    .done_valid(done_valid), .done_data(done_data), .done_ready(done_ready),
    .arr_wr_valid(arr_wr_valid), .arr_wr_addr(arr_wr_addr), .arr_wr_data(arr_wr_data),
    .arr_wr_ready(arr_wr_ready), .arr_rd_valid(arr_rd_valid), .arr_rd_addr(arr_rd_addr),
    .arr_rd_ready(arr_rd_ready), .arr_rd_rvalid(arr_rd_rvalid), .arr_rd_rdata(arr_rd_rdata),
    .as_valid(as_valid), .as_addr(as_addr), .as_ready(as_ready),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #1.37;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  task report(input [8*40-1:0] name, input [255:0] value);
    begin
      errors = errors + 1;
      if (errors <= 20) $display("ERROR %0.3f ns: %0s is unknown (%h)", $realtime, name, value);
    end
  endtask

  // Check the core outputs at every rising edge
  always @(posedge clk_core) begin
    if (checking) begin
      checked = checked + 1;
      if (^cmd_ready === 1'bx) report("cmd_ready", cmd_ready);
      if (^done_valid === 1'bx) report("done_valid", done_valid);
      if (done_valid === 1'b1 && ^done_data === 1'bx) report("done_data", done_data);
      if (^arr_wr_ready === 1'bx) report("arr_wr_ready", arr_wr_ready);
      if (^arr_rd_ready === 1'bx) report("arr_rd_ready", arr_rd_ready);
      if (^arr_rd_rvalid === 1'bx) report("arr_rd_rvalid", arr_rd_rvalid);
      if (^as_valid === 1'bx) report("as_valid", as_valid);
    end
  end

  // And the APB outputs at every pclk edge
  always @(posedge pclk) begin
    if (checking) begin
      if (^apb_pready === 1'bx) report("apb_pready", apb_pready);
      if (^apb_pslverr === 1'bx) report("apb_pslverr", apb_pslverr);
    end
  end

  task apb(input write, input [11:0] address, input [31:0] data);
    integer waited;
    begin
      @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = data;
      apb_pstrb = 4'hF;
      @(negedge pclk);
      apb_penable = 1'b1;
      waited = 0;
      while (apb_pready !== 1'b1 && waited < 100) begin
        @(negedge pclk);
        waited = waited + 1;
      end
      if (waited >= 100) begin
        errors = errors + 1;
        $display("ERROR %0.3f ns: APB access to %03h never completes", $realtime, address);
      end
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  initial begin
    $display("fourstate: both resets applied");
    #0.5;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    #40;
    core_rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;
    $display("fourstate: resets released at %0.3f ns, checking the control outputs", $realtime);

    // Idle, then one APB write and read, then one array write and read
    repeat (40) @(posedge clk_core);
    apb(1'b1, 12'h114, 32'h1234_5678);
    apb(1'b0, 12'h114, 32'h0);
    @(negedge clk_core);
    arr_wr_valid = 4'b0001;
    arr_wr_addr[10:0] = {4'd2, 7'd9};
    arr_wr_data[63:0] = 64'h0123_4567_89AB_CDEF;
    @(negedge clk_core);
    arr_wr_valid = 4'b0000;
    arr_rd_valid = 4'b0010;
    arr_rd_addr[21:11] = {4'd2, 7'd9};
    @(negedge clk_core);
    arr_rd_valid = 4'b0000;
    repeat (300) @(posedge clk_core);

    $display("fourstate: %0d core cycles checked, %0d unknown outputs", checked, errors);
    if (errors == 0 && checked > 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
