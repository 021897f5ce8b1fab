// Clock and reset pins shared by the testbench module and its test sequences
// They start low in their declarations, so that no start-up value of the simulator gives an edge at time zero
interface atr_bench_if;
  logic core_clk = 1'b0;
  logic rxa_clk = 1'b0;
  logic rxb_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rxa_rst_n = 1'b0;
  logic rxb_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
endinterface
