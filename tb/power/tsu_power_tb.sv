// Testbench with an activity dump for power

module tsu_power_tb;

  tsu_tb bench ();

  string path;

  // Dump the netlist's own nets, not the insides of the cell models
  initial begin
    if ($value$plusargs("power_vcd=%s", path)) begin
      $dumpfile(path);
      $dumpvars(1, bench.dut);
    end
  end

endmodule
