// TSU scan shift testbench

module tsu_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 17;
  localparam int HEADER = 10;
  localparam real PERIOD_NS = 10.0;

  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int invert [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  int cycles;
  int longest;
  int failed;

  // Netlist in shift mode, with the resets released and every functional input low
  tsu dut (
    .clk_core     (clk_core),
    .core_rst_n   (1'b1),
    .pclk         (pclk),
    .presetn      (1'b1),
    .apb_psel     ('0),
    .apb_penable  ('0),
    .apb_pwrite   ('0),
    .apb_paddr    ('0),
    .apb_pwdata   ('0),
    .apb_pstrb    ('0),
    .apb_prdata   (),
    .apb_pready   (),
    .apb_pslverr  (),
    .cmd_valid    ('0),
    .cmd_data     ('0),
    .cmd_ready    (),
    .done_valid   (),
    .done_data    (),
    .done_ready   ('0),
    .arr_wr_valid ('0),
    .arr_wr_addr  ('0),
    .arr_wr_data  ('0),
    .arr_wr_ready (),
    .arr_rd_valid ('0),
    .arr_rd_addr  ('0),
    .arr_rd_ready (),
    .arr_rd_rvalid(),
    .arr_rd_rdata (),
    .as_valid     (),
    .as_addr      (),
    .as_ready     ('0),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Both test clocks in phase
  always #(PERIOD_NS / 2) clk_core = ~clk_core;
  always #(PERIOD_NS / 2) pclk = ~pclk;

  // Marker 01110, the chain number in five bits, then 0011 repeated
  function automatic logic pattern(input int chain, input int index);
    if (index < 0) return 1'b0;
    if (index < 5) return index >= 1 && index <= 3;
    if (index < HEADER) return 1'(chain >> (HEADER - 1 - index));
    return ((index - HEADER) % 4) >= 2;
  endfunction

  // Read each chain's length and polarity
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN FAIL chain %0d has no length", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("SCAN FAIL chain %0d has no polarity", chain);
        $finish;
      end
      invert[chain] = value;
      if (length[chain] > longest) longest = length[chain];
      checked[chain] = 0;
      errors[chain] = 0;
    end
    cycles = longest + HEADER + 32;
    $display("SCAN start %0d chains, %0d shift cycles", CHAINS, cycles);
  end

  // Shift, then compare every output bit that has passed through its whole chain
  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(chain, 0);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected;
        index = cycle - length[chain] + 1;
        if (index >= 0) begin
          expected = pattern(chain, index) ^ invert[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              $display("SCAN mismatch chain %0d cycle %0d bit %0d expected %0b got %0b",
                       chain, cycle, index, expected, scan_out[chain]);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, cycle + 1);
      end
      if (cycle % 256 == 255) $display("SCAN progress cycle %0d", cycle + 1);
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0) failed++;
      $display("SCAN chain %0d length %0d invert %0d checked %0d errors %0d %s", chain, length[chain],
               invert[chain], checked[chain], errors[chain], errors[chain] == 0 ? "PASS" : "FAIL");
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

  // Stop a simulation that hangs
  initial begin
    #(PERIOD_NS * 100000);
    $display("SCAN FAIL watchdog");
    $finish;
  end

endmodule
