// Header decoder, dword rotator and entry table of one lane, against a copy with a changed header decoder. The
// pattern store and match state downstream see only the compared outputs and the configuration inputs.
module advance_miter #(
  parameter int ENTRIES = 12,
  parameter bit STRENGTHEN = 1'b1
) (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         link_rst_n,
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [7:0]   beat_dw_valid,
  input  logic         beat_start,
  input  logic         beat_end,
  input  logic         stage2_armed,
  input  logic         access_start,
  input  logic         access_write,
  input  logic [10:0]  access_address,
  input  logic [31:0]  access_write_data
);

  logic [255:0]                  original_stage2_data;
  logic [31:0]                   original_stage2_byte_enable;
  logic [2:0]                    original_stage2_offset;
  logic                          original_stage2_half;
  logic [1:0][57:0]              original_stage2_tag;
  logic [255:0]                  original_stage3_data;
  logic [1:0][31:0]              original_stage3_enable;
  logic [1:0]                    original_stage3_writes;
  logic                          original_access_done;
  logic [31:0]                   original_access_read_data;
  logic [1:0]                    original_hit;
  logic [1:0][ENTRIES-1:0]       original_hit_select;
  logic [1:0][4:0]               original_hit_entry;
  logic                          original_collision_event;
  logic [1:0][ENTRIES-1:0][31:0] original_entry_mask;

  logic [255:0]                  mutant_stage2_data;
  logic [31:0]                   mutant_stage2_byte_enable;
  logic [2:0]                    mutant_stage2_offset;
  logic                          mutant_stage2_half;
  logic [1:0][57:0]              mutant_stage2_tag;
  logic [255:0]                  mutant_stage3_data;
  logic [1:0][31:0]              mutant_stage3_enable;
  logic [1:0]                    mutant_stage3_writes;
  logic                          mutant_access_done;
  logic [31:0]                   mutant_access_read_data;
  logic [1:0]                    mutant_hit;
  logic [1:0][ENTRIES-1:0]       mutant_hit_select;
  logic [1:0][4:0]               mutant_hit_entry;
  logic                          mutant_collision_event;
  logic [1:0][ENTRIES-1:0][31:0] mutant_entry_mask;

  logic                          first_step = 1'b1;

  // Original lane front
  header_decoder u_original_decoder (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .link_rst_n         (link_rst_n),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_dw_valid      (beat_dw_valid),
    .beat_start         (beat_start),
    .beat_end           (beat_end),
    .stage2_data        (original_stage2_data),
    .stage2_byte_enable (original_stage2_byte_enable),
    .stage2_offset      (original_stage2_offset),
    .stage2_half        (original_stage2_half),
    .stage2_tag         (original_stage2_tag)
  );

  dword_rotator u_original_rotator (
    .clk                (clk),
    .stage2_data        (original_stage2_data),
    .stage2_byte_enable (original_stage2_byte_enable),
    .stage2_offset      (original_stage2_offset),
    .stage2_half        (original_stage2_half),
    .stage3_data        (original_stage3_data),
    .stage3_enable      (original_stage3_enable),
    .stage3_writes      (original_stage3_writes)
  );

  entry_table #(.ENTRIES(ENTRIES)) u_original_table (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .access_start      (access_start),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (original_access_done),
    .access_read_data  (original_access_read_data),
    .stage2_tag        (original_stage2_tag),
    .stage2_armed      (stage2_armed),
    .stage3_writes     (original_stage3_writes),
    .hit               (original_hit),
    .hit_select        (original_hit_select),
    .hit_entry         (original_hit_entry),
    .collision_event   (original_collision_event),
    .entry_mask        (original_entry_mask)
  );

  // Mutant lane front
  header_decoder_mutant u_mutant_decoder (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .link_rst_n         (link_rst_n),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_dw_valid      (beat_dw_valid),
    .beat_start         (beat_start),
    .beat_end           (beat_end),
    .stage2_data        (mutant_stage2_data),
    .stage2_byte_enable (mutant_stage2_byte_enable),
    .stage2_offset      (mutant_stage2_offset),
    .stage2_half        (mutant_stage2_half),
    .stage2_tag         (mutant_stage2_tag)
  );

  dword_rotator u_mutant_rotator (
    .clk                (clk),
    .stage2_data        (mutant_stage2_data),
    .stage2_byte_enable (mutant_stage2_byte_enable),
    .stage2_offset      (mutant_stage2_offset),
    .stage2_half        (mutant_stage2_half),
    .stage3_data        (mutant_stage3_data),
    .stage3_enable      (mutant_stage3_enable),
    .stage3_writes      (mutant_stage3_writes)
  );

  entry_table #(.ENTRIES(ENTRIES)) u_mutant_table (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .access_start      (access_start),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (mutant_access_done),
    .access_read_data  (mutant_access_read_data),
    .stage2_tag        (mutant_stage2_tag),
    .stage2_armed      (stage2_armed),
    .stage3_writes     (mutant_stage3_writes),
    .hit               (mutant_hit),
    .hit_select        (mutant_hit_select),
    .hit_entry         (mutant_hit_entry),
    .collision_event   (mutant_collision_event),
    .entry_mask        (mutant_entry_mask)
  );

  always_ff @(posedge clk) begin
    first_step <= 1'b0;
  end

  // Same start state in both copies
  always_comb begin
    if (first_step) begin
      assume (u_original_decoder.stage1_valid == u_mutant_decoder.stage1_valid);
      assume (u_original_decoder.stage1_data == u_mutant_decoder.stage1_data);
      assume (u_original_decoder.stage1_dw_valid == u_mutant_decoder.stage1_dw_valid);
      assume (u_original_decoder.stage1_start == u_mutant_decoder.stage1_start);
      assume (u_original_decoder.stage1_end == u_mutant_decoder.stage1_end);
      assume (u_original_decoder.stage1_memory_write == u_mutant_decoder.stage1_memory_write);
      assume (u_original_decoder.stage1_payload_start == u_mutant_decoder.stage1_payload_start);
      assume (u_original_decoder.stage1_length == u_mutant_decoder.stage1_length);
      assume (u_original_decoder.stage1_first_enable == u_mutant_decoder.stage1_first_enable);
      assume (u_original_decoder.stage1_last_enable == u_mutant_decoder.stage1_last_enable);
      assume (u_original_decoder.stage1_address == u_mutant_decoder.stage1_address);
      assume (u_original_decoder.stage1_block_ones == u_mutant_decoder.stage1_block_ones);
      assume (u_original_decoder.tlp_open == u_mutant_decoder.tlp_open);
      assume (u_original_decoder.remaining == u_mutant_decoder.remaining);
      assume (u_original_decoder.first_pending == u_mutant_decoder.first_pending);
      assume (u_original_decoder.first_byte_enable == u_mutant_decoder.first_byte_enable);
      assume (u_original_decoder.last_byte_enable == u_mutant_decoder.last_byte_enable);
      assume (u_original_decoder.run_offset == u_mutant_decoder.run_offset);
      assume (u_original_decoder.run_half == u_mutant_decoder.run_half);
      assume (u_original_decoder.run_high == u_mutant_decoder.run_high);
      assume (u_original_decoder.run_low == u_mutant_decoder.run_low);
      assume (u_original_decoder.run_low_ones == u_mutant_decoder.run_low_ones);
      assume (original_stage2_data == mutant_stage2_data);
      assume (original_stage2_byte_enable == mutant_stage2_byte_enable);
      assume (original_stage2_offset == mutant_stage2_offset);
      assume (original_stage2_half == mutant_stage2_half);
      assume (original_stage2_tag == mutant_stage2_tag);
      assume (original_stage3_data == mutant_stage3_data);
      assume (original_stage3_enable == mutant_stage3_enable);
      assume (original_stage3_writes == mutant_stage3_writes);
      assume (u_original_table.tag == u_mutant_table.tag);
      assume (u_original_table.enable == u_mutant_table.enable);
      assume (original_entry_mask == mutant_entry_mask);
      assume (u_original_table.selected_entry == u_mutant_table.selected_entry);
      assume (u_original_table.selected_register == u_mutant_table.selected_register);
      assume (u_original_table.write_pending == u_mutant_table.write_pending);
      assume (u_original_table.access_pending == u_mutant_table.access_pending);
      assume (original_access_done == mutant_access_done);
      assume (original_access_read_data == mutant_access_read_data);
      assume (u_original_table.stage3_hit == u_mutant_table.stage3_hit);
    end
  end

  // Outputs to the pattern store, the match state and the bridge
  always_comb begin
    assert (original_stage3_data == mutant_stage3_data);
    assert (original_stage3_enable == mutant_stage3_enable);
    assert (original_hit == mutant_hit);
    assert (original_hit_select == mutant_hit_select);
    assert (original_hit_entry == mutant_hit_entry);
    assert (original_collision_event == mutant_collision_event);
    assert (original_entry_mask == mutant_entry_mask);
    assert (original_access_done == mutant_access_done);
    assert (original_access_read_data == mutant_access_read_data);
  end

  // Inductive strengthening
  // The decoders differ only while no TLP is open, and then only in state that a start beat reloads and in the
  // block tags and half of beats without byte enables.
  always_comb begin
    if (STRENGTHEN) begin
      assert (u_original_decoder.stage1_valid == u_mutant_decoder.stage1_valid);
      assert (u_original_decoder.stage1_data == u_mutant_decoder.stage1_data);
      assert (u_original_decoder.stage1_dw_valid == u_mutant_decoder.stage1_dw_valid);
      assert (u_original_decoder.stage1_start == u_mutant_decoder.stage1_start);
      assert (u_original_decoder.stage1_end == u_mutant_decoder.stage1_end);
      assert (u_original_decoder.stage1_memory_write == u_mutant_decoder.stage1_memory_write);
      assert (u_original_decoder.stage1_payload_start == u_mutant_decoder.stage1_payload_start);
      assert (u_original_decoder.stage1_length == u_mutant_decoder.stage1_length);
      assert (u_original_decoder.stage1_first_enable == u_mutant_decoder.stage1_first_enable);
      assert (u_original_decoder.stage1_last_enable == u_mutant_decoder.stage1_last_enable);
      assert (u_original_decoder.stage1_address == u_mutant_decoder.stage1_address);
      assert (u_original_decoder.stage1_block_ones == u_mutant_decoder.stage1_block_ones);
      assert (u_original_decoder.tlp_open == u_mutant_decoder.tlp_open);
      assert (u_original_decoder.first_byte_enable == u_mutant_decoder.first_byte_enable);
      assert (u_original_decoder.last_byte_enable == u_mutant_decoder.last_byte_enable);
      assert (u_original_decoder.run_offset == u_mutant_decoder.run_offset);
      if (u_original_decoder.tlp_open) begin
        assert (u_original_decoder.remaining == u_mutant_decoder.remaining);
        assert (u_original_decoder.first_pending == u_mutant_decoder.first_pending);
        assert (u_original_decoder.run_half == u_mutant_decoder.run_half);
        assert (u_original_decoder.run_high == u_mutant_decoder.run_high);
        assert (u_original_decoder.run_low == u_mutant_decoder.run_low);
        assert (u_original_decoder.run_low_ones == u_mutant_decoder.run_low_ones);
      end
      assert (original_stage2_data == mutant_stage2_data);
      assert (original_stage2_byte_enable == mutant_stage2_byte_enable);
      assert (original_stage2_offset == mutant_stage2_offset);
      if (original_stage2_byte_enable != 32'd0) begin
        assert (original_stage2_half == mutant_stage2_half);
        assert (original_stage2_tag == mutant_stage2_tag);
      end
      assert (original_stage3_writes == mutant_stage3_writes);
      assert (u_original_table.tag == u_mutant_table.tag);
      assert (u_original_table.enable == u_mutant_table.enable);
      assert (u_original_table.selected_entry == u_mutant_table.selected_entry);
      assert (u_original_table.selected_register == u_mutant_table.selected_register);
      assert (u_original_table.write_pending == u_mutant_table.write_pending);
      assert (u_original_table.access_pending == u_mutant_table.access_pending);
      for (int half = 0; half < 2; half++) begin
        if (original_stage3_writes[half]) begin
          assert (u_original_table.stage3_hit[half] == u_mutant_table.stage3_hit[half]);
        end
      end
    end
  end

endmodule
