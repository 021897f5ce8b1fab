`timescale 1ns / 1ps
// Test sequences and checks of the top-level testbench
package atr_bench_pkg;
  import atr_model_pkg::*;
  import atr_traffic_pkg::*;

  localparam int PIN_CORE = 0;
  localparam int PIN_RXA = 1;
  localparam int PIN_RXB = 2;
  localparam int PIN_RING = 3;
  localparam int ERROR_LIMIT = 20;
  localparam int RESPONSE_TIMEOUT = 100;
  localparam int WORKLOAD_BEATS = 12000;
  localparam bit [63:0] FILLER_BASE = 64'h0000_0000_7F00_0000;
  localparam bit [63:0] LANE_BASE[2] = '{64'h0000_0000_4000_0000, 64'h0000_0012_8000_0000};
  localparam bit [63:0] TOP_BLOCK = 64'hFFFF_FFFF_FFFF_FFC0;
  localparam bit [63:0] TOP_BLOCK_3DW = 64'h0000_0000_FFFF_FFC0;
  localparam bit [63:0] LONG_ADDRESS[3] = '{64'h0000_0000_5555_5554, 64'h5555_5555_AAAA_AAA8, 64'h0000_0000_3333_3330};
  localparam int LONG_LENGTH[3] = '{1023, 682, 341};

  typedef struct {
    bit [3:0] op;
    bit [15:0] address;
    bit [31:0] data;
    int forced;
  } ring_job_t;

  class atr_bench;
    virtual atr_bench_if vif;

    // Run settings
    string test_name = "workload";
    int seed = 1;
    real period_ns = 1.0;
    real rx_period[2] = '{1.0, 1.0};
    real ring_period = 10.0;
    real rx_offset[2] = '{0.801, 1.151};
    real ring_offset = 0.951;

    // Bench state
    atr_model model;
    tap_lane port[2];
    prng stimulus;
    prng noise;
    longint cycle = 0;
    bit checking = 0;
    bit reset_noticed = 0;
    realtime pin_assert[4] = '{0.0, 0.0, 0.0, 0.0};
    realtime pin_release[4] = '{0.0, 0.0, 0.0, 0.0};
    bit pin_low[4] = '{1'b1, 1'b1, 1'b1, 1'b1};
    int errors = 0;
    int triggers_seen = 0;
    longint latency_max = 0;
    trigger_t seen[$];
    longint sent_beats[2] = '{0, 0};
    bit filler_on[2] = '{1'b0, 1'b0};

    // Ring state
    logic [8:0] ring_tx[$];
    longint ring_cycle = 0;
    logic [8:0] ring_expect[longint];
    bit ring_checking = 0;
    bit response_allowed = 0;
    bit partial_allowed = 0;
    bit collecting = 0;
    int collected = 0;
    int ring_quiet = 0;
    bit [63:0] response_bytes = '0;
    bit [63:0] responses[$];
    bit response_started = 0;
    longint request_first = 0;
    int request_count = 0;
    bit skip_free_wait = 0;
    bit verbose = 0;

    // Ring jobs
    ring_job_t ring_jobs[$];
    int jobs_posted = 0;
    int jobs_done = 0;
    bit [7:0] job_status[int];
    bit [31:0] job_data[int];
    int partial_responses = 0;

    function void fail(string text);
      errors++;
      $display("ERROR at %0.1f ns, core cycle %0d: %s", $realtime, cycle, text);
      if (errors >= ERROR_LIMIT) finish_run();
    endfunction

    function void finish_run();
      int model_errors = (model == null) ? 0 : model.error_count() + port[0].errors + port[1].errors;
      if (errors == 0 && model_errors == 0) $display("BENCH PASS");
      else begin
        $display("%0d bench errors, %0d model errors", errors, model_errors);
        $display("BENCH FAIL");
      end
      $finish;
    endfunction

    function int worst(int left, int right);
      return (left > right) ? left : right;
    endfunction

    // Reset seen by the logic of a domain at an edge, from the pin history. The synchronizer asserts the reset at
    // the third edge after the pin falls and releases it after the fourth edge after the pin rises; we leave an
    // edge or two around both as uncertain, and the stimulus keeps anything that matters out of them.
    function int pin_state(int pin, realtime now, real period);
      if (now <= pin_assert[pin] + 3.0 * period) return UNCERTAIN;
      if (pin_low[pin]) return IN_RESET;
      if (now <= pin_release[pin] + 2.0 * period) return IN_RESET;
      if (now <= pin_release[pin] + 6.0 * period) return UNCERTAIN;
      return NORMAL;
    endfunction

    function realtime ring_negedge_time(longint index);
      return ring_offset * period_ns + 0.5 * ring_period + real'(index - 1) * ring_period;
    endfunction

    // Pin changes fall a quarter period after a core falling edge, clear of every clock edge
    function realtime pin_time_after(realtime earliest);
      real cycles = earliest / period_ns;
      real whole = $floor(cycles);
      real target = whole + 0.25;
      if (target < cycles - 1.0e-6) target += 1.0;
      return target * period_ns;
    endfunction

    task wait_pin_time();
      #(pin_time_after($realtime + 0.01 * period_ns) - $realtime);
    endtask

    task set_pin(int pin, bit level);
      case (pin)
        PIN_CORE: vif.core_rst_n = level;
        PIN_RXA: vif.rxa_rst_n = level;
        PIN_RXB: vif.rxb_rst_n = level;
        default: vif.ring_rst_n = level;
      endcase
      pin_low[pin] = !level;
      if (level) pin_release[pin] = $realtime;
      else pin_assert[pin] = $realtime;
    endtask

    task wait_cycles(int count);
      repeat (count) @(posedge vif.core_clk);
    endtask

    task wait_ring_cycles(int count);
      repeat (count) @(negedge vif.ring_clk);
    endtask

    // Core edge: resets, FIFO read side, stage 1 entry, step decisions
    function void core_edge();
      int core_state;
      if (model == null) return;
      cycle = cycle + 1;
      core_state = pin_state(PIN_CORE, $realtime, period_ns);
      if (core_state == UNCERTAIN && !reset_noticed) begin
        model.core_reset_pending(cycle);
        reset_noticed = 1;
      end
      if (core_state == IN_RESET) begin
        model.core_reset(cycle);
        checking = 1;
      end
      if (core_state == NORMAL) reset_noticed = 0;

      for (int direction = 0; direction < 2; direction++) begin
        int lane_pin = pin_state(PIN_RXA + direction, $realtime, period_ns);
        if (lane_pin == IN_RESET) model.lane[direction].lane_reset();
        if (lane_pin == NORMAL) model.lane[direction].lane_reset_end();
        port[direction].core_edge(cycle, $realtime, worst(core_state, lane_pin), model);
      end
      model.tick(cycle);

      for (int direction = 0; direction < 2; direction++) begin
        if (filler_on[direction] && port[direction].pending.size() < 8) add_filler(direction);
      end
    endfunction

    // Trigger port, sampled mid-cycle
    function void check_trigger(logic trig_valid, logic trig_dir, logic [4:0] trig_entry, logic [1:0] trig_step);
      trigger_t trigger;
      bit present;
      bit missed;
      if (!checking) return;
      present = model.take_expected(cycle, trigger, missed);
      if (pin_state(PIN_CORE, $realtime, period_ns) == IN_RESET && {trig_valid, trig_dir, trig_entry, trig_step} !== '0)
        fail("trigger outputs not 0 during core reset");
      if (missed) fail($sformatf("missing trigger: step %0d lane %0d entry %0d, due at cycle %0d", trigger.step,
                                 trigger.direction, trigger.entry, trigger.cycle));
      if (trig_valid === 1'b1) begin
        if (!present) begin
          fail($sformatf("unexpected trigger: step %0d lane %0d entry %0d", trig_step, trig_dir, trig_entry));
        end
        else begin
          longint latency = cycle - trigger.exit_cycle;
          if (trig_step !== 2'(trigger.step) || trig_dir !== 1'(trigger.direction) ||
              trig_entry !== 5'(trigger.entry))
            fail($sformatf("trigger step %0d lane %0d entry %0d, expected step %0d lane %0d entry %0d", trig_step,
                           trig_dir, trig_entry, trigger.step, trigger.direction, trigger.entry));
          if (latency > latency_max) latency_max = latency;
          if (latency > LATENCY_BOUND) fail($sformatf("trigger latency %0d cycles", latency));
          triggers_seen++;
          seen.push_back(trigger);
        end
      end
      else if (trig_valid !== 1'b0) begin
        fail("trig_valid is unknown");
      end
      else if (present && !trigger.optional) begin
        fail($sformatf("missing trigger: step %0d lane %0d entry %0d, due at cycle %0d", trigger.step,
                       trigger.direction, trigger.entry, trigger.cycle));
      end
    endfunction

    // Tap drivers; returns the beat to put on the tap
    function beat_t rx_edge(int direction);
      int state;
      state = worst(pin_state(PIN_CORE, $realtime, rx_period[direction]),
                    pin_state(PIN_RXA + direction, $realtime, rx_period[direction]));
      return port[direction].rx_edge($realtime, state, noise.wide());
    endfunction

    // Ring driver and monitor, both at the falling edge; returns the next ring_in
    function logic [8:0] ring_edge(logic [8:0] sample);
      logic [8:0] next = 9'h000;
      ring_cycle = ring_cycle + 1;
      if (pin_state(PIN_RING, $realtime, ring_period) == IN_RESET) ring_checking = 1;
      if (ring_checking) ring_monitor(sample);
      if (ring_tx.size() != 0) begin
        next = ring_tx[0];
        ring_tx.delete(0);
      end
      return next;
    endfunction

    function void ring_monitor(logic [8:0] sample);
      if (sample[8] === 1'b1) ring_quiet = 0;
      else ring_quiet++;

      if (ring_expect.exists(ring_cycle)) begin
        if (sample !== ring_expect[ring_cycle])
          fail($sformatf("ring_out %h, expected forwarded %h", sample, ring_expect[ring_cycle]));
        ring_expect.delete(ring_cycle);
        return;
      end

      if (sample[8] === 1'b1) begin
        if (!collecting) begin
          if (!response_allowed) fail($sformatf("unexpected ring_out byte %h", sample));
          collecting = 1;
          collected = 0;
          response_started = 1;
        end
        response_bytes[8*collected+:8] = sample[7:0];
        collected++;
        if (collected == 8) begin
          responses.push_back(response_bytes);
          collecting = 0;
        end
      end
      else if (sample[8] !== 1'b0) begin
        fail("ring_out frame bit is unknown");
      end
      else if (collecting) begin
        if (!partial_allowed) fail($sformatf("response cut after %0d bytes", collected));
        partial_responses++;
        collecting = 0;
      end
    endfunction

    task wait_ring_free();
      while (ring_tx.size() != 0 || collecting || ring_quiet < 2) @(negedge vif.ring_clk);
    endtask

    // Requests are queued for one server process, which keeps the transaction code in one place
    task ring_request(input bit [3:0] op, input bit [15:0] address, input bit [31:0] data, input int forced,
                      output bit [7:0] status, output bit [31:0] read_data);
      ring_job_t job;
      int ticket;
      job.op = op;
      job.address = address;
      job.data = data;
      job.forced = forced;
      ring_jobs.push_back(job);
      jobs_posted++;
      ticket = jobs_posted;
      wait (jobs_done >= ticket);
      status = job_status[ticket];
      read_data = job_data[ticket];
      job_status.delete(ticket);
      job_data.delete(ticket);
    endtask

    task serve_ring();
      forever begin
        ring_job_t job;
        bit [7:0] status;
        bit [31:0] read_data;
        wait (ring_jobs.size() != 0);
        job = ring_jobs[0];
        ring_jobs.delete(0);
        perform_request(job.op, job.address, job.data, job.forced, status, read_data);
        job_status[jobs_done+1] = status;
        job_data[jobs_done+1] = read_data;
        jobs_done++;
      end
    endtask

    // Sends one request at hop count 0 and checks the response; forced >= 0 replaces the model's status
    task perform_request(input bit [3:0] op, input bit [15:0] address, input bit [31:0] data,
                         input int forced, output bit [7:0] status, output bit [31:0] read_data);
      bit [7:0] bytes[8];
      longint first;
      longint window_start;
      realtime capture_time;
      int copy_state;
      bit [7:0] predicted;
      bit [31:0] model_data;
      bit [31:0] model_known;
      longint model_span;
      bit [63:0] response;
      int waited;

      bytes[0] = {4'h0, op};
      bytes[1] = address[7:0];
      bytes[2] = address[15:8];
      bytes[3] = data[7:0];
      bytes[4] = data[15:8];
      bytes[5] = data[23:16];
      bytes[6] = data[31:24];
      bytes[7] = 8'h00;
      status = 8'hFF;
      read_data = '0;
      model_data = '0;
      model_known = '0;
      model_span = 0;

      if (!skip_free_wait) wait_ring_free();
      response_started = 0;
      responses.delete();
      first = ring_cycle + 1 + longint'(ring_tx.size());
      foreach (bytes[i]) ring_tx.push_back({1'b1, bytes[i]});
      request_first = first;
      request_count++;
      wait (ring_cycle >= first + 6);
      response_allowed = 1;
      wait (ring_cycle >= first + 8);
      capture_time = ring_negedge_time(first + 7) + 0.5 * ring_period;
      window_start = cycle - 8;

      waited = 0;
      while (!response_started && waited < RESPONSE_TIMEOUT) begin
        @(negedge vif.ring_clk);
        waited++;
      end
      if (!response_started) begin
        fail($sformatf("no response to op %0h at register %h", op, address));
        response_allowed = 0;
        return;
      end

      // Prediction at the time the response begins
      copy_state = pin_state(PIN_CORE, capture_time, ring_period);
      if (forced >= 0) begin
        predicted = 8'(forced);
      end
      else if (op != OP_READ && op != OP_WRITE) begin
        predicted = STATUS_NO_REGISTER;
      end
      else if (copy_state == IN_RESET) begin
        predicted = STATUS_IN_RESET;
      end
      else if (copy_state == UNCERTAIN || pin_low[PIN_CORE] ||
               pin_assert[PIN_CORE] > capture_time - 4.0 * ring_period) begin
        fail($sformatf("request to %h too close to a core reset to predict", address));
        predicted = 8'hFF;
      end
      else begin
        predicted = model.access(op == OP_WRITE, address, data, window_start, model_data, model_known, model_span);
      end

      waited = 0;
      while (responses.size() == 0 && waited < 12) begin
        @(negedge vif.ring_clk);
        waited++;
      end
      response_allowed = 0;
      if (responses.size() == 0) begin
        fail($sformatf("response to register %h incomplete", address));
        return;
      end
      response = responses[0];
      responses.delete(0);
      status = response[63:56];
      read_data = response[55:24];
      if (verbose) $display("%0.1f ns: op %0h register %h data %h, response %h status %h, expected %h", $realtime, op,
                            address, data, read_data, status, predicted);

      if (response[7:0] != {4'h0, op | 4'h8}) fail($sformatf("response byte 0 %h to op %0h", response[7:0], op));
      if (response[23:8] != address) fail($sformatf("response address %h, expected %h", response[23:8], address));
      if (status != predicted)
        fail($sformatf("status %h to op %0h at register %h, expected %h", status, op, address, predicted));
      if (op == OP_WRITE && read_data != data)
        fail($sformatf("write response data %h at register %h, expected %h", read_data, address, data));
      if (op == OP_READ && status == STATUS_DONE && forced < 0) begin
        if (model_span > 0) begin
          if (longint'(32'(read_data - model_data)) > model_span)
            fail($sformatf("register %h reads %h, expected %h to %h more", address, read_data, model_data,
                           model_span));
        end
        else if (((read_data ^ model_data) & model_known) != 0) begin
          fail($sformatf("register %h reads %h, expected %h (bits %h)", address, read_data, model_data, model_known));
        end
      end
    endtask

    // Register access
    task write_register(bit [15:0] address, bit [31:0] data);
      bit [7:0] status;
      bit [31:0] echo;
      ring_request(OP_WRITE, address, data, -1, status, echo);
    endtask

    task write_expect(bit [15:0] address, bit [31:0] data, bit [7:0] expected);
      bit [7:0] status;
      bit [31:0] echo;
      ring_request(OP_WRITE, address, data, -1, status, echo);
      if (status != expected) fail($sformatf("write to %h gave status %h, the test expects %h", address, status,
                                             expected));
    endtask

    task write_ok(bit [15:0] address, bit [31:0] data);
      write_expect(address, data, STATUS_DONE);
    endtask

    task read_register(bit [15:0] address, output bit [31:0] data);
      bit [7:0] status;
      ring_request(OP_READ, address, 32'h0, -1, status, data);
    endtask

    task read_expect(bit [15:0] address, bit [31:0] expected);
      bit [7:0] status;
      bit [31:0] data;
      ring_request(OP_READ, address, 32'h0, -1, status, data);
      if (status != STATUS_DONE || data != expected)
        fail($sformatf("register %h reads %h with status %h, the test expects %h", address, data, status,
                       expected));
    endtask

    task read_status_expect(bit [15:0] address, bit [7:0] expected);
      bit [7:0] status;
      bit [31:0] data;
      ring_request(OP_READ, address, 32'h0, -1, status, data);
      if (status != expected) fail($sformatf("read of %h gave status %h, the test expects %h", address, status,
                                             expected));
    endtask

    // Entry with its byte mask and the pattern words that the mask uses
    task program_entry(int direction, int entry, bit [63:0] block, bit [63:0] byte_mask,
                       bit [511:0] value, bit [511:0] mask);
      write_ok(entry_register(direction, entry, FIELD_TAG_LO), block[37:6]);
      write_ok(entry_register(direction, entry, FIELD_TAG_HI), {6'b0, block[63:38]});
      write_ok(entry_register(direction, entry, FIELD_MASK_LO), byte_mask[31:0]);
      write_ok(entry_register(direction, entry, FIELD_MASK_HI), byte_mask[63:32]);
      for (int half = 0; half < 2; half++) begin
        for (int word = 0; word < 8; word++) begin
          bit [31:0] mask_word = mask[256*half+32*word+:32];
          bit used = (byte_mask[32*half+4*word+:4] != 0);
          if (used) write_ok(pattern_register(direction, entry, ROW_MASK_LOW + half, word), mask_word);
          if (used && mask_word != 0)
            write_ok(pattern_register(direction, entry, ROW_VALUE_LOW + half, word), value[256*half+32*word+:32]);
        end
      end
      write_ok(entry_register(direction, entry, FIELD_ENABLE), 32'h1);
    endtask

    // Entry that any data completes
    task program_any(int direction, int entry, bit [63:0] block, bit [63:0] byte_mask);
      program_entry(direction, entry, block, byte_mask, '0, '0);
    endtask

    // Entry that compares every bit of its bytes
    task program_exact(int direction, int entry, bit [63:0] block, bit [63:0] byte_mask);
      bit [511:0] value;
      for (int i = 0; i < 16; i++) value[32*i+:32] = stimulus.word();
      program_entry(direction, entry, block, byte_mask, value, '1);
    endtask

    task set_step(int step, bit [31:0] lane_a, bit [31:0] lane_b);
      if (model.step_set[step][0] != lane_a) write_ok(seq_step_register(step, 0), lane_a);
      if (model.step_set[step][1] != lane_b) write_ok(seq_step_register(step, 1), lane_b);
    endtask

    task run_sequencer(int last);
      write_ok(REG_SEQ_CONTROL, {26'b0, 2'(last), 3'b0, 1'b1});
    endtask

    task arm(bit [1:0] lanes);
      write_ok(REG_LANE_ARM, {30'b0, lanes});
    endtask

    task disarm(bit [1:0] lanes);
      write_ok(REG_LANE_DISARM, {30'b0, lanes});
    endtask

    // Tap drivers
    function void fill(int direction, tlp packet, int match_percent);
      packet.payload.delete();
      for (int i = 0; i < 4 * packet.length; i++) begin
        bit [63:0] address = packet.address + 64'(i);
        packet.payload.push_back(model.lane[direction].data_for(address, stimulus.chance(match_percent),
                                                                 stimulus.octet()));
      end
    endfunction

    function void send(int direction, tlp packet);
      send_gaps(direction, packet, 0);
    endfunction

    // A TLP with idle tap cycles between its beats, each gap with the given chance
    function void send_gaps(int direction, tlp packet, int percent);
      beat_t beats[$];
      packet.to_beats(stimulus, beats);
      foreach (beats[i]) begin
        if (i > 0 && stimulus.chance(percent)) send_idle(direction, stimulus.between(1, 3));
        port[direction].pending.push_back(beats[i]);
      end
      sent_beats[direction] += beats.size();
    endfunction

    function void send_beat(int direction, beat_t beat);
      port[direction].pending.push_back(beat);
      if (beat.valid) sent_beats[direction]++;
    endfunction

    function void send_idle(int direction, int count);
      for (int i = 0; i < count; i++) port[direction].pending.push_back(port[direction].idle_beat(noise.wide()));
    endfunction

    // Write of count dwords at a dword address, in one beat when count allows
    function tlp single_write(int direction, bit [63:0] address, int count, int match_percent);
      tlp packet = new();
      packet.write(address, count, 0);
      fill(direction, packet, match_percent);
      return packet;
    endfunction

    // Write of exactly count beats to the filler region
    function tlp filler_write(int beats);
      tlp packet = new();
      packet.write(FILLER_BASE + 64'(64 * noise.below(1024)), 8 * beats - 3, 0);
      return packet;
    endfunction

    function void add_filler(int direction);
      tlp packet = filler_write(noise.between(2, 6));
      send(direction, packet);
    endfunction

    // A TLP whose start beat is lost to a reset and whose second beat would write the block's first dword
    function void lost_start(int direction, bit [63:0] block, ref beat_t beats[$]);
      tlp packet = new();
      packet.write(block - 64'd20, 21, 0);
      fill(direction, packet, 100);
      beats.delete();
      packet.to_beats(stimulus, beats);
    endfunction

    task wait_lanes_of(int direction);
      while (port[direction].busy()) @(posedge vif.core_clk);
    endtask

    task wait_lanes();
      while (port[0].busy() || port[1].busy()) @(posedge vif.core_clk);
    endtask

    task wait_quiet(int extra);
      wait_lanes();
      while (!model.idle()) @(posedge vif.core_clk);
      wait_cycles(extra);
    endtask

    // Replaces the tap's queue so that its first beat is captured at the first rx edge after the release
    task place_at(int direction, realtime release_time, beat_t beats[$]);
      forever begin
        if (direction == 0) @(negedge vif.rxa_clk);
        else @(negedge vif.rxb_clk);
        if ($realtime + 0.5 * rx_period[direction] >= release_time) begin
          fail("tap placement missed its edge");
          break;
        end
        if ($realtime + 1.5 * rx_period[direction] > release_time) break;
      end
      port[direction].pending.delete();
      foreach (beats[i]) port[direction].pending.push_back(beats[i]);
    endtask

    function int trigger_mark();
      return triggers_seen;
    endfunction

    task expect_triggers(int mark, int count, string label);
      if (triggers_seen - mark != count)
        fail($sformatf("%s: %0d triggers, the test expects %0d", label, triggers_seen - mark, count));
    endtask

    task expect_seen(int index, int step, int direction, int entry, string label);
      if (index >= seen.size()) fail($sformatf("%s: trigger %0d never came", label, index));
      else if (seen[index].step != step || seen[index].direction != direction || seen[index].entry != entry)
        fail($sformatf("%s: trigger step %0d lane %0d entry %0d, the test expects step %0d lane %0d entry %0d",
                       label, seen[index].step, seen[index].direction, seen[index].entry, step, direction, entry));
    endtask

    // Resets released one by one after every clock has run for eight ring cycles
    task start_up();
      bit [7:0] status;
      bit [31:0] data;
      #(8.0 * ring_period);
      wait_pin_time();
      set_pin(PIN_CORE, 1'b1);
      #(period_ns);
      set_pin(PIN_RXA, 1'b1);
      #(period_ns);
      set_pin(PIN_RXB, 1'b1);
      #(period_ns);
      set_pin(PIN_RING, 1'b1);
      wait_ring_cycles(8);

      ring_request(OP_READ, REG_ID, 32'h0, STATUS_DONE, status, data);
      if (data[31:8] != ID_CODE || data[7:0] < 12 || data[7:0] > 24) fail($sformatf("ID reads %h", data));
      else model.set_entries(int'(data[7:0]));
    endtask

    function void print_latency();
      if (triggers_seen > 0) $display("FIGURE trigger_latency_max %0d", latency_max);
    endfunction

    // Workload: both taps busy every rx cycle, with long writes and runs of single-beat writes
    function void bulk(int direction, int beats, bit [63:0] block);
      int count = 0;
      int capacity = (block[63:32] != 0) ? 4 : 5;
      while (count < beats) begin
        tlp packet = new();
        int choice = stimulus.below(100);
        if (choice < 45) begin
          packet.write(block + 64'(4 * stimulus.below(16)), stimulus.between(1, capacity), 0);
        end
        else if (choice < 75) begin
          packet.write(block - 64'(4 * stimulus.below(16)), stimulus.between(16, 96), 0);
        end
        else if (choice < 85) begin
          packet.write(block + 64'(4 * stimulus.below(16)), stimulus.between(1, 12), stimulus.chance(50));
          packet.prefixes = stimulus.between(1, 4);
        end
        else if (choice < 92) begin
          packet.write(block, stimulus.between(1, 16), stimulus.chance(50));
          packet.format[1] = 1'b0;
          packet.with_data = 0;
        end
        else begin
          packet.write(FILLER_BASE + 64'(64 * stimulus.below(256)), stimulus.between(1, 40), 0);
        end
        fill(direction, packet, 70);
        count += packet.beat_count();
        send(direction, packet);
      end
    endfunction

    task test_workload();
      bit [63:0] first_block[2];
      bit [63:0] last_block[2];
      longint stream[2];
      real throughput[2];
      real lowest;
      int mark;

      // Entry 0 watches the block that carries the traffic and is fired first by a write across its two halves;
      // entry 1 watches a block that only the last write touches
      start_up();
      for (int direction = 0; direction < 2; direction++) begin
        first_block[direction] = LANE_BASE[direction] + 64'h1000;
        last_block[direction] = LANE_BASE[direction] + 64'h4000;
        program_exact(direction, 0, first_block[direction], 64'h0000_000F_F000_0000);
        program_any(direction, 1, last_block[direction], 64'h0000_0000_0000_000F);
      end
      set_step(0, 32'h1, 32'h0);
      set_step(1, 32'h0, 32'h1);
      set_step(2, 32'h2, 32'h0);
      set_step(3, 32'h0, 32'h2);
      arm(2'b11);
      run_sequencer(3);

      // Lane B starts six cycles after lane A, so their first and last beats fire in separate cycles
      mark = trigger_mark();
      @(posedge vif.core_clk);
      $display("FIGURE traffic_start_ns %0.1f", $realtime);
      send_idle(1, 6);
      for (int direction = 0; direction < 2; direction++) begin
        longint count_before;
        count_before = sent_beats[direction];
        port[direction].clear_statistics();
        send(direction, single_write(direction, first_block[direction] + 64'd24, 3, 100));
        bulk(direction, WORKLOAD_BEATS, first_block[direction]);
        send(direction, single_write(direction, last_block[direction], 1, 100));
        stream[direction] = sent_beats[direction] - count_before;
      end
      wait_quiet(20);
      $display("FIGURE traffic_end_ns %0.1f", $realtime);

      // The trigger checks confirm the exit cycles of the first and last beat of each lane, and the beat
      // counters show that every beat between them left the FIFO; a bubble would have delayed the last trigger
      expect_triggers(mark, 4, "workload");
      expect_seen(mark, 0, 0, 0, "first beat of lane A");
      expect_seen(mark + 1, 1, 1, 0, "first beat of lane B");
      expect_seen(mark + 2, 2, 0, 1, "last beat of lane A");
      expect_seen(mark + 3, 3, 1, 1, "last beat of lane B");
      read_expect(REG_BEATS_A, 32'(stream[0]));
      read_expect(REG_BEATS_B, 32'(stream[1]));
      for (int direction = 0; direction < 2; direction++) begin
        longint window = port[direction].final_exit - port[direction].first_exit + 1;
        if (port[direction].exits != stream[direction]) fail($sformatf("lane %0d lost beats", direction));
        if (seen.size() >= mark + 4) begin
          if (seen[mark+direction].exit_cycle != port[direction].first_exit ||
              seen[mark+2+direction].exit_cycle != port[direction].final_exit)
            fail($sformatf("lane %0d window is not bounded by its triggers", direction));
        end
        throughput[direction] = 32.0 * real'(stream[direction]) / (real'(window) * period_ns);
        $display("lane %0d: %0d beats over %0d core cycles", direction, stream[direction], window);
      end
      lowest = (throughput[0] < throughput[1]) ? throughput[0] : throughput[1];
      $display("FIGURE throughput_gbyte_s %0.3f", lowest);

      // Idle window for the power figures, with both lanes armed and a quiet ring. The taps send no beat but keep
      // noise on their data lines, the harder case for power.
      wait_ring_free();
      wait_cycles(20);
      mark = trigger_mark();
      $display("FIGURE idle_start_ns %0.1f", $realtime);
      wait_cycles(2000);
      $display("FIGURE idle_end_ns %0.1f", $realtime);
      expect_triggers(mark, 0, "idle");
      read_expect(REG_LANE_ARM, 32'h3);
      read_expect(REG_BEATS_A, 32'(stream[0]));
      read_expect(REG_BEATS_B, 32'(stream[1]));
    endtask

    // Resets: each one alone in mid-traffic, with an access in the first cycle after it ends
    task rx_reset_case(int direction, bit [63:0] probe_block[2]);
      int other = 1 - direction;
      longint exits;
      realtime release_time;
      beat_t beats[$];
      run_sequencer(3);
      wait_cycles(80);

      // The reset comes while a probe is in stage 1 or 2, which must still fire
      filler_on[direction] = 0;
      wait_lanes_of(direction);
      exits = port[direction].exits;
      send(direction, single_write(direction, probe_block[direction], 1, 100));
      while (port[direction].exits == exits) @(posedge vif.core_clk);
      filler_on[direction] = 1;
      wait_pin_time();
      set_pin(PIN_RXA + direction, 1'b0);
      wait_cycles(10);
      send(other, single_write(other, probe_block[other], 1, 100));
      release_time = pin_time_after(pin_assert[PIN_RXA+direction] + 60.0 * period_ns);
      lost_start(direction, probe_block[direction], beats);
      filler_on[direction] = 0;
      place_at(direction, release_time, beats);
      #(release_time - $realtime);
      set_pin(PIN_RXA + direction, 1'b1);
      wait_cycles(12);
      send(direction, single_write(direction, probe_block[direction], 1, 100));
      filler_on[direction] = 1;
      wait_cycles(40);
      read_expect(REG_LANE_ARM, 32'h3);
    endtask

    task ring_reset_case(bit [63:0] probe_block[2]);
      bit [7:0] bytes[8];
      bit [31:0] model_data;
      bit [31:0] model_known;
      longint model_span;
      longint first;
      longint window_start;
      longint target;
      realtime release_time;
      int waited = 0;

      // A write to STATUS whose response the ring reset cuts; the write itself completes
      wait_ring_free();
      response_started = 0;
      responses.delete();
      bytes = '{{4'h0, OP_WRITE}, REG_STATUS[7:0], REG_STATUS[15:8], 8'h01, 8'h00, 8'h00, 8'h00, 8'h00};
      first = ring_cycle + 1;
      foreach (bytes[i]) ring_tx.push_back({1'b1, bytes[i]});
      wait (ring_cycle >= first + 6);
      response_allowed = 1;
      partial_allowed = 1;
      wait (ring_cycle >= first + 8);
      window_start = cycle - 8;
      while (!response_started && waited < RESPONSE_TIMEOUT) begin
        @(negedge vif.ring_clk);
        waited++;
      end
      if (!response_started) fail("no response before the ring reset");
      void'(model.access(1'b1, REG_STATUS, 32'h1, window_start, model_data, model_known, model_span));
      wait_pin_time();
      set_pin(PIN_RING, 1'b0);
      send(1, single_write(1, probe_block[1], 1, 100));
      wait_ring_cycles(3);
      response_allowed = 0;

      // A packet whose first byte arrives in the first ring cycle after the release finds the node in reset
      target = ring_cycle + 6;
      release_time = pin_time_after(ring_negedge_time(target) + 2.0 * period_ns);
      wait (ring_cycle >= target - 1);
      ring_tx.push_back(9'h101);
      repeat (7) ring_tx.push_back(9'h100);
      #(release_time - $realtime);
      set_pin(PIN_RING, 1'b1);
      wait_ring_cycles(30);
      partial_allowed = 0;
      if (partial_responses == 0) fail("the ring reset did not cut the response");
      read_expect(REG_STATUS, 32'h0);
      read_expect(REG_LANE_ARM, 32'h3);
    endtask

    // A reset pulse shorter than a clock cycle on idle taps, after writes that fire have left both FIFOs. The pulse
    // falls clear of every edge and ends before the next edge of any clock, so each domain sees two reset edges.
    // Nothing was sent since, so no beat may leave a FIFO again and no trigger may follow.
    task short_pulse_case(int pin, bit [63:0] probe_block[2]);
      bit [31:0] beats_before[2];
      int mark;
      wait_quiet(10);
      for (int i = 0; i < 20; i++) begin
        send(0, single_write(0, probe_block[0], 1, 100));
        send(1, single_write(1, probe_block[1], 1, 100));
      end
      wait_quiet(20);
      read_register(REG_BEATS_A, beats_before[0]);
      read_register(REG_BEATS_B, beats_before[1]);
      run_sequencer(3);
      wait_ring_free();
      mark = trigger_mark();
      wait_pin_time();
      set_pin(pin, 1'b0);
      #(0.2 * period_ns);
      set_pin(pin, 1'b1);
      wait_cycles(10);
      if (pin == PIN_CORE) model.core_reset(cycle);
      wait_cycles(60);
      wait_ring_cycles(8);
      expect_triggers(mark, 0, "short reset pulse on idle taps");
      if (pin == PIN_CORE) begin
        read_expect(REG_LANE_ARM, 32'h0);
        read_expect(REG_BEATS_A, 32'h0);
        read_expect(REG_BEATS_B, 32'h0);
        write_ok(entry_register(0, 0, FIELD_ENABLE), 32'h1);
        write_ok(entry_register(1, 0, FIELD_ENABLE), 32'h1);
        write_ok(entry_register(0, 1, FIELD_ENABLE), 32'h1);
        for (int step = 0; step < 4; step++) set_step(step, 32'h1, 32'h1);
        arm(2'b11);
      end
      else begin
        read_expect(REG_LANE_ARM, 32'h3);
        read_expect(REG_BEATS_A, beats_before[0]);
        read_expect(REG_BEATS_B, beats_before[1]);
      end
      run_sequencer(3);
      mark = trigger_mark();
      send(0, single_write(0, probe_block[0], 1, 100));
      wait_quiet(10);
      send(1, single_write(1, probe_block[1], 1, 100));
      wait_quiet(10);
      expect_triggers(mark, 2, "probes after a short reset pulse");
    endtask

    task test_resets();
      bit [63:0] probe_block[2];
      bit [31:0] probe_value[2];
      bit [31:0] data;
      int mark;

      start_up();
      for (int direction = 0; direction < 2; direction++) begin
        bit [511:0] value = '0;
        bit [511:0] mask = '0;
        probe_block[direction] = LANE_BASE[direction] + 64'h0200;
        probe_value[direction] = stimulus.word();
        value[31:0] = probe_value[direction];
        mask[31:0] = '1;
        program_entry(direction, 0, probe_block[direction], 64'hF, value, mask);
      end
      // A second entry on lane A's probe block sets the collision bit
      program_any(0, 1, probe_block[0], 64'h0);
      for (int step = 0; step < 4; step++) set_step(step, 32'h1, 32'h1);
      arm(2'b11);

      // Each rx reset alone
      mark = trigger_mark();
      filler_on[0] = 1;
      filler_on[1] = 1;
      rx_reset_case(0, probe_block);
      rx_reset_case(1, probe_block);
      expect_triggers(mark, 6, "rx resets");
      expect_seen(mark, 0, 0, 0, "lane A beat in flight at its reset");
      expect_seen(mark + 1, 1, 1, 0, "lane B during the lane A reset");
      expect_seen(mark + 2, 2, 0, 0, "lane A after its reset");
      expect_seen(mark + 3, 0, 1, 0, "lane B beat in flight at its reset");
      expect_seen(mark + 4, 1, 0, 0, "lane A during the lane B reset");
      expect_seen(mark + 5, 2, 1, 0, "lane B after its reset");
      filler_on[0] = 0;
      filler_on[1] = 0;
      wait_quiet(10);
      read_register(REG_BEATS_A, data);
      read_register(REG_BEATS_B, data);
      filler_on[0] = 1;
      filler_on[1] = 1;

      // Core reset
      run_sequencer(3);
      mark = trigger_mark();
      send(0, single_write(0, probe_block[0], 1, 100));
      wait_cycles(60);
      expect_triggers(mark, 1, "probe before the core reset");
      read_expect(REG_STATUS, 32'h1);
      read_expect(entry_register(0, 0, FIELD_TAG_LO), probe_block[0][37:6]);
      wait_pin_time();
      set_pin(PIN_CORE, 1'b0);
      wait_cycles(20);
      write_expect(seq_step_register(1, 0), 32'h3, STATUS_IN_RESET);
      fork
        begin
          int count = request_count;
          realtime release_time;
          beat_t lost_a[$];
          beat_t lost_b[$];
          wait (request_count > count);
          release_time = pin_time_after(ring_negedge_time(request_first + 7) + 2.0 * period_ns);
          filler_on[0] = 0;
          filler_on[1] = 0;
          lost_start(0, probe_block[0], lost_a);
          lost_start(1, probe_block[1], lost_b);
          fork
            place_at(0, release_time, lost_a);
            place_at(1, release_time, lost_b);
          join
          #(release_time - $realtime);
          set_pin(PIN_CORE, 1'b1);
        end
        write_expect(entry_register(0, 0, FIELD_ENABLE), 32'h1, STATUS_IN_RESET);
      join
      send(0, filler_write(7));
      send(1, filler_write(9));
      wait_quiet(20);
      read_expect(REG_LANE_ARM, 32'h0);
      read_expect(REG_SEQ_CONTROL, 32'h0);
      read_expect(REG_STATUS, 32'h0);
      read_expect(REG_BEATS_A, 32'd7);
      read_expect(REG_BEATS_B, 32'd9);
      read_expect(seq_step_register(0, 0), 32'h0);
      read_expect(seq_step_register(3, 1), 32'h0);
      read_expect(entry_register(0, 0, FIELD_ENABLE), 32'h0);
      read_expect(entry_register(1, 0, FIELD_ENABLE), 32'h0);
      read_expect(entry_register(0, 0, FIELD_TAG_LO), probe_block[0][37:6]);
      read_expect(pattern_register(0, 0, ROW_VALUE_LOW, 0), probe_value[0]);
      write_ok(entry_register(0, 0, FIELD_ENABLE), 32'h1);
      write_ok(entry_register(1, 0, FIELD_ENABLE), 32'h1);
      write_ok(entry_register(0, 1, FIELD_ENABLE), 32'h1);
      for (int step = 0; step < 4; step++) set_step(step, 32'h1, 32'h1);
      arm(2'b11);
      run_sequencer(3);

      // Ring reset
      mark = trigger_mark();
      filler_on[0] = 1;
      filler_on[1] = 1;
      send(0, single_write(0, probe_block[0], 1, 100));
      wait_cycles(60);
      read_expect(REG_STATUS, 32'h1);
      ring_reset_case(probe_block);
      expect_triggers(mark, 2, "ring reset");
      filler_on[0] = 0;
      filler_on[1] = 0;

      // Pulses shorter than a clock cycle on each reset pin
      short_pulse_case(PIN_RXA, probe_block);
      short_pulse_case(PIN_RXB, probe_block);
      short_pulse_case(PIN_CORE, probe_block);
    endtask

    // Collisions, same-cycle fires and refusals
    task send_both(tlp lane_a, tlp lane_b);
      @(posedge vif.core_clk);
      send(0, lane_a);
      send(1, lane_b);
    endtask

    task test_collisions();
      bit [63:0] shared_block = LANE_BASE[0] + 64'h0800;
      bit [63:0] pair_block = LANE_BASE[0] + 64'h0C00;
      bit [63:0] half_block = LANE_BASE[0] + 64'h0F00;
      bit [63:0] first_b = LANE_BASE[1] + 64'h0800;
      bit [63:0] second_b = LANE_BASE[1] + 64'h0C00;
      bit [63:0] shared_b = LANE_BASE[1] + 64'h0E00;
      bit [31:0] data;
      int mark;
      tlp packet;

      start_up();
      // Entries 2 and 5 of lane A share a tag; entry 5 would fire on any write if it were updated
      program_any(0, 2, shared_block, 64'hF);
      program_any(0, 5, shared_block, 64'hF);
      program_any(0, 3, pair_block + 64'h40, 64'hF);
      program_any(0, 4, pair_block, 64'hF000_0000_0000_0000);
      program_exact(0, 8, half_block, 64'hFF);
      program_any(1, 1, first_b, 64'hF);
      program_any(1, 3, second_b, 64'hF);
      program_any(1, 2, shared_b, 64'hF);
      program_any(1, 6, shared_b, 64'h0);

      // Lowest of two entries updated, collision bit set
      set_step(0, 32'h0000_0024, 32'h0);
      set_step(1, 32'h0000_0020, 32'h0);
      arm(2'b11);
      run_sequencer(1);
      mark = trigger_mark();
      send(0, single_write(0, shared_block, 1, 100));
      wait_quiet(10);
      send(0, single_write(0, shared_block, 1, 100));
      wait_quiet(10);
      expect_triggers(mark, 1, "shared tag");
      expect_seen(mark, 0, 0, 2, "shared tag");
      read_expect(REG_SEQ_CONTROL, 32'h0000_0111);
      read_expect(REG_STATUS, 32'h1);
      write_ok(REG_STATUS, 32'h1);
      read_expect(REG_STATUS, 32'h0);
      send(0, single_write(0, shared_block + 64'd32, 1, 100));
      wait_quiet(10);
      read_expect(REG_STATUS, 32'h1);
      write_ok(REG_STATUS, 32'h1);
      disarm(2'b01);
      send(0, single_write(0, shared_block, 1, 100));
      wait_quiet(10);
      read_expect(REG_STATUS, 32'h0);
      arm(2'b01);
      write_ok(REG_SEQ_CONTROL, 32'h0);

      // Same-cycle fires: lane A before lane B, lowest entry first, one step a cycle
      set_step(0, 32'h0000_0008, 32'h0000_0002);
      set_step(1, 32'h0000_0018, 32'h0);
      set_step(2, 32'h0000_0010, 32'h0);
      set_step(3, 32'h0, 32'h0000_0008);
      run_sequencer(3);
      mark = trigger_mark();
      send_both(single_write(0, pair_block + 64'h40, 1, 100), single_write(1, first_b, 1, 100));
      wait_quiet(10);
      packet = single_write(0, pair_block + 64'd56, 3, 100);
      send(0, packet);
      wait_quiet(10);
      send_both(single_write(0, pair_block + 64'd60, 1, 100), single_write(1, second_b, 1, 100));
      wait_quiet(10);
      send(1, single_write(1, second_b, 1, 100));
      wait_quiet(10);
      expect_triggers(mark, 4, "same-cycle fires");
      expect_seen(mark, 0, 0, 3, "lane A before lane B");
      expect_seen(mark + 1, 1, 0, 3, "lowest entry of one beat");
      expect_seen(mark + 2, 2, 0, 4, "step 2 before step 3");
      expect_seen(mark + 3, 3, 1, 3, "step 3 on its own write");
      if (seen.size() >= mark + 4 && seen[mark+3].exit_cycle < seen[mark+2].exit_cycle + 4)
        fail("step 3 was taken by the write of step 2's cycle");

      // Accesses to an armed lane
      set_step(0, 32'h0000_0100, 32'h0);
      run_sequencer(0);
      write_expect(entry_register(0, 8, FIELD_TAG_LO), 32'h1234, STATUS_REFUSED);
      write_expect(entry_register(0, 8, FIELD_ENABLE), 32'h0, STATUS_REFUSED);
      write_expect(pattern_register(0, 8, ROW_VALUE_LOW, 0), 32'h0, STATUS_REFUSED);
      read_status_expect(pattern_register(0, 8, ROW_MASK_LOW, 1), STATUS_REFUSED);
      read_expect(entry_register(0, 8, FIELD_TAG_LO), half_block[37:6]);
      read_expect(entry_register(0, 8, FIELD_MASK_LO), 32'hFF);
      write_expect(entry_register(1, 1, FIELD_MASK_HI), 32'h0, STATUS_REFUSED);

      // Arming an armed lane is refused and keeps its match state
      mark = trigger_mark();
      send(0, single_write(0, half_block, 1, 100));
      wait_quiet(10);
      write_expect(REG_LANE_ARM, 32'h1, STATUS_REFUSED);
      disarm(2'b10);
      write_expect(REG_LANE_ARM, 32'h3, STATUS_REFUSED);
      read_expect(REG_LANE_ARM, 32'h1);
      send(0, single_write(0, half_block + 64'd4, 1, 100));
      wait_quiet(10);
      expect_triggers(mark, 1, "match state kept after a refused arm");

      // Re-arming the sequencer alone keeps the lane's match state
      set_step(1, 32'h0000_0100, 32'h0);
      run_sequencer(1);
      send(0, single_write(0, half_block, 1, 0));
      wait_quiet(10);
      run_sequencer(1);
      write_expect(seq_step_register(2, 0), 32'h1, STATUS_REFUSED);
      send(0, single_write(0, half_block, 1, 100));
      wait_quiet(10);
      expect_triggers(mark, 2, "match state kept after a sequencer restart");
      read_expect(REG_SEQ_CONTROL, 32'h0000_0111);
      write_ok(REG_SEQ_CONTROL, 32'h0000_0010);
      read_register(REG_SEQ_CONTROL, data);
      if (data[0]) fail("sequencer still running after a stop");
      write_ok(seq_step_register(2, 0), 32'h1);

      // Collision bit of lane B
      arm(2'b10);
      send(1, single_write(1, shared_b, 1, 100));
      wait_quiet(10);
      read_expect(REG_STATUS, 32'h2);
      write_ok(REG_STATUS, 32'h3);
      read_expect(REG_STATUS, 32'h0);
    endtask

    // Serious review findings
    task test_review();
      bit [63:0] probe_block[2];
      bit [63:0] busy_block[2];
      bit [63:0] stale_block = LANE_BASE[0] + 64'h3000;
      bit [63:0] flight_block = LANE_BASE[0] + 64'h3400;
      bit [31:0] old_tag = 32'h0BAD_F00D;
      bit [31:0] new_tag = 32'h1234_5678;
      bit [31:0] base_count[2];
      int mark;
      tlp packet;

      start_up();
      for (int direction = 0; direction < 2; direction++) begin
        probe_block[direction] = LANE_BASE[direction] + 64'h0200;
        busy_block[direction] = LANE_BASE[direction] + 64'h1000;
        program_any(direction, 0, probe_block[direction], 64'hF);
        program_exact(direction, 2, busy_block[direction], 64'h0000_00F0_0000_000F);
      end
      program_any(0, 9, stale_block, 64'hFF00_0000_0000_00FF);
      program_any(0, 10, flight_block, 64'h0000_00FF_0000_00FF);
      write_ok(entry_register(1, 11, FIELD_TAG_LO), old_tag);
      for (int step = 0; step < 4; step++) set_step(step, 32'h1, 32'h1);
      arm(2'b11);
      run_sequencer(3);

      // Lone beats on idle lanes, lane B after a long sleep
      mark = trigger_mark();
      send(0, single_write(0, probe_block[0], 1, 100));
      wait_cycles(40);
      send(0, single_write(0, probe_block[0], 1, 100));
      wait_cycles(300);
      send(1, single_write(1, probe_block[1], 1, 100));
      wait_cycles(60);
      send(1, single_write(1, probe_block[1], 1, 100));
      wait_quiet(10);
      expect_triggers(mark, 4, "lone beats on idle lanes");

      // Single-beat writes back to back on both taps
      set_step(0, 32'h1, 32'h0);
      set_step(1, 32'h0, 32'h1);
      set_step(2, 32'h1, 32'h0);
      set_step(3, 32'h0, 32'h1);
      run_sequencer(3);
      read_register(REG_BEATS_A, base_count[0]);
      read_register(REG_BEATS_B, base_count[1]);
      mark = trigger_mark();
      @(posedge vif.core_clk);
      send_idle(1, 3);
      for (int direction = 0; direction < 2; direction++) begin
        int capacity = (direction == 0) ? 5 : 4;
        port[direction].clear_statistics();
        send(direction, single_write(direction, probe_block[direction], 1, 100));
        for (int i = 0; i < 150; i++) begin
          if (stimulus.chance(80))
            send(direction, single_write(direction, busy_block[direction] + 64'(4 * stimulus.below(12)),
                                         stimulus.between(1, capacity), 70));
          else
            send(direction, single_write(direction, FILLER_BASE + 64'(64 * stimulus.below(64)),
                                         stimulus.between(1, capacity), 0));
        end
        send(direction, single_write(direction, probe_block[direction], 1, 100));
      end
      wait_quiet(20);
      expect_triggers(mark, 4, "single-beat writes");
      read_expect(REG_BEATS_A, base_count[0] + 32'd152);
      read_expect(REG_BEATS_B, base_count[1] + 32'd152);

      // Re-arm over all-ones state rows, then the halves written in turn
      set_step(0, 32'h0000_0200, 32'h0);
      run_sequencer(0);
      mark = trigger_mark();
      packet = single_write(0, stale_block, 16, 100);
      send(0, packet);
      wait_quiet(10);
      expect_triggers(mark, 1, "rows filled");
      disarm(2'b01);
      arm(2'b01);
      run_sequencer(0);
      send(0, single_write(0, stale_block, 2, 100));
      wait_quiet(10);
      packet = single_write(0, stale_block + 64'd56, 1, 100);
      packet.first_be = 4'b0001;
      send(0, packet);
      wait_quiet(10);
      expect_triggers(mark, 1, "stale rows after re-arm");
      packet = single_write(0, stale_block + 64'd56, 2, 100);
      packet.first_be = 4'b1110;
      send(0, packet);
      wait_quiet(10);
      expect_triggers(mark, 2, "stale rows rewritten");

      // Arming while writes to the entry's block are in the pipeline
      set_step(0, 32'h0000_0400, 32'h0);
      run_sequencer(0);
      mark = trigger_mark();
      send(0, single_write(0, flight_block, 16, 100));
      wait_quiet(10);
      expect_triggers(mark, 1, "rows filled before the arm");
      disarm(2'b01);
      for (int i = 0; i < 450; i++) send(0, single_write(0, flight_block, 1, 100));
      arm(2'b01);
      wait_quiet(10);
      run_sequencer(0);
      send(0, single_write(0, flight_block + 64'd32, 2, 100));
      wait_quiet(10);
      expect_triggers(mark, 1, "no trigger from bytes written before the arm");
      send(0, single_write(0, flight_block + 64'd4, 1, 100));
      wait_quiet(10);
      expect_triggers(mark, 2, "trigger once every byte is rewritten");

      // Core reset with both lanes armed and idle, lane accesses in the first cycle after release
      wait_pin_time();
      set_pin(PIN_CORE, 1'b0);
      fork
        begin
          int count = request_count;
          realtime release_time;
          beat_t beats[$];
          wait (request_count > count);
          release_time = pin_time_after(ring_negedge_time(request_first + 7) + 2.0 * period_ns);
          packet = single_write(0, probe_block[0], 1, 100);
          packet.to_beats(stimulus, beats);
          place_at(0, release_time, beats);
          #(release_time - $realtime);
          set_pin(PIN_CORE, 1'b1);
        end
        write_expect(entry_register(0, 0, FIELD_ENABLE), 32'h1, STATUS_IN_RESET);
      join
      write_ok(entry_register(0, 0, FIELD_ENABLE), 32'h1);
      read_expect(REG_LANE_ARM, 32'h0);
      read_expect(REG_BEATS_A, 32'h0);

      // A ring write across a core reset shorter than one ring cycle
      fork
        begin
          bit [7:0] status;
          bit [31:0] echo;
          ring_request(OP_WRITE, entry_register(1, 11, FIELD_TAG_LO), new_tag, STATUS_IN_RESET, status, echo);
        end
        begin
          int count = request_count;
          realtime capture;
          wait (request_count > count);
          capture = ring_negedge_time(request_first + 7) + 0.5 * ring_period;
          #(capture - 0.701 * period_ns - $realtime);
          set_pin(PIN_CORE, 1'b0);
          #(12.0 * period_ns);
          set_pin(PIN_CORE, 1'b1);
        end
      join
      wait_ring_cycles(6);
      read_expect(entry_register(1, 11, FIELD_TAG_LO), old_tag);
      write_ok(entry_register(1, 11, FIELD_TAG_LO), new_tag);
      read_expect(entry_register(1, 11, FIELD_TAG_LO), new_tag);
    endtask

    // Register ring
    task forward_packet(bit [7:0] first, bit [15:0] address, bit [31:0] data, bit [7:0] last, int length);
      bit [7:0] bytes[8];
      bit [7:0] shown;
      longint start;
      bytes = '{first, address[7:0], address[15:8], data[7:0], data[15:8], data[23:16], data[31:24], last};
      shown = forwarded_first_byte(first);
      wait_ring_free();
      start = ring_cycle + 1 + ring_tx.size();
      for (int i = 0; i < length; i++) begin
        ring_tx.push_back({1'b1, bytes[i]});
        ring_expect[start+1+i] = {1'b1, (i == 0) ? shown : bytes[i]};
      end
      wait (ring_cycle >= start + length + 2);
    endtask

    task test_ring();
      bit [7:0] status;
      bit [31:0] data;
      int top = 0;

      start_up();
      top = model.entries - 1;

      // Forwarding: requests lose a hop, responses pass unchanged, one ring cycle later
      forward_packet({4'h1, OP_READ}, REG_ID, 32'h0, 8'h00, 8);
      forward_packet({4'h2, OP_WRITE}, REG_SEQ_CONTROL, 32'h0000_0031, 8'h00, 8);
      forward_packet({4'hF, 4'h5}, 16'h1234, 32'hA5A5_5A5A, 8'h00, 8);
      forward_packet({4'h7, 4'hA}, REG_STATUS, 32'h0000_0003, 8'h00, 8);
      write_ok(entry_register(0, 0, FIELD_TAG_LO), 32'h0000_0055);
      forward_packet({4'h0, 4'hA}, entry_register(0, 0, FIELD_TAG_LO), 32'h0000_00AA, 8'h00, 8);
      forward_packet({4'h0, 4'h9}, seq_step_register(0, 0), 32'h0000_0003, 8'h01, 8);
      read_expect(entry_register(0, 0, FIELD_TAG_LO), 32'h0000_0055);
      read_expect(seq_step_register(0, 0), 32'h0);

      // Packets back to back: the ninth frame byte starts the next packet
      wait_ring_free();
      begin
        longint start = ring_cycle + 1;
        bit [7:0] bytes[8] = '{8'h31, 8'h10, 8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h00};
        for (int packet = 0; packet < 2; packet++) begin
          for (int i = 0; i < 8; i++) begin
            bit [7:0] value = bytes[i] + 8'(packet);
            ring_tx.push_back({1'b1, value});
            ring_expect[start+1+8*packet+i] = {1'b1, (i == 0) ? forwarded_first_byte(value) : value};
          end
        end
        wait (ring_cycle >= start + 18);
      end
      begin
        bit [7:0] bytes[8] = '{8'h52, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h66, 8'h00};
        longint start;
        wait_ring_free();
        start = ring_cycle + 1;
        for (int i = 0; i < 8; i++) begin
          ring_tx.push_back({1'b1, bytes[i]});
          ring_expect[start+1+i] = {1'b1, (i == 0) ? forwarded_first_byte(bytes[i]) : bytes[i]};
        end
        skip_free_wait = 1;
        ring_request(OP_READ, REG_ID, 32'h0, -1, status, data);
        skip_free_wait = 0;
      end

      forward_packet({4'h3, 4'hB}, REG_ID, 32'hFFFF_FFFF, 8'h03, 8);
      forward_packet({4'h0, 4'hF}, REG_ID, 32'h0, 8'h00, 8);

      // Partial frames; a request one idle cycle after a partial one is taken as usual
      forward_packet({4'h3, OP_WRITE}, REG_SEQ_CONTROL, 32'h0, 8'h00, 3);
      wait_ring_free();
      ring_tx.push_back({1'b1, 4'h0, OP_WRITE});
      ring_tx.push_back({1'b1, REG_SEQ_CONTROL[7:0]});
      ring_tx.push_back({1'b1, REG_SEQ_CONTROL[15:8]});
      ring_tx.push_back(9'h131);
      ring_tx.push_back(9'h100);
      wait_ring_cycles(40);
      read_expect(REG_SEQ_CONTROL, 32'h0);
      wait_ring_free();
      ring_tx.push_back({1'b1, 4'h0, OP_WRITE});
      ring_tx.push_back({1'b1, REG_SEQ_CONTROL[7:0]});
      ring_tx.push_back(9'h000);
      skip_free_wait = 1;
      read_expect(REG_ID, {ID_CODE, 8'(model.entries)});
      skip_free_wait = 0;

      // Operations other than read and write
      for (int op = 0; op < 8; op++) begin
        bit [7:0] answer = 8'hFF;
        if (op != OP_READ && op != OP_WRITE) ring_request(4'(op), REG_SEQ_CONTROL, 32'h0000_0001, -1, answer, data);
        if (op != OP_READ && op != OP_WRITE && answer != STATUS_NO_REGISTER)
          fail($sformatf("operation %0d answered with status %h", op, answer));
      end
      read_expect(REG_SEQ_CONTROL, 32'h0);

      // Global registers
      read_expect(REG_ID, {ID_CODE, 8'(model.entries)});
      write_expect(REG_ID, 32'h0, STATUS_NO_REGISTER);
      read_expect(REG_LANE_ARM, 32'h0);
      read_expect(REG_LANE_DISARM, 32'h0);
      write_ok(REG_SEQ_CONTROL, 32'hFFFF_FF20);
      read_register(REG_SEQ_CONTROL, data);
      if (data[7:0] != 8'h20 || data[31:10] != 0) fail($sformatf("SEQ_CONTROL reads %h", data));
      read_expect(REG_STATUS, 32'h0);
      write_ok(REG_STATUS, 32'hFFFF_FFFF);
      read_expect(REG_STATUS, 32'h0);
      read_expect(REG_BEATS_A, 32'h0);
      read_expect(REG_BEATS_B, 32'h0);
      write_expect(REG_BEATS_A, 32'h1, STATUS_NO_REGISTER);
      write_expect(REG_BEATS_B, 32'h1, STATUS_NO_REGISTER);
      for (int step = 0; step < 4; step++) begin
        write_ok(seq_step_register(step, 0), 32'hFFFF_FFFF - 32'(step));
        write_ok(seq_step_register(step, 1), 32'h0000_1234 << step);
      end
      read_expect(seq_step_register(1, 0), (32'hFFFF_FFFF - 32'd1) & model.entry_bits());
      read_expect(seq_step_register(3, 1), (32'h0000_1234 << 3) & model.entry_bits());
      read_register(seq_step_register(0, 1), data);
      read_register(seq_step_register(2, 0), data);

      // Unmapped registers
      read_status_expect(16'h0007, STATUS_NO_REGISTER);
      write_expect(16'h000F, 32'h1, STATUS_NO_REGISTER);
      read_status_expect(16'h0018, STATUS_NO_REGISTER);
      write_expect(16'h0100, 32'h1, STATUS_NO_REGISTER);
      read_status_expect(16'h0FFF, STATUS_NO_REGISTER);
      write_expect(16'h3000, 32'h1, STATUS_NO_REGISTER);
      read_status_expect(16'h8001, STATUS_NO_REGISTER);
      write_expect(16'hFFFF, 32'h1, STATUS_NO_REGISTER);

      // Entry registers, their unused bits and the entry range
      for (int field = 0; field < 5; field++) write_ok(entry_register(0, 0, field), 32'hFFFF_FFFF);
      read_expect(entry_register(0, 0, FIELD_TAG_LO), 32'hFFFF_FFFF);
      read_expect(entry_register(0, 0, FIELD_TAG_HI), 32'h03FF_FFFF);
      read_expect(entry_register(0, 0, FIELD_MASK_LO), 32'hFFFF_FFFF);
      read_expect(entry_register(0, 0, FIELD_MASK_HI), 32'hFFFF_FFFF);
      read_expect(entry_register(0, 0, FIELD_ENABLE), 32'h1);
      write_ok(entry_register(0, 0, FIELD_ENABLE), 32'h0);
      read_status_expect(entry_register(0, 0, 5), STATUS_NO_REGISTER);
      write_expect(entry_register(0, 0, 15), 32'h1, STATUS_NO_REGISTER);
      write_ok(entry_register(1, top, FIELD_MASK_HI), 32'h8000_0001);
      read_expect(entry_register(1, top, FIELD_MASK_HI), 32'h8000_0001);
      read_status_expect(entry_register(0, top + 1, FIELD_TAG_LO), STATUS_NO_REGISTER);
      write_expect(entry_register(1, top + 1, FIELD_ENABLE), 32'h1, STATUS_NO_REGISTER);
      read_status_expect(entry_register(1, 127, FIELD_TAG_LO), STATUS_NO_REGISTER);

      // Pattern registers
      write_ok(pattern_register(0, 0, ROW_MASK_HIGH, 7), 32'hC3C3_3C3C);
      write_ok(pattern_register(0, 0, ROW_MASK_HIGH, 6), 32'h0102_0408);
      read_expect(pattern_register(0, 0, ROW_MASK_HIGH, 7), 32'hC3C3_3C3C);
      write_ok(pattern_register(1, top, ROW_VALUE_LOW, 0), 32'h5AA5_0FF0);
      read_expect(pattern_register(1, top, ROW_VALUE_LOW, 0), 32'h5AA5_0FF0);
      read_status_expect(pattern_register(0, top + 1, ROW_VALUE_LOW, 0), STATUS_NO_REGISTER);
      write_expect(pattern_register(1, 63, ROW_MASK_HIGH, 7), 32'h1, STATUS_NO_REGISTER);

      // Every word of one pattern row, and the tag of several entries, to check word and entry selection
      for (int word = 0; word < 8; word++)
        write_ok(pattern_register(1, 3, ROW_VALUE_HIGH, word), 32'h1111_1111 * word);
      for (int word = 0; word < 8; word++)
        read_expect(pattern_register(1, 3, ROW_VALUE_HIGH, word), 32'h1111_1111 * word);
      for (int entry = 1; entry < top; entry = 2 * entry) write_ok(entry_register(1, entry, FIELD_TAG_LO), 32'(entry));
      for (int entry = 1; entry < top; entry = 2 * entry) read_expect(entry_register(1, entry, FIELD_TAG_LO), 32'(entry));

      // Refusals
      arm(2'b01);
      write_expect(entry_register(0, 1, FIELD_TAG_LO), 32'h1, STATUS_REFUSED);
      read_status_expect(pattern_register(0, 0, ROW_MASK_HIGH, 7), STATUS_REFUSED);
      write_expect(pattern_register(0, 0, ROW_MASK_HIGH, 7), 32'h1, STATUS_REFUSED);
      read_expect(entry_register(0, 0, FIELD_MASK_LO), 32'hFFFF_FFFF);
      write_expect(REG_LANE_ARM, 32'h1, STATUS_REFUSED);
      write_expect(REG_LANE_ARM, 32'h3, STATUS_REFUSED);
      read_expect(REG_LANE_ARM, 32'h1);
      write_ok(pattern_register(1, top, ROW_VALUE_LOW, 0), 32'h1);
      disarm(2'b01);
      read_expect(REG_LANE_DISARM, 32'h0);
      disarm(2'b11);
      read_expect(pattern_register(0, 0, ROW_MASK_HIGH, 6), 32'h0102_0408);
      run_sequencer(2);
      write_expect(seq_step_register(0, 1), 32'h1, STATUS_REFUSED);
      write_ok(REG_SEQ_CONTROL, 32'h0000_0020);
      write_ok(seq_step_register(0, 1), 32'h1);

      // A packet that arrives while the node sends its response is dropped
      response_started = 0;
      fork
        ring_request(OP_READ, REG_ID, 32'h0, -1, status, data);
        begin
          wait (response_started == 1);
          for (int i = 0; i < 8; i++) ring_tx.push_back({1'b1, (i == 0) ? 8'h31 : 8'(i)});
        end
      join
      wait_ring_cycles(12);

      // A response that becomes ready while the node forwards a packet follows that packet's last byte
      fork
        ring_request(OP_READ, REG_ID, 32'h0, -1, status, data);
        begin
          int count = request_count;
          bit [7:0] bytes[8] = '{8'h21, 8'h34, 8'h12, 8'h78, 8'h56, 8'h34, 8'h12, 8'h00};
          wait (request_count > count);
          for (int i = 0; i < 8; i++) begin
            ring_tx.push_back({1'b1, bytes[i]});
            ring_expect[request_first+9+i] = {1'b1, (i == 0) ? forwarded_first_byte(bytes[i]) : bytes[i]};
          end
        end
      join

      // A request at hop count 0 that arrives while the node is busy is dropped
      fork
        write_ok(seq_step_register(1, 1), 32'h3);
        begin
          int count = request_count;
          wait (request_count > count);
          ring_tx.push_back({1'b1, 4'h0, OP_WRITE});
          ring_tx.push_back({1'b1, 8'h15});
          ring_tx.push_back(9'h100);
          ring_tx.push_back(9'h105);
          repeat (4) ring_tx.push_back(9'h100);
        end
      join
      wait_ring_cycles(12);
      read_expect(seq_step_register(2, 1), 32'h0000_1234 << 2 & model.entry_bits());
      read_expect(seq_step_register(1, 1), 32'h3);

      // Requests during a core reset
      wait_pin_time();
      set_pin(PIN_CORE, 1'b0);
      wait_cycles(50);
      write_expect(seq_step_register(0, 0), 32'h1, STATUS_IN_RESET);
      read_status_expect(REG_ID, STATUS_IN_RESET);
      wait_pin_time();
      set_pin(PIN_CORE, 1'b1);
      wait_ring_cycles(8);
      read_expect(seq_step_register(1, 1), 32'h0);
    endtask

    // TLP decoding; each case first leaves every masked byte matching except the ones the case would write
    function bit [3:0] payload_enables(tlp packet, int index);
      if (index == 0) return packet.first_be;
      if (index == packet.length - 1) return packet.last_be;
      return 4'hF;
    endfunction

    // Address whose pattern byte stands for this one; case_block aliases the entry's block
    function bit [63:0] pattern_address(bit [63:0] address, bit [63:0] block, bit [63:0] case_block);
      if (address[63:6] == case_block[63:6]) return {block[63:6], address[5:0]};
      return address;
    endfunction

    function void case_data(int direction, bit [63:0] block, bit [63:0] case_block, tlp packet, bit effect);
      packet.payload.delete();
      for (int i = 0; i < packet.length; i++) begin
        bit [3:0] enables = payload_enables(packet, i);
        for (int b = 0; b < 4; b++) begin
          bit [63:0] address = pattern_address(packet.address + 64'(4 * i + b), block, case_block);
          packet.payload.push_back(model.lane[direction].data_for(address, enables[b] || !effect, stimulus.octet()));
        end
      end
      packet.extra.delete();
      for (int i = 0; i < (packet.digest ? 1 : 0) + packet.trailing; i++) begin
        bit [31:0] word;
        for (int b = 0; b < 4; b++) begin
          bit [63:0] address = pattern_address(packet.address + 64'(4 * (packet.length + i) + b), block, case_block);
          word[8*b+:8] = model.lane[direction].data_for(address, 0, stimulus.octet());
        end
        packet.extra.push_back(word);
      end
    endfunction

    task run_case(int direction, int entry, bit [63:0] block, bit [63:0] case_block, tlp would_be,
                  beat_t beats[$], bit effect, string label);
      bit touched[64];
      bit [63:0] masked = '0;
      tlp prefill;
      int mark;

      if (!model.running || model.step > model.last_step - 2) run_sequencer(3);
      for (int i = 0; i < 64; i++) touched[i] = 0;
      for (int i = 0; i < would_be.length; i++) begin
        bit [3:0] enables = payload_enables(would_be, i);
        for (int b = 0; b < 4; b++) begin
          bit [63:0] address = would_be.address + 64'(4 * i + b);
          if (enables[b] && address[63:6] == case_block[63:6]) begin
            touched[address[5:0]] = 1;
            masked[address[5:0]] = model.lane[direction].byte_mask[entry][address[5:0]];
          end
        end
      end
      if (masked == 0) fail({label, ": the case writes no masked byte"});

      prefill = new();
      prefill.write(block, 16, 0);
      for (int i = 0; i < 64; i++)
        prefill.payload.push_back(model.lane[direction].data_for(block + 64'(i), !touched[i], stimulus.octet()));
      send(direction, prefill);
      wait_quiet(4);

      mark = trigger_mark();
      foreach (beats[i]) send_beat(direction, beats[i]);
      wait_quiet(4);
      expect_triggers(mark, effect ? 1 : 0, label);

      if (!model.running) run_sequencer(3);
      prefill = new();
      prefill.write(block, 16, 0);
      fill(direction, prefill, 100);
      send(direction, prefill);
      wait_quiet(4);
      expect_triggers(mark, effect ? 2 : 1, {label, ", completion"});
    endtask

    task tlp_case(int direction, int entry, bit [63:0] block, bit [63:0] case_block, tlp packet, bit effect,
                  string label);
      beat_t beats[$];
      case_data(direction, block, case_block, packet, effect);
      packet.to_beats(stimulus, beats);
      run_case(direction, entry, block, case_block, packet, beats, effect, label);
    endtask

    function tlp case_write(bit [63:0] address, int length);
      tlp packet = new();
      packet.write(address, length, 0);
      return packet;
    endfunction

    task test_tlp();
      bit [63:0] block = LANE_BASE[0] + 64'h2000;
      bit [63:0] next_block = block + 64'h40;
      bit [63:0] far_block = LANE_BASE[1] + 64'h2000;
      tlp packet;
      tlp other;
      beat_t beats[$];
      beat_t more[$];

      start_up();
      program_exact(0, 0, block, 64'h0000_00FF_FF00_0000);
      program_any(0, 1, next_block, 64'hF);
      program_exact(1, 0, far_block, 64'hFF);
      for (int step = 0; step < 4; step++) set_step(step, 32'h3, 32'h1);
      arm(2'b11);

      // Placement, rotation and byte enables
      tlp_case(0, 0, block, block, case_write(block + 64'd24, 1), 1, "3DW one dword");
      for (int offset = 20; offset <= 36; offset += 4)
        tlp_case(0, 0, block, block, case_write(block + 64'(offset), 5), 1, $sformatf("3DW at offset %0d", offset));
      packet = case_write(block + 64'd32, 4);
      packet.first_be = 4'hC;
      packet.last_be = 4'h3;
      tlp_case(0, 0, block, block, packet, 1, "First and Last BE");
      packet = case_write(block + 64'd28, 1);
      packet.first_be = 4'h6;
      packet.last_be = 4'hF;
      tlp_case(0, 0, block, block, packet, 1, "Length 1 uses First BE only");
      packet = case_write(block + 64'd24, 2);
      packet.format = 3'b011;
      tlp_case(0, 0, block, block, packet, 1, "4DW below 4 GB");

      // Prefixes and the payload start dword
      for (int count = 1; count <= 4; count++) begin
        packet = case_write(block + 64'd24, 4);
        packet.prefixes = count;
        tlp_case(0, 0, block, block, packet, 1, $sformatf("%0d prefixes", count));
      end
      packet = case_write(block + 64'd24, 4);
      packet.format = 3'b011;
      packet.prefixes = 4;
      tlp_case(0, 0, block, block, packet, 1, "payload from the next beat");
      packet = case_write(block + 64'd24, 4);
      packet.prefixes = 5;
      tlp_case(0, 0, block, block, packet, 0, "five prefixes");

      // TLPs without effect
      packet = case_write(block + 64'd24, 4);
      packet.poisoned = 1;
      tlp_case(0, 0, block, block, packet, 0, "poisoned write");
      packet = case_write(block + 64'd24, 4);
      packet.format = 3'b000;
      tlp_case(0, 0, block, block, packet, 0, "memory read");
      packet = case_write(block + 64'd24, 4);
      packet.kind = 5'b00100;
      tlp_case(0, 0, block, block, packet, 0, "configuration write");
      packet = case_write(block + 64'd24, 4);
      packet.format = 3'b011;
      packet.kind = 5'b10000;
      tlp_case(0, 0, block, block, packet, 0, "message with data");
      packet = case_write(block + 64'd24, 4);
      packet.kind = 5'b01100;
      tlp_case(0, 0, block, block, packet, 0, "atomic operation");

      // Dwords after the payload
      packet = case_write(block + 64'd24, 3);
      packet.digest = 1;
      tlp_case(0, 0, block, block, packet, 1, "ECRC dword");
      packet = case_write(block + 64'd28, 2);
      packet.trailing = 3;
      tlp_case(0, 0, block, block, packet, 1, "dwords after the payload");

      // Truncation, a start inside an open TLP, beats without start
      packet = case_write(block + 64'd24, 4);
      packet.delivered = 5;
      tlp_case(0, 0, block, block, packet, 0, "truncated TLP");
      packet = case_write(block - 64'd36, 21);
      case_data(0, block, block, packet, 0);
      packet.delivered = 16;
      packet.closed = 0;
      beats.delete();
      packet.to_beats(stimulus, beats);
      other = case_write(FILLER_BASE, 2);
      other.to_beats(stimulus, beats);
      packet.delivered = -1;
      packet.closed = 1;
      more.delete();
      packet.to_beats(stimulus, more);
      more[2].start = 0;
      beats.push_back(more[2]);
      run_case(0, 0, block, block, packet, beats, 0, "start inside an open TLP");
      packet = case_write(block + 64'd16, 8);
      case_data(0, block, block, packet, 0);
      beats.delete();
      other.to_beats(stimulus, beats);
      more.delete();
      packet.prefixes = 5;
      packet.to_beats(stimulus, more);
      more[1].start = 0;
      more[1].tlp_end = 1;
      beats.push_back(more[1]);
      packet.prefixes = 0;
      run_case(0, 0, block, block, packet, beats, 0, "beat without start while no TLP is open");

      // Beats across blocks, long writes, Length 1024
      tlp_case(0, 0, block, block, case_write(block + 64'd16, 13), 1, "one beat across two blocks");
      tlp_case(0, 0, block, block, case_write(block - 64'd200, 60), 1, "long write");
      packet = case_write(block - 64'd300, 85);
      case_data(0, block, block, packet, 1);
      beats.delete();
      packet.to_beats(stimulus, beats);
      more.delete();
      foreach (beats[i]) begin
        more.push_back(beats[i]);
        if (i < beats.size() - 1) repeat (i % 3 + 1) more.push_back(port[0].idle_beat(noise.wide()));
      end
      run_case(0, 0, block, block, packet, more, 1, "long write with idle tap cycles between its beats");
      packet = case_write(block + 64'd24 - 64'd4092, 1024);
      packet.last_be = 4'h3;
      packet.digest = 1;
      tlp_case(0, 0, block, block, packet, 1, "Length 1024");

      packet = case_write(block + 64'd24 - 64'd1196, 300);
      tlp_case(0, 0, block, block, packet, 1, "Length 300");
      packet = case_write(block + 64'd28 - 64'd2796, 700);
      packet.last_be = 4'h9;
      tlp_case(0, 0, block, block, packet, 1, "Length 700");
      packet = case_write(block + 64'd24, 4);
      packet.kind = 5'b00001;
      tlp_case(0, 0, block, block, packet, 0, "write format with Type 00001");
      packet = case_write(block + 64'd24, 4);
      packet.format = 3'b101;
      tlp_case(0, 0, block, block, packet, 0, "Fmt 101 is not a prefix");

      // Byte enables that write nothing
      packet = case_write(block + 64'd24, 1);
      other = case_write(block + 64'd24, 1);
      packet.first_be = 4'h0;
      case_data(0, block, block, packet, 0);
      beats.delete();
      packet.to_beats(stimulus, beats);
      run_case(0, 0, block, block, other, beats, 0, "zero-length write");
      packet = case_write(block + 64'd32, 2);
      packet.last_be = 4'h0;
      tlp_case(0, 0, block, block, packet, 1, "Last BE 0");
      packet = case_write(block + 64'd24 + (64'h1 << 32), 2);
      tlp_case(0, 0, block, block + (64'h1 << 32), packet, 0, "4DW above 4 GB on a lane A tag below it");

      // Lane B above 4 GB
      tlp_case(1, 0, far_block, far_block, case_write(far_block, 2), 1, "4DW above 4 GB");
      packet = case_write(far_block + 64'd4, 1);
      packet.prefixes = 3;
      tlp_case(1, 0, far_block, far_block, packet, 1, "4DW with prefixes");
      tlp_case(1, 0, far_block, far_block ^ (64'h1 << 40), case_write(far_block ^ (64'h1 << 40), 2), 0,
               "upper address differs in TAG_HI");
      tlp_case(1, 0, far_block, far_block ^ (64'h1 << 36), case_write(far_block ^ (64'h1 << 36), 2), 0,
               "upper address differs in TAG_LO");
    endtask

    // Sequencer running with at least this many steps left
    task keep_running(int steps);
      if (!model.running || model.last_step - model.step + 1 < steps) run_sequencer(3);
    endtask

    // Blocks of the entry tests
    function bit [63:0] entry_block(int direction, int entry);
      return LANE_BASE[direction] + 64'h5000 + 64'(64 * entry);
    endfunction

    // Every ENTRIES-th byte from byte e, so that the entries share out the 64 byte positions
    function bit [63:0] spread_mask(int entry);
      bit [63:0] byte_mask = '0;
      for (int i = entry; i < 64; i += model.entries) byte_mask[i] = 1'b1;
      return byte_mask;
    endfunction

    function int first_masked(int entry, int half);
      bit [63:0] byte_mask = spread_mask(entry);
      for (int i = 32 * half; i < 32 * half + 32; i++) begin
        if (byte_mask[i]) return i;
      end
      return -1;
    endfunction

    // Next masked byte of the entry after byte i, within i's half
    function int next_masked(int entry, int i);
      bit [63:0] byte_mask = spread_mask(entry);
      int half = i / 32;
      for (int step = 1; step < 32; step++) begin
        int candidate = 32 * half + (i + step) % 32;
        if (byte_mask[candidate]) return candidate;
      end
      return i;
    endfunction

    task program_spread(int direction, int entry);
      bit [511:0] value;
      bit [511:0] mask;
      for (int i = 0; i < 16; i++) value[32*i+:32] = stimulus.word();
      for (int i = 0; i < 64; i++) begin
        bit [7:0] octet = stimulus.octet();
        mask[8*i+:8] = (octet == 0 || i % 2 == 0) ? 8'hFF : octet;
      end
      program_entry(direction, entry, entry_block(direction, entry), spread_mask(entry), value, mask);

      // Rest of the rows, so that every byte compare is known
      for (int word = 0; word < 8; word++) begin
        for (int row = 0; row < 4; row++) begin
          bit [511:0] source = (row < ROW_MASK_LOW) ? value : mask;
          if (!model.lane[direction].pattern_known[entry][row][word])
            write_ok(pattern_register(direction, entry, row, word), source[256*(row%2)+32*word+:32]);
        end
      end
    endtask

    // One-byte write whose disabled bytes carry data that does not match
    function tlp byte_write(int direction, bit [63:0] address, bit want_match);
      tlp packet = new();
      packet.write({address[63:2], 2'b00}, 1, 0);
      packet.first_be = 4'b0001 << address[1:0];
      for (int b = 0; b < 4; b++)
        packet.payload.push_back(model.lane[direction].data_for({address[63:2], 2'(b)}, want_match && b == address[1:0],
                                                                stimulus.octet()));
      return packet;
    endfunction

    function tlp matching_write(int direction, bit [63:0] address, int length);
      tlp packet = new();
      packet.write(address, length, 0);
      fill(direction, packet, 100);
      return packet;
    endfunction

    task test_entries();
      bit [31:0] every;
      bit [31:0] data;
      int mark;

      start_up();
      every = model.entry_bits();
      for (int direction = 0; direction < 2; direction++) begin
        for (int entry = 0; entry < model.entries; entry++) program_spread(direction, entry);
      end
      for (int step = 0; step < 4; step++) set_step(step, every, every);
      arm(2'b11);
      run_sequencer(3);

      // Every entry complete
      for (int direction = 0; direction < 2; direction++) begin
        send(direction, matching_write(direction, entry_block(direction, 0), 16 * model.entries));
        wait_quiet(10);
      end

      // Each byte position i of both halves, with a second masked byte c of its half. Byte i differs, c differs, i
      // matches, and c then completes the entry. The last write finds the match bit of i in the state register file
      // in the first pass. In the others it comes forwarded from one or two beats ahead, or must not come from a
      // write of byte i to the next entry's block one or two beats ahead.
      for (int pass = 0; pass < 5; pass++) begin
        for (int direction = 0; direction < 2; direction++) begin
          for (int i = 0; i < 64; i++) begin
            int entry = i % model.entries;
            bit [63:0] block = entry_block(direction, entry);
            bit [63:0] next_block = entry_block(direction, (entry + 1) % model.entries);
            int other = next_masked(entry, i);
            int order = (i + pass) % 4;
            keep_running(1);
            mark = trigger_mark();
            send(direction, byte_write(direction, block + 64'(i), 0));
            send(direction, byte_write(direction, block + 64'(other), 0));
            send(direction, byte_write(direction, block + 64'(i), 1));
            if (pass == 0 || order >= 2) wait_quiet(4);
            if (pass != 0 && order >= 2) send(direction, byte_write(direction, next_block + 64'(i), 0));
            if (pass != 0 && order % 2 == 1) send_idle(direction, 1);
            send(direction, byte_write(direction, block + 64'(other), 1));
            wait_quiet(4);
            expect_triggers(mark, 1, $sformatf("lane %0d byte %0d, pass %0d", direction, i, pass));
          end
        end
      end

      // Re-arming over complete rows. One half written in part and the other in full fire no entry until the rest
      // of the first half is rewritten.
      for (int half = 0; half < 2; half++) begin
        disarm(2'b11);
        arm(2'b11);
        keep_running(1);
        mark = trigger_mark();
        for (int direction = 0; direction < 2; direction++) begin
          for (int entry = 0; entry < model.entries; entry++) begin
            bit [63:0] block = entry_block(direction, entry);
            send(direction, byte_write(direction, block + 64'(first_masked(entry, half)), 1));
            send(direction, matching_write(direction, block + 64'(32 * (1 - half)), 8));
          end
        end
        wait_quiet(4);
        expect_triggers(mark, 0, $sformatf("half %0d written in part after re-arming", half));
        for (int direction = 0; direction < 2; direction++) begin
          for (int entry = 0; entry < model.entries; entry++) begin
            keep_running(1);
            mark = trigger_mark();
            send(direction, matching_write(direction, entry_block(direction, entry) + 64'(32 * half), 8));
            wait_quiet(4);
            expect_triggers(mark, 1, $sformatf("lane %0d entry %0d half %0d rewritten", direction, entry, half));
          end
        end
      end

      // Entry registers and pattern rows read back entry by entry and bank by bank after the lanes have matched
      // against them
      disarm(2'b11);
      for (int direction = 0; direction < 2; direction++) begin
        for (int entry = 0; entry < model.entries; entry++) begin
          for (int field = FIELD_TAG_LO; field <= FIELD_ENABLE; field++)
            read_register(entry_register(direction, entry, field), data);
          for (int row = 0; row < 4; row++)
            read_register(pattern_register(direction, entry, row, (entry + 3 * row) % 8), data);
        end
      end

      // Rows still match after the reads
      arm(2'b11);
      for (int direction = 0; direction < 2; direction++) begin
        for (int entry = 0; entry < model.entries; entry++) begin
          keep_running(1);
          mark = trigger_mark();
          send(direction, matching_write(direction, entry_block(direction, entry), 16));
          wait_quiet(4);
          expect_triggers(mark, 1, $sformatf("lane %0d entry %0d after the row reads", direction, entry));
        end
      end
      read_register(REG_BEATS_A, data);
      read_register(REG_BEATS_B, data);
    endtask

    // Header fields, truncated beats and beats outside a TLP
    function bit [63:0] block_of(bit [63:0] address);
      return {address[63:6], 6'b0};
    endfunction

    function bit [63:0] long_end(int kind);
      return LONG_ADDRESS[kind] + 64'(4 * (LONG_LENGTH[kind] - 1));
    endfunction

    // Bytes of the block that the packet's payload enables
    function bit [63:0] enabled_bytes(tlp packet, bit [63:0] block);
      bit [63:0] bytes = '0;
      for (int i = 0; i < packet.length; i++) begin
        bit [3:0] enables = payload_enables(packet, i);
        for (int b = 0; b < 4; b++) begin
          bit [63:0] address = packet.address + 64'(4 * i + b);
          if (enables[b] && address[63:6] == block[63:6]) bytes[address[5:0]] = 1'b1;
        end
      end
      return bytes;
    endfunction

    // Whole-block write that leaves the given bytes differing and every other byte matching
    function tlp prime_write(int direction, bit [63:0] block, bit [63:0] differing);
      tlp packet = new();
      packet.write(block, 16, 0);
      for (int i = 0; i < 64; i++)
        packet.payload.push_back(model.lane[direction].data_for(block + 64'(i), !differing[i], stimulus.octet()));
      return packet;
    endfunction

    function bit [63:0] watched_bytes(int direction, bit [63:0] block);
      for (int e = 0; e < model.entries; e++) begin
        if (model.lane[direction].enable[e] && model.lane[direction].tag[e] == block[63:6])
          return model.lane[direction].byte_mask[e];
      end
      return '0;
    endfunction

    // Each block is first left matching except for the bytes that the write enables there. The enabled bytes of the
    // write match and its disabled bytes and the dwords after its payload do not, so each block fires once only when
    // the header fields are taken right.
    task field_case(int direction, tlp packet, bit [63:0] blocks[$], int gap, string label);
      beat_t beats[$];
      int mark;
      foreach (blocks[k]) begin
        bit [63:0] differing = enabled_bytes(packet, blocks[k]);
        if ((differing & watched_bytes(direction, blocks[k])) == 0)
          fail({label, ": the case writes no masked byte"});
        send(direction, prime_write(direction, blocks[k], differing));
      end
      wait_quiet(4);
      keep_running(blocks.size());
      case_data(direction, blocks[0], blocks[0], packet, 1);
      packet.to_beats(stimulus, beats);
      mark = trigger_mark();
      foreach (beats[i]) begin
        send_beat(direction, beats[i]);
        if (i == 0) send_idle(direction, gap);
      end
      wait_quiet(4);
      expect_triggers(mark, blocks.size(), label);
    endtask

    // Blocks for truncated TLPs and for first byte enables after idle tap cycles
    function bit [63:0] cut_block(int direction);
      return LANE_BASE[direction] + 64'h7000;
    endfunction

    function bit [63:0] late_block(int direction);
      return LANE_BASE[direction] + 64'h7400;
    endfunction

    function int payload_start_of(tlp packet);
      return packet.prefixes + packet.header_dwords();
    endfunction

    // Payload start of a write to the cut block without prefixes
    function int cut_start(int direction);
      bit [63:0] block = cut_block(direction);
      return (block[63:32] != 0) ? 4 : 3;
    endfunction

    // Write whose given beat covers the high half of the cut block, matching in the dwords that the tap delivers
    function tlp cut_write(int direction, int beat, int length, int delivered);
      tlp packet = new();
      bit [63:0] base = cut_block(direction) + 64'd32 - 64'(32 * beat);
      int start;
      packet.write(base, length, 0);
      start = payload_start_of(packet);
      packet.write(base + 64'(4 * start), length, 0);
      for (int i = 0; i < length; i++) begin
        for (int b = 0; b < 4; b++)
          packet.payload.push_back(model.lane[direction].data_for(packet.address + 64'(4 * i + b),
                                                                  start + i < delivered, stimulus.octet()));
      end
      return packet;
    endfunction

    // Sends the write with its last beat cut to count dwords, closed by end or left open
    task send_cut(int direction, tlp packet, int count, bit closed);
      beat_t beats[$];
      packet.to_beats(stimulus, beats);
      beats[beats.size()-1].dword_valid = 8'hFF >> (8 - count);
      beats[beats.size()-1].tlp_end = closed;
      foreach (beats[i]) send_beat(direction, beats[i]);
    endtask

    task cut_case(int direction, int beat, int count, bit closed, int fires, string label);
      tlp packet;
      int mark;
      keep_running(1);
      mark = trigger_mark();
      packet = cut_write(direction, beat, 8 * beat + 8 - cut_start(direction), 8 * beat + count);
      send_cut(direction, packet, count, closed);
      if (!closed) send(direction, filler_write(1));
      wait_quiet(4);
      expect_triggers(mark, fires, label);
    endtask

    // Beat without start whose data would spoil the high half of the cut block
    function beat_t stray_beat(int direction, bit tlp_end);
      beat_t beat;
      beat.data = '0;
      for (int j = 0; j < 8; j++) begin
        for (int b = 0; b < 4; b++)
          beat.data[32*j+8*b+:8] = model.lane[direction].data_for(cut_block(direction) + 64'(32 + 4 * j + b), 0,
                                                                   stimulus.octet());
      end
      beat.dword_valid = 8'hFF;
      beat.start = 0;
      beat.tlp_end = tlp_end;
      beat.valid = 1;
      return beat;
    endfunction

    task test_fields();
      bit [3:0] first_be[5] = '{4'hB, 4'h6, 4'hE, 4'h1, 4'h3};
      bit [3:0] last_be[5] = '{4'h4, 4'h9, 4'h7, 4'h8, 4'hC};
      bit [63:0] all_ones = '1;
      bit [31:0] data;
      int mark;

      start_up();
      for (int direction = 0; direction < 2; direction++) begin
        bit [63:0] cut_mask = {32'hFFFF_FFFF, 32'h0};
        program_exact(direction, 0, TOP_BLOCK, 64'hF << 60);
        program_exact(direction, 1, TOP_BLOCK_3DW, 64'hF << 60);
        for (int kind = 0; kind < 3; kind++) begin
          bit [63:0] first = LONG_ADDRESS[kind];
          bit [63:0] last = long_end(kind);
          program_exact(direction, 2 + 2 * kind, block_of(first), 64'hF << first[5:0]);
          program_exact(direction, 3 + 2 * kind, block_of(last), 64'hFFFF << last[5:0]);
        end
        program_exact(direction, 8, cut_block(direction), cut_mask);
        program_exact(direction, 9, late_block(direction), 64'hFF << 36);
      end
      for (int step = 0; step < 4; step++) set_step(step, 32'h3FF, 32'h3FF);
      arm(2'b11);
      run_sequencer(3);

      // Every prefix count with 3DW and 4DW headers, each bit of Length, First BE, Last BE and address once at 1
      // and once at 0. The short writes go to the last dword below 4 GB and to the last of the address space, with
      // a Last BE that a write of Length 1 must ignore. The longer writes end in a block of their own, followed there
      // by ECRC and two more dwords.
      for (int direction = 0; direction < 2; direction++) begin
        for (int prefixes = 0; prefixes <= 4; prefixes++) begin
          for (int kind = 0; kind < 5; kind++) begin
            tlp packet = new();
            bit [63:0] blocks[$];
            if (kind < 2) begin
              bit [63:0] address = (kind == 0) ? {32'h0, all_ones[31:2], 2'b00} : {all_ones[63:2], 2'b00};
              packet.write(address, 1, 0);
              blocks.push_back(block_of(address));
            end
            else begin
              packet.write(LONG_ADDRESS[kind-2], LONG_LENGTH[kind-2], 0);
              blocks.push_back(block_of(LONG_ADDRESS[kind-2]));
              blocks.push_back(block_of(long_end(kind - 2)));
            end
            packet.prefixes = prefixes;
            packet.first_be = first_be[kind];
            packet.last_be = last_be[kind];
            packet.digest = 1;
            packet.trailing = 2;
            field_case(direction, packet, blocks, 0, $sformatf("lane %0d, %0d prefixes, %0dDW, Length %0d", direction,
                                                               prefixes, packet.header_dwords(), packet.length));
          end
        end
      end

      // Truncated writes. The dwords past the cut carry data that would spoil the high half of the cut block, which
      // matches throughout, so every write that delivers a masked byte fires.
      for (int direction = 0; direction < 2; direction++) begin
        keep_running(1);
        mark = trigger_mark();
        send(direction, matching_write(direction, cut_block(direction), 16));
        wait_quiet(4);
        expect_triggers(mark, 1, "cut block complete");
        for (int count = 1; count < 8; count++) begin
          cut_case(direction, 1, count, 1, 1, $sformatf("lane %0d, second beat cut to %0d dwords by end", direction,
                                                        count));
          cut_case(direction, 1, count, 0, 1, $sformatf("lane %0d, second beat cut to %0d dwords by a start",
                                                        direction, count));
        end
        for (int count = 3; count < 8; count++)
          cut_case(direction, 0, count, 1, int'(count > cut_start(direction)),
                   $sformatf("lane %0d, start beat cut to %0d dwords", direction, count));

        // Beats without start after a TLP that ended, whose next beat would have written the high half
        begin
          keep_running(1);
          mark = trigger_mark();
          send(direction, cut_write(direction, 1, 8 - cut_start(direction), 8));
          send_beat(direction, stray_beat(direction, 0));
          send_idle(direction, 2);
          send_beat(direction, stray_beat(direction, 1));
          send_beat(direction, stray_beat(direction, 0));
          wait_quiet(4);
          send(direction, byte_write(direction, cut_block(direction) + 64'd45, 1));
          wait_quiet(4);
          expect_triggers(mark, 1, $sformatf("lane %0d, beats without start", direction));
        end
      end

      // Payload that begins in the beat after the start beat, with idle tap cycles between the two
      for (int direction = 0; direction < 2; direction++) begin
        for (int gap = 0; gap < 4; gap++) begin
          tlp packet = new();
          bit [63:0] blocks[$];
          packet.write(late_block(direction) + 64'd36, 2, 1);
          packet.prefixes = (gap == 3) ? 3 : 4;
          packet.first_be = first_be[gap] ^ 4'hF;
          packet.last_be = last_be[gap] ^ 4'hF;
          packet.digest = 1;
          blocks.push_back(late_block(direction));
          field_case(direction, packet, blocks, gap, $sformatf("lane %0d, payload from dword %0d after %0d idle cycles",
                                                               direction, payload_start_of(packet), gap));
        end
      end

      // Beat counters exact after thousands of beats, cleared by arming and exact again after a few hundred
      wait_quiet(4);
      read_register(REG_BEATS_A, data);
      read_register(REG_BEATS_B, data);
      disarm(2'b11);
      arm(2'b11);
      read_expect(REG_BEATS_A, 32'h0);
      read_expect(REG_BEATS_B, 32'h0);
      for (int i = 0; i < 60; i++) begin
        send(0, filler_write(5));
        if (i < 52) send(1, filler_write(5));
      end
      send_beat(1, stray_beat(1, 1));
      wait_quiet(4);
      read_expect(REG_BEATS_A, 32'd300);
      read_expect(REG_BEATS_B, 32'd261);

      // Past 2^16 beats, with beats that no TLP owns
      disarm(2'b11);
      arm(2'b11);
      begin
        beat_t beat = '{data: '0, dword_valid: 8'hFF, start: 1'b0, tlp_end: 1'b0, valid: 1'b1};
        for (int i = 0; i < 65600; i++) begin
          send_beat(0, beat);
          if (i < 65541) send_beat(1, beat);
        end
      end
      wait_quiet(4);
      read_expect(REG_BEATS_A, 32'd65600);
      read_expect(REG_BEATS_B, 32'd65541);
    endtask

    // Random traffic against the model
    function bit [63:0] random_region(int direction);
      return (direction == 0) ? LANE_BASE[0] + 64'h6000 : 64'hA5C3_9E00_0000_6000;
    endfunction

    function void random_entry(int direction, output bit [63:0] block, output bit [63:0] byte_mask,
                               output bit [511:0] value, output bit [511:0] mask);
      int words = stimulus.between(1, 2);
      block = random_region(direction) + 64'(64 * stimulus.below(6));
      byte_mask = '0;
      value = '0;
      mask = '0;
      for (int i = 0; i < words; i++) begin
        int word = stimulus.below(16);
        bit [3:0] used = 4'(stimulus.between(1, 15));
        byte_mask[4*word+:4] |= used;
        value[32*word+:32] = stimulus.word();
        for (int b = 0; b < 4; b++) begin
          case (stimulus.below(4))
            0: mask[32*word+8*b+:8] = 8'hFF;
            1: mask[32*word+8*b+:8] = 8'h0F;
            2: mask[32*word+8*b+:8] = 8'h00;
            default: mask[32*word+8*b+:8] = stimulus.octet();
          endcase
        end
      end
    endfunction

    task program_random(int direction, int entry);
      bit [63:0] block;
      bit [63:0] byte_mask;
      bit [511:0] value;
      bit [511:0] mask;
      random_entry(direction, block, byte_mask, value, mask);
      program_entry(direction, entry, block, byte_mask, value, mask);
    endtask

    function void random_traffic(int direction, int beats);
      bit [63:0] region = random_region(direction);
      int count = 0;
      while (count < beats) begin
        tlp packet = new();
        int length;
        int choice = stimulus.below(100);
        bit [63:0] address = region - 64'd32 + 64'(4 * stimulus.below(112));
        if (choice < 60) length = stimulus.between(1, 8);
        else if (choice < 90) length = stimulus.between(9, 48);
        else if (choice < 99) length = stimulus.between(49, 160);
        else length = 1024;
        packet.write(address, length, stimulus.chance(15));
        if (stimulus.chance(25)) packet.first_be = 4'(stimulus.below(16));
        if (stimulus.chance(25)) packet.last_be = 4'(stimulus.below(16));
        if (stimulus.chance(15)) packet.prefixes = stimulus.between(1, 4);
        if (stimulus.chance(2)) packet.prefixes = stimulus.between(5, 6);
        if (stimulus.chance(20)) packet.digest = 1;
        if (stimulus.chance(5)) packet.trailing = stimulus.between(1, 3);
        if (stimulus.chance(4)) packet.poisoned = 1;
        if (stimulus.chance(8)) begin
          case (stimulus.below(5))
            0: packet.format = 3'b000;
            1: begin
              packet.format = 3'b001;
              packet.with_data = 0;
            end
            2: packet.kind = 5'b00100;
            3: begin
              packet.format = 3'b011;
              packet.kind = 5'b10000;
            end
            default: packet.kind = 5'b01100;
          endcase
        end
        if (stimulus.chance(8)) begin
          packet.delivered = stimulus.between(1, packet.total_dwords());
          packet.closed = stimulus.chance(50);
        end
        fill(direction, packet, 85);
        count += packet.beat_count();
        send_gaps(direction, packet, 10);
        if (stimulus.chance(4)) begin
          beat_t beat;
          beat.data = stimulus.wide();
          beat.dword_valid = 8'hFF >> stimulus.below(8);
          beat.start = 0;
          beat.tlp_end = stimulus.chance(50);
          beat.valid = 1;
          send_beat(direction, beat);
          count++;
        end
        if (stimulus.chance(20)) send_idle(direction, stimulus.between(1, 3));
      end
    endfunction

    task test_random();
      int used[2][3];
      bit [31:0] data;
      start_up();

      // Three entries a lane, numbered anywhere in the table
      for (int direction = 0; direction < 2; direction++) begin
        used[direction][0] = stimulus.below(model.entries);
        used[direction][1] = (used[direction][0] + stimulus.between(1, model.entries - 2)) % model.entries;
        used[direction][2] = used[direction][1];
        while (used[direction][2] == used[direction][0] || used[direction][2] == used[direction][1])
          used[direction][2] = stimulus.below(model.entries);
        for (int i = 0; i < 3; i++) begin
          if (i != 1 || direction != seed % 2) program_random(direction, used[direction][i]);
        end
      end

      // One wide entry, on lane A or B by seed, has a compared byte in every dword of both halves
      begin
        int direction = seed % 2;
        bit [63:0] byte_mask = '0;
        bit [511:0] value;
        bit [511:0] mask = '0;
        for (int i = 0; i < 16; i++) begin
          byte_mask[4*i+(i%4)] = 1'b1;
          value[32*i+:32] = stimulus.word();
          mask[32*i+8*(i%4)+:8] = 8'hFF;
        end
        program_entry(direction, used[direction][1], random_region(direction) + 64'h40, byte_mask, value, mask);
      end
      arm(2'b11);

      // Odd bursts put every entry in every step, so that most fires are seen on the trigger port
      for (int burst = 0; burst < 10; burst++) begin
        bit every = burst[0];
        int last = every ? 3 : stimulus.below(4);
        if (model.running) write_ok(REG_SEQ_CONTROL, 32'h0);
        for (int step = 0; step <= last; step++) begin
          bit [31:0] lane_set[2] = '{32'h0, 32'h0};
          for (int direction = 0; direction < 2; direction++) begin
            for (int i = 0; i < 3; i++) begin
              lane_set[direction][used[direction][i]] = every | stimulus.chance(50);
            end
          end
          if (lane_set[0] == 0 && lane_set[1] == 0) lane_set[1][used[1][0]] = 1'b1;
          set_step(step, lane_set[0], lane_set[1]);
        end
        run_sequencer(last);
        random_traffic(0, 100);
        random_traffic(1, 100);
        wait_quiet(20);
        if (burst % 3 == 2) begin
          read_register(REG_STATUS, data);
          if (stimulus.chance(50)) write_ok(REG_STATUS, 32'(stimulus.below(4)));
          read_register(REG_BEATS_A, data);
          read_register(REG_BEATS_B, data);
          read_register(REG_SEQ_CONTROL, data);
        end
        if (burst == 5) begin
          int direction = stimulus.below(2);
          write_register(entry_register(direction, used[direction][0], FIELD_ENABLE), 32'h0);
          disarm(2'(1 << direction));
          program_random(direction, used[direction][stimulus.below(3)]);
          arm(2'(1 << direction));
        end
      end
    endtask

    // Payload gaps: the first payload dword, which takes First BE, is dword 0 of the beat after the start beat
    function tlp next_beat_write(bit [63:0] address, int length, bit [3:0] first_be);
      tlp packet = case_write(address, length);
      packet.format = 3'b011;
      packet.prefixes = 4;
      packet.first_be = first_be;
      return packet;
    endfunction

    function bit payload_in_next_beat(beat_t beat);
      bit [31:0] header = beat.data[128+:32];
      if (!beat.start || beat.dword_valid != 8'hFF) return 0;
      for (int i = 0; i < 4; i++) begin
        if (beat.data[32*i+5+:3] != 3'b100) return 0;
      end
      return header[7:0] == 8'h60 && !header[22];
    endfunction

    // Core cycles without a beat after each such start beat, from the FIFO exits of lane A
    function void start_gaps(ref int gaps[$]);
      gaps.delete();
      for (int i = 0; i + 1 < port[0].exited.size(); i++) begin
        if (payload_in_next_beat(port[0].exited[i].beat))
          gaps.push_back(int'(port[0].exited[i+1].exit_cycle - port[0].exited[i].exit_cycle) - 1);
      end
    endfunction

    task test_gaps();
      bit [63:0] block = LANE_BASE[0] + 64'h3000;
      bit [3:0] first_be[3] = '{4'h6, 4'h8, 4'h1};
      int gaps[$];
      int bubbles = 0;
      tlp packet;
      beat_t beats[$];
      beat_t spaced[$];

      start_up();
      program_exact(0, 0, block, 64'h0000_00FF_FF00_0000);
      for (int step = 0; step < 4; step++) set_step(step, 32'h1, 32'h0);
      arm(2'b01);
      port[0].keep_exits = 1;

      // Idle tap cycles between the start beat and the first payload beat
      foreach (first_be[k]) begin
        for (int idle = 1; idle <= 3; idle++) begin
          string label = $sformatf("First BE %h after %0d idle tap cycles", first_be[k], idle);
          packet = next_beat_write(block + 64'd24, 3, first_be[k]);
          case_data(0, block, block, packet, 1);
          beats.delete();
          packet.to_beats(stimulus, beats);
          spaced.delete();
          spaced.push_back(beats[0]);
          repeat (idle) spaced.push_back(port[0].idle_beat(noise.wide()));
          spaced.push_back(beats[1]);
          port[0].exited.delete();
          run_case(0, 0, block, block, packet, spaced, 1, label);
          start_gaps(gaps);
          if (gaps.size() != 1 || gaps[0] < idle)
            fail($sformatf("%s: %0d such start beats, the first followed by %0d core cycles without a beat; %s %0d",
                           label, gaps.size(), (gaps.size() != 0) ? gaps[0] : -1, "the test expects 1 with at least",
                           idle));
        end
      end

      // Back-to-back writes on a slower rx clock, whose FIFO runs empty now and then, and a write that completes
      // the mask. Each write carries non-matching data in the bytes that its First BE excludes, so that a write of
      // any of them keeps the last write from firing.
      beats.delete();
      for (int i = 0; i < 1000; i++) begin
        packet = next_beat_write(block + 64'd24, 3, first_be[i%3]);
        case_data(0, block, block, packet, 1);
        packet.to_beats(stimulus, beats);
      end
      packet = case_write(block + 64'd36, 1);
      case_data(0, block, block, packet, 1);
      packet.to_beats(stimulus, beats);
      port[0].exited.delete();
      run_case(0, 0, block, block, packet, beats, 1, "back-to-back writes, then the write that completes the mask");
      start_gaps(gaps);
      foreach (gaps[i]) bubbles += int'(gaps[i] > 0);
      $display("lane 0: %0d of %0d start beats were followed by core cycles without a beat", bubbles, gaps.size());
      if (rx_period[0] > period_ns && bubbles == 0) fail("no core cycle without a beat fell after a start beat");
      port[0].keep_exits = 0;
    endtask

    function new(virtual atr_bench_if vif);
      this.vif = vif;
      if ($value$plusargs("test=%s", test_name)) begin
      end
      if ($value$plusargs("seed=%d", seed)) begin
      end
      if ($value$plusargs("period_ns=%f", period_ns)) begin
      end
      ring_period = 10.0 * period_ns;
      rx_period[0] = period_ns;
      rx_period[1] = period_ns;
      verbose = $test$plusargs("verbose");
      if ($test$plusargs("downspread")) begin
        rx_period[0] = 1.004 * period_ns;
        rx_period[1] = 1.004 * period_ns;
      end
      model = new();
      port[0] = new(0);
      port[1] = new(1);
      stimulus = new(64'(seed));
      noise = new(64'(seed) + 64'd977);
    endfunction

    task run();
      $display("test %s seed %0d core period %0.3f ns rx periods %0.4f %0.4f ns ring period %0.1f ns", test_name,
               seed, period_ns, rx_period[0], rx_period[1], ring_period);
      fork
        serve_ring();
        begin
          #(400000.0 * period_ns);
          fail("watchdog");
          finish_run();
        end
      join_none

      case (test_name)
        "workload": test_workload();
        "resets": test_resets();
        "collisions": test_collisions();
        "review": test_review();
        "ring": test_ring();
        "tlp": test_tlp();
        "random": test_random();
        "entries": test_entries();
        "fields": test_fields();
        "gaps": test_gaps();
        default: fail({"unknown test ", test_name});
      endcase

      wait_quiet(20);
      if (port[0].fifo.size() != 0 || port[1].fifo.size() != 0) fail("beats left in flight");
      $display("%0d triggers, %0d ring requests, %0d and %0d beats sent, %0d core cycles", triggers_seen, jobs_done,
               sent_beats[0], sent_beats[1], cycle);
      print_latency();
      finish_run();
    endtask
  endclass

endpackage
