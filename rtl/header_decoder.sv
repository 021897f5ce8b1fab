// Decodes memory-write TLPs and gives every beat its byte enables, its two block tags and its rotation. Stage 1
// finds the header after the prefixes and registers its fields. Stage 2 keeps the open TLP and addresses the beat,
// a start beat from its registered header and later beats from a running block number. Other TLPs, poisoned writes,
// more than four prefixes and dwords past the payload enable no byte.
module header_decoder (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             link_rst_n,
  input  logic             beat_valid,
  input  logic [255:0]     beat_data,
  input  logic [7:0]       beat_dw_valid,
  input  logic             beat_start,
  input  logic             beat_end,
  output logic [255:0]     stage2_data,
  output logic [31:0]      stage2_byte_enable,
  output logic [2:0]       stage2_offset,
  output logic             stage2_half,
  output logic [1:0][57:0] stage2_tag
);

  localparam logic [7:0] MEMORY_WRITE_3DW = 8'h40;
  localparam logic [7:0] MEMORY_WRITE_4DW = 8'h60;
  localparam logic [2:0] FORMAT_PREFIX = 3'b100;

  logic [31:0]  dword [8];
  logic [3:0]   prefix;
  logic [4:0]   header_at;
  logic [4:0]   write_3dw;
  logic [4:0]   write_4dw;
  logic [3:0]   start_term [5];
  logic [79:0]  field_term [5];
  logic [79:0]  fields;
  logic [3:0]   payload_start;
  logic [9:0]   length_field;
  logic [3:0]   first_enable_field;
  logic [3:0]   last_enable_field;
  logic [29:0]  address_low;
  logic [31:0]  address_high;

  logic         stage1_valid;
  logic [255:0] stage1_data;
  logic [7:0]   stage1_dw_valid;
  logic         stage1_start;
  logic         stage1_end;
  logic         stage1_memory_write;
  logic [3:0]   stage1_payload_start;
  logic [10:0]  stage1_length;
  logic [3:0]   stage1_first_enable;
  logic [3:0]   stage1_last_enable;
  logic [61:0]  stage1_address;
  logic [6:0]   stage1_block_ones;

  logic [57:0]  address_block;
  logic [57:0]  address_block_next;
  logic [6:0]   address_next_ones;
  logic [3:0]   start_base;
  logic         next_crosses;
  logic [57:0]  start_tag_low;
  logic [57:0]  start_run_block;
  logic [6:0]   start_run_ones;
  logic [10:0]  start_remaining;
  logic         start_continues;

  logic         tlp_open;
  logic [10:0]  remaining;
  logic         first_pending;
  logic [3:0]   first_byte_enable;
  logic [3:0]   last_byte_enable;
  logic [2:0]   run_offset;
  logic         run_half;
  logic [57:0]  run_high;
  logic [57:0]  run_low;
  logic [6:0]   run_low_ones;
  logic [57:0]  run_low_next;

  logic         advance;
  logic         payload_beat;
  logic         beat_half;
  logic [7:0]   in_payload;
  logic [7:0]   is_first;
  logic [7:0]   is_last;
  logic [3:0]   first_enable_here;
  logic [3:0]   last_enable_here;
  logic [31:0]  byte_enable;

  // Header address dwords carry the first link byte in bits 7:0
  function automatic logic [29:0] low_address(input logic [31:0] word);
    return {word[7:0], word[15:8], word[23:16], word[31:26]};
  endfunction

  function automatic logic [31:0] high_address(input logic [31:0] word);
    return {word[7:0], word[15:8], word[23:16], word[31:24]};
  endfunction

  // All-ones flags of the seven low bytes of a block number
  function automatic logic [6:0] byte_ones(input logic [57:0] block);
    logic [6:0] ones;
    for (int segment = 0; segment < 7; segment++) begin
      ones[segment] = &block[8*segment +: 8];
    end
    return ones;
  endfunction

  // Block number plus one
  // The carry into each byte comes from registered all-ones flags, so no carry chain runs through the 58 bits
  // whatever the synthesis maps adders to.
  function automatic logic [57:0] next_block(input logic [57:0] block, input logic [6:0] ones);
    logic [57:0] result;
    logic        carry;
    carry = 1'b1;
    for (int segment = 0; segment < 7; segment++) begin
      result[8*segment +: 8] = block[8*segment +: 8] + {7'd0, carry};
      carry = carry && ones[segment];
    end
    result[57:56] = block[57:56] + {1'b0, carry};
    return result;
  endfunction

  for (genvar i = 0; i < 8; i++) begin : gen_dword
    assign dword[i] = beat_data[32*i +: 32];
  end

  // Stage 1 header position after prefixes
  for (genvar i = 0; i < 4; i++) begin : gen_prefix
    assign prefix[i] = beat_dw_valid[i] && dword[i][7:5] == FORMAT_PREFIX;
  end

  assign header_at[0] = !prefix[0];
  assign header_at[1] = prefix[0] && !prefix[1];
  assign header_at[2] = &prefix[1:0] && !prefix[2];
  assign header_at[3] = &prefix[2:0] && !prefix[3];
  assign header_at[4] = &prefix[3:0];

  // Memory write check and header fields for each header position
  // The write check also rejects a fifth prefix at dword 4. The fields are selected by position and format alone,
  // which keeps the address path short.
  for (genvar n = 0; n < 5; n++) begin : gen_position
    logic [31:0] header;
    logic [29:0] low_part;
    logic [31:0] high_part;

    assign header = dword[n];
    assign write_3dw[n] = header_at[n] && header[7:0] == MEMORY_WRITE_3DW && !header[22] && beat_dw_valid[n + 2];
    assign write_4dw[n] = header_at[n] && header[7:0] == MEMORY_WRITE_4DW && !header[22] && beat_dw_valid[n + 3];
    assign start_term[n] = write_3dw[n] ? 4'(n + 3) : (write_4dw[n] ? 4'(n + 4) : 4'd0);
    assign low_part = header[5] ? low_address(dword[n + 3]) : low_address(dword[n + 2]);
    assign high_part = header[5] ? high_address(dword[n + 2]) : 32'd0;
    assign field_term[n] = header_at[n] ? {header[17:16], header[31:24], dword[n + 1][27:24], dword[n + 1][31:28],
                                           high_part, low_part} : 80'd0;
  end

  always_comb begin
    payload_start = 4'd0;
    fields = 80'd0;
    for (int n = 0; n < 5; n++) begin
      payload_start |= start_term[n];
      fields |= field_term[n];
    end
  end

  assign {length_field, first_enable_field, last_enable_field, address_high, address_low} = fields;

  // Stage-1 register
  // A beat in stage 0 during a link reset is dropped.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= beat_valid && link_rst_n;
    end
  end

  always_ff @(posedge clk) begin
    stage1_data <= beat_data;
    stage1_dw_valid <= beat_dw_valid;
    stage1_start <= beat_start;
    stage1_end <= beat_end;
    stage1_memory_write <= |{write_3dw, write_4dw};
    stage1_payload_start <= payload_start;
    stage1_length <= (length_field == 10'd0) ? 11'd1024 : {1'b0, length_field};
    stage1_first_enable <= first_enable_field;
    stage1_last_enable <= last_enable_field;
    stage1_address <= {address_high, address_low};
    stage1_block_ones <= byte_ones({address_high, address_low[29:4]});
  end

  // Stage 2 start beat base and tags
  // Bytes that the start beat writes lie below A + 20, so its high bank tag is A's block and its low bank tag is
  // A's block or the next one. The block below A, which the base can reach, never takes a write.
  assign address_block = stage1_address[61:4];
  assign address_block_next = next_block(address_block, stage1_block_ones);
  assign address_next_ones = byte_ones(address_block_next);
  assign start_base = stage1_address[3:0] - stage1_payload_start;
  assign next_crosses = {1'b0, stage1_address[3:0]} >= 5'(stage1_payload_start) + 5'd8;
  assign start_tag_low = stage1_address[3] ? address_block_next : address_block;
  assign start_run_block = next_crosses ? address_block_next : address_block;
  assign start_run_ones = next_crosses ? address_next_ones : stage1_block_ones;
  assign start_remaining = 11'(stage1_payload_start) + stage1_length - 11'd8;
  assign start_continues = stage1_length > 11'(4'd8 - stage1_payload_start);

  // Running tags of the next beat
  // After a beat in the low half of a block the next one takes the same high tag and the next block as low tag.
  // After a beat in the high half both tags are the old low tag.
  assign run_low_next = next_block(run_low, run_low_ones);

  // Payload dwords of this beat
  assign advance = stage1_valid && (stage1_start || tlp_open);
  assign payload_beat = stage1_valid && (stage1_start ? stage1_memory_write : tlp_open);
  assign beat_half = stage1_start ? start_base[3] : run_half;
  assign first_enable_here = stage1_start ? stage1_first_enable : first_byte_enable;
  assign last_enable_here = stage1_start ? stage1_last_enable : last_byte_enable;

  // Byte enables of each dword
  // The start beat compares Length with small constants only. First BE takes precedence, so a write of Length 1
  // uses First BE alone.
  for (genvar j = 0; j < 8; j++) begin : gen_window
    logic [3:0] payload_index;

    assign payload_index = 4'(j) - stage1_payload_start;
    assign in_payload[j] = stage1_start ? 4'(j) >= stage1_payload_start && stage1_length > 11'(payload_index)
                                        : 11'(j) < remaining;
    assign is_first[j] = stage1_start ? 4'(j) == stage1_payload_start : first_pending && j == 0;
    assign is_last[j] = stage1_start ? stage1_length == 11'(payload_index) + 11'd1 : remaining == 11'(j + 1);
    assign byte_enable[4*j +: 4] = !(payload_beat && stage1_dw_valid[j] && in_payload[j]) ? 4'h0 :
                                   is_first[j] ? first_enable_here :
                                   is_last[j] ? last_enable_here : 4'hf;
  end

  // Open TLP
  always_ff @(posedge clk) begin
    if (!core_rst_n || !link_rst_n) begin
      tlp_open <= 1'b0;
    end else if (advance) begin
      tlp_open <= payload_beat && !stage1_end && (stage1_start ? start_continues : remaining > 11'd8);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      remaining <= stage1_start ? start_remaining : remaining - 11'd8;
      first_pending <= stage1_start && stage1_payload_start[3];
      run_half <= !beat_half;
      run_high <= stage1_start ? start_run_block : (run_half ? run_low : run_high);
      run_low <= stage1_start ? (start_base[3] ? start_run_block : address_block_next)
                              : (run_half ? run_low : run_low_next);
      run_low_ones <= stage1_start ? (start_base[3] ? start_run_ones : address_next_ones)
                                   : (run_half ? run_low_ones : byte_ones(run_low_next));
    end
    if (stage1_valid && stage1_start) begin
      first_byte_enable <= stage1_first_enable;
      last_byte_enable <= stage1_last_enable;
      run_offset <= start_base[2:0];
    end
  end

  // Stage-2 register
  always_ff @(posedge clk) begin
    stage2_data <= stage1_data;
    stage2_byte_enable <= byte_enable;
    stage2_offset <= stage1_start ? start_base[2:0] : run_offset;
    stage2_half <= beat_half;
    stage2_tag[0] <= stage1_start ? start_tag_low : run_low;
    stage2_tag[1] <= stage1_start ? address_block : run_high;
  end

endmodule
