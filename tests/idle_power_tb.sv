// Top-level testbench with a value-change dump of the design, for power estimation
`timescale 1ns / 1ps
module idle_power_tb;

  string dump_file;

  atr_tb bench ();

  initial begin
    if (!$value$plusargs("dump=%s", dump_file)) begin
      $fatal(1, "No dump file given (+dump=FILE).");
    end
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
  end

endmodule
