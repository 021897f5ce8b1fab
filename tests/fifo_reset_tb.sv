// FIFO reset of beat_fifo on its own, for short reset pulses whose two reset copies act an edge apart (the interface
// description, section Clocks and modes, allows either copy an edge later in silicon), and for a core copy that
// releases before a slower rx copy acts: the first start beat after a pulse must pass, no beat that a pulse drops
// may leave the FIFO, the FIFO runs on, and both sides' reset waits end. The testbench's resets run does not reach
// these cases.
//
// Close pulses, on one pin or on two, can merge in one domain's copy and not in the other's, so cases E to G drive
// the reset pins instead, through one reset_sync per pin and domain as in the design, with a knob per copy that
// makes it assert or release an edge late. Each beat there carries its own tag, so that a beat that leaves twice,
// out of order or after a reset that should have dropped it is seen.
//
// Clocks: write_clk (rx) rises at n + 0.3 ns and read_clk (core) at n + 0.6 ns, both 1 ns. The first case and
// cases A to D drive the resets here as the copies would change.
`timescale 1ns / 1ps

module fifo_reset_tb;

  logic         write_clk = 1'b0;
  logic         read_clk = 1'b0;
  logic         write_reset_n = 1'b0;
  logic         read_reset_n = 1'b0;
  logic         captured_valid = 1'b0;
  logic         capture_running = 1'b0;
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

  // Reset pins through the design's synchronizers, for the cases with close pulses. Copies: 0 rx copy of rxa_rst_n,
  // 1 rx copy of core_rst_n, 2 core copy of rxa_rst_n, 3 core copy of core_rst_n.
  logic         pins_drive = 1'b0;
  logic         rxa_rst_n = 1'b1;
  logic         core_rst_n = 1'b1;
  logic [3:0]   assert_late = '0;
  logic [3:0]   release_late = '0;
  wire  [3:0]   copy_synced;
  logic [3:0]   copy_delayed;
  wire  [3:0]   copy_n;
  wire          pin_write_reset_n;
  wire          pin_read_reset_n;

  // Scenario record: beats offered at rx edges, reset edges of both sides, the write side's flag after each core edge
  bit           tracking = 1'b0;
  bit           flag_late = 1'b0;
  bit           flag_fall_late = 1'b0;
  int unsigned  stream_tag = 32'h0100_0000;
  int unsigned  offered_tag [$];
  real          offered_time [$];
  bit           offered_running [$];
  bit           offered_written [$];
  real          write_reset_start [$];
  real          write_release [$];
  real          read_reset_start [$];
  real          core_edge_time [$];
  bit           core_edge_flag [$];
  bit           write_was_running;
  bit           read_was_running;
  int           findings_shown = 4;

  beat_fifo dut (
    .write_clk         (write_clk),
    .write_gated_clk   (write_clk),
    .write_reset_n     (pins_drive ? pin_write_reset_n : write_reset_n),
    .captured_valid    (captured_valid & capture_running),
    .captured_data     (captured_data),
    .captured_dw_valid (captured_dw_valid),
    .captured_start    (captured_start),
    .captured_end      (captured_end),
    .read_clk          (read_clk),
    .lane_clk          (read_clk),
    .read_reset_n      (pins_drive ? pin_read_reset_n : read_reset_n),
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

  // Synchronized copies, one reset_sync per pin and domain as in the design
  reset_sync u_rx_copy_rxa (
    .clk         (write_clk),
    .reset_in_n  (rxa_rst_n),
    .test_mode   (1'b0),
    .reset_out_n (copy_synced[0])
  );

  reset_sync u_rx_copy_core (
    .clk         (write_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (1'b0),
    .reset_out_n (copy_synced[1])
  );

  reset_sync u_core_copy_rxa (
    .clk         (read_clk),
    .reset_in_n  (rxa_rst_n),
    .test_mode   (1'b0),
    .reset_out_n (copy_synced[2])
  );

  reset_sync u_core_copy_core (
    .clk         (read_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (1'b0),
    .reset_out_n (copy_synced[3])
  );

  // Late copies. A copy that asserts late falls one edge after the synchronizer output and one that releases late
  // rises one edge after it. A pulse shorter than a cycle whose copy asserts late and releases on time thus acts at
  // a single edge, as when the first plain flop misses the fall and the pulse has ended by the next edge.
  always @(posedge write_clk) copy_delayed[1:0] <= copy_synced[1:0];
  always @(posedge read_clk) copy_delayed[3:2] <= copy_synced[3:2];

  for (genvar copy = 0; copy < 4; copy++) begin : gen_late
    assign copy_n[copy] = assert_late[copy] ? (release_late[copy] ? copy_delayed[copy]
                                                                  : copy_synced[copy] | copy_delayed[copy])
                                            : (release_late[copy] ? copy_synced[copy] & copy_delayed[copy]
                                                                  : copy_synced[copy]);
  end

  // Each side's reset, the AND of its domain's copies
  assign pin_write_reset_n = copy_n[0] & copy_n[1];
  assign pin_read_reset_n = copy_n[2] & copy_n[3];

  // Tap capture. It is reset by the same copy as the write side, so it presents no beat at the write side's first
  // running edge after a reset. A reset seen at one edge alone counts as two, as after a copy that released an edge
  // late too, which the write side then acts as.
  logic [2:0] write_history = '0;
  always @(posedge write_clk) begin
    write_history = {write_history[1:0], dut.write_reset_n === 1'b1};
    capture_running <= write_history[0] && !(!write_history[1] && write_history[2]);
  end

  // Offered beats and write-side reset edges, as the write side samples them
  always @(posedge write_clk) begin
    if (tracking) begin
      if (dut.write_reset_n !== 1'b1 && write_was_running) write_reset_start.push_back($realtime);
      if (dut.write_reset_n === 1'b1 && !write_was_running) write_release.push_back($realtime);
      write_was_running = dut.write_reset_n === 1'b1;
      if (captured_valid === 1'b1) begin
        offered_tag.push_back(captured_data[31:0]);
        offered_time.push_back($realtime);
        offered_running.push_back(dut.write_reset_n === 1'b1 && capture_running);
        offered_written.push_back(dut.write_beat === 1'b1);
      end
    end
  end

  // Write side's flag taken late. The read side's synchronizer takes the flag's rise one core edge later, as a first
  // flop that resolves to the old value would: the flop is forced to 0 over the first core edge after the rise.
  always @(posedge dut.write_resetting) begin
    if (tracking && flag_late) begin
      force dut.u_sync_write_reset.sync_first = 1'b0;
      @(posedge read_clk);
      #0.05;
      release dut.u_sync_write_reset.sync_first;
    end
  end

  // The flag's fall taken late, likewise: the first flop is forced to 1 over the first core edge after the fall
  always @(negedge dut.write_resetting) begin
    if (tracking && flag_fall_late) begin
      force dut.u_sync_write_reset.sync_first = 1'b1;
      @(posedge read_clk);
      #0.05;
      release dut.u_sync_write_reset.sync_first;
    end
  end

  // Read-side reset edges, and the write side's flag as the read side holds it after each edge
  always @(posedge read_clk) begin
    if (tracking) begin
      if (dut.read_reset_n !== 1'b1 && read_was_running) read_reset_start.push_back($realtime);
      read_was_running = dut.read_reset_n === 1'b1;
    end
  end

  always @(posedge read_clk) begin
    if (tracking) begin
      #0.05;
      core_edge_time.push_back($realtime - 0.05);
      core_edge_flag.push_back(dut.write_resetting_synced === 1'b1);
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

  // Pin 0 is rxa_rst_n, pin 1 core_rst_n
  function automatic string pin_name(input int pin);
    if (pin == 0) return "rxa_rst_n";
    return "core_rst_n";
  endfunction

  // Late knob of a domain's copies: bit 0 asserts late, bit 1 releases late
  function automatic string late_name(input int mode);
    case (mode)
      0: return "at their simulated edges";
      1: return "asserting an edge late";
      2: return "releasing an edge late";
      default: return "an edge late at both points";
    endcase
  endfunction

  task automatic pin_pulse(input int pin, input real fall, input real width);
    #(fall - $realtime);
    if (pin == 0) rxa_rst_n = 1'b0;
    else core_rst_n = 1'b0;
    #(width);
    if (pin == 0) rxa_rst_n = 1'b1;
    else core_rst_n = 1'b1;
  endtask

  // One-beat TLP for the next rx edge, tagged with its own number
  task automatic offer_next;
    captured_valid = 1'b1;
    captured_data = 256'(stream_tag);
    captured_dw_valid = 8'h01;
    captured_start = 1'b1;
    captured_end = 1'b1;
    stream_tag++;
    @(posedge write_clk);
    #0.1;
  endtask

  task automatic stop_offering;
    captured_valid = 1'b0;
    captured_start = 1'b0;
    captured_end = 1'b0;
  endtask

  // A TLP at each of the next count rx edges
  task automatic stream(input int count);
    for (int i = 0; i < count; i++) begin
      offer_next();
    end
    stop_offering();
  endtask

  // A TLP at every rx edge up to the given time
  task automatic stream_until(input real stop);
    while ($realtime < stop) begin
      offer_next();
    end
    stop_offering();
  endtask

  // Both pins low for 1 ns with every copy at its simulated edges; both waits are over by base + 15
  task automatic restart_pins;
    real base;
    base = $ceil($realtime) + 1.0;
    flag_late = 1'b0;
    assert_late = '0;
    release_late = '0;
    pins_drive = 1'b1;
    fork
      pin_pulse(0, base + 0.4, 1.0);
      pin_pulse(1, base + 0.4, 1.0);
    join
    #(base + 15.0 - $realtime);
  endtask

  task automatic start_record;
    offered_tag.delete();
    offered_time.delete();
    offered_running.delete();
    offered_written.delete();
    write_reset_start.delete();
    write_release.delete();
    read_reset_start.delete();
    core_edge_time.delete();
    core_edge_flag.delete();
    write_was_running = dut.write_reset_n === 1'b1;
    read_was_running = dut.read_reset_n === 1'b1;
    tracking = 1'b1;
  endtask

  // First core edge after a write-side reset edge at which the read side holds that side's flag, or the reset edge
  // itself if the flag never arrives
  function automatic real flag_arrival(input real reset_edge);
    for (int i = 0; i < core_edge_time.size(); i++) begin
      if (core_edge_time[i] > reset_edge && core_edge_flag[i]) return core_edge_time[i];
    end
    return reset_edge;
  endfunction

  // Findings printed per case
  task automatic finding(inout int count, input string name, input string text);
    if (count < findings_shown) fail($sformatf("%s: %s", name, text));
    else failures++;
    count++;
  endtask

  // Checks of a recorded case. Every beat offered at a running rx edge is written, and each beat leaves at most
  // once, in order, and not after a reset of either side that acted after its write. The read side drops a beat
  // from the first core edge at which its own reset acts. For the write side's reset the edge that counts is the
  // one after its flag arrives, since the beat in stage 0 then was read before the flag could stop it. Beats
  // written after the last reset edge of either side leave, and so does the first start beat after the last pulse.
  task automatic check_record(input string name, input int mark, input real last_fall, input real base);
    bit           left [];
    bit           counted [];
    real          arrival [];
    int           count;
    int           latest;
    int           first;
    int           position;
    int unsigned  tag;
    logic [255:0] data;
    real          last_reset;
    real          release_edge;
    count = 0;
    latest = -1;
    counted = new[offered_tag.size()];
    arrival = new[write_reset_start.size()];
    foreach (write_reset_start[r]) arrival[r] = flag_arrival(write_reset_start[r]);

    // Beats that left, each found by its tag among the offered ones, which are numbered in order
    left = new[offered_tag.size()];
    for (int k = mark; k < taken_data.size(); k++) begin
      data = taken_data[k];
      position = offered_tag.size() == 0 ? -1 : int'(data[31:0] - offered_tag[0]);
      if (data[255:32] == '0 && position >= 0 && position < offered_tag.size()) left[position] = 1'b1;
    end

    // First start beat after the last pulse
    release_edge = -1.0;
    foreach (write_release[r]) if (release_edge < 0.0 && write_release[r] > last_fall) release_edge = write_release[r];
    first = -1;
    for (int i = 0; i < offered_tag.size(); i++) begin
      if (first < 0 && release_edge >= 0.0 && offered_time[i] >= release_edge && offered_running[i]) first = i;
    end
    if (first < 0) begin
      finding(count, name, "no start beat was offered after the write side ran again");
    end else if (!offered_written[first]) begin
      finding(count, name, $sformatf({"the first start beat after the last pulse was refused as full (%h at rx edge ",
                                      "base + %0.1f)"}, offered_tag[first], offered_time[first] - base));
    end else if (!left[first]) begin
      finding(count, name, $sformatf({"the first start beat after the last pulse did not leave the FIFO (%h at rx ",
                                      "edge base + %0.1f)"}, offered_tag[first], offered_time[first] - base));
    end

    // Refused beats
    for (int i = 0; i < offered_tag.size(); i++) begin
      if (offered_running[i] && !offered_written[i]) begin
        finding(count, name, $sformatf("beat %h offered at rx edge base + %0.1f was refused as full", offered_tag[i],
                                       offered_time[i] - base));
      end
    end

    // Beats out
    for (int k = mark; k < taken_data.size(); k++) begin
      data = taken_data[k];
      tag = data[31:0];
      position = offered_tag.size() == 0 ? -1 : int'(tag - offered_tag[0]);
      if (data[255:32] != '0 || position < 0 || position >= offered_tag.size()) begin
        finding(count, name, $sformatf("beat %h, not offered in this case, left the FIFO at core edge base + %0.1f",
                                       low_bits(data), taken_time[k] - base));
        continue;
      end
      if (!offered_written[position]) begin
        finding(count, name, $sformatf("beat %h left the FIFO at core edge base + %0.1f but was never written", tag,
                                       taken_time[k] - base));
      end
      if (counted[position]) begin
        finding(count, name, $sformatf("beat %h left the FIFO again at core edge base + %0.1f", tag,
                                       taken_time[k] - base));
      end else if (position < latest) begin
        finding(count, name, $sformatf("beat %h left the FIFO at core edge base + %0.1f after beat %h, written later",
                                       tag, taken_time[k] - base, offered_tag[latest]));
      end
      counted[position] = 1'b1;
      if (position > latest) latest = position;
      foreach (write_reset_start[r]) begin
        if (offered_time[position] < write_reset_start[r] && taken_time[k] > arrival[r] + 1.05) begin
          finding(count, name, $sformatf({"beat %h written at rx edge base + %0.1f left the FIFO at core edge base + ",
                                          "%0.1f, after the write side's reset acted at rx edge base + %0.1f (flag ",
                                          "at the read side from core edge base + %0.1f)"}, tag,
                                         offered_time[position] - base, taken_time[k] - base,
                                         write_reset_start[r] - base, arrival[r] - base));
        end
      end
      foreach (read_reset_start[r]) begin
        if (offered_time[position] < read_reset_start[r] && taken_time[k] > read_reset_start[r] + 0.05) begin
          finding(count, name, $sformatf({"beat %h written at rx edge base + %0.1f left the FIFO at core edge base + ",
                                          "%0.1f, after the read side's reset acted at core edge base + %0.1f"}, tag,
                                         offered_time[position] - base, taken_time[k] - base,
                                         read_reset_start[r] - base));
        end
      end
    end

    // Beats written after every reset edge
    last_reset = 0.0;
    foreach (write_reset_start[r]) if (write_reset_start[r] > last_reset) last_reset = write_reset_start[r];
    foreach (read_reset_start[r]) if (read_reset_start[r] > last_reset) last_reset = read_reset_start[r];
    for (int i = 0; i < offered_tag.size(); i++) begin
      if (offered_written[i] && offered_time[i] > last_reset && !left[i]) begin
        finding(count, name, $sformatf("beat %h written at rx edge base + %0.1f did not leave the FIFO", offered_tag[i],
                                       offered_time[i] - base));
      end
    end

    if (count > findings_shown) $display("  and %0d more findings in this case", count - findings_shown);

    check_waits_ended(name);
  endtask

  // Reset edges of a recorded case: 0 the write side's reset, 1 its release, 2 the read side's reset
  function automatic int edge_count(input int side);
    case (side)
      0: return write_reset_start.size();
      1: return write_release.size();
      default: return read_reset_start.size();
    endcase
  endfunction

  function automatic real edge_time(input int side, input int i);
    case (side)
      0: return write_reset_start[i];
      1: return write_release[i];
      default: return read_reset_start[i];
    endcase
  endfunction

  // The edges against those that the case is built on, up to three, unused ones 0
  task automatic check_edges(input string name, input int side, input real first, input real second,
                             input real last);
    real   expected [3];
    string text;
    string what;
    bit    same;
    expected = '{first, second, last};
    same = 1'b1;
    for (int i = 0; i < 3; i++) begin
      if (expected[i] > 0.0) begin
        if (i >= edge_count(side)) same = 1'b0;
        else if (edge_time(side, i) < expected[i] - 0.05 || edge_time(side, i) > expected[i] + 0.05) same = 1'b0;
      end else if (i < edge_count(side)) begin
        same = 1'b0;
      end
    end
    if (!same) begin
      text = "";
      for (int i = 0; i < edge_count(side); i++) text = {text, $sformatf(" %0.1f", edge_time(side, i))};
      what = "read side's reset";
      if (side == 0) what = "write side's reset";
      if (side == 1) what = "write side's release";
      fail($sformatf("%s: the %s acted at%s ns, not at the edges that the case is built on", name, what, text));
    end
  endtask

  // Case E: two close pulses on rxa_rst_n with both copies at their simulated edges, 16 beats, then a third pulse
  // with the core copy an edge late at both points. Pulses from base + 0.4 to + 0.5 and from base + 3.65 to + 3.75:
  // the core copy resets the read side at base + 2.6 and + 3.6 and again at + 6.6 and + 7.6, and the rx copy resets
  // the write side at base + 3.3 and + 4.3 and again at + 6.3 and + 7.3. Third pulse from third + 0.65 to + 1.15:
  // the rx copy resets the write side at third + 3.3 and + 4.3 and lets it run from + 5.3, and the core copy resets
  // the read side at third + 4.6 and + 5.6 and lets it run from + 6.6. The tap sends a TLP at every rx edge from
  // the write side's release. The first start beat is captured at third + 5.3 and written at + 6.3, while the
  // write side's synchronizer still holds the read pointer of 16 from before the read side's reset, and it must
  // pass and leave the FIFO.
  task automatic close_pulses_case;
    string name;
    real   base;
    real   third;
    int    mark;
    name = "case E (two close pulses and a third with the core copy late)";
    restart_pins();
    base = $ceil($realtime) + 1.0;
    mark = taken_data.size();
    start_record();
    fork
      pin_pulse(0, base + 0.4, 0.1);
      pin_pulse(0, base + 3.65, 0.1);
    join

    // 16 beats through the FIFO, so that both pointers stand at 16
    #(base + 16.5 - $realtime);
    stream(16);
    #10.0;
    if (dut.write_pointer !== 5'd16 || dut.read_pointer !== 5'd16) begin
      fail($sformatf("%s: the pointers read %0d and %0d before the third pulse, 16 expected", name, dut.write_pointer,
                     dut.read_pointer));
    end

    // Third pulse
    third = $ceil($realtime) + 1.0;
    assert_late = 4'b0100;
    release_late = 4'b0100;
    fork
      pin_pulse(0, third + 0.65, 0.5);
      begin
        #(third + 5.4 - $realtime);
        stream(16);
      end
    join
    #(third + 30.0 - $realtime);
    tracking = 1'b0;
    check_edges(name, 0, base + 3.3, base + 6.3, third + 3.3);
    check_edges(name, 1, base + 5.3, base + 8.3, third + 5.3);
    check_edges(name, 2, base + 2.6, base + 6.6, third + 4.6);
    check_record(name, mark, third + 0.65, third);
  endtask

  // Case G: one short pulse whose rx copy asserts an edge late and releases on time, so that the write side is in
  // reset at a single rx edge, and whose flag the read side's synchronizer takes an edge late. Pulse from base +
  // 0.4 to + 0.5: the core copy resets the read side at base + 2.6 and + 3.6 and lets it run from + 4.6, and the rx
  // copy resets the write side at base + 4.3 alone and lets it run from + 5.3. The flag is high from base + 4.3 to
  // + 5.3; core edge + 4.6 takes the rise late and + 5.6 finds the flag low. A TLP goes in at every rx edge from
  // base + 1.3; all from + 5.3 on must leave the FIFO, and both waits must end.
  task automatic single_edge_reset_case;
    string name;
    real   base;
    int    mark;
    name = "case G (write side reset at one rx edge, its flag taken an edge late)";
    restart_pins();
    base = $ceil($realtime) + 1.0;
    mark = taken_data.size();
    start_record();
    assert_late = 4'b0001;
    flag_late = 1'b1;
    fork
      pin_pulse(0, base + 0.4, 0.1);
      begin
        #(base + 0.5 - $realtime);
        stream(24);
      end
    join
    #(base + 40.0 - $realtime);
    tracking = 1'b0;
    flag_late = 1'b0;
    check_edges(name, 0, base + 4.3, 0.0, 0.0);
    check_edges(name, 1, base + 5.3, 0.0, 0.0);
    check_edges(name, 2, base + 2.6, 0.0, 0.0);
    check_record(name, mark, base + 0.4, base);
  endtask

  // Case H: two pulses on rxa_rst_n between which the write side runs for two edges and writes one beat, with the
  // read side's synchronizer taking the first flag's fall and the second flag's rise an edge late. Pulses from base
  // + 5.4 to + 5.5 and from base + 8.4 to + 8.5. The rx copy resets the write side at base + 8.3 and + 9.3 and lets
  // it run at + 10.3 and + 11.3. For the second pulse it asserts an edge late and resets the write side at + 12.3
  // alone, which beat_fifo holds for + 13.3 as well. The core copy resets the read side at base + 7.6 and + 8.6 and
  // again at + 10.6 and + 11.6, and lets it run from + 12.6, where it still sees the first flag. The beat captured
  // at base + 10.3 and written at + 11.3 was in the FIFO when the second reset acted. Its pointer reaches the read
  // side at + 13.6, where the flag is low for one edge only, so it must not be read.
  task automatic late_flag_edges_case;
    string        name;
    real          base;
    int           mark;
    logic [255:0] data;
    name = "case H (write side ran two edges between pulses, both flag changes taken late)";
    restart_pins();
    base = $ceil($realtime) + 1.0;
    mark = taken_data.size();
    start_record();
    fork
      pin_pulse(0, base + 5.4, 0.1);
      pin_pulse(0, base + 8.4, 0.1);
      begin
        #(base + 9.0 - $realtime);
        assert_late = 4'b0001;
        flag_late = 1'b1;
        flag_fall_late = 1'b1;
        #(base + 10.4 - $realtime);
        offer_next();
        stop_offering();
        flag_fall_late = 1'b0;
        #(base + 14.4 - $realtime);
        stream(8);
      end
    join
    #(base + 40.0 - $realtime);
    tracking = 1'b0;
    flag_late = 1'b0;
    assert_late = '0;
    check_edges(name, 0, base + 8.3, base + 12.3, 0.0);
    check_edges(name, 1, base + 10.3, base + 13.3, 0.0);
    check_edges(name, 2, base + 7.6, base + 10.6, 0.0);
    if (offered_tag.size() > 0 && offered_written[0] !== 1'b1) begin
      fail($sformatf("%s: the beat offered at rx edge base + 11.3 was not written", name));
    end
    for (int k = mark; k < taken_data.size(); k++) begin
      data = taken_data[k];
      if (offered_tag.size() > 0 && data[31:0] == offered_tag[0]) begin
        fail($sformatf("%s: beat %h, written at rx edge base + 11.3 before the second reset acted, left the FIFO at %s",
                       name, offered_tag[0], $sformatf("core edge base + %0.1f", taken_time[k] - base)));
      end
    end
    // The write side's last reset begins at base + 12.3
    check_record(name, mark, base + 12.0, base);
  endtask

  // Case F, one pair of pulses and a third on rxa_rst_n, whose copies act on the state that the pair left. A TLP
  // goes in at every rx edge from 3 ns before the pair until 10 ns after its last rise, so that beats are in the
  // FIFO and in flight at each reset edge and are written between the pulses. Then beats up to pointers of 16, and
  // the third pulse, 0.1 ns wide and falling at third + fall, with one of its copies an edge late at both points
  // and a TLP at every rx edge from its rise. The pair's copies are late by domain as the modes give, and with
  // flag_late set the read side takes each rise of the write side's flag an edge late.
  task automatic pair_case(input int first_pin, input int second_pin, input real width, input real gap,
                           input int rx_mode, input int core_mode, input bit third_core_late, input real fall,
                           input bit late_flag);
    string name;
    string third_copy;
    string flag_text;
    real   base;
    real   third;
    int    mark;
    int    needed;
    restart_pins();
    base = $ceil($realtime) + 4.0;
    third_copy = "rx";
    if (third_core_late) third_copy = "core";
    flag_text = "";
    if (late_flag) flag_text = "; the write side's flag taken an edge late";
    name = $sformatf({"case F (pair at %0.1f ns: %s then %s, %0.2f ns wide, falls %0.2f ns apart, rx copies %s, core ",
                      "copies %s; third pulse falling at n + %0.1f ns with its %s copy an edge late%s)"}, base,
                     pin_name(first_pin), pin_name(second_pin), width, gap, late_name(rx_mode), late_name(core_mode),
                     fall, third_copy, flag_text);
    mark = taken_data.size();
    start_record();
    flag_late = late_flag;
    assert_late = {{2{core_mode[0]}}, {2{rx_mode[0]}}};
    release_late = {{2{core_mode[1]}}, {2{rx_mode[1]}}};

    // Pair under traffic
    fork
      begin
        #(base - 3.5 - $realtime);
        stream_until(base + 0.4 + gap + width + 10.0);
      end
      pin_pulse(first_pin, base + 0.4, width);
      pin_pulse(second_pin, base + 0.4 + gap, width);
    join
    #7.0;

    // Pointers to 16
    if (dut.write_pointer !== dut.read_pointer) begin
      fail($sformatf("%s: after the pair the write pointer reads %0d and the read pointer %0d", name,
                     dut.write_pointer, dut.read_pointer));
    end
    needed = int'(5'd16 - dut.write_pointer);
    #(0.5 - ($realtime - $floor($realtime)));
    stream(needed);
    #7.0;
    if (dut.read_pointer !== 5'd16) begin
      fail($sformatf("%s: the read pointer reads %0d before the third pulse, 16 expected", name, dut.read_pointer));
    end

    // Third pulse
    third = $ceil($realtime) + 1.0;
    assert_late = third_core_late ? 4'b0100 : 4'b0001;
    release_late = assert_late;
    fork
      pin_pulse(0, third + fall, 0.1);
      begin
        #(third + fall + 0.1 - $realtime);
        stream(14);
      end
    join
    #(third + 22.0 - $realtime);
    tracking = 1'b0;
    flag_late = 1'b0;
    check_record(name, mark, third + fall, base);
  endtask

  // Sweep of the pair: one pin twice or two pins in either order, 0.1 and 0.75 ns wide, falls 1 to 9 ns apart in
  // steps of 0.25 ns, every late mode of the rx and of the core copies. Each pair is followed by four third pulses
  // in turn: falling at n + 0.4 with the rx copy late (it acts 1.7 ns after the core copy) or with the core copy
  // late (0.3 ns after the rx copy), falling at n + 0.9 with the core copy late (1.3 ns after), and once more as
  // the second with the write side's flag taken late.
  task automatic pair_sweep;
    int  first_pins [3] = '{0, 0, 1};
    int  second_pins [3] = '{0, 1, 0};
    real widths [2] = '{0.1, 0.75};
    bit  third_core [4] = '{1'b0, 1'b1, 1'b1, 1'b1};
    real third_fall [4] = '{0.4, 0.4, 0.9, 0.4};
    bit  third_flag [4] = '{1'b0, 1'b0, 1'b0, 1'b1};
    int  cases;
    int  failed;
    int  failures_before;
    cases = 0;
    failed = 0;
    for (int order = 0; order < 3; order++) begin
      for (int w = 0; w < 2; w++) begin
        for (int step = 0; step <= 32; step++) begin
          for (int rx_mode = 0; rx_mode < 4; rx_mode++) begin
            for (int core_mode = 0; core_mode < 4; core_mode++) begin
              for (int variant = 0; variant < 4; variant++) begin
                failures_before = failures;
                pair_case(first_pins[order], second_pins[order], widths[w], 1.0 + 0.25 * step, rx_mode, core_mode,
                          third_core[variant], third_fall[variant], third_flag[variant]);
                cases++;
                if (failures != failures_before) failed++;
                if (failed >= 20) findings_shown = 1;
              end
            end
          end
        end
      end
    end
    findings_shown = 4;
    $display("case F (pair sweep): %0d cases, %0d failed.", cases, failed);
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
    // Close pulses through the synchronizers
    close_pulses_case();
    pair_sweep();
    // Write side reset at a single rx edge
    single_edge_reset_case();
    late_flag_edges_case();

    if (failures == 0) begin
      $display("PASS: after short and close pulses with the reset copies an edge apart, the start beat sent at release left the FIFO, no dropped beat left it, and the FIFO ran on.");
    end else begin
      $fatal(1, "FAIL: %0d failures.", failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2000000.0;
    $fatal(1, "FAIL: watchdog.");
  end

endmodule
