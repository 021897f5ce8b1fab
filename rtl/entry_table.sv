// Holds the lane's entries (block tag, byte mask, enable) in flops and compares every tag with both block tags of
// the beat in stage 3. In stage 4 the hits of each half that the beat writes are encoded, the lowest for the pattern
// and state reads, and a second hit in such a half reports a collision. Only armed beats hit.
module entry_table #(
  parameter int ENTRIES = 16
) (
  input  logic                          clk,
  input  logic                          core_rst_n,
  input  logic                          access_start,
  input  logic                          access_write,
  input  logic [10:0]                   access_address,
  input  logic [31:0]                   access_write_data,
  output logic                          access_done,
  output logic [31:0]                   access_read_data,
  input  logic [1:0][57:0]              stage2_tag,
  input  logic                          stage2_armed,
  input  logic [1:0]                    stage3_writes,
  output logic [1:0]                    hit,
  output logic [1:0][ENTRIES-1:0]       hit_select,
  output logic [1:0][4:0]               hit_entry,
  output logic                          collision_event,
  output logic [1:0][ENTRIES-1:0][31:0] entry_mask
);

  localparam logic [3:0] TAG_LO = 4'd0;
  localparam logic [3:0] TAG_HI = 4'd1;
  localparam logic [3:0] MASK_LO = 4'd2;
  localparam logic [3:0] MASK_HI = 4'd3;
  localparam logic [3:0] ENABLE = 4'd4;
  localparam int SPAN_STEPS = $clog2(ENTRIES);

  logic [ENTRIES-1:0][57:0] tag;
  logic [ENTRIES-1:0]       enable;
  logic [ENTRIES-1:0]       selected_entry;
  logic [3:0]               selected_register;
  logic                     write_pending;
  logic                     access_pending;
  logic [31:0]              entry_value [ENTRIES];
  logic [31:0]              register_value;
  logic [1:0][ENTRIES-1:0]  stage3_hit;
  logic [1:0]               second_hit;

  // Access decode
  // The address and write data are held until done, so the decode registers load every cycle. The wide read and
  // write logic then starts from local flops and not from the bridge.
  always_ff @(posedge clk) begin
    selected_register <= access_address[3:0];
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_pending <= 1'b0;
      access_pending <= 1'b0;
      access_done <= 1'b0;
    end else begin
      write_pending <= access_start && access_write;
      access_pending <= access_start;
      access_done <= access_pending;
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
    logic written;

    always_ff @(posedge clk) begin
      selected_entry[e] <= access_address[10:4] == 7'(e);
    end

    // Register writes
    assign written = write_pending && selected_entry[e];

    always_ff @(posedge clk) begin
      if (written && selected_register == TAG_LO) begin
        tag[e][31:0] <= access_write_data;
      end
      if (written && selected_register == TAG_HI) begin
        tag[e][57:32] <= access_write_data[25:0];
      end
      if (written && selected_register == MASK_LO) begin
        entry_mask[0][e] <= access_write_data;
      end
      if (written && selected_register == MASK_HI) begin
        entry_mask[1][e] <= access_write_data;
      end
    end

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        enable[e] <= 1'b0;
      end else if (written && selected_register == ENABLE) begin
        enable[e] <= access_write_data[0];
      end
    end

    // Register value for reads
    assign entry_value[e] = !selected_entry[e]             ? 32'd0 :
                            (selected_register == TAG_LO)  ? tag[e][31:0] :
                            (selected_register == TAG_HI)  ? {6'd0, tag[e][57:32]} :
                            (selected_register == MASK_LO) ? entry_mask[0][e] :
                            (selected_register == MASK_HI) ? entry_mask[1][e] :
                            (selected_register == ENABLE)  ? {31'd0, enable[e]} : 32'd0;

    // Stage 3 tag compares
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        stage3_hit[0][e] <= 1'b0;
        stage3_hit[1][e] <= 1'b0;
      end else begin
        stage3_hit[0][e] <= stage2_armed && enable[e] && tag[e] == stage2_tag[0];
        stage3_hit[1][e] <= stage2_armed && enable[e] && tag[e] == stage2_tag[1];
      end
    end
  end

  // Register reads
  always_comb begin
    register_value = 32'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      register_value |= entry_value[e];
    end
  end

  always_ff @(posedge clk) begin
    access_read_data <= register_value;
  end

  // Stage 4 lowest hit and collision
  for (genvar half = 0; half < 2; half++) begin : gen_half
    logic [ENTRIES-1:0] hits;
    logic [ENTRIES-1:0] lower_hits;
    logic [ENTRIES-1:0] select;

    assign hits = stage3_hit[half] & {ENTRIES{stage3_writes[half]}};

    always_comb begin
      lower_hits = hits << 1;
      for (int step = 0; step < SPAN_STEPS; step++) begin
        lower_hits = lower_hits | (lower_hits << (1 << step));
      end
    end

    assign select = hits & ~lower_hits;
    assign hit[half] = |hits;
    assign hit_select[half] = select;
    assign second_hit[half] = |(hits & lower_hits);

    always_comb begin
      hit_entry[half] = 5'd0;
      for (int e = 0; e < ENTRIES; e++) begin
        hit_entry[half] |= select[e] ? 5'(e) : 5'd0;
      end
    end
  end

  assign collision_event = |second_hit;

endmodule
