// FIFO reset of beat_fifo on its own, for short reset pulses whose two reset copies act an edge apart (the interface
// description, section Clocks and modes, allows either copy an edge later in silicon), and for a core copy that
// releases before a slower rx copy acts: the first start beat after a pulse must pass, no beat that a pulse drops
// may leave the FIFO, the FIFO runs on, and both sides' reset waits end. The testbench's resets run does not reach
// these cases.
//
// Clocks: write_clk (rx) rises at n + 0.3 ns and read_clk (core) at n + 0.6 ns, both 1 ns. The resets are driven
// here as the copies would change.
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

  // Beats taken from the FIFO and the core edges that took them
  logic [255:0] taken_data [$];
  real          taken_time [$];
  int           steady_latency = 0;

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
      taken_data.push_back(beat_data);
      taken_time.push_back($realtime);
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

  // One beat with start and end, written at the given rx edge
  task automatic send_beat_at(input real write_edge, input logic [255:0] data);
    if (write_edge - 0.9 < $realtime) begin
      $fatal(1, "FAIL: the beat for rx edge %0.1f ns is driven too late.", write_edge);
    end
    #(write_edge - 0.9 - $realtime);
    captured_valid = 1'b1;
    captured_data = data;
    captured_dw_valid = 8'h01;
    captured_start = 1'b1;
    captured_end = 1'b1;
    #1.0;
    captured_valid = 1'b0;
    captured_start = 1'b0;
    captured_end = 1'b0;
  endtask

  function automatic logic [15:0] low_bits(input logic [255:0] data);
    return data[15:0];
  endfunction

  // Core edges after a write edge, up to and including the given one; rounded, as the times are sums of reals
  function automatic int core_edges_after(input real write_edge, input real core_edge);
    return $rtoi(core_edge - write_edge + 1.2);
  endfunction

  task automatic fail(input string text);
    $display("FAIL: at %0.3f ns: %s", $realtime, text);
    failures++;
  endtask

  // Both sides in reset for ten cycles, then running
  task automatic reset_both;
    real start;
    start = $ceil($realtime) + 1.0;
    #(start + 0.4 - $realtime) write_reset_n = 1'b0;
    #0.3 read_reset_n = 1'b0;
    #9.7 write_reset_n = 1'b1;
    #0.3 read_reset_n = 1'b1;
    #10.0;
  endtask

  // Pin low from base + 0.4 to base + 0.5. Core copy at its simulated edges: low at base + 2.6 and base + 3.6,
  // running from base + 4.6. Rx copy an edge late at both points: low at base + 4.3 and base + 5.3, running from
  // base + 6.3.
  task automatic short_pulse(input real base);
    fork
      begin
        #(base + 1.7 - $realtime) read_reset_n = 1'b0;
        #2.0 read_reset_n = 1'b1;
      end
      begin
        #(base + 3.4 - $realtime) write_reset_n = 1'b0;
        #2.0 write_reset_n = 1'b1;
      end
    join
  endtask

  // Full reset, then the write pointer at 0 (wrap clear) or at 32 (wrap set), the FIFO empty
  task automatic prepare(input string name, input bit wrap);
    int mark;
    reset_both();
    if (wrap) begin
      mark = taken_data.size();
      for (int i = 0; i < 32; i++) begin
        send_beat(256'h2000 + i);
      end
      #20.0;
      if (taken_data.size() - mark != 32) begin
        fail($sformatf("%s: %0d beats left the FIFO before the pulse, 32 expected", name, taken_data.size() - mark));
      end
    end
    if (not_empty !== 1'b0) fail($sformatf("%s: the FIFO is not empty before the pulse", name));
  endtask

  // Three beats back to back, each out once, in order
  task automatic check_run_on(input string name, input logic [255:0] first_data);
    int  mark;
    real first_edge;
    mark = taken_data.size();
    first_edge = $ceil($realtime) + 2.3;
    for (int i = 0; i < 3; i++) begin
      send_beat_at(first_edge + i, first_data + i);
    end
    #20.0;
    if (taken_data.size() - mark != 3) begin
      fail($sformatf("%s, run on: %0d beats left the FIFO for 3 sent", name, taken_data.size() - mark));
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (taken_data[mark + i] !== first_data + i) begin
          fail($sformatf("%s, run on: beat %0d read %h, %h expected", name, i, low_bits(taken_data[mark + i]),
                         low_bits(first_data + i)));
        end
      end
      if (steady_latency == 0) steady_latency = core_edges_after(first_edge, taken_time[mark]);
    end
  endtask

  // Both reset waits ended. A write side that still waits never sees the FIFO full, which this module alone
  // cannot show without stalling the reader, so the wait flags are checked directly.
  task automatic check_waits_ended(input string name);
    if (dut.read_waiting !== 1'b0) fail($sformatf("%s: the read side's wait has not ended", name));
    if (dut.write_waiting !== 1'b0) fail($sformatf("%s: the write side's wait has not ended", name));
  endtask

  // Cases A and B: a beat written at base + 3.3, the last rx edge before the rx copy acts, must be dropped
  task automatic dropped_beat_case(input string name, input bit wrap, input logic [255:0] tag);
    real base;
    int  mark;
    prepare(name, wrap);
    base = $ceil($realtime) + 1.0;
    mark = taken_data.size();
    fork
      short_pulse(base);
      send_beat_at(base + 3.3, 256'hD000 + tag);
    join
    #(base + 40.0 - $realtime);
    if (taken_data.size() != mark) begin
      fail($sformatf("%s: %0d beats left the FIFO after the short pulse, none expected", name,
                     taken_data.size() - mark));
    end
    check_run_on(name, 256'hF000 + (tag << 4));
    check_waits_ended(name);
  endtask

  // The same, and a beat written at base + 7.3, the first rx edge after the rx copy runs again
  task automatic release_beat_case(input string name, input bit wrap, input logic [255:0] tag);
    real base;
    int  mark;
    int  latency;
    prepare(name, wrap);
    base = $ceil($realtime) + 1.0;
    mark = taken_data.size();
    fork
      short_pulse(base);
      begin
        send_beat_at(base + 3.3, 256'hD000 + tag);
        send_beat_at(base + 7.3, 256'hE000 + tag);
      end
    join
    #(base + 40.0 - $realtime);
    if (taken_data.size() - mark != 1) begin
      fail($sformatf("%s, beat at release: %0d beats left the FIFO after the short pulse, 1 expected", name,
                     taken_data.size() - mark));
    end else if (taken_data[mark] !== 256'hE000 + tag) begin
      fail($sformatf("%s, beat at release: read %h, %h expected", name, low_bits(taken_data[mark]),
                     low_bits(256'hE000 + tag)));
    end else begin
      latency = core_edges_after(base + 7.3, taken_time[mark]);
      $display("%s: the beat written at rx edge base + 7.3 was taken at core edge base + %0.1f, %0d core edges %s",
               name, taken_time[mark] - base, latency,
               $sformatf("after its write (%0d in steady running).", steady_latency));
    end
    check_run_on(name, 256'hF000 + (tag << 4));
    check_waits_ended($sformatf("%s, beat at release", name));
  endtask

  // Case C: beats in the FIFO when the core copy acts, with the rx copy late. At the FIFO's steady latency, C001
  // (rx edge base - 2.7) is taken at core edge base + 1.6 and leaves. C002 (base - 0.7) is read at base + 1.6 but
  // would reach stage 0 at base + 2.6, where the core copy clears it, and C003 (base + 0.3, before the fall) is
  // still in the FIFO then: both are dropped. Edge base + 2.6 itself takes no beat, so the count does not hinge on
  // which side of the reset that edge counts.
  task automatic beats_in_fifo_case;
    real base;
    int  mark;
    reset_both();
    base = $ceil($realtime) + 4.0;
    mark = taken_data.size();
    fork
      short_pulse(base);
      begin
        send_beat_at(base - 2.7, 256'hC001);
        send_beat_at(base - 0.7, 256'hC002);
        send_beat_at(base + 0.3, 256'hC003);
      end
    join
    #(base + 40.0 - $realtime);
    if (taken_data.size() - mark != 1) begin
      fail($sformatf("case C (beats in the FIFO): %0d beats left the FIFO around the short pulse, 1 expected (C001)",
                     taken_data.size() - mark));
      for (int i = mark; i < taken_data.size(); i++) begin
        $display("  beat %h taken at core edge base + %0.1f", low_bits(taken_data[i]), taken_time[i] - base);
      end
    end else if (taken_data[mark] !== 256'hC001) begin
      fail($sformatf("case C (beats in the FIFO): read %h, C001 expected", low_bits(taken_data[mark])));
    end else if (taken_time[mark] > base + 2.0) begin
      fail($sformatf("case C (beats in the FIFO): C001 taken at core edge base + %0.1f, after the core copy acted",
                     taken_time[mark] - base));
    end else begin
      $display("case C (beats in the FIFO): C001 was taken at core edge base + %0.1f, C002 and C003 were dropped.",
               taken_time[mark] - base);
    end
    check_run_on("case C (beats in the FIFO)", 256'hF0C0);
    check_waits_ended("case C (beats in the FIFO)");
  endtask

  // Case D: the core copy acts and releases before a slower rx copy acts, so the resets are driven directly. DD01
  // to DD03 are written at rx edges base + 0.3, + 1.3 and + 2.3. The write pointer of DD01 is sampled at core edges
  // base + 0.6 and + 1.6, so base + 2.6 is the first edge that could read it; the core copy is sampled low from
  // base + 1.6, an edge earlier, and none of the three is read. Core copy low at base + 1.6 to + 3.6, running from
  // base + 4.6; rx copy low at base + 11.3 and + 12.3, running from base + 13.3.
  task automatic slow_rx_copy_case;
    string name;
    real   base;
    int    mark;
    name = "case D (rx copy after the core's release)";
    prepare(name, 1'b0);
    base = $ceil($realtime) + 1.0;
    mark = taken_data.size();
    fork
      begin
        #(base + 0.7 - $realtime) read_reset_n = 1'b0;
        #3.0 read_reset_n = 1'b1;
      end
      begin
        #(base + 10.4 - $realtime) write_reset_n = 1'b0;
        #2.0 write_reset_n = 1'b1;
      end
      begin
        send_beat_at(base + 0.3, 256'hDD01);
        send_beat_at(base + 1.3, 256'hDD02);
        send_beat_at(base + 2.3, 256'hDD03);
      end
    join
    #(base + 40.0 - $realtime);
    if (taken_data.size() != mark) begin
      fail($sformatf("%s: %0d beats left the FIFO after the core copy acted, none expected", name,
                     taken_data.size() - mark));
      for (int i = mark; i < taken_data.size(); i++) begin
        $display("  beat %h taken at core edge base + %0.1f", low_bits(taken_data[i]), taken_time[i] - base);
      end
    end else begin
      $display("%s: DD01, DD02 and DD03 were dropped.", name);
    end
    check_run_on(name, 256'hF0D0);
    check_waits_ended(name);
  endtask

  int  beats_before;
  real pulse;

  initial begin
    // Write side's wait, read side's copy an edge late. The write side runs again while its read-pointer
    // synchronizer still holds the read pointer of 16 from before the reset; without the wait the FIFO reads as
    // full there, and the first start beat after the reset is dropped.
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
    check_waits_ended("first case (core copy an edge late)");

    // Dropped beat, write pointer at 0 mod 32 and the FIFO empty
    dropped_beat_case("case A (write pointer 0)", 1'b0, 256'hA);
    release_beat_case("case A (write pointer 0)", 1'b0, 256'hA);
    dropped_beat_case("case B (write pointer 32)", 1'b1, 256'hB);
    release_beat_case("case B (write pointer 32)", 1'b1, 256'hB);
    // Beats in the FIFO
    beats_in_fifo_case();
    // Rx copy much later than the core copy
    slow_rx_copy_case();

    if (failures == 0) begin
      $display("PASS: after short pulses with the reset copies an edge apart, the start beat sent at release left the FIFO, no dropped beat left it, and the FIFO ran on.");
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
