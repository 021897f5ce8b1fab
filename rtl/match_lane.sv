// Matches one direction's memory writes against the lane's entries. A beat from the stage-0 register passes six
// stages, and the stage-6 register holds the fire vector. Each beat carries the armed flag sampled as it enters
// stage 1, and only armed beats read or write the match state. Configuration accesses go to the entry table or,
// with address bit 11 set, to the pattern store.
module match_lane #(parameter int ENTRIES = 16) (
  input  logic               clk,
  input  logic               core_rst_n,
  input  logic               link_rst_n,
  input  logic               beat_valid,
  input  logic [255:0]       beat_data,
  input  logic [7:0]         beat_dw_valid,
  input  logic               beat_start,
  input  logic               beat_end,
  input  logic               cfg_start,
  input  logic               cfg_write,
  input  logic [11:0]        cfg_address,
  input  logic [31:0]        cfg_write_data,
  output logic               cfg_done,
  output logic [31:0]        cfg_read_data,
  input  logic               arm,
  input  logic               disarm,
  input  logic               clear_collision,
  output logic               armed,
  output logic               drained,
  output logic               busy,
  output logic               collision,
  output logic [31:0]        beat_count,
  output logic [ENTRIES-1:0] fire
);

  logic [2:0]                    count_ones;
  logic [6:1]                    stage_valid;
  logic [6:1]                    stage_armed;
  logic [255:0]                  stage2_data;
  logic [31:0]                   stage2_byte_enable;
  logic [2:0]                    stage2_offset;
  logic                          stage2_half;
  logic [1:0][57:0]              stage2_tag;
  logic [255:0]                  stage3_data;
  logic [1:0][31:0]              stage3_enable;
  logic [1:0]                    stage3_writes;
  logic [255:0]                  stage4_data;
  logic [1:0]                    hit;
  logic [1:0][ENTRIES-1:0]       hit_select;
  logic [1:0][4:0]               hit_entry;
  logic                          collision_event;
  logic [1:0][ENTRIES-1:0][31:0] entry_mask;
  logic [1:0][255:0]             pattern_value;
  logic [1:0][255:0]             pattern_mask;
  logic [1:0][31:0]              compare;
  logic                          entry_done;
  logic [31:0]                   entry_read_data;
  logic                          pattern_done;
  logic [31:0]                   pattern_read_data;

  // Stage valids and armed flags
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage_valid <= '0;
      stage_armed <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], beat_valid};
      stage_armed <= {stage_armed[5:1], beat_valid && armed};
    end
  end

  assign busy = |stage_valid;
  assign drained = !(|stage_armed);

  // Stages 1 and 2
  header_decoder u_header_decoder (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .link_rst_n         (link_rst_n),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_dw_valid      (beat_dw_valid),
    .beat_start         (beat_start),
    .beat_end           (beat_end),
    .stage2_data        (stage2_data),
    .stage2_byte_enable (stage2_byte_enable),
    .stage2_offset      (stage2_offset),
    .stage2_half        (stage2_half),
    .stage2_tag         (stage2_tag)
  );

  // Stages 3 and 4
  dword_rotator u_dword_rotator (
    .clk                (clk),
    .stage2_data        (stage2_data),
    .stage2_byte_enable (stage2_byte_enable),
    .stage2_offset      (stage2_offset),
    .stage2_half        (stage2_half),
    .stage3_data        (stage3_data),
    .stage3_enable      (stage3_enable),
    .stage3_writes      (stage3_writes)
  );

  entry_table #(.ENTRIES(ENTRIES)) u_entry_table (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .access_start      (cfg_start && !cfg_address[11]),
    .access_write      (cfg_write),
    .access_address    (cfg_address[10:0]),
    .access_write_data (cfg_write_data),
    .access_done       (entry_done),
    .access_read_data  (entry_read_data),
    .stage2_tag        (stage2_tag),
    .stage2_armed      (stage_armed[2]),
    .stage3_writes     (stage3_writes),
    .hit               (hit),
    .hit_select        (hit_select),
    .hit_entry         (hit_entry),
    .collision_event   (collision_event),
    .entry_mask        (entry_mask)
  );

  always_ff @(posedge clk) begin
    stage4_data <= stage3_data;
  end

  // Stage 4 reads and stage 5 compares
  pattern_store u_pattern_store (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .access_start      (cfg_start && cfg_address[11]),
    .access_write      (cfg_write),
    .access_address    (cfg_address[10:0]),
    .access_write_data (cfg_write_data),
    .access_done       (pattern_done),
    .access_read_data  (pattern_read_data),
    .read              (hit),
    .read_entry        (hit_entry),
    .pattern_value     (pattern_value),
    .pattern_mask      (pattern_mask)
  );

  byte_compare u_byte_compare (
    .data          (stage4_data),
    .pattern_value (pattern_value),
    .pattern_mask  (pattern_mask),
    .compare       (compare)
  );

  // Stages 4 to 6
  match_state #(.ENTRIES(ENTRIES)) u_match_state (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .arm           (arm),
    .hit           (hit),
    .hit_select    (hit_select),
    .hit_entry     (hit_entry),
    .stage3_enable (stage3_enable),
    .compare       (compare),
    .entry_mask    (entry_mask),
    .fire          (fire)
  );

  // Configuration answer
  assign cfg_done = entry_done || pattern_done;
  assign cfg_read_data = cfg_address[11] ? pattern_read_data : entry_read_data;

  // Lane state
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
    end else if (disarm) begin
      armed <= 1'b0;
    end else if (arm) begin
      armed <= 1'b1;
    end
  end

  // A collision in the cycle of a clear keeps the bit set
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      collision <= 1'b0;
    end else if (collision_event) begin
      collision <= 1'b1;
    end else if (clear_collision) begin
      collision <= 1'b0;
    end
  end

  // Beat counter in bytes
  // A byte counts when every lower byte is all ones. Those flags are registers, so no carry chain runs through the
  // 32 bits whatever the synthesis maps adders to.
  for (genvar k = 0; k < 4; k++) begin : gen_count
    logic carry;

    if (k == 0) begin : gen_lowest
      assign carry = 1'b1;
    end else begin : gen_upper
      assign carry = &count_ones[k-1:0];
    end

    always_ff @(posedge clk) begin
      if (!core_rst_n || arm) begin
        beat_count[8*k +: 8] <= 8'd0;
      end else if (beat_valid && carry) begin
        beat_count[8*k +: 8] <= beat_count[8*k +: 8] + 8'd1;
      end
    end

    if (k < 3) begin : gen_ones
      always_ff @(posedge clk) begin
        if (!core_rst_n || arm) begin
          count_ones[k] <= 1'b0;
        end else if (beat_valid && carry) begin
          count_ones[k] <= beat_count[8*k +: 8] == 8'hfe;
        end
      end
    end
  end

endmodule
