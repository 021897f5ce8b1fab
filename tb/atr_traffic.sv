`timescale 1ns / 1ps
// Tap stimulus and FIFO crossing timing for the trigger testbench
package atr_traffic_pkg;
  import atr_model_pkg::*;

  // Reset state of a domain at one clock edge
  localparam int NORMAL = 0;
  localparam int UNCERTAIN = 1;
  localparam int IN_RESET = 2;

  // Write-side discard state
  localparam int KEEP = 0;
  localparam int DISCARD = 1;
  localparam int EITHER = 2;

  localparam int FIFO_DEPTH = 16;

  class prng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0) state = 64'h1;
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      bit [63:0] value = next();
      return int'(value % 64'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [31:0] word();
      bit [63:0] value = next();
      return value[47:16];
    endfunction

    function bit [7:0] octet();
      bit [63:0] value = next();
      return value[39:32];
    endfunction

    function bit [255:0] wide();
      bit [255:0] value;
      for (int i = 0; i < 8; i++) value[32*i+:32] = word();
      return value;
    endfunction
  endclass

  class tlp;
    bit [2:0] format;
    bit [4:0] kind;
    bit digest;
    bit poisoned;
    int prefixes;
    bit [63:0] address;
    int length;
    bit [3:0] first_be;
    bit [3:0] last_be;
    bit [7:0] payload[$];
    int trailing;
    bit [31:0] extra[$];
    int delivered;
    bit closed;
    bit with_data;

    function new();
      format = 3'b010;
      kind = 5'b00000;
      digest = 0;
      poisoned = 0;
      prefixes = 0;
      address = '0;
      length = 1;
      first_be = 4'hF;
      last_be = 4'hF;
      trailing = 0;
      delivered = -1;
      closed = 1;
      with_data = 1;
    endfunction

    // Memory write of length dwords; 4DW when the address needs it or when asked
    function void write(bit [63:0] address, int length, bit four_dword);
      this.address = address;
      this.length = length;
      format = (four_dword || address[63:32] != 0) ? 3'b011 : 3'b010;
      kind = 5'b00000;
      first_be = 4'hF;
      last_be = (length > 1) ? 4'hF : 4'h0;
    endfunction

    function int header_dwords();
      return format[0] ? 4 : 3;
    endfunction

    // Dwords of the whole TLP as it appears on the tap
    function int total_dwords();
      return prefixes + header_dwords() + (with_data ? length : 0) + (digest ? 1 : 0) + trailing;
    endfunction

    function int beat_count();
      int dwords = total_dwords();
      if (delivered >= 0 && delivered < dwords) dwords = delivered;
      return (dwords + 7) / 8;
    endfunction

    function void to_beats(prng random, ref beat_t beats[$]);
      bit [31:0] dwords[$];
      bit [31:0] header;
      bit [31:0] second;
      bit [31:0] low_address;
      bit [9:0] length_field = 10'(length);
      int count;

      for (int i = 0; i < prefixes; i++) begin
        bit [31:0] prefix = random.word();
        prefix[7:5] = 3'b100;
        dwords.push_back(prefix);
      end

      header = random.word();
      header[7:5] = format;
      header[4:0] = kind;
      header[23] = digest;
      header[22] = poisoned;
      header[31:24] = length_field[7:0];
      header[17:16] = length_field[9:8];
      dwords.push_back(header);

      second = random.word();
      second[27:24] = first_be;
      second[31:28] = last_be;
      dwords.push_back(second);

      if (format[0]) dwords.push_back({address[39:32], address[47:40], address[55:48], address[63:56]});
      low_address = random.word();
      low_address[7:0] = address[31:24];
      low_address[15:8] = address[23:16];
      low_address[23:16] = address[15:8];
      low_address[31:26] = address[7:2];
      dwords.push_back(low_address);

      for (int i = 0; i < length && with_data; i++) begin
        bit [31:0] data;
        for (int b = 0; b < 4; b++) data[8*b+:8] = (4 * i + b < payload.size()) ? payload[4*i+b] : random.octet();
        dwords.push_back(data);
      end
      for (int i = 0; i < (digest ? 1 : 0) + trailing; i++)
        dwords.push_back((i < extra.size()) ? extra[i] : random.word());

      count = dwords.size();
      if (delivered >= 0 && delivered < count) count = delivered;
      for (int first = 0; first < count; first += 8) begin
        beat_t beat;
        beat.data = random.wide();
        beat.dword_valid = '0;
        for (int j = 0; j < 8 && first + j < count; j++) begin
          beat.data[32*j+:32] = dwords[first+j];
          beat.dword_valid[j] = 1;
        end
        beat.start = (first == 0);
        beat.tlp_end = closed && (first + 8 >= count);
        beat.valid = 1;
        beats.push_back(beat);
      end
    endfunction
  endclass

  // A beat between the write side and stage 1
  class fifo_slot;
    beat_t beat;
    realtime written;
    longint sync_cycle;
    longint exit_cycle;
    bit certain;
  endclass

  // Tap driver and FIFO crossing of one lane, from the tap pins to stage 1
  class tap_lane;
    int direction;
    beat_t pending[$];
    beat_t driven;
    beat_t captured;
    bit captured_present;
    int captured_state;
    int discard;
    fifo_slot fifo[$];
    longint last_exit;
    int errors;

    // Exit statistics of certain beats
    longint exits;
    longint first_exit;
    longint final_exit;

    // Certain beats that left the FIFO, kept while a test asks for them
    bit keep_exits;
    fifo_slot exited[$];

    function new(int direction);
      this.direction = direction;
      driven = idle_beat('0);
      captured = driven;
      captured_present = 0;
      captured_state = IN_RESET;
      discard = DISCARD;
      last_exit = 0;
      errors = 0;
      keep_exits = 0;
      clear_statistics();
    endfunction

    function void clear_statistics();
      exits = 0;
      first_exit = -1;
      final_exit = -1;
    endfunction

    function beat_t idle_beat(bit [255:0] noise);
      beat_t beat;
      beat.data = noise;
      beat.dword_valid = noise[7:0];
      beat.start = noise[8];
      beat.tlp_end = noise[9];
      beat.valid = 0;
      return beat;
    endfunction

    // Beats still to be driven, captured or read
    function bit busy();
      return pending.size() != 0 || driven.valid || captured_present || fifo.size() != 0;
    endfunction

    // One rx clock edge; returns the beat to drive for the next edge
    function beat_t rx_edge(realtime now, int state, bit [255:0] noise);
      if (captured_present) begin
        int worst = (captured_state > state) ? captured_state : state;
        if (worst != IN_RESET) begin
          int decision;
          if (captured.start || discard == KEEP) decision = 1;
          else if (discard == DISCARD) decision = 0;
          else decision = 2;
          if (worst == UNCERTAIN && decision == 1) decision = 2;
          if (decision != 0) begin
            fifo_slot slot = new();
            slot.beat = captured;
            slot.written = now;
            slot.sync_cycle = -1;
            slot.exit_cycle = -1;
            slot.certain = (decision == 1);
            fifo.push_back(slot);
          end
          if (captured.start) discard = (decision == 1) ? KEEP : EITHER;
        end
      end

      if (state == IN_RESET) discard = DISCARD;
      else if (state == UNCERTAIN && discard != DISCARD) discard = EITHER;

      captured = driven;
      captured_present = driven.valid && state != IN_RESET;
      captured_state = state;

      // Read and delete apart: a pop inside a conditional assignment can run before the size test
      driven = idle_beat(noise);
      if (pending.size() != 0) begin
        driven = pending[0];
        pending.delete(0);
      end
      return driven;
    endfunction

    // One core clock edge: pointer synchronizer, read side reset, stage 1 entry
    function void core_edge(longint cycle, realtime now, int state, atr_model model);
      int occupancy = 0;
      foreach (fifo[i]) begin
        if (fifo[i].sync_cycle < 0 && fifo[i].written < now) begin
          fifo[i].sync_cycle = cycle;
          fifo[i].exit_cycle = (cycle + 3 > last_exit + 1) ? cycle + 3 : last_exit + 1;
          last_exit = fifo[i].exit_cycle;
        end
        occupancy += int'(fifo[i].exit_cycle < 0 || fifo[i].exit_cycle > cycle + 1);
      end
      if (occupancy > FIFO_DEPTH) begin
        errors++;
        $display("MODEL ERROR lane %0d: FIFO overrun in the stimulus", direction);
      end

      if (state == IN_RESET) begin
        for (int i = fifo.size() - 1; i >= 0; i--) begin
          if (fifo[i].sync_cycle >= 0 && fifo[i].exit_cycle == cycle - 1) fifo[i].certain = 0;
          else fifo.delete(i);
        end
        last_exit = 0;
      end
      else if (state == UNCERTAIN) begin
        foreach (fifo[i]) fifo[i].certain = 0;
      end

      while (fifo.size() != 0 && fifo[0].sync_cycle >= 0 && fifo[0].exit_cycle <= cycle - 1) begin
        fifo_slot slot = fifo[0];
        fifo.delete(0);
        if (slot.certain) begin
          if (first_exit < 0) first_exit = slot.exit_cycle;
          final_exit = slot.exit_cycle;
          exits++;
          if (keep_exits) exited.push_back(slot);
        end
        model.process_beat(direction, slot.beat, slot.exit_cycle, slot.certain);
      end
    endfunction
  endclass

endpackage
