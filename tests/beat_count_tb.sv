// Beat counters of both lanes after just over 2^24 beats from an arm
`timescale 1ns/1ps
module beat_count_tb;

  localparam longint BEATS_A = (longint'(1) << 24) + 300;
  localparam longint BEATS_B = (longint'(1) << 24) + 261;
  localparam int     BEATS_BEFORE_ARM = 1000;
  localparam int     DRAIN_CORE_CYCLES = 100;
  localparam int     RESPONSE_RING_CYCLES = 32;
  localparam real    CORE_PERIOD = 1.0;
  localparam real    RX_PERIOD = 1.0;
  localparam real    RING_PERIOD = 10.0;

  localparam logic [3:0]  OP_READ = 4'h1;
  localparam logic [3:0]  OP_WRITE = 4'h2;
  localparam logic [15:0] REG_LANE_ARM = 16'h0001;
  localparam logic [15:0] REG_BEATS_A = 16'h0005;
  localparam logic [15:0] REG_BEATS_B = 16'h0006;

  logic         core_clk = 1'b0;
  logic         rx_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         resets_n = 1'b0;
  logic         tapa_valid = 1'b0;
  logic         tapb_valid = 1'b0;
  logic [8:0]   ring_in = '0;
  logic [8:0]   ring_out;
  logic         trig_valid;
  logic         trig_dir;
  logic [4:0]   trig_entry;
  logic [1:0]   trig_step;
  logic [24:0]  scan_out;

  longint       beats_left [2] = '{0, 0};
  int           failures = 0;

  // Every beat is a start beat with dword 0 alone valid. The write side keeps each start beat, and a header that
  // is not all valid has no effect (Blanding-ATR interface, section TLP fields).
  blanding_atr dut (
    .core_clk      (core_clk),
    .rxa_clk       (rx_clk),
    .rxb_clk       (rx_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (resets_n),
    .rxa_rst_n     (resets_n),
    .rxb_rst_n     (resets_n),
    .ring_rst_n    (resets_n),
    .tapa_data     ('0),
    .tapa_dw_valid (8'h01),
    .tapa_start    (1'b1),
    .tapa_end      (1'b1),
    .tapa_valid    (tapa_valid),
    .tapb_data     ('0),
    .tapb_dw_valid (8'h01),
    .tapb_start    (1'b1),
    .tapb_end      (1'b1),
    .tapb_valid    (tapb_valid),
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

  // Free-running clocks in unrelated phases. Both taps run on one rx clock, which cuts the run time by a quarter;
  // the tap clocks are asynchronous, so an equal phase is one they may take.
  initial begin
    #0.13;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    #0.41;
    forever #(RX_PERIOD / 2) rx_clk = ~rx_clk;
  end

  initial begin
    #2.29;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Taps, one beat per rx cycle while beats are left
  always @(posedge rx_clk) begin
    tapa_valid <= beats_left[0] != 0;
    tapb_valid <= beats_left[1] != 0;
    foreach (beats_left[i]) begin
      if (beats_left[i] != 0) beats_left[i]--;
    end
  end

  // One register access on the ring, to the first node
  task automatic access(input logic [3:0] operation, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    logic [7:0] request [8];
    logic [7:0] response [8];
    int count = 0;

    request = '{{4'h0, operation}, address[7:0], address[15:8], data[7:0], data[15:8], data[23:16], data[31:24],
                8'h00};
    foreach (request[i]) begin
      @(negedge ring_clk);
      ring_in = {1'b1, request[i]};
    end
    @(negedge ring_clk);
    ring_in = '0;

    for (int cycle = 0; cycle < RESPONSE_RING_CYCLES && count < 8; cycle++) begin
      @(negedge ring_clk);
      if (ring_out[8]) begin
        response[count] = ring_out[7:0];
        count++;
      end
    end

    if (count < 8) begin
      $display("FAIL: the access to register %h got %0d response bytes, expected 8.", address, count);
      $fatal(1);
    end
    if (response[0] != {4'h0, operation | 4'h8} || response[7] != 8'h00) begin
      $display("FAIL: the access to register %h got operation %h, status %h.", address, response[0], response[7]);
      $fatal(1);
    end
    read_data = {response[6], response[5], response[4], response[3]};
  endtask

  task automatic send_beats(longint lane_a, longint lane_b);
    beats_left = '{lane_a, lane_b};
    wait (beats_left[0] == 0 && beats_left[1] == 0);
    repeat (DRAIN_CORE_CYCLES) @(posedge core_clk);
  endtask

  // Beats from the last arm, wrapping at 2^32 (Blanding-ATR interface, section Register map)
  task automatic expect_count(string name, logic [15:0] address, longint beats);
    logic [31:0] count;
    access(OP_READ, address, 32'h0, count);
    if (count != 32'(beats)) begin
      $display("FAIL: %s read 0x%h, expected 0x%h after %0d beats.", name, count, 32'(beats), beats);
      failures++;
    end else begin
      $display("%s read 0x%h after %0d beats.", name, count, beats);
    end
  endtask

  initial begin
    logic [31:0] echo;

    repeat (8) @(posedge ring_clk);
    resets_n = 1'b1;
    repeat (8) @(posedge ring_clk);

    // Beats before the arm, which the arm clears
    send_beats(BEATS_BEFORE_ARM, BEATS_BEFORE_ARM);
    access(OP_WRITE, REG_LANE_ARM, 32'h3, echo);

    send_beats(BEATS_A, BEATS_B);
    expect_count("BEATS_A", REG_BEATS_A, BEATS_A);
    expect_count("BEATS_B", REG_BEATS_B, BEATS_B);

    if (failures > 0) begin
      $fatal(1, "%0d of 2 beat counters wrong.", failures);
    end
    $display("PASS: BEATS_A and BEATS_B count %0d and %0d beats from the arm, past 2^24.", BEATS_A, BEATS_B);
    $finish;
  end

endmodule
