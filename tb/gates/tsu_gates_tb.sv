// Unit clock gate check

// Rising edges at each clock gate output, gathered by the probes bound at the end of this file
package tsu_gates;
  int count = 0;
  string name [64];
  longint edges [64];
endpackage

// The sign-off bench may only use the ports, so this wrapper runs it unchanged and watches the
// clock gates of the RTL from outside. A unit's clock must stop while the block is idle, because
// the idle power target rests on it.
module tsu_gates_tb;

  tsu_tb bench ();

  string unit_gates [$];
  logic  listed [64];
  longint seen [64];
  logic  reported [64];
  logic  watching = 1'b0;
  int    idle_cycles = 0;

  // Gates of the units that the plan names, as paths below the design's top level
  initial begin
    unit_gates = '{"u_regs_gate", "u_extent_gate", "u_xbar_wr_gate", "u_xbar_rd_gate", "u_overlap_gate"};
    for (int s = 0; s < bench.SLOTS; s++) unit_gates.push_back($sformatf("u_agen[%0d].u_gate", s));
  end

  // Match the listed gates to their probes once the first reset is over
  initial begin
    int found;
    wait (bench.checking);
    for (int n = 0; n < tsu_gates::count; n++) listed[n] = 1'b0;
    foreach (unit_gates[k]) begin
      found = -1;
      for (int n = 0; n < tsu_gates::count; n++) begin
        if (tsu_gates::name[n] == {"tsu_gates_tb.bench.dut.", unit_gates[k], ".u_clock_probe"}) found = n;
      end
      if (found < 0) bench.fail($sformatf("no clock gate %s among %0d gates", unit_gates[k], tsu_gates::count));
      else listed[found] = 1'b1;
    end
    for (int n = 0; n < tsu_gates::count; n++) begin
      seen[n] = tsu_gates::edges[n];
      reported[n] = 1'b0;
      if (!listed[n]) $display("gates: also checking %s", tsu_gates::name[n]);
    end
    $display("gates: watching %0d clock gates, %0d of them the plan's unit gates", tsu_gates::count,
             unit_gates.size());
    watching = 1'b1;
  end

  // Check every gate, listed or not, in each idle cycle. Sample between the edges, so that the idle
  // count and the edge counts both include the last rising edge, and a reset asserted within a
  // cycle is seen before the gate edge that it causes.
  always @(negedge bench.clk_core) begin
    logic idle;
    longint edges;
    idle = watching && bench.quiet_cycles > bench.IDLE_SETTLE;
    if (idle) idle_cycles++;
    if (watching) begin
      for (int n = 0; n < tsu_gates::count; n++) begin
        edges = tsu_gates::edges[n];
        if (idle && edges != seen[n] && !reported[n]) begin
          bench.fail($sformatf("clock of %s runs after %0d idle cycles", tsu_gates::name[n], bench.quiet_cycles));
          reported[n] = 1'b1;
        end
        if (!idle) reported[n] = 1'b0;
        seen[n] = edges;
      end
    end
  end

  final $display("gates: %0d clock gates checked over %0d idle cycles", tsu_gates::count, idle_cycles);

endmodule

// Count the rising edges at one gate's output
module tsu_gates_probe (
  input logic gclk
);

  int index;

  initial begin
    index = tsu_gates::count;
    tsu_gates::count++;
    tsu_gates::name[index] = $sformatf("%m");
    tsu_gates::edges[index] = 0;
  end

  always @(posedge gclk) tsu_gates::edges[index]++;

endmodule

bind tsu_clock_gate tsu_gates_probe u_clock_probe (.gclk(gclk));
