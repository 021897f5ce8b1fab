// Lane FIFO read side and lane clock gate feeding the header decoder and a changed copy of it. The FIFO write side
// is cut: its Gray write pointer and its sideband slots take any value, and the data register files return any row
// on a read.
module first_pending_miter #(
  parameter bit ZERO_START = 1'b0,
  parameter bit STRENGTHEN = 1'b1
) (
  input  logic         core_clk,
  input  logic         core_reset_pin_n,
  input  logic         link_reset_pin_n,
  input  logic         lane_hold
);

  logic         core_reset_n;
  logic         link_reset_n;
  logic         lane_busy;
  logic         lane_clk;
  logic         not_empty;
  logic         read_in_flight;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [7:0]   beat_dw_valid;
  logic         beat_start;
  logic         beat_end;
  logic         reset_seen = 1'b0;
  logic         reset_done = 1'b0;
  logic         first_step = 1'b1;
  logic         checked;
  logic         strengthened;

  logic [255:0]     original_stage2_data;
  logic [31:0]      original_stage2_byte_enable;
  logic [2:0]       original_stage2_offset;
  logic             original_stage2_half;
  logic [1:0][57:0] original_stage2_tag;
  logic [255:0]     mutant_stage2_data;
  logic [31:0]      mutant_stage2_byte_enable;
  logic [2:0]       mutant_stage2_offset;
  logic             mutant_stage2_half;
  logic [1:0][57:0] mutant_stage2_tag;

  // Reset synchronizer outputs and the other gate terms, all core flops
  always_ff @(posedge core_clk) begin
    core_reset_n <= core_reset_pin_n;
    link_reset_n <= link_reset_pin_n;
    lane_busy <= lane_hold;
  end

  // Lane clock gate
  clock_gate u_gate_lane (
    .clk         (core_clk),
    .enable      (!core_reset_n | !link_reset_n | not_empty | read_in_flight | beat_valid | lane_busy),
    .test_enable (1'b0),
    .gated_clk   (lane_clk)
  );

  beat_fifo u_fifo (
    .write_clk         (core_clk),
    .write_gated_clk   (core_clk),
    .write_reset_n     (1'b0),
    .captured_valid    (1'b0),
    .captured_data     (256'd0),
    .captured_dw_valid (8'd0),
    .captured_start    (1'b0),
    .captured_end      (1'b0),
    .read_clk          (core_clk),
    .lane_clk          (lane_clk),
    .read_reset_n      (core_reset_n & link_reset_n),
    .not_empty         (not_empty),
    .read_in_flight    (read_in_flight),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_dw_valid     (beat_dw_valid),
    .beat_start        (beat_start),
    .beat_end          (beat_end)
  );

  header_decoder u_original_decoder (
    .clk                (lane_clk),
    .core_rst_n         (core_reset_n),
    .link_rst_n         (link_reset_n),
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

  header_decoder_mutant u_mutant_decoder (
    .clk                (lane_clk),
    .core_rst_n         (core_reset_n),
    .link_rst_n         (link_reset_n),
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

  // Start and first core reset
  // From any power-up state, the same in both decoders, the outputs must match from the second lane clock edge
  // after a core reset on. The first edge still loads stage 2 from the beat that power-up left in stage 1.
  always_ff @(posedge core_clk) begin
    first_step <= 1'b0;
  end

  always_ff @(posedge lane_clk) begin
    if (!core_reset_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen) begin
      reset_done <= 1'b1;
    end
  end

  assign checked = ZERO_START || reset_done;
  assign strengthened = ZERO_START || reset_seen;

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
    end
  end

  // Outputs to the dword rotator and the entry table
  always_comb begin
    if (checked) begin
      assert (original_stage2_data == mutant_stage2_data);
      assert (original_stage2_byte_enable == mutant_stage2_byte_enable);
      assert (original_stage2_offset == mutant_stage2_offset);
      assert (original_stage2_half == mutant_stage2_half);
      assert (original_stage2_tag == mutant_stage2_tag);
    end
  end

  // Inductive strengthening
  // first_pending alone differs, and only while no TLP is open. While one is open, a cycle without a beat in stage
  // 1 or stage 0 holds a copy of the last beat, because the stage-0 sideband loads only with a read in flight and
  // the register-file output holds between reads.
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
      assert (u_original_decoder.remaining == u_mutant_decoder.remaining);
      assert (u_original_decoder.first_byte_enable == u_mutant_decoder.first_byte_enable);
      assert (u_original_decoder.last_byte_enable == u_mutant_decoder.last_byte_enable);
      assert (u_original_decoder.run_offset == u_mutant_decoder.run_offset);
      assert (u_original_decoder.run_half == u_mutant_decoder.run_half);
      assert (u_original_decoder.run_high == u_mutant_decoder.run_high);
      assert (u_original_decoder.run_low == u_mutant_decoder.run_low);
      assert (u_original_decoder.run_low_ones == u_mutant_decoder.run_low_ones);
      assert (original_stage2_data == mutant_stage2_data);
      assert (original_stage2_offset == mutant_stage2_offset);
      assert (original_stage2_half == mutant_stage2_half);
      assert (original_stage2_tag == mutant_stage2_tag);
      assert (reset_seen || !reset_done);
      if (strengthened) begin
        if (u_original_decoder.tlp_open) begin
          assert (u_original_decoder.first_pending == u_mutant_decoder.first_pending);
        end
        if (u_original_decoder.tlp_open && !u_original_decoder.stage1_valid) begin
          assert (u_original_decoder.first_pending
                  == (u_original_decoder.stage1_start && u_original_decoder.stage1_payload_start[3]));
        end
        if ((u_original_decoder.tlp_open || u_original_decoder.stage1_valid) && !beat_valid) begin
          assert (beat_start == u_original_decoder.stage1_start);
          assert (u_original_decoder.payload_start[3] == u_original_decoder.stage1_payload_start[3]);
        end
        if (!read_in_flight && (beat_valid || u_original_decoder.stage1_valid || u_original_decoder.tlp_open)) begin
          assert (u_fifo.read_data == beat_data);
        end
      end
    end
  end

endmodule
