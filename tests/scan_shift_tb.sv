// Scan shift of the gate-level netlist, every clock at 10 ns in one phase
`timescale 1ns/10ps
module scan_shift_tb #(
  parameter int CHAINS = 25,
  parameter int CYCLES = 1000
);

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  string             pattern_file;

  blanding_atr dut (
    .core_clk      (clock),
    .rxa_clk       (clock),
    .rxb_clk       (clock),
    .ring_clk      (clock),
    .core_rst_n    (1'b1),
    .rxa_rst_n     (1'b1),
    .rxb_rst_n     (1'b1),
    .ring_rst_n    (1'b1),
    .tapa_data     ('0),
    .tapa_dw_valid ('0),
    .tapa_start    (1'b0),
    .tapa_end      (1'b0),
    .tapa_valid    (1'b0),
    .tapb_data     ('0),
    .tapb_dw_valid ('0),
    .tapb_start    (1'b0),
    .tapb_end      (1'b0),
    .tapb_valid    (1'b0),
    .trig_valid    (),
    .trig_dir      (),
    .trig_entry    (),
    .trig_step     (),
    .ring_in       ('0),
    .ring_out      (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #5 clock = ~clock;

  // Outputs are read, and the next bit applied, at the falling edge
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file)) begin
      $fatal(1, "No pattern file given (+pattern=FILE).");
    end
    $readmemb(pattern_file, pattern);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      $display("SHIFT %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
    end
    $display("SHIFT END");
    $finish;
  end

endmodule
