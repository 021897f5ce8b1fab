// Keeps the match bits of every entry and half in two register files and decides which entries fire. A beat reads
// its entry's row at the end of stage 4, merges its byte compares in stage 6 and writes the row back at the end of
// stage 6, together with the fire register. The two write-backs that the read could not see are forwarded, newest
// first, and a stale bit set at arming makes the first read of each row take zeros.
module match_state #(
  parameter int ENTRIES = 16
) (
  input  logic                          clk,
  input  logic                          core_rst_n,
  input  logic                          arm,
  input  logic [1:0]                    hit,
  input  logic [1:0][ENTRIES-1:0]       hit_select,
  input  logic [1:0][4:0]               hit_entry,
  input  logic [1:0][31:0]              stage3_enable,
  input  logic [1:0][31:0]              compare,
  input  logic [1:0][ENTRIES-1:0][31:0] entry_mask,
  output logic [ENTRIES-1:0]            fire
);

  logic [1:0]              stage5_update;
  logic [1:0][ENTRIES-1:0] stage5_select;
  logic [1:0]              stage5_fire;
  logic [1:0]              merged_complete;
  logic [1:0][ENTRIES-1:0] complete;
  logic [1:0][ENTRIES-1:0] half_done;
  logic [ENTRIES-1:0]      fire_update;

  for (genvar half = 0; half < 2; half++) begin : gen_half
    logic               stage4_update;
    logic [4:0]         stage4_entry;
    logic [ENTRIES-1:0] stage4_select;
    logic [31:0]        stage4_enable;
    logic [4:0]         stage5_entry;
    logic [31:0]        stage5_enable;
    logic [31:0]        stage5_compare;
    logic [31:0]        stage5_earlier;
    logic [31:0]        stage5_keep;
    logic               stage5_forward_last;
    logic               stage5_written_complete;
    logic               stage5_unwritten_complete;
    logic               stage6_update;
    logic [4:0]         stage6_entry;
    logic [31:0]        stage6_state;
    logic [ENTRIES-1:0] stale;
    logic [31:0]        mask_term [ENTRIES];
    logic [31:0]        selected_mask;
    logic [45:0]        read_data;
    logic               forward_previous;
    logic [31:0]        earlier;
    logic [31:0]        keep;
    logic [31:0]        previous;
    logic [31:0]        merged;

    // State register file, row = entry
    regfile_32x46_2p u_memory (
      .clk           (clk),
      .read_enable   (hit[half]),
      .read_address  (hit_entry[half]),
      .read_data     (read_data),
      .write_enable  (stage5_update[half]),
      .write_address (stage5_entry),
      .write_data    ({14'd0, merged})
    );

    // Stage 4
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        stage4_update <= 1'b0;
      end else begin
        stage4_update <= hit[half];
      end
    end

    always_ff @(posedge clk) begin
      stage4_entry <= hit_entry[half];
      stage4_select <= hit_select[half];
      stage4_enable <= stage3_enable[half];
    end

    // Stage 5 prepares the merge
    // The row read at the end of stage 4 misses the write-backs of the beats now in stages 5 and 6. The older one
    // (stage 6) is taken here, and the newer one in stage 6, where it takes precedence. Completeness is split into
    // the written bytes and the kept bytes, so that stage 6 only has to redo the kept bytes after a forward.
    for (genvar e = 0; e < ENTRIES; e++) begin : gen_mask
      assign mask_term[e] = stage4_select[e] ? entry_mask[half][e] : 32'd0;
    end

    always_comb begin
      selected_mask = 32'd0;
      for (int e = 0; e < ENTRIES; e++) begin
        selected_mask |= mask_term[e];
      end
    end

    assign forward_previous = stage6_update && stage6_entry == stage4_entry;
    assign earlier = forward_previous ? stage6_state : (|(stage4_select & stale) ? 32'd0 : read_data[31:0]);
    assign keep = stage4_enable | ~selected_mask;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        stage5_update[half] <= 1'b0;
        stage5_fire[half] <= 1'b0;
      end else begin
        stage5_update[half] <= stage4_update;
        stage5_fire[half] <= stage4_update && |(stage4_enable & selected_mask);
      end
    end

    always_ff @(posedge clk) begin
      stage5_forward_last <= stage5_update[half] && stage5_entry == stage4_entry;
      stage5_earlier <= earlier;
      stage5_keep <= keep;
      stage5_written_complete <= &(~stage4_enable | compare[half] | ~selected_mask);
      stage5_unwritten_complete <= &(earlier | keep);
      stage5_entry <= stage4_entry;
      stage5_select[half] <= stage4_select;
      stage5_enable <= stage4_enable;
      stage5_compare <= compare[half];
    end

    // Stage 6 merge and write-back
    assign previous = stage5_forward_last ? stage6_state : stage5_earlier;
    assign merged = (previous & ~stage5_enable) | (stage5_compare & stage5_enable);
    assign merged_complete[half] = stage5_written_complete
                                   && (stage5_forward_last ? &(stage6_state | stage5_keep) : stage5_unwritten_complete);

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        stage6_update <= 1'b0;
      end else begin
        stage6_update <= stage5_update[half];
      end
    end

    always_ff @(posedge clk) begin
      stage6_entry <= stage5_entry;
      stage6_state <= merged;
    end

    // Stale and half-complete bits, and this half's part of the fire decision
    for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
      assign half_done[half][e] = (stage5_update[half] && stage5_select[half][e]) ? merged_complete[half]
                                                                                  : complete[half][e];

      always_ff @(posedge clk) begin
        if (!core_rst_n) begin
          stale[e] <= 1'b1;
          complete[half][e] <= 1'b0;
        end else if (arm) begin
          stale[e] <= 1'b1;
          complete[half][e] <= entry_mask[half][e] == 32'd0;
        end else if (stage5_update[half] && stage5_select[half][e]) begin
          stale[e] <= 1'b0;
          complete[half][e] <= merged_complete[half];
        end
      end
    end
  end

  // Stage 6 fire register
  assign fire_update = ({ENTRIES{stage5_fire[0]}} & stage5_select[0]) | ({ENTRIES{stage5_fire[1]}} & stage5_select[1]);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fire <= '0;
    end else begin
      fire <= fire_update & half_done[0] & half_done[1];
    end
  end

endmodule
