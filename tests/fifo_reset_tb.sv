// FIFO reset wait of beat_fifo on its own, for the case that the testbench's resets run does not reach: a short
// reset pulse whose read-side copy acts an edge late (the interface description, section Clocks and modes, allows
// either copy an edge later in silicon), so that the write side runs again while its read-pointer synchronizer
// still holds the read pointer of 16 from before the reset. Without the write side's wait the FIFO reads as full
// there, and the first start beat after the reset is dropped.
//
// Clocks: write_clk (rx) rises at n + 0.3 ns and read_clk (core) at n + 0.6 ns, both 1 ns. The pulse falls at
// T and rises at T + 0.2 ns. The write side's copy acts at the third rx edge after the fall and runs again from
// the fifth after the rise (as documented); the read side's copy acts at the fourth core edge after the fall and
// runs again from the sixth after the rise (one edge late, both points). The resets are driven here as the copies
// would be.
`timescale 1ns / 1ps

module fifo_reset_tb;

  logic         write_clk = 1'b0;
  logic         read_clk = 1'b0;
  logic         write_reset_n = 1'b0;
  logic         read_reset_n = 1'b0;
  logic         captured_valid = 1'b0;
  logic [255:0] captured_data = '0;
  logic [7:0]   captured_dw_valid = '0;
  logic         captured_start = 1'b0;
  logic         captured_end = 1'b0;
  logic         not_empty;
  logic         read_in_flight;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [7:0]   beat_dw_valid;
  logic         beat_start;
  logic         beat_end;

  int           beats_out = 0;
  logic [255:0] last_data;
  int           failures = 0;

  beat_fifo dut (
    .write_clk         (write_clk),
    .write_gated_clk   (write_clk),
    .write_reset_n     (write_reset_n),
    .captured_valid    (captured_valid),
    .captured_data     (captured_data),
    .captured_dw_valid (captured_dw_valid),
    .captured_start    (captured_start),
    .captured_end      (captured_end),
    .read_clk          (read_clk),
    .lane_clk          (read_clk),
    .read_reset_n      (read_reset_n),
    .not_empty         (not_empty),
    .read_in_flight    (read_in_flight),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_dw_valid     (beat_dw_valid),
    .beat_start        (beat_start),
    .beat_end          (beat_end)
  );

  // write_clk rises at n + 0.3, read_clk at n + 0.6
  initial begin
    #0.3;
    forever begin
      write_clk = 1'b1;
      #0.5 write_clk = 1'b0;
      #0.5;
    end
  end

  initial begin
    #0.6;
    forever begin
      read_clk = 1'b1;
      #0.5 read_clk = 1'b0;
      #0.5;
    end
  end

  always @(posedge read_clk) begin
    if (beat_valid === 1'b1) begin
      beats_out <= beats_out + 1;
      last_data <= beat_data;
    end
  end

  // One beat with start and end, driven after a write edge and taken at the next
  task automatic send_beat(input logic [255:0] data);
    @(posedge write_clk);
    #0.1;
    captured_valid = 1'b1;
    captured_data = data;
    captured_dw_valid = 8'h01;
    captured_start = 1'b1;
    captured_end = 1'b1;
    @(posedge write_clk);
    #0.1;
    captured_valid = 1'b0;
    captured_start = 1'b0;
    captured_end = 1'b0;
  endtask

  task automatic fail(input string text);
    $display("FAIL: at %0.3f ns: %s", $realtime, text);
    failures++;
  endtask

  int  beats_before;
  real pulse;

  initial begin
    // Both sides in reset for several cycles, then running
    #10.0;
    write_reset_n = 1'b1;
    read_reset_n = 1'b1;
    #5.0;
    // 16 beats through the FIFO, so that both pointers stand at 16
    for (int i = 0; i < 16; i++) begin
      send_beat(256'h1000 + i);
    end
    #20.0;
    if (beats_out != 16) fail($sformatf("%0d beats left the FIFO before the pulse, 16 expected", beats_out));
    if (not_empty !== 1'b0) fail("the FIFO is not empty before the pulse");
    beats_before = beats_out;
    // The pulse falls at T = n + 0.0 ns, between edges, and rises at T + 0.2 ns
    pulse = $ceil($realtime) + 1.0;
    #(pulse - $realtime);
    // Write-side copy: acts at the third rx edge after the fall (T + 2.3), runs from the fifth after the rise
    // (T + 4.3). Read-side copy, one edge late: acts at the fourth core edge after the fall (T + 3.6), runs from
    // the sixth after the rise (T + 5.6).
    fork
      begin
        #2.1 write_reset_n = 1'b0;
        #2.0 write_reset_n = 1'b1;
      end
      begin
        #3.4 read_reset_n = 1'b0;
        #2.0 read_reset_n = 1'b1;
      end
      begin
        // The first beat that the tap can send after release: captured by the tap capture at T + 4.3, the fifth
        // rx edge after the rise, and written at T + 5.3, when the write side's synchronizer still shows the read
        // pointer that it sampled at T + 3.3, before the read side's copy acted
        #5.2;
        captured_valid = 1'b1;
        captured_data = 256'hA5A5;
        captured_dw_valid = 8'h01;
        captured_start = 1'b1;
        captured_end = 1'b1;
        #1.0;
        captured_valid = 1'b0;
        captured_start = 1'b0;
        captured_end = 1'b0;
      end
    join
    #30.0;
    if (beats_out != beats_before + 1) begin
      fail($sformatf("%0d beats left the FIFO after the pulse, 1 expected (the start beat sent at release)",
                     beats_out - beats_before));
    end else if (last_data !== 256'hA5A5) begin
      fail($sformatf("the beat after the pulse read %h, A5A5 expected", last_data[15:0]));
    end
    // The FIFO runs on: two more beats pass
    send_beat(256'hB001);
    send_beat(256'hB002);
    #20.0;
    if (beats_out != beats_before + 3) fail($sformatf("%0d beats in all after the pulse, 3 expected", beats_out - beats_before));
    if (failures == 0) begin
      $display("PASS: the start beat sent at the write side's release after a short pulse, with the read side's copy an edge late, left the FIFO, and two more followed.");
    end else begin
      $fatal(1, "FAIL: %0d failures.", failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2000.0;
    $fatal(1, "FAIL: watchdog.");
  end

endmodule
