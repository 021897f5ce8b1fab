// Clock and reset pins shared by the testbench module and its test sequences
interface atr_bench_if;
  logic core_clk;
  logic rxa_clk;
  logic rxb_clk;
  logic ring_clk;
  logic core_rst_n;
  logic rxa_rst_n;
  logic rxb_rst_n;
  logic ring_rst_n;
endinterface
