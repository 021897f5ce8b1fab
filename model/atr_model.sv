`timescale 1ns / 1ps
// Reference model of the trigger: registers, matching, sequencer and ring status codes
package atr_model_pkg;

  localparam int PIPELINE_LATENCY = 8;
  localparam int LATENCY_BOUND = 12;
  localparam int MAX_ENTRIES = 24;
  // Beats stay in the history for about three ring accesses
  localparam int HISTORY_CYCLES = 600;
  localparam int MAX_DECODER_STATES = 64;
  localparam bit [23:0] ID_CODE = 24'h415452;

  // Status codes
  localparam bit [7:0] STATUS_DONE = 8'h00;
  localparam bit [7:0] STATUS_REFUSED = 8'h01;
  localparam bit [7:0] STATUS_IN_RESET = 8'h02;
  localparam bit [7:0] STATUS_NO_REGISTER = 8'h03;

  // Ring operations
  localparam bit [3:0] OP_READ = 4'h1;
  localparam bit [3:0] OP_WRITE = 4'h2;

  // Register numbers
  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_LANE_ARM = 16'h0001;
  localparam bit [15:0] REG_LANE_DISARM = 16'h0002;
  localparam bit [15:0] REG_SEQ_CONTROL = 16'h0003;
  localparam bit [15:0] REG_STATUS = 16'h0004;
  localparam bit [15:0] REG_BEATS_A = 16'h0005;
  localparam bit [15:0] REG_BEATS_B = 16'h0006;
  localparam bit [15:0] REG_SEQ_STEP = 16'h0010;

  // Entry fields and pattern rows
  localparam int FIELD_TAG_LO = 0;
  localparam int FIELD_TAG_HI = 1;
  localparam int FIELD_MASK_LO = 2;
  localparam int FIELD_MASK_HI = 3;
  localparam int FIELD_ENABLE = 4;
  localparam int ROW_VALUE_LOW = 0;
  localparam int ROW_VALUE_HIGH = 1;
  localparam int ROW_MASK_LOW = 2;
  localparam int ROW_MASK_HIGH = 3;

  function automatic bit [15:0] entry_register(int direction, int entry, int field);
    return 16'(32'h1000 * (direction + 1) + 16 * entry + field);
  endfunction

  function automatic bit [15:0] pattern_register(int direction, int entry, int row, int word);
    return 16'(32'h1000 * (direction + 1) + 32'h0800 + 32 * entry + 8 * row + word);
  endfunction

  function automatic bit [15:0] seq_step_register(int step, int direction);
    return 16'(REG_SEQ_STEP + 2 * step + direction);
  endfunction

  // Byte 0 of a packet as the node forwards it: a request loses one hop, a response passes unchanged
  function automatic bit [7:0] forwarded_first_byte(bit [7:0] first);
    return first[3] ? first : {first[7:4] - 4'd1, first[3:0]};
  endfunction

  typedef struct packed {
    logic [255:0] data;
    logic [7:0] dword_valid;
    logic start;
    logic tlp_end;
    logic valid;
  } beat_t;

  typedef struct {
    bit open;
    bit effect;
    int beat_index;
    int payload_start;
    int length;
    bit [63:0] address;
    bit [3:0] first_be;
    bit [3:0] last_be;
  } decoder_t;

  typedef struct {
    bit [63:0] address;
    bit [7:0] data;
  } byte_write_t;

  typedef struct {
    longint cycle;
    longint exit_cycle;
    int step;
    int direction;
    int entry;
    bit optional;
  } trigger_t;

  typedef struct {
    longint exit_cycle;
    bit [31:0] fire_a;
    bit [31:0] fire_b;
    bit [31:0] unknown_a;
    bit [31:0] unknown_b;
  } fire_record_t;

  // A beat that has entered stage 1, kept for accesses that overlap it
  class beat_record;
    longint cycle;
    bit certain;
    bit collided;
    bit [63:0] addresses[$];
  endclass

  // One lane: entry table, patterns, header decoder and match state. What the model cannot know, such as a register
  // never written since power-up or a byte written by a beat that a reset may have dropped, is tracked as
  // unknown, and a fire that depends on it is reported as a stimulus error instead of being guessed.
  class atr_lane;
    int direction;
    int entries;
    int errors;

    // Entry table and patterns
    bit [57:0] tag[MAX_ENTRIES];
    bit [63:0] byte_mask[MAX_ENTRIES];
    bit enable[MAX_ENTRIES];
    bit [4:0] entry_known[MAX_ENTRIES];
    bit [255:0] pattern[MAX_ENTRIES][4];
    bit [7:0] pattern_known[MAX_ENTRIES][4];

    // Match state
    bit [63:0] match_bits[MAX_ENTRIES];
    bit [63:0] match_known[MAX_ENTRIES];
    bit armed;
    bit collision;
    bit collision_known;
    longint beats_low;
    longint beats_high;
    bit beats_lost;
    bit in_lane_reset;

    decoder_t decoders[$];
    beat_record history[$];

    function new(int direction);
      this.direction = direction;
      entries = 16;
      errors = 0;
      for (int e = 0; e < MAX_ENTRIES; e++) begin
        tag[e] = '0;
        byte_mask[e] = '0;
        enable[e] = 0;
        entry_known[e] = '0;
        match_bits[e] = '0;
        match_known[e] = '0;
        for (int row = 0; row < 4; row++) begin
          pattern[e][row] = '0;
          pattern_known[e][row] = '0;
        end
      end
      armed = 0;
      collision = 0;
      collision_known = 0;
      beats_low = 0;
      beats_high = 0;
      beats_lost = 1;
      in_lane_reset = 0;
      decoders.delete();
      decoders.push_back(closed_decoder());
    endfunction

    function void fail(string text);
      errors++;
      $display("MODEL ERROR lane %0d: %s", direction, text);
    endfunction

    function decoder_t closed_decoder();
      decoder_t state;
      state.open = 0;
      state.effect = 0;
      state.beat_index = 0;
      state.payload_start = 0;
      state.length = 0;
      state.address = '0;
      state.first_be = '0;
      state.last_be = '0;
      return state;
    endfunction

    function bit same_decoder(decoder_t left, decoder_t right);
      return left.open == right.open && left.effect == right.effect && left.beat_index == right.beat_index &&
             left.payload_start == right.payload_start && left.length == right.length &&
             left.address == right.address && left.first_be == right.first_be && left.last_be == right.last_be;
    endfunction

    function void add_decoder(ref decoder_t states[$], input decoder_t state);
      foreach (states[i]) begin
        if (same_decoder(states[i], state)) return;
      end
      states.push_back(state);
    endfunction

    function bit same_writes(ref byte_write_t left[$], ref byte_write_t right[$]);
      if (left.size() != right.size()) return 0;
      foreach (left[i]) begin
        if (left[i].address != right[i].address || left[i].data != right[i].data) return 0;
      end
      return 1;
    endfunction

    // Header decode and payload bytes of one beat
    function void decode(ref decoder_t state, input beat_t beat, ref byte_write_t writes[$]);
      bit [31:0] dword[8];
      int prefixes;
      int header_dwords;
      bit [2:0] format;
      bit [4:0] kind;
      bit [31:0] header;
      bit [31:0] second;
      bit [31:0] third;
      bit [31:0] fourth;
      bit [9:0] length_field;

      for (int j = 0; j < 8; j++) dword[j] = beat.data[32*j+:32];

      if (beat.start) begin
        state = closed_decoder();
        state.open = 1;
        prefixes = 0;
        while (prefixes < 8 && beat.dword_valid[prefixes] && dword[prefixes][7:5] == 3'b100) prefixes++;
        if (prefixes <= 4) begin
          header = dword[prefixes];
          format = header[7:5];
          kind = header[4:0];
          header_dwords = format[0] ? 4 : 3;
          if ((format == 3'b010 || format == 3'b011) && kind == 5'b00000 && !header[22] &&
              beat.dword_valid[prefixes+header_dwords-1]) begin
            second = dword[prefixes+1];
            third = dword[prefixes+2];
            fourth = dword[(prefixes+3)%8];
            length_field = {header[17:16], header[31:24]};
            state.effect = 1;
            state.length = (length_field == 0) ? 1024 : int'(length_field);
            state.first_be = second[27:24];
            state.last_be = second[31:28];
            state.payload_start = prefixes + header_dwords;
            if (format[0]) state.address = {third[7:0], third[15:8], third[23:16], third[31:24],
                                            fourth[7:0], fourth[15:8], fourth[23:16], fourth[31:26], 2'b00};
            else state.address = {32'h0, third[7:0], third[15:8], third[23:16], third[31:26], 2'b00};
          end
        end
      end
      else if (!state.open) begin
        return;
      end

      if (state.effect) begin
        for (int j = 0; j < 8; j++) begin
          int index = 8 * state.beat_index + j - state.payload_start;
          bit [3:0] enables;
          if (index == 0) enables = state.first_be;
          else if (index == state.length - 1) enables = state.last_be;
          else enables = 4'hF;
          if (!beat.dword_valid[j] || index < 0 || index >= state.length) enables = 4'h0;
          for (int b = 0; b < 4; b++) begin
            byte_write_t write;
            write.address = state.address + 64'(4 * index + b);
            write.data = dword[j][8*b+:8];
            if (enables[b]) writes.push_back(write);
          end
        end
      end

      if (beat.tlp_end) state.open = 0;
      state.beat_index++;
    endfunction

    // Lowest enabled entry whose tag is this block, and whether a second one matches
    function int hit_entry(bit [57:0] block, output bit shared);
      int found = -1;
      shared = 0;
      for (int e = 0; e < entries; e++) begin
        bit hit = enable[e] && tag[e] == block;
        if (enable[e] && (entry_known[e][FIELD_TAG_LO] == 0 || entry_known[e][FIELD_TAG_HI] == 0))
          fail($sformatf("enabled entry %0d has an unwritten tag", e));
        shared = shared | (hit && found >= 0);
        found = (hit && found < 0) ? e : found;
      end
      return found;
    endfunction

    // Match bit of one written byte; 2 means unknown
    function int byte_match(int entry, int index, bit [7:0] data);
      int half = index / 32;
      int position = index % 32;
      bit [7:0] value = pattern[entry][ROW_VALUE_LOW+half][8*position+:8];
      bit [7:0] mask = pattern[entry][ROW_MASK_LOW+half][8*position+:8];
      bit value_known = pattern_known[entry][ROW_VALUE_LOW+half][position/4];
      bit mask_known = pattern_known[entry][ROW_MASK_LOW+half][position/4];
      if (!mask_known) return 2;
      if (mask == 0) return 1;
      if (!value_known) return 2;
      return (((data ^ value) & mask) == 0) ? 1 : 0;
    endfunction

    function void fire_check(int entry, bit [63:0] written, ref bit [31:0] fire, ref bit [31:0] unknown);
      bit [63:0] mask = byte_mask[entry];
      if (entry_known[entry][FIELD_MASK_LO] == 0 || entry_known[entry][FIELD_MASK_HI] == 0) begin
        fail($sformatf("enabled entry %0d has an unwritten byte mask", entry));
        return;
      end
      if ((written & mask) == 0) return;
      if ((mask & match_known[entry] & ~match_bits[entry]) != 0) return;
      if ((mask & ~match_known[entry]) == 0) fire[entry] = 1;
      else unknown[entry] = 1;
    endfunction

    // Updates of an armed beat whose writes are known
    function void apply(ref byte_write_t writes[$], output bit [31:0] fire, output bit [31:0] unknown,
                        output bit collided);
      bit [63:0] written[MAX_ENTRIES];
      bit [31:0] updated = '0;
      bit shared = 0;
      fire = '0;
      unknown = '0;
      for (int e = 0; e < MAX_ENTRIES; e++) written[e] = '0;
      foreach (writes[i]) begin
        bit second;
        int entry;
        int index;
        int result;
        entry = hit_entry(writes[i].address[63:6], second);
        index = int'(writes[i].address[5:0]);
        shared = shared | second;
        if (entry >= 0) begin
          result = byte_match(entry, index, writes[i].data);
          match_known[entry][index] = (result != 2);
          match_bits[entry][index] = (result == 1);
          written[entry][index] = 1;
          updated[entry] = 1;
        end
      end
      // Flags inside loops over queues are accumulated without an if: Verilator 5.046 folds a flag that
      // is only set under a condition there to its value before the loop
      if (shared) begin
        collision = 1;
        collision_known = 1;
      end
      collided = shared;
      for (int e = 0; e < entries; e++) begin
        if (updated[e]) fire_check(e, written[e], fire, unknown);
      end
    endfunction

    // Updates that may or may not have happened
    function void blur(ref bit [63:0] addresses[$], ref bit [31:0] unknown, output bit collided);
      bit [63:0] written[MAX_ENTRIES];
      bit [31:0] updated = '0;
      bit [31:0] fire = '0;
      bit shared = 0;
      for (int e = 0; e < MAX_ENTRIES; e++) written[e] = '0;
      foreach (addresses[i]) begin
        bit second;
        int entry;
        int index;
        entry = hit_entry(addresses[i][63:6], second);
        index = int'(addresses[i][5:0]);
        shared = shared | second;
        if (entry >= 0) begin
          match_known[entry][index] = 0;
          written[entry][index] = 1;
          updated[entry] = 1;
        end
      end
      if (shared && !(collision_known && collision)) collision_known = 0;
      collided = shared;
      for (int e = 0; e < entries; e++) begin
        if (updated[e]) fire_check(e, written[e], fire, unknown);
      end
      unknown |= fire;
    endfunction

    // A beat entering stage 1
    function void process(beat_t beat, longint cycle, bit certain, output bit [31:0] fire,
                          output bit [31:0] unknown);
      decoder_t next[$];
      byte_write_t first_writes[$];
      bit consistent = 1;
      bit collided = 0;
      beat_record record = new();
      fire = '0;
      unknown = '0;
      record.cycle = cycle;
      record.certain = certain;
      foreach (decoders[h]) begin
        decoder_t state = decoders[h];
        byte_write_t writes[$];
        decode(state, beat, writes);
        add_decoder(next, state);
        if (h == 0) first_writes = writes;
        consistent = consistent & ((h == 0) || same_writes(first_writes, writes));
        foreach (writes[i]) record.addresses.push_back(writes[i].address);
      end
      if (!certain) begin
        foreach (decoders[h]) add_decoder(next, decoders[h]);
      end
      decoders = next;
      if (decoders.size() > MAX_DECODER_STATES) begin
        fail("too many possible decoder states, the stimulus is not predictable");
        decoders = decoders[0:MAX_DECODER_STATES-1];
      end

      beats_high++;
      if (certain) beats_low++;

      if (armed) begin
        if (certain && consistent) apply(first_writes, fire, unknown, collided);
        else blur(record.addresses, unknown, collided);
      end
      record.collided = collided;
      history.push_back(record);
      while (history.size() > 0 && history[0].cycle < cycle - HISTORY_CYCLES) history.delete(0);
    endfunction

    function void arm(longint window_start);
      bit [31:0] unknown = '0;
      armed = 1;
      for (int e = 0; e < MAX_ENTRIES; e++) begin
        match_bits[e] = '0;
        match_known[e] = '1;
      end
      beats_low = 0;
      beats_high = 0;
      beats_lost = 0;

      // Beats of the access window may have been armed
      foreach (history[i]) begin
        bit collided;
        if (history[i].cycle >= window_start) begin
          beats_high++;
          blur(history[i].addresses, unknown, collided);
        end
      end
      if (unknown != 0) fail($sformatf("beats during the arm access may fire entries %h", unknown));
    endfunction

    function void disarm(longint window_start);
      foreach (history[i]) begin
        foreach (history[i].addresses[j]) begin
          bit second;
          int entry;
          entry = hit_entry(history[i].addresses[j][63:6], second);
          if (armed && entry >= 0 && history[i].cycle >= window_start)
            fail("a beat hit an entry while the lane was being disarmed");
        end
      end
      armed = 0;
    endfunction

    function void core_reset();
      for (int e = 0; e < MAX_ENTRIES; e++) begin
        enable[e] = 0;
        entry_known[e][FIELD_ENABLE] = 1;
      end
      armed = 0;
      collision = 0;
      collision_known = 1;
      beats_low = 0;
      beats_high = 0;
      beats_lost = 0;
      decoders.delete();
      decoders.push_back(closed_decoder());
      history.delete();
    endfunction

    // Read side and open TLP cleared by this lane's rx reset. The two sides of the FIFO take the reset a cycle apart,
    // so the read side may take two stale slots before its own reset, and the counter may count them.
    function void lane_reset();
      decoders.delete();
      decoders.push_back(closed_decoder());
      if (!in_lane_reset) beats_high += 2;
      in_lane_reset = 1;
    endfunction

    function void lane_reset_end();
      in_lane_reset = 0;
    endfunction

    function bit collided_since(longint window_start);
      foreach (history[i]) begin
        if (history[i].cycle >= window_start && history[i].collided) return 1;
      end
      return 0;
    endfunction

    function longint certain_since(longint window_start);
      longint count = 0;
      foreach (history[i]) count += longint'(history[i].cycle >= window_start && history[i].certain);
      return count;
    endfunction

    // Entry register access; returns the status
    function bit [7:0] entry_access(bit write, int entry, int field, bit [31:0] write_data,
                                    output bit [31:0] read_data, output bit [31:0] read_known);
      read_data = '0;
      read_known = '1;
      if (entry >= entries || field > FIELD_ENABLE) return STATUS_NO_REGISTER;
      if (write && armed) return STATUS_REFUSED;
      if (write) begin
        case (field)
          FIELD_TAG_LO: tag[entry][31:0] = write_data;
          FIELD_TAG_HI: tag[entry][57:32] = write_data[25:0];
          FIELD_MASK_LO: byte_mask[entry][31:0] = write_data;
          FIELD_MASK_HI: byte_mask[entry][63:32] = write_data;
          default: enable[entry] = write_data[0];
        endcase
        entry_known[entry][field] = 1;
        return STATUS_DONE;
      end
      case (field)
        FIELD_TAG_LO: read_data = tag[entry][31:0];
        FIELD_TAG_HI: read_data = {6'b0, tag[entry][57:32]};
        FIELD_MASK_LO: read_data = byte_mask[entry][31:0];
        FIELD_MASK_HI: read_data = byte_mask[entry][63:32];
        default: read_data = {31'b0, enable[entry]};
      endcase
      if (!entry_known[entry][field]) begin
        read_known = '0;
        if (field == FIELD_TAG_HI) read_known[31:26] = '1;
        if (field == FIELD_ENABLE) read_known[31:1] = '1;
      end
      return STATUS_DONE;
    endfunction

    function bit [7:0] pattern_access(bit write, int entry, int row, int word, bit [31:0] write_data,
                                      output bit [31:0] read_data, output bit [31:0] read_known);
      read_data = '0;
      read_known = '1;
      if (entry >= entries) return STATUS_NO_REGISTER;
      if (armed) return STATUS_REFUSED;
      if (write) begin
        pattern[entry][row][32*word+:32] = write_data;
        pattern_known[entry][row][word] = 1;
        return STATUS_DONE;
      end
      read_data = pattern[entry][row][32*word+:32];
      if (!pattern_known[entry][row][word]) read_known = '0;
      return STATUS_DONE;
    endfunction

    // Stimulus help: a data byte for an address, matching the watching entry's pattern or not
    function bit [7:0] data_for(bit [63:0] address, bit want_match, bit [7:0] noise);
      int entry = -1;
      int fallback = -1;
      int index = int'(address[5:0]);
      int half = index / 32;
      int position = index % 32;
      bit [7:0] value;
      bit [7:0] mask;
      for (int e = entries - 1; e >= 0; e--) begin
        bit known = entry_known[e][FIELD_TAG_LO] && entry_known[e][FIELD_TAG_HI] && tag[e] == address[63:6];
        entry = (known && enable[e]) ? e : entry;
      end
      for (int e = entries - 1; e >= 0; e--) begin
        bit known = entry_known[e][FIELD_TAG_LO] && entry_known[e][FIELD_TAG_HI] && tag[e] == address[63:6];
        fallback = known ? e : fallback;
      end
      if (entry < 0) entry = fallback;
      if (entry < 0) return noise;
      value = pattern[entry][ROW_VALUE_LOW+half][8*position+:8];
      mask = pattern[entry][ROW_MASK_LOW+half][8*position+:8];
      if (want_match || mask == 0) return (value & mask) | (noise & ~mask);
      if (((noise ^ value) & mask) != 0) return noise;
      return noise ^ (mask & ~(mask - 8'd1));
    endfunction
  endclass

  class atr_model;
    atr_lane lane[2];
    int entries;
    int errors;

    // Sequencer
    bit running;
    int step;
    int last_step;
    bit [31:0] step_set[4][2];
    bit step_defined;
    longint step_changed;

    fire_record_t fires[$];
    trigger_t expected[$];
    longint triggers_predicted;

    function new();
      lane[0] = new(0);
      lane[1] = new(1);
      entries = 16;
      errors = 0;
      running = 0;
      step = 0;
      last_step = 0;
      for (int s = 0; s < 4; s++) begin
        step_set[s][0] = '0;
        step_set[s][1] = '0;
      end
      step_defined = 0;
      step_changed = -1;
      triggers_predicted = 0;
    endfunction

    function void fail(string text);
      errors++;
      $display("MODEL ERROR: %s", text);
    endfunction

    function int error_count();
      return errors + lane[0].errors + lane[1].errors;
    endfunction

    function void set_entries(int count);
      entries = count;
      lane[0].entries = count;
      lane[1].entries = count;
    endfunction

    function bit [31:0] entry_bits();
      return (entries >= 32) ? '1 : ((32'd1 << entries) - 32'd1);
    endfunction

    function void core_reset(longint cycle);
      lane[0].core_reset();
      lane[1].core_reset();
      running = 0;
      step = 0;
      last_step = 0;
      for (int s = 0; s < 4; s++) begin
        step_set[s][0] = '0;
        step_set[s][1] = '0;
      end
      step_defined = 1;
      step_changed = cycle;
      fires.delete();
      for (int i = expected.size() - 1; i >= 0; i--) begin
        if (expected[i].cycle > cycle) expected.delete(i);
      end
    endfunction

    // Triggers that a reset starting now may or may not suppress
    function void core_reset_pending(longint cycle);
      foreach (expected[i]) begin
        if (expected[i].cycle >= cycle) expected[i].optional = 1;
      end
    endfunction

    // A beat entering stage 1 at this cycle
    function void process_beat(int direction, beat_t beat, longint exit_cycle, bit certain);
      bit [31:0] fire;
      bit [31:0] unknown;
      int slot = -1;
      lane[direction].process(beat, exit_cycle + 1, certain, fire, unknown);
      if (fire == 0 && unknown == 0) return;
      foreach (fires[i]) begin
        if (fires[i].exit_cycle == exit_cycle) slot = i;
      end
      if (slot < 0) begin
        fire_record_t record;
        record.exit_cycle = exit_cycle;
        record.fire_a = '0;
        record.fire_b = '0;
        record.unknown_a = '0;
        record.unknown_b = '0;
        fires.push_back(record);
        slot = fires.size() - 1;
      end
      if (direction == 0) begin
        fires[slot].fire_a |= fire;
        fires[slot].unknown_a |= unknown;
      end
      else begin
        fires[slot].fire_b |= fire;
        fires[slot].unknown_b |= unknown;
      end
    endfunction

    // Step decision of the sequencer for beats that left the FIFO at exit_cycle
    function void decide(fire_record_t record);
      bit [31:0] fire[2];
      bit [31:0] unknown[2];
      if (!running) return;
      fire[0] = record.fire_a & step_set[step][0];
      fire[1] = record.fire_b & step_set[step][1];
      unknown[0] = record.unknown_a & step_set[step][0];
      unknown[1] = record.unknown_b & step_set[step][1];
      for (int direction = 0; direction < 2; direction++) begin
        for (int e = 0; e < entries; e++) begin
          if (unknown[direction][e]) begin
            fail($sformatf("fire of lane %0d entry %0d at exit cycle %0d cannot be predicted", direction, e,
                           record.exit_cycle));
            return;
          end
          if (fire[direction][e]) begin
            trigger_t trigger;
            trigger.cycle = record.exit_cycle + PIPELINE_LATENCY;
            trigger.exit_cycle = record.exit_cycle;
            trigger.step = step;
            trigger.direction = direction;
            trigger.entry = e;
            trigger.optional = 0;
            expected.push_back(trigger);
            triggers_predicted++;
            step_changed = trigger.cycle - 1;
            if (step == last_step) running = 0;
            else step++;
            return;
          end
        end
      end
    endfunction

    // Step decisions taken at this core cycle
    function void tick(longint cycle);
      while (fires.size() > 0 && fires[0].exit_cycle + PIPELINE_LATENCY - 1 <= cycle) begin
        fire_record_t record = fires[0];
        fires.delete(0);
        if (record.exit_cycle + PIPELINE_LATENCY - 1 < cycle) fail("step decision missed");
        decide(record);
      end
    endfunction

    // Whether a step decision with a fire fell in the window
    function bit fires_since(longint window_start);
      foreach (fires[i]) begin
        if (fires[i].exit_cycle + PIPELINE_LATENCY - 1 >= window_start) return 1;
      end
      return step_changed >= window_start;
    endfunction

    // Register access by the bridge; window_start is the cycle at which the ring node took the request
    function bit [7:0] access(bit write, bit [15:0] address, bit [31:0] write_data, longint window_start,
                              output bit [31:0] read_data, output bit [31:0] read_known,
                              output longint read_span);
      read_data = '0;
      read_known = '1;
      read_span = 0;

      if (address == REG_ID) begin
        if (write) return STATUS_NO_REGISTER;
        read_data = {ID_CODE, 8'(entries)};
        return STATUS_DONE;
      end

      if (address == REG_LANE_ARM || address == REG_LANE_DISARM) begin
        if (!write) begin
          read_data = {30'b0, lane[1].armed, lane[0].armed};
          return STATUS_DONE;
        end
        if (address == REG_LANE_ARM) begin
          if ((write_data[0] && lane[0].armed) || (write_data[1] && lane[1].armed)) return STATUS_REFUSED;
          for (int direction = 0; direction < 2; direction++) begin
            if (write_data[direction]) lane[direction].arm(window_start);
          end
        end
        else begin
          for (int direction = 0; direction < 2; direction++) begin
            if (write_data[direction]) lane[direction].disarm(window_start);
          end
        end
        return STATUS_DONE;
      end

      if (address == REG_SEQ_CONTROL) begin
        if (write) begin
          if (fires_since(window_start)) fail("sequencer written while a step decision was near");
          last_step = int'(write_data[5:4]);
          running = write_data[0];
          if (write_data[0]) step = 0;
          return STATUS_DONE;
        end
        read_data = {22'b0, 2'(step), 2'b0, 2'(last_step), 3'b0, running};
        if (!step_defined) read_known[9:8] = 2'b00;
        if (step_changed >= window_start) begin
          read_known[9:8] = 2'b00;
          read_known[0] = 0;
        end
        return STATUS_DONE;
      end

      if (address == REG_STATUS) begin
        for (int direction = 0; direction < 2; direction++) begin
          if (lane[direction].collided_since(window_start)) lane[direction].collision_known = 0;
        end
        if (write) begin
          for (int direction = 0; direction < 2; direction++) begin
            if (write_data[direction]) lane[direction].collision = 0;
          end
          return STATUS_DONE;
        end
        read_data = {30'b0, lane[1].collision, lane[0].collision};
        read_known[0] = lane[0].collision_known;
        read_known[1] = lane[1].collision_known;
        return STATUS_DONE;
      end

      if (address == REG_BEATS_A || address == REG_BEATS_B) begin
        int direction = (address == REG_BEATS_A) ? 0 : 1;
        longint low;
        if (write) return STATUS_NO_REGISTER;
        low = lane[direction].beats_low - lane[direction].certain_since(window_start);
        read_data = low[31:0];
        read_span = lane[direction].beats_high - low;
        if (lane[direction].beats_lost) begin
          read_known = '0;
          read_span = 0;
        end
        return STATUS_DONE;
      end

      if (address >= REG_SEQ_STEP && address < REG_SEQ_STEP + 8) begin
        int index = int'(address - REG_SEQ_STEP);
        if (write) begin
          if (running) return STATUS_REFUSED;
          step_set[index/2][index%2] = write_data & entry_bits();
          return STATUS_DONE;
        end
        read_data = step_set[index/2][index%2];
        return STATUS_DONE;
      end

      if (address >= 16'h1000 && address < 16'h3000) begin
        int direction = int'(address[15:12]) - 1;
        int offset = int'(address[11:0]);
        if (offset < 'h800) return lane[direction].entry_access(write, offset / 16, offset % 16, write_data,
                                                                read_data, read_known);
        offset -= 'h800;
        return lane[direction].pattern_access(write, offset / 32, (offset / 8) % 4, offset % 8, write_data,
                                              read_data, read_known);
      end

      return STATUS_NO_REGISTER;
    endfunction

    // Expected trigger at this cycle, if any; earlier ones that never appeared are returned as missed
    function bit take_expected(longint cycle, output trigger_t trigger, output bit missed);
      missed = 0;
      while (expected.size() > 0 && expected[0].cycle < cycle) begin
        trigger = expected[0];
        expected.delete(0);
        if (!trigger.optional) begin
          missed = 1;
          return 0;
        end
      end
      if (expected.size() > 0 && expected[0].cycle == cycle) begin
        trigger = expected[0];
        expected.delete(0);
        return 1;
      end
      return 0;
    endfunction

    function bit idle();
      return fires.size() == 0 && expected.size() == 0;
    endfunction
  endclass

endpackage
