// Control outputs known after reset, from flops that start unknown
`timescale 1ns/1ps
module reset_xcheck_tb;

  localparam int  RESET_RING_CYCLES = 10;
  localparam int  SETTLE_CYCLES = 8;
  localparam int  RUN_CORE_CYCLES = 1000;
  localparam real CORE_PERIOD = 1.0;
  localparam real RX_PERIOD = 1.0;
  localparam real RING_PERIOD = 10.0;

  logic         core_clk = 1'b0;
  logic         rxa_clk = 1'b0;
  logic         rxb_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         resets_n = 1'b1;
  logic [8:0]   ring_in = '0;
  logic         trig_valid;
  logic         trig_dir;
  logic [4:0]   trig_entry;
  logic [1:0]   trig_step;
  logic [8:0]   ring_out;
  logic [24:0]  scan_out;

  logic         core_checked = 1'b0;
  logic         ring_checked = 1'b0;
  int           failures = 0;
  int           response_bytes = 0;
  logic [7:0]   response [8];

  blanding_atr dut (
    .core_clk      (core_clk),
    .rxa_clk       (rxa_clk),
    .rxb_clk       (rxb_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (resets_n),
    .rxa_rst_n     (resets_n),
    .rxb_rst_n     (resets_n),
    .ring_rst_n    (resets_n),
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
    .trig_valid    (trig_valid),
    .trig_dir      (trig_dir),
    .trig_entry    (trig_entry),
    .trig_step     (trig_step),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // Four free-running clocks in unrelated phases
  initial begin
    #0.13;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    #0.41;
    forever #(RX_PERIOD / 2) rxa_clk = ~rxa_clk;
  end

  initial begin
    #0.77;
    forever #(RX_PERIOD / 2) rxb_clk = ~rxb_clk;
  end

  initial begin
    #2.29;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Checks at the falling edge of each output's clock. Icarus gives $isunknown of a
  // vector wider than 32 bits as 1, so the reduction XOR finds X and Z instead.
  always @(negedge core_clk) begin
    if (core_checked && (^{trig_valid, trig_dir, trig_entry, trig_step, scan_out}) === 1'bx) begin
      failures++;
      if (failures <= 10) begin
        $display("FAIL: at %.3f ns trig_valid %b, trig_dir %b, trig_entry %b, trig_step %b, scan_out %b",
                 $realtime, trig_valid, trig_dir, trig_entry, trig_step, scan_out);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked && (^ring_out) === 1'bx) begin
      failures++;
      if (failures <= 10) begin
        $display("FAIL: at %.3f ns ring_out %b", $realtime, ring_out);
      end
    end
    if (ring_checked && ring_out[8] && response_bytes < 8) begin
      response[response_bytes] = ring_out[7:0];
      response_bytes++;
    end
  end

  // Reset, release, and a ring read of the ID register
  initial begin
    logic [7:0] request [8];
    logic [31:0] identity;

    if ($bits(dut.scan_out) != $bits(scan_out)) begin
      $fatal(1, "FAIL: the top has %0d scan outputs, the bench %0d.", $bits(dut.scan_out), $bits(scan_out));
    end
    request = '{8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    #3.0;
    if ((^{trig_valid, ring_out}) !== 1'bx) begin
      $display("FAIL: trig_valid and ring_out are known before reset, so the flops did not start unknown.");
      failures++;
    end
    resets_n = 1'b0;
    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge core_clk);
        core_checked = 1'b1;
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge ring_clk);
        ring_checked = 1'b1;
      end
    join
    repeat (RESET_RING_CYCLES - SETTLE_CYCLES) @(posedge ring_clk);
    #1.7;
    resets_n = 1'b1;

    repeat (10) @(posedge ring_clk);
    for (int index = 0; index < 8; index++) begin
      @(posedge ring_clk);
      #1.0;
      ring_in = {1'b1, request[index]};
    end
    @(posedge ring_clk);
    #1.0;
    ring_in = '0;

    repeat (RUN_CORE_CYCLES) @(posedge core_clk);
    identity = {response[6], response[5], response[4], response[3]};
    if (response_bytes < 8) begin
      $display("FAIL: the read of the ID register got %0d response bytes, expected 8.", response_bytes);
      failures++;
    end else if (response[0] != 8'h09 || response[7] != 8'h00 || identity[31:8] != 24'h415452) begin
      $display("FAIL: the read of the ID register got operation %h, data %h, status %h.",
               response[0], identity, response[7]);
      failures++;
    end else begin
      $display("ID register read back as %h.", identity);
    end
    if (failures > 0) begin
      $fatal(1, "FAIL: %0d failures, unknown control outputs or a failed read.", failures);
    end else begin
      $display("PASS: trig_*, ring_out and scan_out known in every cycle from %0d cycles into reset, over %0d core cycles.",
               SETTLE_CYCLES, RUN_CORE_CYCLES);
    end
    $finish;
  end

endmodule
