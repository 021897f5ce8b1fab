`timescale 1ns / 1ps
// Top-level testbench of blanding_atr
module atr_tb;
  import atr_model_pkg::*;
  import atr_bench_pkg::*;

  localparam int SCAN_CHAINS = 25;

  atr_bench_if pins ();

  // Taps
  logic [255:0] tapa_data = '0;
  logic [7:0] tapa_dw_valid = '0;
  logic tapa_start = 1'b0;
  logic tapa_end = 1'b0;
  logic tapa_valid = 1'b0;
  logic [255:0] tapb_data = '0;
  logic [7:0] tapb_dw_valid = '0;
  logic tapb_start = 1'b0;
  logic tapb_end = 1'b0;
  logic tapb_valid = 1'b0;

  // Trigger, ring and test ports
  logic trig_valid;
  logic trig_dir;
  logic [4:0] trig_entry;
  logic [1:0] trig_step;
  logic [8:0] ring_in = '0;
  logic [8:0] ring_out;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  blanding_atr dut (
    .core_clk(pins.core_clk),
    .rxa_clk(pins.rxa_clk),
    .rxb_clk(pins.rxb_clk),
    .ring_clk(pins.ring_clk),
    .core_rst_n(pins.core_rst_n),
    .rxa_rst_n(pins.rxa_rst_n),
    .rxb_rst_n(pins.rxb_rst_n),
    .ring_rst_n(pins.ring_rst_n),
    .tapa_data(tapa_data),
    .tapa_dw_valid(tapa_dw_valid),
    .tapa_start(tapa_start),
    .tapa_end(tapa_end),
    .tapa_valid(tapa_valid),
    .tapb_data(tapb_data),
    .tapb_dw_valid(tapb_dw_valid),
    .tapb_start(tapb_start),
    .tapb_end(tapb_end),
    .tapb_valid(tapb_valid),
    .trig_valid(trig_valid),
    .trig_dir(trig_dir),
    .trig_entry(trig_entry),
    .trig_step(trig_step),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  atr_bench bench;

  task automatic run_clock(int which, real offset, real period);
    #(offset);
    forever begin
      case (which)
        0: pins.core_clk = 1'b1;
        1: pins.rxa_clk = 1'b1;
        2: pins.rxb_clk = 1'b1;
        default: pins.ring_clk = 1'b1;
      endcase
      #(period / 2.0);
      case (which)
        0: pins.core_clk = 1'b0;
        1: pins.rxa_clk = 1'b0;
        2: pins.rxb_clk = 1'b0;
        default: pins.ring_clk = 1'b0;
      endcase
      #(period / 2.0);
    end
  endtask

  // Every reset pin is low from time zero; no clock edge coincides with another domain's edge
  initial begin
    pins.core_clk = 1'b0;
    pins.rxa_clk = 1'b0;
    pins.rxb_clk = 1'b0;
    pins.ring_clk = 1'b0;
    pins.core_rst_n = 1'b0;
    pins.rxa_rst_n = 1'b0;
    pins.rxb_rst_n = 1'b0;
    pins.ring_rst_n = 1'b0;
    bench = new(pins);
    fork
      run_clock(0, 0.5 * bench.period_ns, bench.period_ns);
      run_clock(1, bench.rx_offset[0] * bench.period_ns, bench.rx_period[0]);
      run_clock(2, bench.rx_offset[1] * bench.period_ns, bench.rx_period[1]);
      run_clock(3, bench.ring_offset * bench.period_ns, bench.ring_period);
    join_none
    bench.run();
  end

  always @(posedge pins.core_clk) begin
    if (bench != null) bench.core_edge();
  end

  always @(negedge pins.core_clk) begin
    if (bench != null) bench.check_trigger(trig_valid, trig_dir, trig_entry, trig_step);
  end

  always @(posedge pins.rxa_clk) begin : tap_a
    beat_t beat;
    if (bench != null) begin
      beat = bench.rx_edge(0);
      tapa_data <= beat.data;
      tapa_dw_valid <= beat.dword_valid;
      tapa_start <= beat.start;
      tapa_end <= beat.tlp_end;
      tapa_valid <= beat.valid;
    end
  end

  always @(posedge pins.rxb_clk) begin : tap_b
    beat_t beat;
    if (bench != null) begin
      beat = bench.rx_edge(1);
      tapb_data <= beat.data;
      tapb_dw_valid <= beat.dword_valid;
      tapb_start <= beat.start;
      tapb_end <= beat.tlp_end;
      tapb_valid <= beat.valid;
    end
  end

  always @(negedge pins.ring_clk) begin
    if (bench != null) ring_in = bench.ring_edge(ring_out);
  end

endmodule
