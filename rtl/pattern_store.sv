// Holds the value and mask patterns of every entry in four SRAMs, one row per entry, and serves the stage 3 reads
// of both halves. A register access reads the row into the staging register. A write then replaces one word and
// writes the row back, because the SRAM has no write mask. Configuration and stage 3 reads never meet, since only
// armed beats read and the lane is disarmed and drained during configuration.
module pattern_store (
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic              access_start,
  input  logic              access_write,
  input  logic [10:0]       access_address,
  input  logic [31:0]       access_write_data,
  output logic              access_done,
  output logic [31:0]       access_read_data,
  input  logic [1:0]        read,
  input  logic [1:0][4:0]   read_entry,
  output logic [1:0][255:0] pattern_value,
  output logic [1:0][255:0] pattern_mask
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_READ,
    STATE_LOAD,
    STATE_WRITE
  } access_state_t;

  // Binary state encoding kept (fsm_encoding none), so that the netlist's
  // state registers are those of this source and compare with it by name
  (* fsm_encoding = "none" *) access_state_t state;
  logic [1:0]        access_bank;
  logic [2:0]        access_word;
  logic [3:0][255:0] row_data;
  logic [255:0]      row;
  logic [255:0]      staging;
  logic [255:0]      staging_next;
  logic [1:0][5:0]   memory_address;

  assign access_bank = access_address[4:3];
  assign access_word = access_address[2:0];

  // Access sequence
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (access_start) begin
            state <= STATE_READ;
          end
        end
        STATE_READ: begin
          state <= STATE_LOAD;
        end
        STATE_LOAD: begin
          if (access_write) begin
            state <= STATE_WRITE;
          end else begin
            state <= STATE_IDLE;
          end
        end
        STATE_WRITE: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      access_done <= 1'b0;
    end else begin
      access_done <= (state == STATE_LOAD && !access_write) || state == STATE_WRITE;
    end
  end

  // Staging row with the written word replaced
  assign row = row_data[access_bank];

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      staging_next[32*word +: 32] = (access_write && access_word == 3'(word)) ? access_write_data : row[32*word +: 32];
    end
  end

  // Both registers load every cycle, because the row read and the access fields hold until the access ends
  always_ff @(posedge clk) begin
    staging <= staging_next;
    access_read_data <= row[32*access_word +: 32];
  end

  // Memories: bank 0 value low, 1 value high, 2 mask low, 3 mask high
  assign memory_address[0] = (state == STATE_IDLE) ? {1'b0, read_entry[0]} : access_address[10:5];
  assign memory_address[1] = (state == STATE_IDLE) ? {1'b0, read_entry[1]} : access_address[10:5];

  for (genvar bank = 0; bank < 4; bank++) begin : gen_memory
    sram_64x256_sp u_memory (
      .clk        (clk),
      .select     (read[bank % 2] || ((state == STATE_READ || state == STATE_WRITE) && access_bank == 2'(bank))),
      .write      (state == STATE_WRITE && access_bank == 2'(bank)),
      .address    (memory_address[bank % 2]),
      .write_data (staging),
      .read_data  (row_data[bank])
    );
  end

  assign pattern_value[0] = row_data[0];
  assign pattern_value[1] = row_data[1];
  assign pattern_mask[0] = row_data[2];
  assign pattern_mask[1] = row_data[3];

endmodule
